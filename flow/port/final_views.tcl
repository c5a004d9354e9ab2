source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/7_final.odb

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would count the driving cell of the clock pin into every arc, which the top then
# counts again, so the view is written from a copy of the SDC without set_driving_cell. The port
# budgets count from the routed tree's mean arrival, and the wires are read after the loads.
set source [open $::env(SDC)]
set text [read $source]
close $source
set view_sdc $::env(OUT)/final/rap_port_view.sdc
file mkdir [file dirname $view_sdc]
set copy [open $view_sdc w]
puts $copy [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
close $copy
set clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/7_final.spef

# VIEWS
write_timing_model -library_name ${design_name}_$::env(CORNER) -cell_name $design_name \
    $::env(OUT)/final/${design_name}_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/final/$design_name.lef
}
