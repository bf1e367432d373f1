repair_routed_timing -rounds 3 \
  -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
  -extract_args [list -ext_model_file $::extraction_rules] \
  -design_args [list -slew_margin $::routed_limit_margin -cap_margin $::routed_limit_margin] \
  -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer]
