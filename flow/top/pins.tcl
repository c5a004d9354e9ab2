# TRACKS
set ::pin_layers {
  M4 {horizontal 0.012 0.048 0.024}
  M5 {vertical 0.012 0.048 0.024}
  M6 {horizontal 0.016 0.064 0.032}
  M7 {vertical 0.016 0.064 0.032}
}
set ::pin_depth 0.4

proc on_track {layer position} {
  lassign [dict get $::pin_layers $layer] direction offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc pin_width {layer} {
  return [lindex [dict get $::pin_layers $layer] 3]
}

proc place_edge_pin {name layer edge position} {
  set position [on_track $layer $position]
  set width [pin_width $layer]
  set depth $::pin_depth
  switch $edge {
    south {set location [list $position [expr {$depth / 2.0}]]; set size [list $width $depth]}
    north {set location [list $position [expr {$::die_height - $depth / 2.0}]]; set size [list $width $depth]}
    west {set location [list [expr {$depth / 2.0}] $position]; set size [list $depth $width]}
    east {set location [list [expr {$::die_width - $depth / 2.0}] $position]; set size [list $depth $width]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# A partition pin's center and layer, from the placed instance
proc partition_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    return [list $x $y [$layer getName]]
  }
  error "[$inst getName]/$pin has no shape"
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
# Edge pins take the partition pin's layer where it runs the right way, else M5 or M4
proc vertical_layer {layer} {
  if {[dict exists $::pin_layers $layer] && [lindex [dict get $::pin_layers $layer] 0] eq "vertical"} {
    return $layer
  }
  return M5
}

proc horizontal_layer {layer} {
  if {[dict exists $::pin_layers $layer] && [lindex [dict get $::pin_layers $layer] 0] eq "horizontal"} {
    return $layer
  }
  return M4
}

# SOUTH EDGE: MESH STOPS
# Each top port sits straight below its partition pin, so the net crosses the south channel through
# one port buffer; wake has no partition pin and takes the next track west of req_valid.
set mesh_order [concat mesh_req_valid [bits mesh_req_data 96] mesh_req_credit mesh_rsp_credit \
  mesh_rsp_valid [bits mesh_rsp_data 272]]
set ::port_pin_span {}
dict for {index inst} $::ports {
  set first [partition_pin $inst mesh_req_valid]
  set second [partition_pin $inst {mesh_req_data[0]}]
  set pitch [expr {[lindex $second 0] - [lindex $first 0]}]
  set wake_x [expr {[lindex $first 0] - $pitch}]
  place_edge_pin port${index}_wake [vertical_layer [lindex $first 2]] south $wake_x
  foreach pin $mesh_order {
    lassign [partition_pin $inst $pin] x y layer
    place_edge_pin [string map [list mesh_ port${index}_] $pin] [vertical_layer $layer] south $x
    set last_x $x
  }
  dict set ::port_pin_span $index [list $wake_x $last_x]
}

# SOUTH EDGE: REMOTE LINK, CLOCKS AND RESETS
# The remote group fills the bay's south edge up to the die's center, where clk_px stands; the
# other clocks and the resets follow east of it, clk_ring above its root mux. At this density the
# group alternates between M5 and M7.
set remote_order [concat rmt_req_valid [bits rmt_req_data 96] rmt_req_credit \
  rmt_rsp_valid [bits rmt_rsp_data 272] rmt_rsp_credit \
  rmt_inv_valid [bits rmt_inv_data 64] rmt_inv_credit \
  rmt_ack_valid [bits rmt_ack_data 16] rmt_ack_credit]
set remote_left [expr {[lindex [dict get $::port_pin_span 3] 1] + 1.0}]
set remote_right [expr {$::center_x - 1.0}]
set remote_pitch [expr {($remote_right - $remote_left) / ([llength $remote_order] - 1)}]
set position $remote_left
set layer_index 0
foreach pin $remote_order {
  place_edge_pin $pin [lindex {M5 M7} [expr {$layer_index % 2}]] south $position
  set position [expr {$position + $remote_pitch}]
  incr layer_index
}
set position $::center_x
foreach pin {clk_px clk_d2d scan_clk clk_ring rst_px_n rst_d2d_n rst_ring_n} {
  place_edge_pin $pin M7 south $position
  set position [expr {$position + 1.0}]
}
puts [format "PINS remote group %.3f to %.3f um at %.3f um, clk_px at %.3f um" \
  $remote_left $remote_right $remote_pitch [on_track M7 $::center_x]]

# WEST AND EAST EDGES: RING
# Ring pins face the partitions' own ring pins at the same height.
set ring_in [concat [bits ring_in_data 8] ring_in_valid ring_in_frame]
set ring_out [concat [bits ring_out_data 8] ring_out_valid ring_out_frame]
foreach pin $ring_in {
  lassign [partition_pin [dict get $::ports 0] $pin] x y layer
  place_edge_pin $pin [horizontal_layer $layer] west $y
}
foreach pin $ring_out {
  lassign [partition_pin [dict get $::ports 7] $pin] x y layer
  place_edge_pin $pin [horizontal_layer $layer] east $y
}

# NORTH EDGE: SCAN
# Chain 2k+j passes through partition k, so its ends stand above that partition's scan pins.
dict for {index inst} $::ports {
  foreach chain {0 1} {
    set top_chain [expr {2 * $index + $chain}]
    lassign [partition_pin $inst "scan_in\[$chain\]"] x
    place_edge_pin "scan_in\[$top_chain\]" M5 north $x
    lassign [partition_pin $inst "scan_out\[$chain\]"] x
    place_edge_pin "scan_out\[$top_chain\]" M5 north $x
  }
}
place_edge_pin scan_mode M5 north [expr {$::center_x - 1.0}]
place_edge_pin scan_en M5 north [expr {$::center_x + 1.0}]

# EVERY PIN PLACED
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}
