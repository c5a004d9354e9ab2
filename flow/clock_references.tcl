# ROUTED LEVEL AT ONE CORNER
# Each corner in a session of its own, as sign-off times them.
set corner $::env(CORNER)
if {$::env(LEVEL) eq "rap_port"} {
  source $::env(FLOW_DIR)/load.tcl
  read_db $::env(OUT)/7_final.odb
  set spef $::env(OUT)/7_final.spef
} else {
  source flow/top/settings.tcl
  read_lefs
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt $::cell_vts {
    foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach master $::macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  read_liberty [file dirname $::port_lef]/rap_port_$corner.lib
  read_db $::build_dir/6_final.odb
  set spef $::build_dir/6_final.spef
}

# CONSTRAINTS OF THE MODE
# Read whole, drivers included, with the tree built and after the wires, as the layout's sign-off
# reads them. Read before the wires, the SDC's own reference pins come from unloaded arrivals: on the
# top that moved the d2d inputs' slack by 17 ps.
read_spef $spef
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# MEAN ARRIVALS
# Every clock whose arrival the SDC counts from: the mean over its registers, the register nearest
# that mean and the register's own arrival, early and late.
set source [open $::env(SDC)]
set clocks {}
foreach {match clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} [read $source]] {
  lappend clocks $clock
}
close $source
set clocks [lsort -unique $clocks]
set table [open $::env(REFERENCES) w]
puts $table "clock\tcorner\tmean_ps\treference_pin\tearly_ps\tlate_ps"
foreach clock $clocks {
  set mean [mean_clock_arrival $clock]
  set words [at_mean_arrival $clock]
  if {[lindex $words 2] ne "-reference_pin"} {
    error "$clock has no register nearest its mean arrival: is the tree built?"
  }
  set pin [lindex $words 3]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  puts $table [format "%s\t%s\t%.3f\t%s\t%s\t%s" $clock $corner $mean [get_full_name $pin] $early $late]
}
close $table
puts "references: [llength $clocks] clocks at $corner"
