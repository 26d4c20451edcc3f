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

# VIEW_SET timing writes the Liberty model of VIEW_CORNER. VIEW_SET block
# writes the views that are the same at every corner (abstract, netlist, SDC
# and SPEF), once, with the slow corner loaded.
set view_set  [option VIEW_SET timing]
set corner    [option VIEW_CORNER slow]
set view_dir  [option VIEW_DIR [file join [file dirname $build_dir] views]]
set database  $build_dir/11_eco.odb
# The slow and fast views take the SPEF of their RC corner, typical the
# nominal one, which is also the hand-off copy.
set nominal_spef $build_dir/11_eco.spef
set spef_file [expr {$corner in {slow fast} ? "$build_dir/11_eco_$corner.spef" : $nominal_spef}]

dict set corner_views typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}

if {$view_set ni {timing block}} {
  error "VIEW_SET is $view_set, not timing or block"
}
if {![dict exists $corner_views $corner]} {
  error "VIEW_CORNER is $corner, not one of [dict keys $corner_views]"
}
lassign [dict get $corner_views $corner] cell_view macro_view
set inputs [list $database $spef_file $func_sdc $kit_dir/sg13g2_stdcell/lib/$cell_view.lib]
foreach macro $macro_masters {
  lappend inputs $kit_dir/sg13g2_sram/lib/${macro}_$macro_view.lib
}
foreach file $inputs {
  if {![file exists $file]} { error "missing $file" }
}
file mkdir $view_dir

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
set constraints $func_sdc
if {$view_set eq "timing"} {
  set kept {}
  set dropped 0
  set continued 0
  foreach line [split [file_text $func_sdc] "\n"] {
    if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped [expr {!$continued}]
      set continued [regexp {\\\s*$} $line]
      continue
    }
    lappend kept $line
  }
  set constraints $view_dir/gce_func_$corner.sdc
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

if {$view_set eq "timing"} {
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

# The block leaves TopMetal2 to the top, which joins the supply pins on
# TopMetal1 from there, so obstructions end at the top signal layer. Strap
# ends beyond a supply pin are the only other metal allowed above it.
proc check_abstract {file} {
  global frozen_die pin_layer_horizontal pin_layer_vertical signal_layer_top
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

# The SDC is written from the constraints as they stand, driving cells and
# all, and the SPEF is the nominal one of the last routed stage.
if {$view_set eq "block"} {
  set netlist_file $view_dir/gce.v
  set sdc_file     $view_dir/gce.sdc
  set spef_copy    $view_dir/gce.spef
  file delete -force $netlist_file $sdc_file $spef_copy

  write_verilog $netlist_file
  write_sdc $sdc_file
  file copy $nominal_spef $spef_copy

  if {[written $netlist_file]} {
    verdict [regexp {module\s+gce\s*\(} [file_text $netlist_file 4096]] "gce.v holds the module gce"
  }
  if {[written $sdc_file]} {
    set text [file_text $sdc_file]
    set counts {}
    foreach command {create_clock create_generated_clock set_input_delay set_output_delay
                     set_driving_cell set_load set_case_analysis set_multicycle_path} {
      dict set counts $command [regexp -all -line "^$command\\s" $text]
    }
    verdict [expr {0 ni [dict values $counts]}] \
      "gce.sdc holds [join [lmap {command count} $counts { list $count $command }] {, }]"
  }
  if {[written $spef_copy]} {
    verdict [expr {[file size $spef_copy] == [file size $nominal_spef]}] "gce.spef is a copy of [file tail $nominal_spef]"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "[expr {$failures ? "FAIL" : "PASS"}] views $view_set $corner: $failures failed checks"
if {$failures} {
  exit 1
}
