# ============================================================================
# views.tcl: hand-off views of the routed block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

# VIEW_SET slow, typ or fast writes that corner's Liberty model. VIEW_SET
# block writes the views that are the same at every corner (abstract,
# netlist, functional SDC and the SPEF of each corner), and VIEW_SET shift
# the shift mode SDC, both with the slow corner loaded.
set view_set [option VIEW_SET slow]
set layout   [option VIEW_LAYOUT $build_dir]
set stage    [option VIEW_STAGE 11_eco]
set view_dir [option VIEW_DIR [file join [file dirname $build_dir] views gce]]
set database $layout/$stage.odb

# The slow and fast models take the SPEF of their RC corner, typical the
# nominal extraction.
dict set corner_views typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
set spef_files [dict create \
  slow $layout/${stage}_slow.spef \
  typ  $layout/$stage.spef \
  fast $layout/${stage}_fast.spef]

if {$view_set in {block shift}} {
  set corner slow
} elseif {[dict exists $corner_views $view_set]} {
  set corner $view_set
} else {
  error "VIEW_SET is $view_set, not one of [dict keys $corner_views] block shift"
}
set mode_sdc [expr {$view_set eq "shift" ? $shift_sdc : $func_sdc}]
set spef_file [dict get $spef_files $corner]

lassign [dict get $corner_views $corner] cell_view macro_view
set inputs [list $database $spef_file $mode_sdc [cell_liberty $cell_view]]
if {$view_set eq "block"} {
  lappend inputs {*}[dict values $spef_files]
}
foreach macro $macro_masters {
  lappend inputs $kit_dir/sg13g2_sram/lib/${macro}_$macro_view.lib
}
foreach file $inputs {
  if {![file exists $file]} { error "missing $file" }
}
file mkdir $view_dir
puts "views: $view_set from $database"

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS views: $text"
  } else {
    puts "FAIL views: $text"
    incr failures
  }
}

proc written {file} {
  set size [expr {[file exists $file] ? [file size $file] : 0}]
  verdict [expr {$size > 0}] "[file tail $file] written, $size bytes"
  expr {$size > 0}
}

