# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc clock_skew_option {limit} { list -max_skew $limit }

# Extraction of a layout that still has router faults keeps its parasitics when asked to.
proc extraction_fault_option {} { return -allow_connection_faults }

# laypnr's routers keep a net to given layers and a greatest length, and route such nets first.
proc hold_net_route {net layers max_length} {
  set_net_routing -layers $layers -max_length $max_length [get_nets $net]
}
