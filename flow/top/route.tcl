source flow/top/settings.tcl
read_stage 5_groute 1
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

# DETAILED ROUTE
# The global routes are read back from the guides of the stage before.
read_guides $::build_dir/5_groute.guide
detailed_route -output_drc $::build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so any violation found here is a fault of the setup.
set antennas [check_antennas -report_file $::build_dir/5_route_antenna.rpt]
puts "antennas: $antennas violations"
if {$antennas} {
  error "antennas: $antennas violations after detailed routing"
}

write_stage 5_route
