# ============================================================================
# detail_place.tcl: design repair, legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 5_scan_stitch
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in the functional mode, so its net is
# buffered only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/6_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/6_hold.rpt
report_worst_slack -max -digits 3 > $reports/6_summary.rpt
report_tns -digits 3 >> $reports/6_summary.rpt
report_design_area >> $reports/6_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt

write_db     $build_dir/6_detail_place.odb
write_def    $build_dir/6_detail_place.def
write_verilog $build_dir/6_detail_place.v
