# ============================================================================
# route_repair.tcl: timing and clock repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 9_route {slow fast}
set ::clock_tree_built 1
read_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_thread_count $route_threads

set reports $build_dir/reports
file mkdir $reports
set rules $platform_dir/rcx_patterns.rules

# This extraction has one nominal RC set, while sign-off reads the slow
# corner with maximum and the fast one with minimum RC. On R17, nominal RC
# read setup at the slow corner 0.07 ns better than sign-off on the median
# endpoint, 0.24 ns on one in twenty and up to 0.55 ns, so setup is
# repaired here with that much in hand. Hold, which nominal RC read up to
# 0.15 ns better than sign-off at the fast corner, is not repaired here:
# the routed ECO stage repairs it at the RC corners. With a hold margin of
# 0.30 ns here, this stage added 24,945 hold buffers on R17, where 148 of
# the 6,269 chains were needed at the RC corners (runs/hold_account_r17.rst).
set routed_setup_margin 0.45
set routed_hold_repair  0

proc routed_parasitics {name} {
  global build_dir rules
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

routed_parasitics 9_route_repair_in

# The constraints follow the parasitics (read_rc in flow/settings.tcl).
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Scan shift paths are timed here too, so scan_en is left free.
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 3 > $reports/10_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/10_before_repair.rpt
report_tns -digits 3 >> $reports/10_before_repair.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routed repair is the layout tool's own where it has one (tools/); the
# fallback is the incremental round of OpenROAD.
if {![llength [info procs ::hook_route_repair]]} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $routed_setup_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
  filler_placement $fill_cells
} else {
  hook route_repair
}
global_connect
check_placement -verbose
check_antennas -report_file $reports/10_antenna.rpt
detailed_route -check_only -output_drc $reports/10_route_drc.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_db      $build_dir/10_repair.odb
write_def     $build_dir/10_repair.def
write_verilog $build_dir/10_repair.v
routed_parasitics 10_repair

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/10_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/10_hold.rpt
report_worst_slack -max -digits 3 > $reports/10_summary.rpt
report_worst_slack -min -digits 3 >> $reports/10_summary.rpt
report_tns -digits 3 >> $reports/10_summary.rpt
report_design_area >> $reports/10_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_electrical.rpt
