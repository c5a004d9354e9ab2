source flow/top/settings.tcl
read_stage 5_route 1
add_shift_mode
proc extraction_fault_option {} { return {} }
source [setting PNR_OPTIONS tools/pnr_options.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [setting DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]
set rules $::platform_dir/rcx_patterns.rules

# EXTRACTION
# A layout with router faults left is still extracted, so that its timing can be read; the faults
# stand in the router's report and fail sign-off's routing check.
extract_parasitics -ext_model_file $rules {*}[extraction_fault_option]
write_spef $::build_dir/6_routed.spef
read_spef $::build_dir/6_routed.spef
report_stage_timing 6_routed

# REPAIR ON EXTRACTED WIRES
# Hold is repaired in both modes, with the scan enable free in func mode, as at the tree, and the
# touched nets are routed again.
# Setup repair adds no buffers and copies no gates here: in run top-19 it inserted 6,635 buffers,
# and the incremental route of the 4,952 nets it had opened grew to 81,000 faults. It keeps 15 ps in
# hand: sign-off read an input path of the d2d side 14 ps worse than this extraction (run top-24s,
# rmt_rsp_data[270] to u_remote.u_return.owed[6], -5.0 ps).
set setup_margin 15
set hold_margin 10
# Slew on the extracted wires: in run top-20 they left 23 pins over the 320 ps limit at SS, on long
# nets of the fan-out and pair 1's L2 results, after setup repair had sized 150 cells down. A general
# design-rule repair here buffered 8,627 nets and the route grew to 197,816 faults, so each driver of
# a net near the limit is sized up instead: one drive step from 90% of the limit (in run top-20 one
# step left three pins up to 4% over), three steps beyond the limit (two left one pin 0.6 ps over
# behind a BUFx8), and setup repair sizes nothing down. A buffer halfway along such nets, which run
# around the table banks, put its own input 200 ps over the limit.
proc pins_over_slew {scene} {
  with_output_to_variable text { report_check_types -max_slew -violators -scenes $scene -digits 3 }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      lappend found $pin [expr {$slew / $limit}]
    }
  }
  return $found
}

proc drive_steps {master_name} {
  # A delay cell has one weak drive; its step up is the plain buffer of its threshold voltage.
  if {[regexp {^HB\dxp67_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return [list BUFx2_ASAP7_75t_$vt]
  }
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive fast vt]} {
    return {}
  }
  set steps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^[string map {. \\.} $family]x(\\d+)(f?)_ASAP7_75t_$vt\$" $name -> other_drive other_fast]
          && $other_drive > $drive} {
        lappend steps [list $other_drive $other_fast $name]
      }
    }
  }
  return [lmap step [lsort -integer -index 0 [lsort -index 1 $steps]] {lindex $step 2}]
}

proc size_up_slew_drivers {scenes} {
  set steps_of [dict create]
  # The cells' limit is 320 ps; the listing takes 90% of it, and every mode's limit goes back after.
  # Sign-off judges slew on the nets that a mode's case analysis holds constant too (run top-20s: 17
  # pins over at SS, most on the scan enable's tree), so the listing frees scan_en and scan_mode.
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition 288 [current_design]
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode func
  foreach scene $scenes {
    foreach {pin_name ratio} [pins_over_slew $scene] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        error "slew repair: no pin $pin_name"
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $driver]]
      set steps [expr {$ratio > 320.0 / 288.0 ? 3 : 1}]
      if {![dict exists $steps_of $inst] || [dict get $steps_of $inst] < $steps} {
        dict set steps_of $inst $steps
      }
    }
  }
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition 320 [current_design]
    set value [expr {$mode eq "func" ? 0 : 1}]
    set_case_analysis $value [get_ports {scan_en scan_mode}]
  }
  set_mode func
  set resized 0
  dict for {inst steps} $steps_of {
    set db_inst [[ord::get_db_block] findInst $inst]
    if {$db_inst eq "NULL"} {
      error "slew repair: no instance $inst in the database"
    }
    set larger [drive_steps [[$db_inst getMaster] getName]]
    if {[llength $larger] == 0} {
      puts "slew repair: no larger drive for $inst ([[$db_inst getMaster] getName])"
      continue
    }
    set target [lindex $larger [expr {min($steps, [llength $larger]) - 1}]]
    replace_cell $inst $target
    incr resized
  }
  puts "slew repair: $resized drivers sized up"
}

proc free_scan_controls {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode func
}

proc hold_scan_controls {} {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en scan_mode}]
  }
  set_mode func
}

# Nets that still break the listing after sizing and run far beyond their pin box are routed again,
# held to 1.2 times the box. In run top-24 a scan input kept 368 ps behind a BUFx10: its net spans
# 68 um and had been routed over 254 um, 163 um of it on M5.
proc reroute_detoured_slew_nets {scenes} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition 288 [current_design]
  }
  free_scan_controls
  set names {}
  foreach scene $scenes {
    foreach {pin_name ratio} [pins_over_slew $scene] {
      lappend names $pin_name
    }
  }
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition 320 [current_design]
  }
  hold_scan_controls
  set block [ord::get_db_block]
  set rerouted 0
  foreach name [lsort -unique $names] {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set span [microns [expr {[$box dx] + [$box dy]}]]
    set length [microns [$wire getLength]]
    if {$length < 1.5 * $span + 10} {
      continue
    }
    hold_net_route [$net getName] M2-M7 [expr {1.2 * $span + 10}]
    odb::dbWire_destroy $wire
    puts [format "slew repair: %s routed again, %.0f um over a box of %.0f um" [$net getName] $length $span]
    incr rerouted
  }
  puts "slew repair: $rerouted detoured nets routed again"
}

