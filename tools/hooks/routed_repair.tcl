# repair on extracted wires, routing and extracting each round again; the hold margin at the global routes
# does not cover the clock latency that routing adds at some registers
repair_routed_timing -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
