# ============================================================================
# detail_route.tcl: detailed route, extraction and routed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 8_global_route {slow fast}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_thread_count $route_threads
read_guides $build_dir/8_global_route.guide

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports

detailed_route -output_drc $reports/9_route_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1

check_antennas -report_file $reports/9_antenna.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The extraction reaches the timer through a SPEF file.
write_db      $build_dir/9_route.odb
write_def     $build_dir/9_route.def
write_verilog $build_dir/9_route.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_route.spef
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/9_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/9_hold.rpt
report_worst_slack -max -digits 3 > $reports/9_summary.rpt
report_worst_slack -min -digits 3 >> $reports/9_summary.rpt
report_tns -digits 3 >> $reports/9_summary.rpt
report_design_area >> $reports/9_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.rpt

