# ============================================================================
# layout_hooks.tcl: options of the layout tool beyond OpenROAD's
# ============================================================================

# Skew bound for the tree builder, inside the 0.4 ns skew budget
proc hook_cts_options {} {
  list -max_skew 0.35
}
