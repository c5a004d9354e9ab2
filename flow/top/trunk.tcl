set block [ord::get_db_block]
# The trunk's low-Vt buffers are SLVT, and count toward the SLVT share of cells
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# LEGAL SITES
# Trunk cells are placed before anything else, so a free site is found directly in the rows: the
# nearest gap of the cell's width among the rows closest to the target.
proc row_occupancy {} {
  set ::occupied {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc place_legal {inst x y} {
  set width [[$inst getMaster] getWidth]
  set target_x [dbu $x]
  set target_y [dbu $y]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set distance_y [expr {abs($row_y - $target_y)}]
    if {$distance_y > [dbu 6.0] || [$box xMax] - [$box xMin] < $width} {
      continue
    }
    set site [$row getSpacing]
    set gaps [list [list [$box xMin] [$box xMax]]]
    if {[dict exists $::occupied $row_y]} {
      foreach span [lsort -integer -index 0 [dict get $::occupied $row_y]] {
        set next {}
        foreach gap $gaps {
          lassign $gap left right
          lassign $span used_left used_right
          if {$used_right <= $left || $used_left >= $right} {
            lappend next $gap
            continue
          }
          if {$used_left > $left} {
            lappend next [list $left $used_left]
          }
          if {$used_right < $right} {
            lappend next [list $used_right $right]
          }
        }
        set gaps $next
      }
    }
    foreach gap $gaps {
      lassign $gap left right
      if {$right - $left < $width} {
        continue
      }
      set origin [$box xMin]
      set candidate [expr {max($left, min($right - $width, $target_x - $width / 2))}]
      set candidate [expr {$origin + (($candidate - $origin + $site - 1) / $site) * $site}]
      if {$candidate + $width > $right} {
        set candidate [expr {$origin + (($right - $width - $origin) / $site) * $site}]
      }
      if {$candidate < $left} {
        continue
      }
      set cost [expr {abs($candidate + $width / 2 - $target_x) + $distance_y}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $candidate $row_y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "no free site near $x $y for [$inst getName]"
  }
  lassign $best cost legal_x legal_y orientation
  $inst setOrient $orientation
  $inst setLocation $legal_x $legal_y
  $inst setPlacementStatus FIRM
  dict lappend ::occupied $legal_y [list $legal_x [expr {$legal_x + $width}]]
}

# TRUNK BUFFERS
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_legal $inst $x $y
  lappend ::trunk_nets $output
  lappend ::trunk_cells [list $name $x $y]
  return $output
}

# REGIONAL GATES
set ::gates [regional_gates]
set root_net [[[dict get $::gates port0] findITerm CLK] getNet]
dict for {region gate} $::gates {
  if {[[$gate findITerm CLK] getNet] ne $root_net} {
    error "gate $region is not on the clk_px root net"
  }
}
set root_cell [driver_of $root_net]

# Sinks leave the root net before the trunk is built on it
set gate_pins {}
set ungated_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
    lappend gate_pins $iterm
  } else {
    lappend ungated_pins $iterm
  }
  $iterm disconnect
}

# TRUNK GEOMETRY
# Gates stand in the band's lowest rows above their partition's clock pin. The trunk runs along the
# band's middle as a binary tree: center, repeaters, the mid-point of each half, the mid-point of each
# pair of partitions, then the gates. Each branch has the same number of stages.
row_occupancy
set gate_y [expr {$::row_top + 1.2}]
set trunk_y [expr {$::row_top + $::band / 2.0}]
set gate_x {}
for {set index 0} {$index < 8} {incr index} {
  lassign [partition_pin [dict get $::ports $index] clk_px] x
  dict set gate_x port$index $x
}
for {set index 0} {$index < 8} {incr index} {
  place_legal [dict get $::gates port$index] [dict get $gate_x port$index] $gate_y
}

set ::trunk_nets {}
set ::trunk_cells {}
# The root mux stands beside the pin, in its SLVT twin, and a trunk buffer drives the run up the
# bay. With the mux at the band instead, the port's BUFx4 drives that run and the trunk is about 35 ps
# slower.
place_legal $root_cell $::center_x 0.6
set low_vt [[ord::get_db] findMaster [regsub {_[RL]$} [[$root_cell getMaster] getName] _SL]]
if {$low_vt ne "NULL"} {
  $root_cell swapMaster $low_vt
}
set root_out [trunk_buffer trunk_root $::center_x 1.2 $root_net]

# Three buffers share the band's center: one for each half and one for the center branch. With one
# buffer for all, its four loads cost 45 ps and slowed the next stage as well.
set middle_out [trunk_buffer trunk_middle $::center_x [expr {$trunk_y + 1.08}] $root_out]

