# laypnr repairs on extracted wires, routes the changed nets again and keeps
# only rounds that gain.
repair_routed_timing -hold_margin $::routed_hold_margin -setup_margin 15 \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -design_args [list -slew_margin 5] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
