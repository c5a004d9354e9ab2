source flow/top/settings.tcl
read_stage 5_route 1
proc extraction_fault_option {} { return {} }
source [setting PNR_OPTIONS tools/pnr_options.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [setting DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]
set rules $::platform_dir/rcx_patterns.rules

# EXTRACTION
# A layout with router faults left is still extracted, so that its timing can be read; the faults
# stand in the router's report and fail sign-off's routing check.
extract_parasitics -ext_model_file $rules {*}[extraction_fault_option]
write_spef $::build_dir/6_routed.spef
read_spef $::build_dir/6_routed.spef
report_stage_timing 6_routed

# REPAIR ON EXTRACTED WIRES
# Hold is repaired with the scan enable free, as at the tree, and the touched nets are routed again.
# Setup repair adds no buffers and copies no gates here: in run top-19 it inserted 6,635 buffers,
# and the incremental route of the 4,952 nets it had opened grew to 81,000 faults.
set setup_margin 5
set hold_margin 10
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning
detailed_placement
global_route -end_incremental -congestion_report_file $::build_dir/6_repair_congestion.rpt
detailed_route -output_drc $::build_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
# Each threshold voltage has fillers of its own implant, so a gap beside an LVT or SLVT cell takes
# that filler.
set fill_cells {}
foreach vt $::cell_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set antennas [check_antennas -report_file $::build_dir/6_antenna.rpt]
puts "antennas: $antennas violations"
set drc_report $::build_dir/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set markers [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type:} [exec cat $drc_report]] : 0}]
puts "drc: $markers router markers"

# SAVE
# The database and the DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $::build_dir/6_final.v

# TIMING ON THE FINAL WIRES
extract_parasitics -ext_model_file $rules {*}[extraction_fault_option]
write_spef $::build_dir/6_final.spef
read_spef $::build_dir/6_final.spef
report_stage_timing 6_final
