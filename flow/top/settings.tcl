proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set_thread_count [setting TOP_THREADS 4]

# INPUTS
set ::platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set ::build_dir [setting TOP_BUILD build/top]
set ::top_netlist [setting TOP_NETLIST $::build_dir/synth/rap_top.v]
set ::top_sdc [setting TOP_SDC constraints/rap_top_func.sdc]
set ::shift_sdc [setting TOP_SHIFT_SDC constraints/rap_top_shift.sdc]
set ::port_lef [setting PORT_LEF build/port/final/rap_port.lef]
set ::port_lib_slow [setting PORT_LIB_SLOW build/port/final/rap_port_SS.lib]
set ::port_lib_fast [setting PORT_LIB_FAST build/port/final/rap_port_FF.lib]
file mkdir $::build_dir

set ::macro_masters {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64}
set ::cell_vts {R L SL}
set ::site asap7sc7p5t

# LIBRARIES AND CORNERS
# The SRAM and register-file views are typical only, so the same file serves both corners.
proc read_lefs {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $::cell_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $lef_dir/$master.lef
  }
  read_lef $::port_lef
}

proc read_views {} {
  read_lefs
  set lib_dir $::platform_dir/lib/NLDM
  define_corners slow fast
  foreach {corner code} {slow SS fast FF} {
    set files {}
    foreach vt $::cell_vts {
      foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_$release.lib.gz
      }
      lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
    }
    foreach master $::macro_masters {
      lappend files $lib_dir/$master.lib
    }
    lappend files [expr {$corner eq "slow" ? $::port_lib_slow : $::port_lib_fast}]
    foreach file $files {
      read_liberty -corner $corner $file
    }
    set ::corner_libs($corner) $files
  }
}

# PARASITICS
# M8 and M9 carry no resistance in the platform's table, which stops grid analysis, so they get the
# extraction rules' values.
proc set_rc {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.5E-01
  set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.5E-01
}

# STAGES
# Behind the tree the constraints are read with the tree built, so that the port budgets count from
# the registers' mean clock arrival.
# The functional constraints are those of mode func, whose scenes are the two corners.
proc read_stage {name {tree_built 0}} {
  read_views
  read_db $::build_dir/$name.odb
  set ::clock_tree_built $tree_built
  set_mode func
  read_sdc $::top_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_rc
}

# SHIFT MODE
# Once the tree is built, the shift mode's constraints are timed beside the functional ones, in a
# scene of their own at each corner, so that design-rule and hold repair see the scan clock's paths:
# the crossings between the d2d and px registers, which are one clock in shift mode, the reset pins
# against the trees that the scan clock reaches, and the bypass terms that are constant in func mode.
# Commands go back to mode func afterwards.
proc add_shift_mode {} {
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::corner_libs(slow)
  define_scene shift_fast -mode shift -liberty $::corner_libs(fast)
  read_sdc -mode shift $::shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
  set ::shift_scenes {shift_slow shift_fast}
}
set ::shift_scenes {}

# HOLD IN EVERY SCENE
# The worst hold slack over both corners of both modes, and over the functional scenes again with
# the scan enable free, as hold repair sees them.
proc worst_hold {} {
  set worst 1e9
  foreach scene [concat {slow fast} $::shift_scenes] {
    set paths [find_timing_paths -corner $scene -path_delay min -sort_by_slack]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  unset_case_analysis [get_ports scan_en]
  foreach scene {slow fast} {
    set paths [find_timing_paths -corner $scene -path_delay min -sort_by_slack]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $worst
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc master_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# REGIONAL GATES
# A partition's gate is the cell that drives its clock pin. The top gates are found by their instance
# names in the clock control, since synthesis renames the nets clk_lookup, clk_fanout and clk_issue.
proc regional_gates {} {
  set gates {}
  foreach port [master_instances rap_port] {
    regexp {u_port(\d+)} [$port getName] -> index
    set gate [driver_of [[$port findITerm clk_px] getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "no clock gate drives [$port getName]/clk_px"
    }
    dict set gates port$index $gate
  }
  foreach region {lookup fanout issue} {
    set found {}
    foreach gate [master_instances ICG*] {
      if {[string match *u_clock_control.u_${region}_gate* [$gate getName]]} {
        lappend found $gate
      }
    }
    if {[llength $found] != 1} {
      error "expected one $region gate in the clock control, found [llength $found]"
    }
    dict set gates $region [lindex $found 0]
  }
  return [lsort -stride 2 -dictionary $gates]
}

# OPTIONS OF THE PLACE-AND-ROUTE TOOL
# A tool with more options than OpenROAD for a step gives them through the hook that the back-end
# stages source after these; plain OpenROAD takes none.
proc clock_skew_option {limit} { return {} }
# Keeps a net to a range of layers and a length, where the router can be asked to; OpenROAD's own
# routers take no such request, and the net then routes as any other.
proc hold_net_route {net layers max_length} { return }
# Leaves nets that neighbours may disturb as they are, where a tool would buffer them against
# crosstalk, which no limit of this design asks for.
proc skip_noise_repair {} { return }
# Lets timing repair spend more area on a clock that is missed by far, where the tool prices area
# against period; the top has room to spare.
proc repair_area_price {percent} { return }

# STAGE TIMING
# Setup of every path group at the slow corner and hold at both, with the worst paths of each clock
# written to the stage's report.
proc stage_group_slack {group corner delay} {
  set paths [find_timing_paths -path_group $group -corner $corner -path_delay $delay -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list "" 0.0 0]
  }
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [expr {[[lindex $paths 0] slack] * 1e12}] $total $failing]
}

proc report_stage_timing {stage} {
  set summary [open $::build_dir/${stage}_timing.txt w]
  set scenes {slow max setup slow min hold fast min hold}
  if {[llength $::shift_scenes]} {
    lappend scenes shift_slow max setup shift_slow min hold shift_fast min hold
  }
  foreach {corner delay check} $scenes {
    foreach group [sta::path_group_names] {
      lassign [stage_group_slack $group $corner $delay] worst total failing
      if {$worst eq ""} {
        continue
      }
      puts $summary [format "%s %-20s %-10s %-5s WNS %8.1f ps TNS %10.1f ps, %d failing endpoints" \
        [string toupper $stage] $group $corner $check $worst $total $failing]
    }
  }
  close $summary
  puts [exec cat $::build_dir/${stage}_timing.txt]
  set report $::build_dir/${stage}_timing.rpt
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 1 > $report
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 1 >> $report
  }
  foreach scene $::shift_scenes {
    report_checks -corner $scene -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 1 >> $report
  }
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
  }
  report_design_area
}
