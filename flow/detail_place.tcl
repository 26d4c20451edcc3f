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

# ----------------------------------------------------------------------------
# Local density
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set step   [expr {int(round($local_window * $dbu))}]
set grid_x [$core xMin]
set grid_y [$core yMin]

proc window_range {low high origin} {
  global step
  list [expr {($low - $origin) / $step}] [expr {($high - 1 - $origin) / $step}]
}

proc overlap {x1 y1 x2 y2 i j} {
  global step grid_x grid_y
  set wx [expr {$grid_x + $i * $step}]
  set wy [expr {$grid_y + $j * $step}]
  set dx [expr {min($x2, $wx + $step) - max($x1, $wx)}]
  set dy [expr {min($y2, $wy + $step) - max($y1, $wy)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Watched windows
set watched {}
set halos {}
set record [open $build_dir/floorplan.txt]
foreach line [split [read $record] "\n"] {
  if {[lindex $line 0] eq "halo"} {
    lappend halos [lmap value [lrange $line 1 4] { expr {int(round($value * $dbu))} }]
  }
  if {[lindex $line 0] ne "entry"} continue
  lassign [lmap value [lrange $line 1 4] { expr {int(round($value * $dbu))} }] x1 y1 x2 y2
  lassign [window_range $x1 $x2 $grid_x] i1 i2
  lassign [window_range $y1 $y2 $grid_y] j1 j2
  for {set i $i1} {$i <= $i2} {incr i} {
    for {set j $j1} {$j <= $j2} {incr j} { dict set watched "$i $j" 1 }
  }
}
close $record

# Free area of each watched window: inside the core, off macros, their halos
# and hard blockages
set blocked $halos
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc free_area {key} {
  global core blocked
  lassign $key i j
  set area [overlap [$core xMin] [$core yMin] [$core xMax] [$core yMax] $i $j]
  foreach box $blocked {
    set area [expr {$area - [overlap {*}$box $i $j]}]
  }
  return $area
}

# Cell area and the cells centred in each watched window
proc window_load {} {
  global block watched step grid_x grid_y
  set load {}
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    lassign [window_range $x1 $x2 $grid_x] i1 i2
    lassign [window_range $y1 $y2 $grid_y] j1 j2
    for {set i $i1} {$i <= $i2} {incr i} {
      for {set j $j1} {$j <= $j2} {incr j} {
        if {![dict exists $watched "$i $j"]} continue
        set area [overlap $x1 $y1 $x2 $y2 $i $j]
        if {[dict exists $load "$i $j"]} {
          set area [expr {$area + [dict get $load "$i $j"]}]
        }
        dict set load "$i $j" $area
      }
    }
    set key "[expr {(($x1 + $x2) / 2 - $grid_x) / $step}] [expr {(($y1 + $y2) / 2 - $grid_y) / $step}]"
    if {[dict exists $watched $key]} { dict lappend members $key [$inst getName] }
  }
  list $load $members
}

# Cells of windows over the limit get one more empty site on each side per
# pass, up to density_max_sites, and are placed again.
set padding {}
set least_free [expr {0.25 * $step * $step}]
# Padding moves front stage registers into windows that held none, so the
# watched set grows by the windows that hold them after each pass.
set free {}
for {set pass 1} {$pass <= $density_passes + 1} {incr pass} {
  dict for {key _} [front_stage_windows $block] {
    dict set watched $key 1
  }
  dict for {key _} $watched {
    if {![dict exists $free $key]} { dict set free $key [free_area $key] }
  }
  lassign [window_load] load members
  set over {}
  set worst 0.0
  dict for {key area} $load {
    set room [dict get $free $key]
    if {$room < $least_free} continue
    set density [expr {$area / $room}]
    set worst [expr {max($worst, $density)}]
    if {$density > $local_max_density} { lappend over $key }
  }
  puts [format "local density: pass %d, %d of %d windows over %.0f%%, densest %.1f%%" \
    $pass [llength $over] [dict size $watched] [expr {100 * $local_max_density}] [expr {100 * $worst}]]
  if {![llength $over] || $pass > $density_passes} break
  foreach key $over {
    if {![dict exists $members $key]} continue
    foreach name [dict get $members $key] {
      set sites 1
      if {[dict exists $padding $name]} {
        set sites [expr {min($density_max_sites, [dict get $padding $name] + 1)}]
      }
      dict set padding $name $sites
    }
  }
  set levels {}
  dict for {name sites} $padding {
    set inst [sta::find_instance $name]
    if {$inst ne "NULL"} { dict lappend levels $sites $inst }
  }
  dict for {sites insts} $levels {
    set_placement_padding -instances $insts -left $sites -right $sites
  }
  detailed_placement
}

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
