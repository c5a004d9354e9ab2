source flow/top/settings.tcl
read_stage 3_trunk
source [setting PNR_OPTIONS tools/pnr_options.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use [setting DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, more than twice the M4 to M7 they are routed on.
set_wire_rc -clock -layer M5

# TREE ROOTS
# The trunk to the regional gates stands from the floorplan and is not buffered again. Trees are built
# below the three top gates, on the ungated tap, and from the d2d and ring root muxes. A partition
# gate drives only its partition's clock pin, beside it, and gets no tree.
set block [ord::get_db_block]
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}
set ::gates [regional_gates]
set tree_roots {}
foreach region {lookup fanout issue} {
  lappend tree_roots [output_net [dict get $::gates $region]]
}
lappend tree_roots [$block findNet trunk_ungated_clk]
lappend tree_roots [output_net [$block findInst u_d2d_root_mux.u_mux]]
lappend tree_roots [$block findNet ring_top_clk]
set tree_nets [lmap net $tree_roots {$net getName}]

# CLOCK TREES
# The tree's own skew is held to 40 ps, so that the partitions' trees and the top's stay within the
# 100 ps across all partitions. The trees are built of SLVT buffers: with RVT the lookup tree, 4,390
# sinks over both bank pairs, took 279 to 356 ps below its gate, and its registers came about 120 ps
# after the partitions' (run top-10).
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_skew_limit 40
set clock_slew_limit 55
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_slew_limit {*}[clock_skew_option $clock_skew_limit]
set_propagated_clock [all_clocks]

# BROADCAST RETRY FLAG
# The retry flag gates all 512 line bits of the broadcast on their way to the eight partitions. Its
# register had 321 ps to spare at its input and missed by 267 ps at its outputs on the fan-out tree's
# leaf, 250 ps below the gate (global route of run top-39g), so it is clocked from the fan-out gate's
# own output instead.
set retry_flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] \
  {u_pipeline.u_fanout.bc_retry$*}] 0]
if {$retry_flop eq ""} {
  error "cts: no register of the broadcast retry flag"
}
set clock_pin [[$block findInst $retry_flop] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [output_net [dict get $::gates fanout]]
puts "cts: $retry_flop clocked from [[output_net [dict get $::gates fanout]] getName]"

# PORT BUDGETS BEHIND THE TREE
# The budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::top_sdc
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement
report_stage_timing 4_cts_tree

# DESIGN RULES IN BOTH MODES
# The px reset synchronizer's bypass term is constant in func mode and drives the px reset's loads in
# shift mode; repaired in func mode alone, its inverter kept 74 fF and 1.25 ns of slew (run top-19s).
repair_design

# TIMING REPAIR
# Hold is repaired in both modes. In func mode the scan enable also leaves its case analysis, so that
# the scan inputs' paths are held against the functional clocks too.
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 4_cts

write_stage 4_cts
