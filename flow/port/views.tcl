source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/4_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would count the driving cell of the clock pin into every arc, which the top then
# counts again, so the view is written from a copy of the SDC without set_driving_cell.
set source [open $::env(SDC)]
set text [read $source]
close $source
set view_sdc $::env(OUT)/views/rap_port_view.sdc
file mkdir [file dirname $view_sdc]
set copy [open $view_sdc w]
puts $copy [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
close $copy
read_sdc $view_sdc

# VIEWS
estimate_parasitics -placement
write_timing_model -library_name ${design_name}_$::env(CORNER) -cell_name $design_name \
    $::env(OUT)/${design_name}_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design_name.lef
}
