source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(OUT)/6_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $::env(OUT)/reports

# EXTRACTION
# The constraints are read after extraction, so that the port budgets count from the mean arrival of
# the routed tree, as at sign-off. The fast library lacks a few XOR and XNOR arcs, which the timer
# reports as it first builds the graph, so the graph is built before the constraints are read.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/reports/7_routed.spef
read_spef $::env(OUT)/reports/7_routed.spef
report_worst_slack -max
set clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_stage 7_routed

# REPAIR ON EXTRACTED WIRES
# The routed tree comes out about 70 ps shorter at SS than its estimate, which moves the registers
# against the mean arrival that the port budgets count from. Hold is repaired again on the extracted
# wires, with the scan enable free as before, and the touched nets are routed again.
set setup_margin 5
set hold_margin 10
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin

# PX RESET ECHO
# In shift mode the ring register that launches the px reset echo is clocked ahead of the echo's px
# registers, and their removal check missed by 0.4 ps at FF (sign-off of commit 4d890a2). The flow
# times shift mode nowhere, so a buffer on the echo's set pins delays that path here. One more buffer
# in the ring tree's balance would take the same time from the hold of the ring inputs and of the px
# reset into the ring, which had 11 to 15 ps.
set echo_pins [get_pins {u_ring_node.u_px_reset_echo.stage*/SETN}]
if {[llength $echo_pins] != 2} { error "expected the px reset echo's two set pins, found [llength $echo_pins]" }
insert_buffer -load_pins $echo_pins -buffer_cell BUFx2_ASAP7_75t_R -buffer_name echo_delay -net_name echo_delay
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/7_congestion_repair.rpt
detailed_route -output_drc $::env(OUT)/reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
# Every row is filled, and the fillers' rails join the grid. Each threshold voltage has fillers of
# its own implant, so a gap beside an LVT or SLVT cell takes that filler.
set fill_cells {}
foreach vt {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
check_constrained
check_macros
check_supplies {VDD VSS}
set antennas [check_antennas -report_file $::env(OUT)/reports/7_antenna.rpt]
puts "antennas: $antennas violations"
set drc_report $::env(OUT)/reports/7_final_drc.rpt
drt::check_drc -output_file $drc_report
set markers [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type:} [exec cat $drc_report]] : 0}]
puts "drc: $markers router markers"

# SAVE
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(OUT)/7_final.odb
write_def $::env(OUT)/7_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(OUT)/7_final.v

# TIMING ON THE FINAL WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/7_final.spef
read_spef $::env(OUT)/7_final.spef
report_stage 7_final
