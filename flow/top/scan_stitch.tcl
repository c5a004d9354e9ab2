source flow/scan_chains.tcl

# CHAINS
# Chain 2k+j runs from pin scan_in[2k+j] through a segment of the top's own flops into chain j of
# partition k, and leaves it by scan_out[j] for pin scan_out[2k+j]. The top's trees are cut into 16
# segments of equal length, handed out west to east like the partitions, and each segment snakes
# down from the north edge towards its partition in bands of ten rows. A lockup latch stands
# wherever a segment changes tree and before every partition, whose clock is a tree of its own.
set block [ord::get_db_block]
set chains 16
set flops {}
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    lappend flops $inst
  }
}
set stages [scan_first_stages {clk_px clk_d2d clk_ring}]
set pieces [scan_pieces [scan_units $flops $stages] $chains]
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
puts "SCAN [llength $flops] top flops, [dict size $stages] synchronizer stages kept with the stage behind them"

set ports {}
foreach inst [master_instances rap_port] {
  regexp {u_port(\d+)} [$inst getName] -> index
  dict set ports $index $inst
}
if {[dict size $ports] * 2 != $chains} {
  error "scan: [dict size $ports] partitions for $chains chains"
}

# PX FLOPS AT THE CHAIN HEADS
# While scan_en is 0 a scan input is timed as a clk_px input, so a chain must start on a clk_px flop.
# A piece without one takes the westmost or eastmost clk_px flop of its neighbour in the larger px
# pieces, and every piece puts one px unit ahead of its other trees.
proc px_tree {tree} {
  return [expr {[string match u_clock_control.* $tree] || $tree eq "u_px_root_mux.u_mux"}]
}
proc px_units {piece} {
  set found {}
  foreach unit $piece {
    if {[llength $unit] == 1 && [px_tree [scan_tree [lindex $unit 0]]]} {
      lappend found $unit
    }
  }
  return $found
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[llength [px_units [lindex $pieces $chain]]]} {
    continue
  }
  set donor ""
  for {set distance 1} {$donor eq "" && $distance < $chains} {incr distance} {
    foreach other [list [expr {$chain - $distance}] [expr {$chain + $distance}]] {
      if {$other >= 0 && $other < $chains && [llength [px_units [lindex $pieces $other]]] > 1} {
        set donor $other
        break
      }
    }
  }
  if {$donor eq ""} {
    error "scan: no clk_px flop for chain $chain"
  }
  set candidates [lsort -command {apply {{a b} {expr {[scan_unit_x $a] - [scan_unit_x $b]}}}} \
    [px_units [lindex $pieces $donor]]]
  set unit [expr {$donor < $chain ? [lindex $candidates end] : [lindex $candidates 0]}]
  set donor_piece [lindex $pieces $donor]
  lset pieces $donor [lreplace $donor_piece [lsearch -exact $donor_piece $unit] [lsearch -exact $donor_piece $unit]]
  lset pieces $chain [linsert [lindex $pieces $chain] 0 $unit]
}

# The enable registers are clocked from the trunk at their gates, so the entry latch behind the
# segment's last flop, which stands at the partition's pin, must not hang on a trunk net.
proc on_trunk {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  return [expr {$driver ne "NULL" && [string match trunk_* [$driver getName]] && [$driver getName] ne "trunk_ungated"}]
}
proc top_scan_order {piece band} {
  set units [scan_order $piece $band]
  set head [lindex [px_units $units] 0]
  set index [lsearch -exact $units $head]
  set units [linsert [lreplace $units $index $index] 0 $head]
  if {[on_trunk [lindex $units end end]]} {
    for {set index [expr {[llength $units] - 2}]} {$index > 0} {incr index -1} {
      set unit [lindex $units $index]
      if {![on_trunk [lindex $unit end]] && [scan_tree [lindex $unit end]] eq [scan_tree [lindex $units end end]]} {
        set units [concat [lreplace $units $index $index] [list $unit]]
        break
      }
    }
  }
  if {[on_trunk [lindex $units end end]]} {
    error "scan: a segment ends on a register clocked from the trunk"
  }
  return $units
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set port [dict get $ports [expr {$chain / 2}]]
  set entry [$port findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set units [top_scan_order [lindex $pieces $chain] $band]

  # The pin's net, behind its port buffer, now feeds the segment in place of the partition
  set head [$entry getNet]
  if {$head eq "NULL" || [llength [$head getBTerms]] + [llength [$head getITerms]] < 2} {
    error "scan: [$port getName]/scan_in is not driven from its pin"
  }
  $entry disconnect
  lassign [scan_link $chain $head $units] tail last
  $entry connect [scan_lockup $chain $tail $last]

  # The entry latch stands beside the partition's pin, since its half cycle into the partition cannot
  # cross the die; the run from the segment's last flop has the whole cycle.
  set latch [lindex [dict get $::scan_lockups $chain] end]
  set pin_box [$entry getBBox]
  $latch setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$port getBBox] yMax]
  puts [format "SCAN chain %2d: %d top flops, %d lockup latches, into %s scan_in\[%d\], trees %s" $chain \
    [scan_flop_count $units] [llength [dict get $::scan_lockups $chain]] [$port getName] [expr {$chain % 2}] \
    [join [scan_tree_sequence $units] {, }]]
}
global_connect
