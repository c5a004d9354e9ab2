source flow/top/settings.tcl
read_stage 4_cts 1
add_shift_mode
source [setting PNR_OPTIONS tools/pnr_options.tcl]

# REPAIR SETTINGS
# No limit of this design asks for crosstalk. With buffering against it, repair at global route left
# 735 gcell edges short of tracks, and 15 without it (runs top-39a and top-39b). The top's core has
# room, so repair may spend more area on the clock than by default.
skip_noise_repair
repair_area_price 20

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTING CAPACITY
# Placement reserves a quarter of each layer. Global routing takes all but a tenth: at a quarter,
# 3,977 nets had 3,043 tracks across the west side of the center region, and the route stopped with
# 31 gcell edges short (run top-13).
set_global_routing_layer_adjustment M2-M7 0.10

set_dont_use [setting DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]

# CLOCK ROUTES
# The trunk nets keep to M6 and M7, where their rule is, and to 15% over their pin box. Routed as any
# other net in run top-20, the west half's segments took detours of up to 100 um and stretches of M4,
# and the routed trunk reached the inner partitions' gates in 296 ps, with 96 ps of spread, against
# 190 and 17 at the floorplan. The tree's other nets keep to the clock layers and to half again their
# pin box: routed freely through the crowded band and bank columns, leaf nets took detours of up to
# 190 um, and the first global route read 462.6 ps short at SS against 315.7 ps with them held
# (run top-39f).
foreach net [[ord::get_db_block] getNets] {
  set box [$net getTermBBox]
  set span [microns [expr {[$box dx] + [$box dy]}]]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "trunk"} {
    hold_net_route [$net getName] M6-M7 [expr {max(10.0, 1.15 * $span)}]
  } elseif {[$net getSigType] eq "CLOCK"} {
    hold_net_route [$net getName] M4-M7 [expr {max(10.0, 1.5 * $span)}]
  }
}

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $::build_dir/5_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_groute_first

# REPAIR ON GLOBAL ROUTES
set setup_margin 5
set hold_margin 10
global_route -start_incremental
# About 2,300 mesh outputs miss hold at FF by up to 35 ps here, and their hold buffers stand in the
# south channel. With buffers alone they took 16,493 cells and left 1,641 gcell edges short of
# tracks; the delay cells, barred elsewhere as weak drivers, took 9,956 and left 10 (runs top-39f and
# top-39g).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Hold is repaired ahead of setup: a setup repair that costs hold slack at ends that already miss
# hold is taken back whole by the place-and-route tool.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/5_groute_repair_congestion.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 5_groute

write_stage 5_groute
write_guides $::build_dir/5_groute.guide
