source flow/top/settings.tcl
read_stage 3_place
source [setting PNR_OPTIONS tools/pnr_options.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# TRUNK NETS
# The trunk and the ring trunk carry the 0.16 um rule on M6 and M7, which take only rectangles. Routed
# among the band's other nets, they were pushed to M4 and M2 by the global route, ran up to twice their
# pins' box, and any change of the tree or the band left 29 to 121 Rect Only markers where the router
# narrowed them (runs top-33x to top-37a). So they are routed here alone, on the placed top, before
# the tree and the other nets exist, and kept as they are from then on.
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "trunk"} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  error "no net carries the trunk rule"
}

# Every other signal net leaves its pins while the trunk is routed, and takes them back afterwards.
set set_aside {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $trunk_nets $net] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 0} {
    lappend set_aside [list $net $iterms]
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
}

foreach net $trunk_nets {
  set box [$net getTermBBox]
  set length [expr {max(10.0, 1.05 * [microns [expr {[$box dx] + [$box dy]}]])}]
  hold_net_route [$net getName] M6-M7 $length
}
global_route -allow_congestion
detailed_route -output_drc $::build_dir/3_trunk_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $::build_dir/3_trunk_drc.rpt]
set markers [regexp -all -line {violation type} [read $report]]
close $report
if {$markers > 0} {
  error "the trunk alone routed with $markers markers"
}

foreach entry $set_aside {
  lassign $entry net iterms
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# The wires stay as routed: later repairs may neither buffer the trunk nor resize its buffers, muxes
# and gates, and the routers route around it. The enable registers beside the gates stay free, since
# held as well they took no hold buffers, and hold stayed 30 ps short at global route (trial top-37x).
set trunk_cells {}
foreach net $trunk_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![is_register $inst]} {
      lappend trunk_cells $inst
    }
  }
}
foreach inst [lsort -unique $trunk_cells] {
  $inst setDoNotTouch 1
}

foreach net $trunk_nets {
  set box [$net getTermBBox]
  set wire_length [microns [[$net getWire] getLength]]
  set pins [microns [expr {[$box dx] + [$box dy]}]]
  puts [format "TRUNK ROUTE %-24s pins %6.1f um  wire %6.1f um" [$net getName] $pins $wire_length]
}
puts "TRUNK ROUTE [llength $trunk_nets] nets, [llength [lsort -unique $trunk_cells]] cells held"

write_stage 3_trunk
