# ============================================================================
# layout_hooks.tcl: options of the layout tool beyond OpenROAD's
# ============================================================================

# Skew bound inside the 0.4 ns skew budget. The builder's default slew aim
# at the registers (92 ps) cost four levels and 0.6 ns of insertion delay;
# 160 ps at the slow corner stays under the 150 ps limit at typical.
proc hook_cts_options {} {
  list -max_skew 0.35 -max_slew 0.16
}

# Routed repair: the clock tree is evened out on the extracted wires first,
# then setup, hold and electrical limits are repaired in rounds that route
# and extract again. Slew and load keep 20% in hand, since sign-off reads
# the slow corner with maximum RC (run R09: nine pins up to 8% over).
proc hook_route_repair {} {
  global routed_setup_margin routed_hold_margin rules signal_layer_bottom signal_layer_top
  repair_clock_tree -max_skew 0.35 -extract_args [list -ext_model_file $rules]
  repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -design_args [list -slew_margin 20 -cap_margin 20] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top]
}
