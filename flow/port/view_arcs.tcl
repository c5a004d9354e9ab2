source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/7_final.odb

# CONSTRAINTS OF THE VIEWS
# The same SDC copy as the views, without drivers, so that the clock and data pins switch in zero time
# as at the first entry of the view's tables.
set clock_tree_built 1
read_sdc $::env(OUT)/final/rap_port_view.sdc
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/7_final.spef

set table [open $::env(ARCS) w]
puts $table "kind\tpin\tclock\tedge\tload_ff\tvalue_ps"

proc one_path {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    error "no path for find_timing_paths $args"
  }
  return $path
}

proc clock_of {path} {
  return [get_name [$path endpoint_clock]]
}

# INPUTS
# Setup is the latest data delay from the pin less the earliest capture latency, plus the flop's
# setup time; hold is the latest capture latency plus the hold time, less the earliest data delay.
# Both carry the SDC's derates, as the view's check arcs do.
foreach name $::env(ARC_INPUTS) {
  set port [get_ports $name]
  foreach edge {rise fall} {
    foreach {kind delay} {setup max hold min} {
      set path [one_path -${edge}_from $port -path_delay $delay]
      set start [get_property [lindex [get_property $path points] 0] arrival]
      set data [expr {[get_property $path arrival] - $start}]
      set latency [expr {[$path target_clk_delay] * 1e12}]
      set margin [expr {[$path margin] * 1e12}]
      if {$kind eq "setup"} {
        set value [expr {$data - $latency + $margin}]
      } else {
        set value [expr {$latency + $margin - $data}]
      }
      puts $table [format "%s\t%s\t%s\t%s\t\t%.3f" $kind $name [clock_of $path] $edge $value]
    }
  }
}

# OUTPUTS
# Clock pin to output pin at a load of the view's tables. The view's delay arcs hold no OCV derate,
# which the top applies to them, so these are timed without it.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set load $::env(ARC_LOAD)
foreach name $::env(ARC_OUTPUTS) {
  set port [get_ports $name]
  set_load $load $port
  foreach edge {rise fall} {
    foreach {kind delay} {late max early min} {
      set path [one_path -${edge}_to $port -path_delay $delay]
      puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f" $kind $name [clock_of $path] $edge $load \
        [get_property $path arrival]]
    }
  }
}
close $table
puts "arcs: [llength $::env(ARC_INPUTS)] inputs and [llength $::env(ARC_OUTPUTS)] outputs timed at $::env(CORNER)"
