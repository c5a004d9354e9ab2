source flow/top/settings.tcl
read_stage 1_scan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# The chiplet's bumps stand on a 40 um grid centered on the die, VDD and VSS alternating like a
# checkerboard. M8 and M9 carry nothing but the supplies, so each is a mesh of strap pairs at a sixth of
# the bump pitch, every strap near the layer's 2 um width limit with the 1 um spacing that wide straps
# need. Each net then covers close to a third of both layers, four times the former 1.6 um pairs every
# 20 um, whose spreading resistance made most of the drop at the bay (run top-37l). One pair is centered
# on every bump column and row.
set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set bump_pitch 40.0
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x [expr {($die_width - $bump_pitch * ($bump_columns - 1)) / 2.0}]
set bump_y [expr {($die_height - $bump_pitch * ($bump_rows - 1)) / 2.0}]
set mesh_pitch [expr {round($bump_pitch / 6.0 / 0.004) * 0.004}]
set mesh_width 1.92
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set pair_middle [expr {($mesh_width + $mesh_spacing) / 2.0}]   ;# pdngen's offset is the first strap's centerline
set mesh_x_offset [expr {fmod($bump_x - $pair_middle, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($bump_y - $pair_middle, $mesh_pitch)}]

# TOP GRID
# The top's own rows get the partition's low grid (M1 and M2 rails, M5 and M6 straps), cut where a
# partition's obstructions begin. M7 strap pairs run over the whole core and take the partitions' M6
# supply pins; M8 and M9 form the mesh under the bumps and reach the die edge, above every pin.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.24 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y_offset \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x_offset \
  -extend_to_boundary

# Via arrays above M6 need a wider cut pitch than pdngen's default: V6 cuts 45 nm apart and V8 cuts
# as the layout check of the GDS wants.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partition -macro -cells rap_port -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# Their supply pins run across the macro on M4; M5 straps over them join those pins to the M6 straps.
# The offset keeps every strap inside the pins' span, and the halo is narrower than the row cut, so
# the rows beside a macro keep the top's M5 straps.
define_pdn_grid -name memory -macro -cells {fakeram7_64x256 fakeram7_256x32} -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

# REGISTER FILES
# The bay's ten register files draw about 53 mW at the workload in 2,300 um2, a third of the top's
# power beside the partitions, so the drop there comes from spreading the current sideways to the
# bumps. Over each of them the grid is four times the top's on M6 and M7 and twice the SRAMs' on M5:
# a probe on the placed top read 2.33% at the bay with this grid, against 3.17% with the mesh alone
# and 2.47% at twice the top's density (run top-37b).
define_pdn_grid -name register_file -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid register_file -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid register_file -layer M7 -width 0.544 -spacing 0.512 -pitch 2.56 -offset 1.0
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
add_pdn_connect -grid register_file -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_file -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# POWER SOURCES FOR SIGN-OFF
# Each bump feeds its net's M9 strap under it at three points 6 um apart, the width of its pad.
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  return $straps
}
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set points [dict create VDD {} VSS {}]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x + $column * $bump_pitch}]
    set y [expr {$bump_y + $row * $bump_pitch}]
    set nearest {}
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x low high
      if {$y < $low || $y > $high} {
        continue
      }
      if {$nearest eq "" || abs($strap_x - $x) < abs([lindex $nearest 0] - $x)} {
        set nearest $strap
      }
    }
    if {$nearest eq "" || abs([lindex $nearest 0] - $x) > 4.0} {
      error "no $net M9 strap under the bump at $x $y"
    }
    foreach offset {-6.0 0.0 6.0} {
      dict lappend points $net [format {["M9", %.3f, %.3f]} [lindex $nearest 0] [expr {$y + $offset}]]
    }
  }
}
# The sign-off configuration includes the committed copy, flow/top/power_sources.toml; the stage
# stops when the grid's points differ from it, so that a new floorplan brings a new copy.
set generated $::build_dir/power_sources.toml
set sources [open $generated w]
puts $sources "# Generated by flow/top/pdn.tcl from the top's grid: bump feed points on M9, [format %.0f $bump_pitch] um bump pitch"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $sources
set committed [setting POWER_SOURCES flow/top/power_sources.toml]
if {![file exists $committed] || [exec cat $committed] ne [exec cat $generated]} {
  error "the bump feed points of this grid differ from $committed: copy $generated there"
}
puts [format "BUMPS %d x %d at %.0f um from %.3f %.3f um, %d VDD and %d VSS feed points" $bump_columns \
  $bump_rows $bump_pitch $bump_x $bump_y [llength [dict get $points VDD]] [llength [dict get $points VSS]]]

write_stage 2_pdn
