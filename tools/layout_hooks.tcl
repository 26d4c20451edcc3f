# ============================================================================
# layout_hooks.tcl: options of the layout tool beyond OpenROAD's
# ============================================================================

# Skew bound of the tree builder. It expects routing to add about 0.11 ns of
# skew, so the bound leaves that much room under the 0.35 ns that the
# routed retune below holds: with 0.35 here (run R16) the routed skew came to
# 0.446 ns, and the retune's rounds evened it by delaying the latest sinks by
# 0.11 ns, to 2.551 ns of insertion at the slow corner. With the kit's
# Liberty (to R17), 0.27 gave a tree of 0.19 ns of skew that routed to
# 0.29 ns; 0.22 built the tree 0.12 ns later, 0.30 kept 0.30 ns of skew and
# 0.25 routed 26 ps later with more skew than 0.27. With the Liberty that
# sign-off reads (from R18), 0.27 gave a tree of 0.32 ns of skew and 0.421 ns
# at the slow corner after routing (R18d), 0.25 gave 0.29 ns and 0.420 ns
# with 2.641 ns of insertion (R18f), and 0.22 gave 0.16 ns and 0.384 ns with
# 2.467 ns of insertion (R18e), within the plan's 0.4 ns and 2.5 ns. The
# builder's default slew aim at the registers (92 ps) cost four levels and
# 0.6 ns of insertion delay; 160 ps at the slow corner stays under the
# 150 ps limit at typical.
proc hook_cts_options {} {
  list -max_skew 0.22 -max_slew 0.16
}

# Routed repair: the clock tree is evened out on the extracted wires first,
# then setup and electrical limits (and hold, where routed_hold_repair is
# set) are repaired in rounds that route and extract again. Slew and load
# keep 20% in hand, since sign-off reads the slow corner with maximum RC
# (run R09: nine pins up to 8% over).
proc hook_route_repair {} {
  global routed_setup_margin routed_hold_repair rules signal_layer_bottom signal_layer_top
  repair_clock_tree -max_skew 0.35 -extract_args [list -ext_model_file $rules]
  set hold [expr {$routed_hold_repair ? {} : {-skip_hold}}]
  repair_routed_timing -setup_margin $routed_setup_margin {*}$hold \
    -design_args [list -slew_margin 20 -cap_margin 20] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top]
}

# Wiring faults found by metal alone (opens, dead ends, rings of wire), as a
# count; the route check fails on any.
proc hook_wiring_faults {} {
  check_wiring
}

# Nets with wiring faults found by metal alone, by name, read from the
# check's list of faults ("Loop NET LAYER (X, Y)" and the like). The router
# can leave a ring of wire on a net (run R17: two on Metal1, kept through the
# routed repair); the last routed stages route such nets again.
proc hook_wiring_fault_nets {} {
  set log [file join $::build_dir reports wiring_faults.log]
  file mkdir [file dirname $log]
  log_begin $log
  set count [check_wiring -verbose]
  log_end
  set names {}
  set source [open $log]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^([A-Z][a-z]+) (\S+) \S+ \(} $line -> kind name]} {
      lappend names $name
    }
  }
  close $source
  set names [lsort -unique $names]
  if {$count > 0 && ![llength $names]} {
    error "check_wiring found $count faults, and none of its lines names a net ($log)"
  }
  return $names
}
