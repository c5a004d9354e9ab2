source flow/top/settings.tcl
read_stage 4_cts 1
add_shift_mode
source [setting PNR_OPTIONS tools/pnr_options.tcl]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTING CAPACITY
# Placement reserves a quarter of each layer. Global routing takes all but a tenth: at a quarter,
# 3,977 nets had 3,043 tracks across the west side of the center region, and the route stopped with
# 31 gcell edges short (run top-13).
set_global_routing_layer_adjustment M2-M7 0.10

set_dont_use [setting DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]

# TRUNK ROUTES
# The trunk nets keep to M6 and M7, where their rule is, and to 15% over their pin box. Routed as any
# other net in run top-20, the west half's segments took detours of up to 100 um and stretches of M4,
# and the routed trunk reached the inner partitions' gates in 296 ps, with 96 ps of spread, against
# 190 and 17 at the floorplan.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "trunk"} {
    continue
  }
  set box [$net getTermBBox]
  set length [expr {max(10.0, 1.15 * [microns [expr {[$box dx] + [$box dy]}]])}]
  hold_net_route [$net getName] M6-M7 $length
}

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $::build_dir/5_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_groute_first

# REPAIR ON GLOBAL ROUTES
set setup_margin 5
set hold_margin 10
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# A setup repair that, timed in full at its end, is judged worse than its start is taken back whole.
# On the RTL of 038ebe3 that left -392.8 ps at SS where the repair had reached -153.5 ps (run top-38b),
# so a layout still far short is repaired once more, now with the hold buffers in place.
set worst [sta::worst_slack -max]
if {$worst < -111.0} {
  puts [format "groute repair: %.1f ps short after the first round, repaired again" [expr {-$worst}]]
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/5_groute_repair_congestion.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 5_groute

write_stage 5_groute
write_guides $::build_dir/5_groute.guide
