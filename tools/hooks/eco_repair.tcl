# the routed repair of the release with its margins, held to the change: released cells keep their places,
# the clock trees stay, and hold buffers go only where an end misses the margin
repair_routed_timing -hold_margin $routed_hold_margin \
  -repair_args {-skip_cell_moves -skip_last_gasp} -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
