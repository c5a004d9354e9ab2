# LIBRARIES AND LAYER VALUES
# The top's flow settings read the views and set the layer values, so the wires are priced as the
# top's placement priced them.
source flow/top/settings.tcl

foreach path [list $::env(ODB) $::port_lef {*}$::env(LIBS)] {
    if {![file readable $path]} {
        puts "FAIL flat_timing unread (limit >= 0 ps): top wire estimate: no file $path"
        exit 2
    }
}
read_lefs
foreach lib $::env(LIBS) { read_liberty $lib }

# ESTIMATE
read_db $::env(ODB)
set_rc
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || ![file size $::env(SPEF)]} {
    puts "FAIL flat_timing unread (limit >= 0 ps): top wire estimate: $::env(SPEF) is empty"
    exit 2
}
puts "top wires estimated from the placement of $::env(ODB)"
