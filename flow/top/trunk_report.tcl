source flow/top/settings.tcl
set stage [setting TOP_TRUNK_STAGE 1_floorplan]
read_stage $stage
set ::gates [regional_gates]

# TRUNK REPORT
# Root pin to the CLK pin of each regional gate, late arrival with the SDC's driver and derates at
# both corners. On the routed database the extracted wires are read; before routing the placed trunk
# is estimated with the M6 and M7 resistance of its 0.16 um width. The late arrival is the capture
# clock of the enable's hold check, which every gate has.
set_propagated_clock [get_clocks clk_px]
if {[file exists $::build_dir/$stage.spef]} {
  read_spef $::build_dir/$stage.spef
  set report_file $::build_dir/trunk_report_$stage.txt
} else {
  set_wire_rc -clock -h_resistance [expr {1.18619E-02 / 5}] -h_capacitance 1.76146E-01 \
    -v_resistance [expr {1.25311E-02 / 5}] -v_capacitance 1.47030E-01
  estimate_parasitics -placement
  set report_file $::build_dir/trunk_report.txt
}

# STAGES
# The late arrival at each cell output on the way, and the segment from the stage before: the wire
# and the cell that drives it.
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk_px \^\) r \S+:(\S+)} $text -> late] || ![string is double -strict $late]} {
    error "no rising clk_px arrival at [get_full_name $pin] at $corner"
  }
  return $late
}

proc stages {path corner} {
  set pins [lreverse [[$path target_clk_path] pins]]
  set found {}
  foreach pin $pins {
    if {$pin eq [lindex $pins 0] || $pin eq [lindex $pins end] || [get_property $pin direction] eq "output"} {
      lappend found [list [get_full_name $pin] [late_arrival $pin $corner]]
    }
  }
  return $found
}

set report [open $report_file w]
set failures 0
set latencies {}
set segments {}
foreach corner {slow fast} {
  dict for {region gate} $::gates {
    set enable [get_pins -of_objects [get_cells [$gate getName]] -filter "lib_pin_name == ENA"]
    set path [lindex [find_timing_paths -to $enable -corner $corner -path_delay min] 0]
    if {$path eq ""} {
      error "no timed path to [$gate getName]/ENA at $corner"
    }
    dict set latencies $corner $region [expr {[$path target_clk_delay] * 1e12}]
    dict set segments $corner $region [stages $path $corner]
  }
}
puts $report [format "%-8s %-50s %9s %9s" gate instance SS_ps FF_ps]
dict for {region gate} $::gates {
  puts $report [format "%-8s %-50s %9.1f %9.1f" $region [$gate getName] \
    [dict get $latencies slow $region] [dict get $latencies fast $region]]
}
foreach corner {slow fast} {
  set values [dict values [dict get $latencies $corner]]
  set longest [tcl::mathfunc::max {*}$values]
  set spread [expr {$longest - [tcl::mathfunc::min {*}$values]}]
  set verdict [expr {$longest <= 250.0 && $spread <= 25.0 ? "met" : "MISSED"}]
  if {$verdict ne "met"} {
    incr failures
  }
  puts $report [format "TRUNK %s longest %.1f ps (limit 250), spread %.1f ps (limit 25): %s" \
    [dict get {slow SS fast FF} $corner] $longest $spread $verdict]
}
puts $report ""
puts $report [format "%-8s %-6s %-50s %9s %9s" gate corner stage late_ps segment_ps]
dict for {region gate} $::gates {
  foreach {corner name} {slow SS fast FF} {
    set previous ""
    foreach point [dict get $segments $corner $region] {
      lassign $point pin arrival
      set segment [expr {$previous eq "" ? "" : [format %.1f [expr {$arrival - $previous}]]}]
      puts $report [format "%-8s %-6s %-50s %9.1f %9s" $region $name $pin $arrival $segment]
      set previous $arrival
    }
  }
}
close $report
puts [exec cat $report_file]
if {$failures} {
  error "trunk report: $failures corner(s) over the limits"
}
