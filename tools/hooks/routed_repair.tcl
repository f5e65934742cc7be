# laypnr repairs on extracted wires, routes the changed nets again and keeps
# only rounds that gain. Its hold rounds pad only the ends under the margin:
# otherwise, on the 1.3 base, six ends short of the 2 ps margin by 2 ps at
# most took 355 hold buffers on ends that met it narrowly.
repair_routed_timing -hold_margin $::routed_hold_margin -setup_margin 15 \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -hold_args [list -hold_missed_only] \
  -design_args [list -slew_margin 5] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer $::routed_top_layer]
