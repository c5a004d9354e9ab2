# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc clock_skew_option {limit} { list -max_skew $limit }

# Extraction of a layout that still has router faults keeps its parasitics when asked to.
proc extraction_fault_option {} { return -allow_connection_faults }

# laypnr's routers keep a net to given layers and a greatest length, and route such nets first.
proc hold_net_route {net layers max_length} {
  set_net_routing -layers $layers -max_length $max_length [get_nets $net]
}

# laypnr's repairs buffer nets among hardened blocks against crosstalk unless its noise cures are off.
proc skip_noise_repair {} { set_signoff_parts -noise_cures 0 }

# laypnr prices area against period in its repairs; 1% of period is worth 1.2% of area by default.
proc repair_area_price {percent} { set_opt_config -area_per_period $percent }
