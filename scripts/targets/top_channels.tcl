set limit $::env(LIMIT)

proc stop {reason} {
    puts "FAIL top_channels unread (limit <= $::limit um): $reason"
    exit 2
}

# LAYOUT
foreach path [list $::env(TECH_LEF) {*}$::env(LEFS) $::env(DEF)] {
    if {![file readable $path]} { stop "no file $path" }
}
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $::env(DEF)
} message]} { stop "$message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(DEF) holds no design" }
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::unit} }
}

# HARD BLOCKS AND REGIONS
set blocks {}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![$inst isPlaced]} { stop "[$inst getName] is not placed" }
    dict set blocks [string map {\\ {}} [$inst getName]] [microns [$inst getBBox]]
    dict incr masters [$master getName]
}
if {[dict size $blocks] < 2} { stop "$::env(DEF) places [dict size $blocks] hard blocks" }
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend regions [list [$region getName] [microns $box]] }
}
set kinds [join [lmap {name count} $masters { format "%d %s" $count $name }] {, }]
puts "[$block getName]: [dict size $blocks] hard blocks ($kinds), [llength $regions] placement region boxes"

# GAPS
# Two blocks are neighbours where they face each other across empty space: their extents overlap
# across the gap, and some of that overlap is not shadowed by a third block lying in the gap.
proc subtract {pieces low high} {
    set left {}
    foreach {start end} $pieces {
        if {$high <= $start || $low >= $end} {
            lappend left $start $end
            continue
        }
        if {$low > $start} { lappend left $start $low }
        if {$high < $end} { lappend left $high $end }
    }
    return $left
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}
}

set gaps {}
foreach axis {x y} {
    set along [expr {$axis eq "x" ? 0 : 1}]
    set across [expr {1 - $along}]
    dict for {first box_a} $blocks {
        dict for {second box_b} $blocks {
            set low [lindex $box_a [expr {$along + 2}]]
            set high [lindex $box_b $along]
            if {$high <= $low} continue
            set pieces [list [expr {max([lindex $box_a $across], [lindex $box_b $across])}] \
                [expr {min([lindex $box_a [expr {$across + 2}]], [lindex $box_b [expr {$across + 2}]])}]]
            if {[lindex $pieces 1] <= [lindex $pieces 0]} continue
            dict for {third box_c} $blocks {
                if {$third in [list $first $second]} continue
                if {[lindex $box_c $along] >= $high || [lindex $box_c [expr {$along + 2}]] <= $low} continue
                set pieces [subtract $pieces [lindex $box_c $across] [lindex $box_c [expr {$across + 2}]]]
            }
            if {![llength $pieces]} continue
            set held {}
            foreach {start end} $pieces {
                set gap [expr {$axis eq "x" ? [list $low $start $high $end] : [list $start $low $end $high]}]
                foreach region $regions {
                    if {[overlap $gap [lindex $region 1]] > 0} { lappend held [lindex $region 0] }
                }
            }
            lappend gaps [list [expr {$high - $low}] $first $second $axis [lsort -unique $held]]
        }
    }
}
if {![llength $gaps]} { stop "no two hard blocks face each other" }

# CHANNELS
# A gap wider than the limit is a logic area when a placement region lies in it, as the bank pairs'
# columns, the center and the bay's south part do. Every other gap is a channel, even one inside a
# region such as the bay's columns between register files.
set channels {}
set areas {}
foreach gap [lsort -real -decreasing -index 0 $gaps] {
    lassign $gap width first second axis held
    if {$width > $limit && [llength $held]} {
        lappend areas $gap
    } else {
        lappend channels $gap
    }
}
foreach gap $areas {
    lassign $gap width first second axis held
    puts [format "  logic area %7.2f um  %s | %s (%s)" $width $first $second [join $held {, }]]
}
set shown 0
foreach gap $channels {
    lassign $gap width first second axis
    if {[incr shown] > 12} break
    set sides [expr {$axis eq "x" ? {east | west} : {north | south}}]
    puts [format "  channel    %7.2f um  %s | %s (%s edges)" $width $first $second $sides]
}
puts "[llength $channels] channels and [llength $areas] logic areas between neighbouring blocks;\
    gaps to the die edge are not judged, since the open logic areas beside the bank pairs face it too"

if {![llength $channels]} { stop "every gap holds a placement region, so no channel was found" }
lassign [lindex $channels 0] widest first second
set same [llength [lmap gap $channels { expr {abs([lindex $gap 0] - $widest) < 0.005 ? 1 : [continue]} }]]
set passed [expr {$widest <= $limit}]
puts [format "%s top_channels %.2f um (limit <= %s um): between %s and %s%s" [expr {$passed ? "PASS" : "FAIL"}] \
    $widest $limit $first $second [expr {$same > 1 ? ", and [expr {$same - 1}] more of that width" : ""}]]
exit [expr {$passed ? 0 : 1}]