# Repeaters split the run from the center to each half's mid-point into segments of at most 110 um.
# A stage costs 32 to 41 ps at SS and its wire little, so the stage count sets the latency: three
# segments of 70 um gave 257 ps to the far gate against 250. Both halves get the stage count of the
# longer one, so every gate sees the same number of buffers.
set halves {}
foreach {side first} {west 0 east 4} {
  set xs {}
  for {set index $first} {$index < $first + 4} {incr index} {
    lappend xs [dict get $gate_x port$index]
  }
  dict set halves $side [list $first [expr {[tcl::mathop::+ {*}$xs] / 4.0}] \
    [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}] [expr {([lindex $xs 2] + [lindex $xs 3]) / 2.0}]]
}
set segments 1
set longest_half {}
dict for {side half} $halves {
  set distance [expr {abs([lindex $half 1] - $::center_x)}]
  set segments [expr {max($segments, int(ceil($distance / 110.0)))}]
  if {$longest_half eq "" || $distance > [lindex $longest_half 0]} {
    set longest_half [list $distance $half]
  }
}
set leaf_nets {}
dict for {side half} $halves {
  lassign $half first half_x pair_low pair_high
  set step [expr {($half_x - $::center_x) / $segments}]
  set net [trunk_buffer trunk_${side}_0 $::center_x $trunk_y $root_out]
  for {set stage 1} {$stage < $segments} {incr stage} {
    set net [trunk_buffer trunk_${side}_$stage [expr {$::center_x + $stage * $step}] $trunk_y $net]
  }
  set half_net [trunk_buffer trunk_$side $half_x $trunk_y $net]
  dict set leaf_nets port$first [trunk_buffer trunk_${side}_low $pair_low $trunk_y $half_net]
  dict set leaf_nets port[expr {$first + 1}] [dict get $leaf_nets port$first]
  dict set leaf_nets port[expr {$first + 2}] [trunk_buffer trunk_${side}_high $pair_high $trunk_y $half_net]
  dict set leaf_nets port[expr {$first + 3}] [dict get $leaf_nets port[expr {$first + 2}]]
}
lassign $longest_half distance half
set segment_lengths [lrepeat $segments [expr {$distance / $segments}]]
lappend segment_lengths [expr {abs([lindex $half 1] - [lindex $half 2])}]

# Center branch: the top gates are near the root, so their stages walk out and back through the center
# logic region with the west branch's segment lengths, which pads them with wire to the ports' delay.
# The first leg runs west and north, the middle legs east, the last one south and west; each leg is an
# L, so its Manhattan length is the segment length.
set first_leg [lindex $segment_lengths 0]
set last_leg [lindex $segment_lengths end]
set middle [tcl::mathop::+ 0 {*}[lrange $segment_lengths 1 end-1]]
set reach [expr {min($first_leg, $middle / 2.0)}]
set rise [expr {min($first_leg - $reach, $::die_height - 2.0 - $trunk_y)}]
set points [list [list [expr {$::center_x - $reach}] [expr {$trunk_y + $rise}]]]
set x [expr {$::center_x - $reach}]
foreach length [lrange $segment_lengths 1 end-1] {
  set x [expr {$x + $length}]
  lappend points [list $x [expr {$trunk_y + $rise}]]
}
lappend points [list [expr {$x - max(0.0, $last_leg - $rise)}] $trunk_y]
set net $middle_out
set stage 0
foreach point $points {
  incr stage
  set net [trunk_buffer trunk_center_$stage {*}$point $net]
}
# The top gates stand in the band around the branch's last buffer, as far from it as a partition
# gate is from its pair's buffer, so the last stage sees the same load as on the halves.
set leaf [expr {abs([lindex $half 2] - [dict get $gate_x port[lindex $half 0]])}]
set last_x [lindex $points end 0]

# Routed on straight tracks, the branch's end still came 27.8 ps before the partitions' gates at SS
# (203.0 against 230.8 ps, trial top-37x): its legs cross no partition, and their loads are lighter.
# The top gates therefore take one more buffer beside the branch's last one. The ungated tap stays on
# the branch's end, where its registers met the mean leaf latency (run top-33x).
set gates_net [trunk_buffer trunk_center_gates $last_x [expr {$gate_y + 1.08}] $net]
foreach {region offset} [list issue [expr {-$leaf}] lookup [expr {$leaf / 2.0}] fanout $leaf] {
  place_legal [dict get $::gates $region] [expr {$last_x + $offset}] $gate_y
  dict set leaf_nets $region $gates_net
}

