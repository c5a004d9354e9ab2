# Probe: clk_px arrival of the port registers against the mean, and the worst register clock-pin
# slew, on a final top database with one corner's libraries loaded (CORNER = SS, TT or FF). It is
# run in the place-and-route tool's Tcl shell with the top flow's environment (TOP_ENV in the
# Makefile); the record of trial top-33x in runs/ shows its use.
source flow/top/settings.tcl
set corner [setting CORNER SS]
read_lefs
set lib_dir $::platform_dir/lib/NLDM
foreach vt $::cell_vts {
  foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach master $::macro_masters { read_liberty $lib_dir/$master.lib }
read_liberty [file dirname $::port_lef]/rap_port_$corner.lib
read_db $::build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::top_sdc
set_propagated_clock [all_clocks]
read_spef $::build_dir/6_final.spef
proc port_register_clock_pins {} {
  # The data pins that the inputs reach, and the clock pins from which the outputs are reached; the
  # scan inputs and the scan enable reach only scan pins, which are left out.
  set registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend registers [get_full_name [get_property $pin instance]]
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property -quiet $pin lib_pin_name] eq "CLK"} {
      lappend registers [get_full_name [get_property $pin instance]]
    }
  }
  set clock_pins {}
  foreach register [lsort -unique $registers] {
    set pin [get_pins $register/CLK]
    if {"clk_px" in [get_full_name [get_property $pin clocks]]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}
proc late {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp {\(clk_px \^\) r (\S+):(\S+)} $text -> e l]} { return $l }
  return {}
}
set all {}
foreach pin [all_registers -clock [get_clocks clk_px] -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell ref_name] in $::macro_masters || [get_property $cell ref_name] eq "rap_port"} continue
  set a [late $pin]
  if {$a ne ""} { lappend all $a }
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "PROBE %s mean %.1f ps over %d top registers, min %.1f max %.1f" $corner $mean [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
set worst 0
foreach pin [port_register_clock_pins] {
  set d [expr {[late $pin] - $mean}]
  if {abs($d) > abs($worst)} { set worst $d; set wpin [get_full_name $pin] }
}
puts [format "PROBE %s port registers worst %.1f ps from the mean at %s" $corner $worst $wpin]
set over 0; set smax 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set s [get_property $pin slew_max]
  if {$s > $smax} { set smax $s; set spin [get_full_name $pin] }
  if {$s > 60} { incr over }
}
puts [format "PROBE %s clock pin slew worst %.1f at %s, %d over 60" $corner $smax $spin $over]
