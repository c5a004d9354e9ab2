read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $unit}]
set failures 0

proc verdict {name ok detail {examples {}}} {
    global failures
    set text "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {[llength $examples]} { append text ": [join [lrange $examples 0 2] {, }]" }
    puts $text
    if {!$ok} { incr failures }
}

# EDGES
# The south edge holds ports 0 to 3, the remote group with the clock and reset pins at the center, and
# ports 4 to 7; ring in is on the west edge, ring out on the east, and the scan pins on the north.
proc edge_of_name {name} {
    switch -regexp -- $name {
        {^port[0-3]_} { return {south west} }
        {^port[4-7]_} { return {south east} }
        {^(rmt_|clk_|scan_clk$|rst_)} { return {south center} }
        {^ring_in_} { return {west ring} }
        {^ring_out_} { return {east ring} }
        {^(scan_in|scan_out)\[|^scan_(mode|en)$} { return {north scan} }
    }
    return {}
}

# Edge, layer, direction of the layer and position along the edge in um, from the pin's first shape
proc pin_place {bterm} {
    global die unit
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { return {} }
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            set place [list [$layer getName] [$layer getDirection]]
            if {[$box yMin] == [$die yMin]} { return [list south {*}$place $x] }
            if {[$box yMax] == [$die yMax]} { return [list north {*}$place $x] }
            if {[$box xMin] == [$die xMin]} { return [list west {*}$place $y] }
            if {[$box xMax] == [$die xMax]} { return [list east {*}$place $y] }
            return [list inside {*}$place $x]
        }
    }
    return {}
}

set places {}
set unknown {}
set unplaced {}
set wrong {}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected [edge_of_name $name]
    if {$expected eq ""} {
        lappend unknown $name
        continue
    }
    set place [pin_place $bterm]
    if {$place eq ""} {
        lappend unplaced $name
        continue
    }
    lassign $expected edge group
    lassign $place side layer direction position
    dict set places $name $place
    dict incr counts $side
    set across [expr {$edge in {south north} ? "VERTICAL" : "HORIZONTAL"}]
    if {$side ne $edge || $direction ne $across} {
        lappend wrong "$name ($side $layer)"
    }
    if {$side eq "south"} {
        set index [expr {[regexp {^port(\d)_} $name -> port] ? $port : $group}]
        dict lappend along $index $position
    }
}
verdict pins:known [expr {![llength $unknown]}] "[llength $unknown] signal pins of no known group" $unknown
verdict pins:placed [expr {![llength $unplaced]}] "[llength $unplaced] signal pins without a place" $unplaced
set found [lmap side {south north west east inside} {
    format "%d %s" [expr {[dict exists $counts $side] ? [dict get $counts $side] : 0}] $side
}]
verdict pins:edges [expr {![llength $wrong]}] \
    "[join $found {, }]; [llength $wrong] off their edge or on a layer along it" $wrong

# SOUTH ORDER
# Each port's pins, and the center group, lie wholly west of the next group's.
set order {0 1 2 3 center 4 5 6 7}
set overlaps {}
foreach west_group [lrange $order 0 end-1] east_group [lrange $order 1 end] {
    if {![dict exists $along $west_group] || ![dict exists $along $east_group]} {
        lappend overlaps "$west_group or $east_group has no pin"
        continue
    }
    set west_end [tcl::mathfunc::max {*}[dict get $along $west_group]]
    set east_start [tcl::mathfunc::min {*}[dict get $along $east_group]]
    if {$west_end >= $east_start} {
        lappend overlaps [format "%s ends at %.3f um, %s starts at %.3f um" $west_group $west_end $east_group $east_start]
    }
}
verdict pins:south_order [expr {![llength $overlaps]}] \
    "ports 0 to 3, remote group with clocks and resets, ports 4 to 7 from west to east; [llength $overlaps] out of order" \
    $overlaps

# CLOCK PINS
# Every clock pin stands on the south edge within 5 um of the die's center, where the root muxes are.
set reach 5.0
set off {}
foreach name {clk_px clk_d2d scan_clk clk_ring} {
    if {![dict exists $places $name]} {
        lappend off "$name (missing)"
        continue
    }
    lassign [dict get $places $name] side layer direction position
    if {$side ne "south" || abs($position - $center) > $reach} {
        lappend off [format "%s (%s %s at %.3f um)" $name $side $layer $position]
    }
}
verdict pins:clocks [expr {![llength $off]}] \
    [format "4 clock pins, %d not on the south edge within %.1f um of its center at %.3f um" [llength $off] $reach $center] \
    $off

# RESULT
if {$failures} {
    puts "check_top_pins: $failures checks failed"
    exit 1
}
puts "check_top_pins: all checks passed"