proc file_text {file {size -1}} {
  set channel [open $file]
  set text [expr {$size < 0 ? [read $channel] : [read $channel $size]}]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

read_libraries $corner
read_db $database
read_spef $spef_file
report_parasitic_annotation

# The timing model is written without the set_driving_cell lines, so that the
# top counts only its own drivers at the block's inputs. No command takes a
# driving cell off a port once it is set, so a copy of the constraints without
# those lines is written for the session.
set constraints $mode_sdc
if {$view_set in {slow typ fast}} {
  set kept {}
  set dropped 0
  set continued 0
  foreach line [split [file_text $mode_sdc] "\n"] {
    if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped [expr {!$continued}]
      set continued [regexp {\\\s*$} $line]
      continue
    }
    lappend kept $line
  }
  file mkdir $view_dir/logs
  set constraints $view_dir/logs/gce_func_$corner.sdc
  set channel [open $constraints w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "views: $dropped set_driving_cell commands left out of $constraints"
}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# A port counts as clocked where a constrained path runs through it. Ports
# under case analysis and inputs that reach no register have none.
proc check_liberty {file library} {
  set loaded [llength [get_libs -quiet $library]]
  read_liberty $file
  set cell [get_lib_cells -quiet $library/gce]
  verdict [expr {!$loaded && [llength $cell] == 1}] "$library reads back with a cell gce"
  if {[llength $cell] != 1} return

  set directions {}
  foreach pin [get_lib_pins -quiet $library/gce/*] {
    dict set directions [get_name $pin] [get_property $pin direction]
  }
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    dict set timed [[$arc_set from] name] 1
    dict set timed [[$arc_set to] name] 1
  }

  set ports 0
  set wrong {}
  set clocked 0
  set untimed {}
  set free {}
  foreach port [get_ports *] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    incr ports
    if {![dict exists $directions $name] || [dict get $directions $name] ne $direction} {
      lappend wrong $name
    }
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr clocked
      if {![dict exists $timed $name]} { lappend untimed $name }
    } else {
      lappend free $name
    }
  }
  puts "views: ports without a clocked path: $free"
  verdict [expr {$ports > 0 && ![llength $wrong]}] \
    "$library has [expr {$ports - [llength $wrong]}] of $ports ports with their directions ([lrange $wrong 0 9])"
  verdict [expr {$clocked > 0 && ![llength $untimed]}] \
    "$library has arcs on [expr {$clocked - [llength $untimed]}] of $clocked clocked ports ([lrange $untimed 0 9])"
}

if {$view_set in {slow typ fast}} {
  set library      gce_$corner
  set liberty_file $view_dir/$library.lib
  file delete -force $liberty_file
  write_timing_model -library_name $library -cell_name gce $liberty_file
  if {[written $liberty_file]} {
    check_liberty $liberty_file $library
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Box a lies within box b grown by margin on every side
proc within {a b margin} {
  expr {[$a xMin] >= [$b xMin] - $margin && [$a xMax] <= [$b xMax] + $margin
        && [$a yMin] >= [$b yMin] - $margin && [$a yMax] <= [$b yMax] + $margin}
}

# Edge of a port and where along it the floorplan puts it: source stream in
# the upper half of the west edge, point stream on the east edge, control
# bus, clock and resets within corner_reach of the southwest corner, scan
# ports on the west half of the south edge.
proc pin_edge {name} {
  global corner_pins
  foreach pattern $corner_pins {
    if {[string match $pattern $name]} { return {west corner} }
  }
  switch -glob $name {
    src_*   { return {west upper} }
    pt_*    { return {east any} }
    scan_*  { return {south left} }
  }
  return {none any}
}

# The block leaves TopMetal2 to the top, which joins the supply pins on
# TopMetal1 from there, so obstructions end at the top signal layer. Strap
# ends beyond a supply pin are the only other metal allowed above it.
proc check_abstract {file} {
  global frozen_die pin_layer_horizontal pin_layer_vertical signal_layer_top corner_reach unused_layers
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach lib [$db getLibs] {
    if {[$lib findMaster gce] ne "NULL"} { error "a master gce is loaded before $file" }
  }
  read_lef $file
  set master NULL
  foreach lib [$db getLibs] {
    if {[set found [$lib findMaster gce]] ne "NULL"} { set master $found }
  }
  verdict [expr {$master ne "NULL"}] "[file tail $file] reads back with a macro gce"
  if {$master eq "NULL"} return

  # Size
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width      [expr {double([$master getWidth]) / $units}]
  set height     [expr {double([$master getHeight]) / $units}]
  set die_width  [expr {double([$die dx]) / $units}]
  set die_height [expr {double([$die dy]) / $units}]
  lassign $frozen_die frozen_width frozen_height
  verdict [expr {abs($width - $die_width) < 1e-3 && abs($height - $die_height) < 1e-3
                 && abs($width - $frozen_width) < 1e-3 && abs($height - $frozen_height) < 1e-3}] \
    "abstract is $width x $height um, die $die_width x $die_height um, outline $frozen_width x $frozen_height um"

  # Pins
  set pin_layers [list $pin_layer_vertical $pin_layer_horizontal]
  set supply_boxes {}
  set signal_pins 0
  set supply_pins 0
  set misplaced {}
  foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        dict set layers [[$box getTechLayer] getName] 1
        if {$supply} { lappend supply_boxes $box }
      }
    }
    set layers [dict keys $layers]
    if {$supply} {
      incr supply_pins
      set allowed {TopMetal1}
    } else {
      incr signal_pins
      set allowed $pin_layers
    }
    set outside [lmap layer $layers { if {$layer in $allowed} continue; set layer }]
    if {![llength $layers] || [llength $outside]} {
      lappend misplaced "[$mterm getName] on $layers"
    }
  }
  set ports [llength [$block getBTerms]]
  verdict [expr {$signal_pins + $supply_pins == $ports && $supply_pins == 2}] \
    "abstract has [expr {$signal_pins + $supply_pins}] pins ($signal_pins signal, $supply_pins supply), the block $ports ports"
  verdict [expr {![llength $misplaced]}] \
    "signal pins on [join $pin_layers { and }], supply pins on TopMetal1 ([lrange $misplaced 0 9])"

  # Edges
  set width_units  [$master getWidth]
  set height_units [$master getHeight]
  set reach [expr {int($corner_reach * $units)}]
  set sides {}
  set astray {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set side inside
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        if {[$box xMin] <= 0} {
          set side west
        } elseif {[$box xMax] >= $width_units} {
          set side east
        } elseif {[$box yMin] <= 0} {
          set side south
        } elseif {[$box yMax] >= $height_units} {
          set side north
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    dict incr sides $side
    set expected [pin_edge $name]
    set ok [expr {$side eq [lindex $expected 0]}]
    switch [lindex $expected 1] {
      upper  { set ok [expr {$ok && $y >= $height_units / 2}] }
      corner { set ok [expr {$ok && $y <= $reach}] }
      left   { set ok [expr {$ok && $x >= $reach && $x <= $width_units / 2}] }
    }
    if {!$ok} { lappend astray "$name $side" }
  }
  puts "views: signal pins by edge: $sides"
  verdict [expr {![llength $astray]}] "every signal pin on its edge ([lrange $astray 0 9])"

  set unused_shapes 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $unused_layers} { incr unused_shapes }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $unused_layers} { incr unused_shapes }
  }
  verdict [expr {$unused_shapes == 0}] "$unused_shapes pin or obstruction shapes on [join $unused_layers]"

  # Obstructions
  set routing [lmap layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
  }]
  set top_index [lsearch -exact $routing $signal_layer_top]
  set strap_end [expr {int(2.0 * $units)}]
  set obstructed {}
  set covered {}
  set stray {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} continue
    set name [[$box getTechLayer] getName]
    dict incr obstructed $name
    set area [expr {double([$box dx]) * [$box dy]}]
    dict set covered $name [expr {[dict exists $covered $name] ? [dict get $covered $name] + $area : $area}]
    if {[lsearch -exact $routing $name] <= $top_index} continue
    set joined 0
    foreach pin_box $supply_boxes {
      if {[[$pin_box getTechLayer] getName] eq $name && [within $box $pin_box $strap_end]} {
        set joined 1
        break
      }
    }
    if {!$joined} { lappend stray "$name [$box xMin] [$box yMin]" }
  }
  set bare [lmap layer [lrange $routing 0 $top_index] {
    if {[dict exists $obstructed $layer]} continue
    set layer
  }]
  set die_area [expr {double([$die dx]) * [$die dy]}]
  foreach {layer count} $obstructed {
    puts [format "views: %-10s %8d obstruction shapes over %5.1f%% of the die" $layer $count \
      [expr {100.0 * [dict get $covered $layer] / $die_area}]]
  }
  verdict [expr {![llength $bare]}] "obstructions on every layer up to $signal_layer_top ([join $bare])"
  verdict [expr {![llength $stray]}] "no obstruction above $signal_layer_top apart from supply strap ends ([lrange $stray 0 9])"
}

# The default bloat factor of 10 merges the TopMetal1 straps into one
# obstruction over the core, supply pins included, and so does a cover of the
# occupied layers. A factor of 7 keeps the straps apart and still merges the
# shapes of the signal layers.
set abstract_bloat 7

if {$view_set eq "block"} {
  set lef_file $view_dir/gce.lef
  file delete -force $lef_file
  write_abstract_lef -bloat_factor $abstract_bloat $lef_file
  if {[written $lef_file]} {
    check_abstract $lef_file
  }
}

# ----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------------

# Each mode's SDC is written from its constraints as they stand, driving
# cells and all. The SPEF of each corner is copied from the routed stage.
proc check_sdc {file commands} {
  if {![written $file]} return
  set text [file_text $file]
  set counts {}
  foreach command $commands {
    dict set counts $command [regexp -all -line "^$command\\s" $text]
  }
  verdict [expr {0 ni [dict values $counts]}] \
    "[file tail $file] holds [join [lmap {command count} $counts { list $count $command }] {, }]"
}

set mode_commands {create_clock set_input_delay set_output_delay set_driving_cell set_load set_case_analysis}

if {$view_set eq "block"} {
  set netlist_file $view_dir/gce.v
  set sdc_file     $view_dir/gce_func.sdc
  file delete -force $netlist_file $sdc_file

  write_verilog $netlist_file
  write_sdc $sdc_file

  if {[written $netlist_file]} {
    verdict [regexp {module\s+gce\s*\(} [file_text $netlist_file 4096]] "gce.v holds the module gce"
  }
  check_sdc $sdc_file [concat $mode_commands create_generated_clock set_multicycle_path]

  dict for {spef_corner source} $spef_files {
    set copy $view_dir/gce_$spef_corner.spef
    file delete -force $copy
    file copy $source $copy
    if {[written $copy]} {
      verdict [expr {[file size $copy] == [file size $source]}] "[file tail $copy] is a copy of [file tail $source]"
    }
  }
}

if {$view_set eq "shift"} {
  set sdc_file $view_dir/gce_shift.sdc
  file delete -force $sdc_file
  write_sdc $sdc_file
  check_sdc $sdc_file $mode_commands
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "[expr {$failures ? "FAIL" : "PASS"}] views $view_set $corner: $failures failed checks"
if {$failures} {
  exit 1
}
