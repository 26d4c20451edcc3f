# ============================================================================
# layout_hooks.tcl: options of the layout tool beyond OpenROAD's
# ============================================================================

# Skew bound inside the 0.4 ns skew budget. The builder's default slew aim
# at the registers (92 ps) cost four levels and 0.6 ns of insertion delay;
# 160 ps at the slow corner stays under the 150 ps limit at typical.
proc hook_cts_options {} {
  list -max_skew 0.35 -max_slew 0.16
}
