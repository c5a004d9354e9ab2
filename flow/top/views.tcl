source flow/top/settings.tcl
source flow/abstract.tcl
set corner [setting CORNER SS]

# LIBRARIES OF ONE CORNER
# Each view is written in a session with its own corner alone, so that it keeps that corner's
# clock-to-output times.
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

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would count the clock pin's driving cell into every arc, which the chip then
# counts again.
set source [open $::top_sdc]
set text [read $source]
close $source
file mkdir $::build_dir/views
set view_sdc $::build_dir/views/rap_top_view.sdc
set copy [open $view_sdc w]
puts $copy [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::build_dir/6_final.spef

# VIEWS
write_timing_model -library_name rap_top_$corner -cell_name rap_top $::build_dir/views/rap_top_$corner.lib
# SUPPLY PINS
# The chiplet's bumps land on the M9 straps, so every strap becomes a shape of its net's pin in the
# abstract, clear of the M9 obstruction. The database keeps only the pins where the straps meet the
# die edge, which left the abstract without a supply pin over the block.
if {$corner eq "SS"} {
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  write_block_abstract $::build_dir/views/rap_top.lef M9
}
