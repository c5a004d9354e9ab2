source flow/top/settings.tcl

read_views
read_verilog $::top_netlist
link_design rap_top
read_sdc $::top_sdc
set_rc

# DIE
# Partition row along the south edge, band, bank strip and north strip, all in whole rows; every
# figure is derived in the floorplan document. The north strip is a logic area of about 24 um: at
# 12 um, 4,005 nets had 3,698 tracks across the outer banks of each pair after the clock tree, and
# global routing stopped short (run top-13).
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster rap_port]
set bank_master [[ord::get_db] findMaster fakeram7_64x256]
set ::row_height 0.27
set ::site_width 0.054
set ::port_width [microns [$port_master getWidth]]
set ::port_height [microns [$port_master getHeight]]
set ::bank_height [microns [$bank_master getHeight]]

proc whole_rows {length} {
  return [expr {ceil($length / $::row_height - 1e-6) * $::row_height}]
}

proc whole_sites {length} {
  return [expr {ceil($length / $::site_width - 1e-6) * $::site_width}]
}

set ::channel 4.0                                          ;# between partitions and along the south edge
set ::bay [whole_sites 64.0]                                ;# between partitions 3 and 4
set ::south_channel [whole_rows $::channel]
set ::band [expr {floor(12.0 / $::row_height) * $::row_height}]
set ::north_strip [expr {(floor(24.0 / $::row_height) - 1) * $::row_height}]   ;# one row spare for the macro snap
set ::edge_channel [whole_sites 6.0]                       ;# ring pins and their buffers
set ::port_pitch [whole_sites [expr {$::port_width + $::channel}]]

set ::row_bottom $::south_channel
set ::row_top [whole_rows [expr {$::row_bottom + $::port_height}]]
set ::strip_bottom [expr {$::row_top + $::band}]
set die_width [whole_sites [expr {2 * $::edge_channel + 6 * $::port_pitch + 2 * $::port_width + $::bay}]]
set die_height [whole_rows [expr {$::strip_bottom + $::bank_height + $::north_strip}]]
set ::die_width $die_width
set ::die_height $die_height
set ::center_x [expr {$die_width / 2.0}]

# The core stands three rows and fifteen sites inside the die, so that the rails and the grid's straps,
# which end at the core, stay clear of the pins on every edge. With the core at the die edge the M5
# straps crossed the south pins, and 333 of the router's 384 faults lay there (run top-14).
set core_inset [expr {3 * $::row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] \
  -site $::site
source $::platform_dir/openRoad/make_tracks.tcl
puts [format "FLOORPLAN die %.3f x %.3f um, partition %.3f x %.3f um, row %.3f to %.3f um, band %.3f um" \
  $die_width $die_height $::port_width $::port_height $::row_bottom $::row_top $::band]

# MACROS AND PARTITIONS
source flow/top/groups.tcl
source flow/top/macros.tcl

# ROWS AND TAPS
# The bank columns and the bay's register-file columns are narrower than the tapper's default
# minimum row, so short rows are tapped too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 1.0

# PINS
source flow/top/pins.tcl

# CLOCK TRUNK
source flow/top/trunk.tcl

write_stage 1_floorplan