# The ungated tap hangs on the branch's end behind two buffers, which stand for a gate's delay. Tapped
# at the band's center it clocked its registers 180 ps before the lookup tree's at FF (run top-18), and
# hold repair padded the shared ends of paths into the arbiter, on pair 1's worst setup path too.
set ungated_in [trunk_buffer trunk_ungated_delay [expr {$last_x - $leaf / 2.0}] $gate_y $net]
set ungated_out [trunk_buffer trunk_ungated [expr {$last_x - $leaf / 2.0}] [expr {$gate_y + 2.16}] $ungated_in]
foreach iterm $ungated_pins {
  $iterm connect $ungated_out
}
puts [format "TRUNK segments %s um, center branch %.1f um wide and %.1f um high, ending %.1f um from the center" \
  [join [lmap length $segment_lengths {format %.1f $length}] " "] [expr {2 * $reach}] $rise \
  [expr {[lindex $points end 0] - $::center_x}]]

foreach iterm $gate_pins {
  set inst [$iterm getInst]
  dict for {region gate} $::gates {
    if {$gate eq $inst} {
      $iterm connect [dict get $leaf_nets $region]
    }
  }
}

# RING TRUNK
# In shift mode the scan clock reaches each partition on both clock pins, and the partition's ring to
# px paths (the px reset echo) hold only while clk_ring arrives with clk_px. clk_ring therefore runs
# beside the px trunk through the same stages, and a buffer beside each partition's clk_ring pin
# stands for its gate. With two, clk_ring came 16 ps after clk_px in shift mode (run top-13), on top of
# the partition's own ring tree, which is 15 ps longer than its px tree. The top's own ring registers
# hang on a tap of their own behind the same stages as the px ungated tap, along the center branch,
# since the ring node's px reset echo held only while both arrive together: hung on the root net, the
# ring tap came 35 ps early in shift mode at FF (run top-14s).
set ring_mux [[ord::get_db_block] findInst u_ring_root_mux.u_mux]
set ring_root_net NULL
foreach iterm [$ring_mux getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set ring_root_net [$iterm getNet]
  }
}
if {$ring_root_net eq "NULL"} {
  error "the ring root mux drives no net"
}
set ring_port_pins {}
set ring_top_pins {}
foreach iterm [$ring_root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "rap_port"} {
    lappend ring_port_pins $iterm
  } else {
    lappend ring_top_pins $iterm
  }
  $iterm disconnect
}
if {[llength $ring_port_pins] != 8} {
  error "expected eight partition clk_ring pins on the ring root net, found [llength $ring_port_pins]"
}
place_legal $ring_mux [expr {$::center_x + 3.0}] 0.6
set ring_y [expr {$trunk_y + 2.16}]
set ring_out [trunk_buffer ring_root [expr {$::center_x + 3.0}] 1.2 $ring_root_net]
set net [trunk_buffer ring_middle [expr {$::center_x + 4.0}] [expr {$trunk_y + 1.08}] $ring_out]
set stage 0
foreach point $points {
  incr stage
  set net [trunk_buffer ring_center_$stage [expr {[lindex $point 0] + 2.0}] [lindex $point 1] $net]
}
set net [trunk_buffer ring_top_delay [expr {$last_x - $leaf / 2.0 + 2.0}] $gate_y $net]
set ring_top_out [trunk_buffer ring_top [expr {$last_x - $leaf / 2.0 + 2.0}] [expr {$gate_y + 2.16}] $net]
foreach iterm $ring_top_pins {
  $iterm connect $ring_top_out
}
set ring_pair_nets {}
dict for {side half} $halves {
  lassign $half first half_x pair_low pair_high
  set step [expr {($half_x - $::center_x) / $segments}]
  set net [trunk_buffer ring_${side}_0 $::center_x $ring_y $ring_out]
  for {set stage 1} {$stage < $segments} {incr stage} {
    set net [trunk_buffer ring_${side}_$stage [expr {$::center_x + $stage * $step}] $ring_y $net]
  }
  set half_net [trunk_buffer ring_$side $half_x $ring_y $net]
  set low_net [trunk_buffer ring_${side}_low $pair_low $ring_y $half_net]
  set high_net [trunk_buffer ring_${side}_high $pair_high $ring_y $half_net]
  foreach index [list $first [expr {$first + 1}]] {
    dict set ring_pair_nets $index $low_net
  }
  foreach index [list [expr {$first + 2}] [expr {$first + 3}]] {
    dict set ring_pair_nets $index $high_net
  }
}
set ring_pin_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach iterm $ring_port_pins {
  regexp {u_port(\d+)} [[$iterm getInst] getName] -> index
  lassign [partition_pin [$iterm getInst] clk_ring] pin_x
  set inst [odb::dbInst_create [ord::get_db_block] $ring_pin_master ring_port$index]
  set output [odb::dbNet_create [ord::get_db_block] ring_port${index}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect [dict get $ring_pair_nets $index]
  [$inst findITerm Y] connect $output
  place_legal $inst $pin_x $gate_y
  $iterm connect $output
}

# CLOCK INPUTS
# The clk_px and clk_ring pins stand beside their root muxes and drive them directly. scan_clk feeds
# the three root muxes and takes one buffer beside its pin.
proc move_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
      $iterm disconnect
    }
  }
  return $sinks
}

