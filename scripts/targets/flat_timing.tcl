set session "$::env(MODE)_$::env(CORNER)"
set out $::env(OUT)
set started [clock seconds]

proc stop {reason} {
    puts "FAIL flat_timing_$::session unread (limit >= 0 ps): $reason"
    exit 2
}

proc ps {value} { format %.1f $value }

# INPUTS
# Every file must be there; no session runs on part of its inputs.
set inputs [list $::env(TOP_NETLIST) $::env(PORT_NETLIST) $::env(TOP_SPEF) $::env(PORT_SPEF) $::env(SDC)]
foreach path [concat $inputs $::env(LIBS)] {
    if {![file readable $path]} { stop "no file $path" }
}
file mkdir $out

# DESIGN
# The design is linked from Liberty alone: the top's netlist and the partition's netlist under
# each of its instances, so that every partition register is timed through its own tree.
if {[catch {
    foreach lib $::env(LIBS) { read_liberty $lib }
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(PORT_NETLIST)
    link_design $::env(TOP)
} message]} { stop "link: $message" }

set instances $::env(PORT_INSTANCES)
foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} { stop "no instance $instance in $::env(TOP_NETLIST)" }
}

# PARASITICS
# The wires are read ahead of the constraints, so that the port budgets take their reference pins on
# the extracted tree. A driver that has loads but no parasitics fails the session; floating outputs
# and tie cells need none. Note that the two files are not joined by a resistor at a partition port:
# the timer counts the partition side's capacitance at the top's driver (warning STA-3192) and leaves
# out the wire from the port to its port buffer.
if {[catch {
    read_spef $::env(TOP_SPEF)
    foreach instance $instances { read_spef -path $instance $::env(PORT_SPEF) }
} message]} { stop "parasitics: $message" }

proc tie_cell {pin} {
    expr {![get_property $pin is_port] && [string match TIE* [get_property [get_property $pin instance] ref_name]]}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set floating 0
set constant 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { stop "unannotated driver $name is no pin or port" }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[get_property $pin direction] ne "output"} {
            lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        }
    }
    if {![llength $loads]} {
        incr floating
    } elseif {[tie_cell $pin]} {
        incr constant
    } else {
        lappend missing $name
    }
}
puts "parasitics: $floating floating drivers and $constant tie cells without wires"
if {[llength $missing]} { stop "[llength $missing] drivers with loads have no parasitics, first [lrange $missing 0 4]" }

# REFERENCE OF THE PORT BUDGETS
# The top's port budgets count from the clock arrival that the top's sign-off counts from, where the
# partitions are blocks: the mean over the top's own registers, the partitions' registers and the
# macros left out. As in the sign-off SDC library, each register's arrival is midway between early
# and late, and the register nearest the mean is the reference pin.
proc top_mean_arrival {clock} {
    foreach other [all_clocks] { set_propagated_clock $other }
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lsearch -exact $::instances [lindex [split $name /] 0]] >= 0} continue
        set cell [get_property $pin instance]
        if {[get_property $cell ref_name] in $::env(MACRO_NAMES)} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        with_output_to_variable text { report_arrival -digits 6 $pin }
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend found [list $name $pin [expr {($early + $late) / 2}] $early $late]
        }
    }
    if {![llength $found]} { stop "no register of the top takes $clock" }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $found { lindex $entry 2 }]] / [llength $found]}]
    set ranked [lsort -real -index 0 [lmap entry [lsort -index 0 $found] {
        list [expr {abs([lindex $entry 2] - $mean)}] {*}$entry
    }]]
    lassign [lindex $ranked 0] -> name pin -> early late
    puts $::references [join [list $clock $name [ps $early] [ps $late] [ps $mean] [llength $found]] \t]
    puts "reference: $clock at $name, [ps $early] to [ps $late] ps, mean of [llength $found] top registers [ps $mean] ps"
    list -clock $clock -reference_pin $pin
}

# CONSTRAINTS
# The top's constraints are read from a copy whose budgets take that reference.
set source [open $::env(SDC)]
set text [read $source]
close $source
set copy [open $out/constraints.sdc w]
puts $copy [regsub -all {\mat_mean_arrival\M} $text top_mean_arrival]
close $copy
set references [open $out/reference.tsv w]
puts $references "clock\tpin\tearly_ps\tlate_ps\tmean_ps\tregisters"
set ::clock_tree_built 1
if {[catch { read_sdc $out/constraints.sdc } message]} { stop "constraints: $message" }
close $references
set_propagated_clock [all_clocks]