global_route -start_incremental
size_up_slew_drivers [concat {slow} $::shift_scenes]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_size_down
# Once more for the nets that hold repair made, whose wires are still estimated: in run top-21 one
# scan input behind a new hold buffer came out at 399 ps.
size_up_slew_drivers [concat {slow} $::shift_scenes]
reroute_detoured_slew_nets [concat {slow} $::shift_scenes]
detailed_placement
global_route -end_incremental -congestion_report_file $::build_dir/6_repair_congestion.rpt
detailed_route -output_drc $::build_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
# Each threshold voltage has fillers of its own implant, so a gap beside an LVT or SLVT cell takes
# that filler.
set fill_cells {}
foreach vt $::cell_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set antennas [check_antennas -report_file $::build_dir/6_antenna.rpt]
puts "antennas: $antennas violations"
set drc_report $::build_dir/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set markers [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type:} [exec cat $drc_report]] : 0}]
puts "drc: $markers router markers"

# SAVE
# The database and the DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $::build_dir/6_final.v

# TIMING ON THE FINAL WIRES
extract_parasitics -ext_model_file $rules {*}[extraction_fault_option]
write_spef $::build_dir/6_final.spef
read_spef $::build_dir/6_final.spef
report_stage_timing 6_final

# THRESHOLD SWAP ON THE FINAL WIRES
# Every end at SS still under the setup margin gets the RVT and LVT logic cells of its worst path
# swapped to SLVT. The cells keep their footprint and pins, so no wire changes. Sign-off read the
# d2d input path rmt_rsp_data[270] to u_remote.u_reset.outstanding[8] 15 ps worse than this
# extraction (run top-30c, -2.5 ps), and setup repair had left an RVT AO21 on it: it sizes by the
# slack it gains for the area at the tool's default trade, and a wider trade in run top-31x swapped
# 1,638 cells and left a lookup end 3.9 ps short once routed. Flops, clock gates and hold buffers
# keep their threshold voltage, and hold is checked again below.
proc swap_slow_paths {margin} {
  set swapped 0
  set paths [find_timing_paths -corner slow -path_delay max -sort_by_slack -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[string match hold* $name] || [info exists seen($name)]} {
        continue
      }
      set seen($name) 1
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {[regexp {DFF|SDF|DLL|DHL|ICG} $master] || ![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base]} {
        continue
      }
      set target [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $target] == 0 || [get_property [lindex $target 0] dont_use]} {
        continue
      }
      replace_cell $inst [get_name [lindex $target 0]]
      incr swapped
    }
  }
  puts [format "threshold swap: %d cells on %d paths under %.0f ps swapped to SLVT" $swapped [llength $paths] $margin]
  return $swapped
}
# Fill is placed again, since a filler takes the threshold voltage of the cells beside it.
if {[swap_slow_paths $setup_margin] > 0} {
  remove_fillers
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_stage 6_final
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $::build_dir/6_final.v
  report_stage_timing 6_final
}

# TIMING ECO ON THE ROUTED WIRES
# Setup and hold are repaired once more on the final extraction if the routed wires left any end
# short, and only the touched nets are routed again. In run top-27 the clock nets routed after the
# finish's hold repair left 30 ends up to 18 ps short at FF. Setup repair here may buffer, but only
# for a near miss: on layouts 115 ps and 53 ps short it inserted 2,740 and 1,421 buffers, and the
# route after it did not close (runs top-33b and top-35a). A larger setup miss is left as it stands.
# Hold is read at both corners of both modes. The threshold swap above speeds data paths up, and a
# hold miss at SS alone must start the round as well.
set eco_setup_limit -10.0
proc worst_setup {} {
  set paths [find_timing_paths -corner slow -path_delay max -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
set hold_before [worst_hold]
set setup_before [worst_setup]
puts [format "timing eco: worst setup %.1f ps at SS, worst hold %.1f ps on the final wires" \
  $setup_before $hold_before]
set eco_setup [expr {$setup_before < 0 && $setup_before >= $eco_setup_limit}]
if {$setup_before < $eco_setup_limit} {
  puts [format "timing eco: setup %.1f ps short is past the round's limit of %.1f ps and is not repaired" \
    $setup_before $eco_setup_limit]
}
if {$hold_before < 0 || $eco_setup} {
  remove_fillers
  global_route -start_incremental
  if {$eco_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_size_down
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::build_dir/6_eco_congestion.rpt
  detailed_route -output_drc $::build_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set antennas [check_antennas -report_file $::build_dir/6_antenna.rpt]
  puts "antennas: $antennas violations after the timing eco"
  drt::check_drc -output_file $drc_report
  set markers [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type:} [exec cat $drc_report]] : 0}]
  puts "drc: $markers router markers after the timing eco"
  write_stage 6_final
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $::build_dir/6_final.v
  extract_parasitics -ext_model_file $rules {*}[extraction_fault_option]
  write_spef $::build_dir/6_final.spef
  read_spef $::build_dir/6_final.spef
  report_stage_timing 6_final
}

# DESIGN RULES ON THE FINAL WIRES
# Pins over their slew or capacitance limit in any scene, counted for the log.
# As sign-off, with scan_en and scan_mode free of their case analysis.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode func
foreach scene [concat {slow fast} $::shift_scenes] {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes $scene }
  puts [format "electrical: %s %d pins over a limit" $scene [regexp -all -line {VIOLATED} $text]]
}
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::build_dir/6_final_electrical.rpt