set scan_input [[$block findBTerm scan_clk] getNet]
set scan_sinks [move_sinks $scan_input]
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [microns [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]]
set net [trunk_buffer scan_in_buffer $scan_x 0.6 $scan_input]
foreach iterm $scan_sinks {
  $iterm connect $net
}

# In shift mode the d2d tree, fed from the scan clock's pin, launched the crossings' d2d registers
# before the px registers that take them: hold missed by 83 ps at FF with the tree alone (run top-14s)
# and by 117.7 ps behind eight delay buffers (run top-19s), which scale with the corner unlike the
# trunk. The d2d root mux's scan input now hangs on the ungated tap's first buffer, beside the ungated
# tap, so that in shift mode both sides of every crossing are clocked from the trunk's center branch.
# In functional mode the mux passes clk_d2d and this input is idle.
set d2d_mux [$block findInst u_d2d_root_mux.u_mux]
set d2d_scan_pin NULL
foreach iterm $scan_sinks {
  if {[$iterm getInst] eq $d2d_mux} {
    set d2d_scan_pin $iterm
  }
}
if {$d2d_scan_pin eq "NULL"} {
  error "scan_clk does not reach the d2d root mux"
}
$d2d_scan_pin disconnect
set ungated_box [[$block findInst trunk_ungated] getBBox]
set d2d_tap [trunk_buffer d2d_scan_tap [expr {[microns [$ungated_box xMax]] + 1.0}] \
  [microns [$ungated_box yMin]] $ungated_in]
$d2d_scan_pin connect $d2d_tap
puts "CLOCK INPUTS the d2d root mux's scan clock from the ungated tap's first buffer"

# ENABLE REGISTERS
# The clock control's registers behind each gate's enable are placed beside the gate, since their path
# to the gate loses the gate-to-leaf latency. The search runs through gates and through one register of
# the clock control (the hold count, the synchronizer's first stage), and stops at other units'
# registers, which stay with their own logic.
proc enable_registers {net depth passes} {
  set inst [driver_of $net]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $depth == 0} {
    return {}
  }
  set found {}
  if {[is_register $inst]} {
    if {![string match *u_clock_control* [$inst getName]]} {
      return {}
    }
    lappend found $inst
    if {$passes == 0} {
      return $found
    }
    incr passes -1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[enable_registers [$iterm getNet] [expr {$depth - 1}] $passes]
    }
  }
  return [lsort -unique $found]
}

# An input port's register within three cells of the port, the sample of a partition's wake,
# request valid or response credit, captures a port path, so it stays on the ungated tree and is clocked
# at the mean leaf latency like every register on a port path. Its path to the gate then loses the
# gate-to-leaf latency, which the placement beside the gate pays for. On the gate's own clock they
# came 170 ps before the mean, against 5% of the period (runs top-31s and top-36s).
proc fed_by_port {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$depth > 1 && $driver ne "NULL" && ![[$driver getMaster] isBlock] && ![is_register $driver]
        && [fed_by_port $driver [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# The other enable registers move from the ungated tree to the trunk net at the gate's own clock pin.
# Behind the ungated tree they were clocked about 100 ps after the gate, and the path to the gate's
# enable lost that time.
set port_registers 0
dict for {region gate} $::gates {
  set registers [enable_registers [[$gate findITerm ENA] getNet] 6 1]
  set box [$gate getBBox]
  set gate_clock [[$gate findITerm CLK] getNet]
  foreach register $registers {
    if {![$register isPlaced]} {
      place_legal $register [microns [$box xMin]] [microns [$box yMin]]
    }
    set clock_pin [$register findITerm CLK]
    if {[fed_by_port $register 3]} {
      incr port_registers
      continue
    }
    if {[$clock_pin getNet] eq $ungated_out} {
      $clock_pin disconnect
      $clock_pin connect $gate_clock
    }
  }
  puts [format "GATE %-7s %-50s at %8.3f %7.3f, %d enable registers beside it" $region [$gate getName] \
    [microns [$box xMin]] [microns [$box yMin]] [llength $registers]]
}
puts "ENABLE REGISTERS $port_registers registers of input ports stay on the ungated tree"


# TRUNK ROUTING RULE
# M6 and M7 take only the widths of their width table, so the trunk is 0.16 um wide, five times the
# least width; a wire wider than 33 nm needs 72 nm to its neighbours. The router kept a double-width
# rule at the least width, and the routed trunk reached the port gates in up to 295 ps (run top-14).
create_ndr -name trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net [concat $root_net $::trunk_nets] {
  if {$net ne $ungated_out && $net ne $ring_top_out} {
    assign_ndr -ndr trunk -net [$net getName]
  }
}