# SLACK BY CAPTURE CLOCK
# Worst slack and total negative slack over endpoints, each endpoint counted once at its worst.
set summary [open $out/summary.tsv w]
puts $summary "mode\tcorner\tclock\tcheck\tworst_ps\ttns_ps\tfailing"
proc summarize {clock check} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set to [expr {$clock eq "all" ? {} : [list -to [get_clocks $clock]]}]
    set worst [find_timing_paths -path_delay $delay {*}$to -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        puts $::summary "$::env(MODE)\t$::env(CORNER)\t$clock\t$check\tnone\t0.0\t0"
        return
    }
    set failing [find_timing_paths -path_delay $delay {*}$to -slack_max 0 -group_path_count 100000000 \
        -endpoint_path_count 1]
    set ends {}
    foreach path $failing {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $end] || $slack < [dict get $ends $end]} { dict set ends $end $slack }
    }
    set total 0.0
    set count 0
    dict for {end slack} $ends {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    set slack [get_property [lindex $worst 0] slack]
    puts $::summary "$::env(MODE)\t$::env(CORNER)\t$clock\t$check\t[ps $slack]\t[ps $total]\t$count"
}
foreach clock [concat [lmap clock [all_clocks] { get_name $clock }] all] {
    summarize $clock setup
    summarize $clock hold
}
close $summary

# WORST PATHS
# Five paths per path group for each check in the report, and the ten worst endpoints in a table.
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields $fields -digits 1 > $out/paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields $fields -digits 1 >> $out/paths.rpt
set worst [open $out/worst.tsv w]
puts $worst "check\tslack_ps\tstart\tend\tstart_clock\tend_clock"
foreach {check delay} {setup max hold min} {
    set ranked [lmap path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
        list [get_property $path slack] $path
    }]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
        set path [lindex $entry 1]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        puts $worst [join [list $check [ps [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
            [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] \t]
    }
}
close $worst

# CLOCK ARRIVALS
# The early and late arrival of each clock's rising source edge at every register clock pin, macros
# and latches left out, for the insertion and skew check.
if {[info exists ::env(ARRIVAL_CLOCKS)] && $::env(ARRIVAL_CLOCKS) ne ""} {
    set arrivals [open $out/arrivals.tsv w]
    puts $arrivals "clock\tpin\tearly_ps\tlate_ps\tedge"
    foreach clock $::env(ARRIVAL_CLOCKS) {
        set head "($clock ^) "
        set elsewhere 0
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_property $pin instance]
            if {[get_property $cell ref_name] in $::env(MACRO_NAMES)} continue
            with_output_to_variable text { report_arrival -digits 3 $pin }
            set at [string first $head $text]
            set times [string range $text [expr {$at + [string length $head]}] end]
            set pattern {^r (\S+):(\S+) f (\S+):(\S+)}
            # A register that this clock reaches only through a mux input which the mode's case analysis
            # closes takes another clock here, and is counted under that one.
            if {$at < 0 && [regexp {\((\S+) \^\) r [0-9.-]+:[0-9.-]+} $text]} {
                incr elsewhere
                continue
            }
            if {$at < 0 || ![regexp $pattern $times -> rise_early rise_late fall_early fall_late]} {
                stop "no arrival of $clock at [get_full_name $pin]"
            }
            if {[string is double -strict $rise_late]} {
                puts $arrivals "$clock\t[get_full_name $pin]\t$rise_early\t$rise_late\trise"
            } elseif {[string is double -strict $fall_late]} {
                puts $arrivals "$clock\t[get_full_name $pin]\t$fall_early\t$fall_late\tfall"
            } else {
                stop "no arrival of $clock at [get_full_name $pin]"
            }
        }
        if {$elsewhere} {
            puts "arrivals: $elsewhere registers on the structure of $clock take another clock in this mode"
        }
    }
    close $arrivals
}

puts "flat timing $session: [expr {[clock seconds] - $started}] s"
