set limit "$::env(LOW)% to $::env(HIGH)% around the $::env(AIM)% aim"

proc stop {reason} {
    puts "FAIL port_utilization unread (limit $::limit): $reason"
    exit 2
}

# LAYOUT
foreach path [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(DEF)] {
    if {![file readable $path]} { stop "no file $path" }
}
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    read_def $::env(DEF)
} message]} { stop "$message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(DEF) holds no design" }
set unit [expr {double([$block getDbUnitsPerMicron])}]

# CELL AREA
# Every placed standard cell counts, tie cells and the tree's buffers too. Fillers and decaps
# (CORE_SPACER) and taps (CORE_WELLTAP) are layout only and stay out, and so would a macro.
set counted 0
set area 0.0
set left_out [dict create CORE_SPACER 0 CORE_WELLTAP 0 BLOCK 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[dict exists $left_out $type]} {
        dict incr left_out $type
        continue
    }
    if {![string match CORE* $type]} { stop "[$inst getName] of [$master getName] is of type $type" }
    if {![$inst isPlaced]} { stop "[$inst getName] is not placed" }
    incr counted
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
}
if {$counted == 0} { stop "$::env(DEF) places no standard cell" }

# CORE AREA
# The core is the box of the rows, as the floorplan made it.
set rows [$block getRows]
if {![llength $rows]} { stop "$::env(DEF) has no rows" }
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set row_area 0.0
foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $unit / $unit}]
}

puts [format "%s: %d cells of %.1f um2 in a core of %.2f x %.2f um (%.1f um2, rows %.1f um2)" [$block getName] \
    $counted $area [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}] $core_area $row_area]
puts [format "left out: %d fillers and decaps, %d taps, %d macros" [dict get $left_out CORE_SPACER] \
    [dict get $left_out CORE_WELLTAP] [dict get $left_out BLOCK]]
set used [expr {100.0 * $area / $core_area}]
set passed [expr {$used >= $::env(LOW) && $used <= $::env(HIGH)}]
puts [format "%s port_utilization %.1f%% (limit %s)" [expr {$passed ? "PASS" : "FAIL"}] $used $limit]
exit [expr {$passed ? 0 : 1}]
