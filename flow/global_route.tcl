# ============================================================================
# global_route.tcl: macro pin diodes, global route, repair, fill
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 7_cts {slow fast}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Diodes at the macro pins
# ----------------------------------------------------------------------------

# The SRAM abstracts carry no antenna figures, so the router cannot see the
# gate area behind a macro input or the wire ahead of a gate that a macro
# drives. Each such pin gets a diode beside it, placed before routing.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $antenna_cell]
set diodes 0

proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "macro_diode_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} { add_diode $net $x $y }
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} continue
        set box [[$sink getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "global_route: $diodes diodes at macro pins"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build_dir/reports
file mkdir $reports

global_route -congestion_report_file $reports/8_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/8_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/8_before_repair.rpt
report_tns -digits 3 >> $reports/8_before_repair.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repaired.rpt

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells only: the decap cells break the first metal's spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/8_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/8_hold.rpt
report_worst_slack -max -digits 3 > $reports/8_summary.rpt
report_worst_slack -min -digits 3 >> $reports/8_summary.rpt
report_tns -digits 3 >> $reports/8_summary.rpt
report_design_area >> $reports/8_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt

write_guides $build_dir/8_global_route.guide
write_db $build_dir/8_global_route.odb
