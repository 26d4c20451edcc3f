# ============================================================================
# cts.tcl: clock tree and post-tree timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 6_detail_place {slow fast}
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_span {*}[hook cts_options]

# The first levels carry the clock from the southwest corner across the die
# and drive up to 0.4 pF each, so they take the largest buffer. Every sink
# lies behind them, so the balance of the tree does not change.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $cts_root_buffer]
set trunk 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_[1-4]_[0-9_]+_clk$} [$inst getName]] && [[$inst getMaster] getName] ne $cts_root_buffer} {
    $inst swapMaster $trunk_master
    incr trunk
  }
}
puts "cts: $trunk trunk buffers sized to $cts_root_buffer"

detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The SRAMs' hold requirements are understated at the fast corner, so hold
# is repaired with a margin.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/7_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/7_hold.rpt
report_clock_skew -digits 3 > $reports/7_skew.rpt
report_worst_slack -max -digits 3 > $reports/7_summary.rpt
report_worst_slack -min -digits 3 >> $reports/7_summary.rpt
report_tns -digits 3 >> $reports/7_summary.rpt
report_design_area >> $reports/7_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt

write_db $build_dir/7_cts.odb
