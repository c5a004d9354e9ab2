# Probe: routed length of each net under the trunk's routing rule against the half perimeter of its
# pins' box, on a top database (STAGE, default 6_final). It is run in the place-and-route tool's Tcl
# shell with the top flow's environment (TOP_ENV in the Makefile); the record of run top-36 in runs/
# shows its use.
source flow/top/settings.tcl
read_lefs
read_db $::build_dir/[setting STAGE 6_final].odb

set rows {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "trunk"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "trunk detours: [$net getName] has no routed wire"
    continue
  }
  set box [$net getTermBBox]
  set span [microns [expr {[$box dx] + [$box dy]}]]
  set length [microns [$wire getLength]]
  set ratio [expr {$span > 0 ? $length / $span : 0.0}]
  lappend rows [list $ratio [$net getName] $span $length]
}

foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row ratio name span length
  puts [format "trunk detours: %-32s pins %7.1f um  wire %7.1f um  %.2f" $name $span $length $ratio]
}
puts "trunk detours: [llength $rows] nets"
