# ============================================================================
# floorplan.tcl: outline, rows, tracks, macros and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $synth_netlist
link_design gce
read_timing
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

# Flops count at their scan twins' area, since they are swapped before
# placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die width is die_aspect times its height, and the core sits inside it by
# the margins: (a*h - 2*mx)(h - 2*my) = core_area.
set margin_x [expr {2.0 * $core_margin_x}]
set margin_y [expr {2.0 * $core_margin_y}]
set b        [expr {$margin_x + $die_aspect * $margin_y}]
set c        [expr {$margin_x * $margin_y - $core_area}]
set die_h0   [expr {($b + sqrt($b * $b - 4.0 * $die_aspect * $c)) / (2.0 * $die_aspect)}]

if {[llength $frozen_die]} {
  set die_h0 [expr {[lindex $frozen_die 1] - 1e-6}]
}
set rows    [expr {int(ceil(($die_h0 - $margin_y) / $row_height))}]
set core_h  [expr {$rows * $row_height}]
set die_h   [expr {$core_h + $margin_y}]
set sites   [expr {int(ceil(($die_aspect * $die_h - $margin_x) / $site_width))}]
set core_w  [expr {$sites * $site_width}]
set die_w   [expr {$core_w + $margin_x}]

set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_w}]
set core_ury [expr {$core_lly + $core_h}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um (%.3f mm2), utilization %.1f%%" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h [expr {$die_w * $die_h / 1e6}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc snap_x {x} {
  global core_llx site_width
  expr {$core_llx + floor(($x - $core_llx) / $site_width + 1e-6) * $site_width}
}

proc snap_y {y} {
  global core_lly row_height
  expr {$core_lly + floor(($y - $core_lly) / $row_height + 1e-6) * $row_height}
}

proc master_size {name} {
  set master [$::db findMaster $name]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# The halo covers the edges without pins; the pin edges face the channels
# and keep one row clear, so that no rail runs along a macro edge.
proc place_block {inst x y orient halo_edges} {
  global macro_halo row_height halo_boxes row_cuts
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  set reach {}
  foreach edge {west south east north} {
    dict set reach $edge [expr {$edge in $halo_edges ? $macro_halo : $row_height}]
  }
  lappend row_cuts [list [expr {$x1 - [dict get $reach west]}] [expr {$y1 - [dict get $reach south]}] \
    [expr {$x2 + [dict get $reach east]}] [expr {$y2 + [dict get $reach north]}]]
  foreach edge $halo_edges {
    switch $edge {
      west  { lappend halo_boxes [list [expr {$x1 - $macro_halo}] $y1 $x1 $y2] }
      east  { lappend halo_boxes [list $x2 $y1 [expr {$x2 + $macro_halo}] $y2] }
      south { lappend halo_boxes [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] $y1] }
      north { lappend halo_boxes [list [expr {$x1 - $macro_halo}] $y2 [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]] }
    }
  }
}

# Rows are split around each macro with its halo, on the site grid.
proc cut_rows_around {boxes} {
  global block site_width
  set count 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set rx1 [um [$bbox xMin]]
    set ry1 [um [$bbox yMin]]
    set rx2 [um [$bbox xMax]]
    set ry2 [um [$bbox yMax]]
    set pieces [list [list $rx1 $rx2]]
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$ry1 >= $by2 || $ry2 <= $by1} continue
      set kept {}
      foreach piece $pieces {
        lassign $piece px1 px2
        if {$px2 <= $bx1 || $px1 >= $bx2} {
          lappend kept $piece
          continue
        }
        if {$px1 < $bx1} { lappend kept [list $px1 [expr {$rx1 + floor(($bx1 - $rx1) / $site_width + 1e-6) * $site_width}]] }
        if {$px2 > $bx2} { lappend kept [list [expr {$rx1 + ceil(($bx2 - $rx1) / $site_width - 1e-6) * $site_width}] $px2] }
      }
      set pieces $kept
    }
    if {$pieces eq [list [list $rx1 $rx2]]} continue
    set site   [$row getSite]
    set orient [$row getOrient]
    set name   [$row getName]
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
      lassign $piece px1 px2
      set sites [expr {int(round(($px2 - $px1) / $site_width))}]
      if {$sites < 1} continue
      odb::dbRow_create $block ${name}_$part $site [dbu $px1] [dbu $ry1] $orient HORIZONTAL $sites [dbu $site_width]
      incr part
    }
    incr count
  }
  return $count
}

set halo_boxes {}
set row_cuts   {}
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    if {![regexp {u_bank_(\d+)\.} [$inst getName] -> index]} {
      error "floorplan: bank [$inst getName] has no index"
    }
    dict set banks $index $inst
  } elseif {$master eq $buffer_master} {
    lappend buffers $inst
  }
}
if {[dict size $banks] != 16} {
  error "floorplan: found [dict size $banks] banks, expected 16"
}

# Bank field
# Four row phases from the north edge down. Each pair has its upper row R0
# (pins down) and its lower row MX (pins up), facing an 80 um channel.
lassign [master_size $bank_master] bank_w bank_h
set field_east [snap_x [expr {$core_urx - $bank_w}]]
set column_x   [list [snap_x [expr {$field_east - $bank_column_gap - $bank_w}]] $field_east]
set pair_top   $core_ury
set channels   {}
for {set pair 0} {$pair < 4} {incr pair} {
  set upper_y [snap_y [expr {$pair_top - $bank_h}]]
  set lower_y [snap_y [expr {$upper_y - $bank_channel - $bank_h}]]
  for {set column 0} {$column < 2} {incr column} {
    set x [lindex $column_x $column]
    set outer [expr {$column == 0 ? "west" : "east"}]
    set inner [expr {$column == 0 ? "east" : "west"}]
    place_block [dict get $banks [expr {4 * $pair + $column}]] $x $upper_y R0 [list north $outer $inner]
    place_block [dict get $banks [expr {4 * $pair + 2 + $column}]] $x $lower_y MX [list south $outer $inner]
  }
  lappend channels [list [lindex $column_x 0] [expr {$lower_y + $bank_h}] [expr {$field_east + $bank_w}] $upper_y]
  set pair_top [expr {$lower_y - $bank_pair_gap}]
}
set field_west   [lindex $column_x 0]
set field_bottom [expr {$pair_top + $bank_pair_gap}]

# Reorder window in the southeast corner, pins north; vertex buffer in the
# northwest corner, pins south.
lassign [master_size $buffer_master] buffer_w buffer_h
set reorder_top 0
set vbuf_bottom  0
foreach inst $buffers {
  set name [$inst getName]
  if {[string match "u_rob_unit.*" $name]} {
    place_block $inst [snap_x [expr {$core_urx - $buffer_w}]] $core_lly MX {west}
    set reorder_top [expr {$core_lly + $buffer_h}]
  } elseif {[string match "u_vbuf_unit.*" $name]} {
    set vbuf_bottom [snap_y [expr {$core_ury - $buffer_h}]]
    place_block $inst $core_llx $vbuf_bottom R0 {east}
  } else {
    error "floorplan: no place for macro $name"
  }
}
if {$reorder_top == 0 || $vbuf_bottom == 0} {
  error "floorplan: a 512x64 macro is missing"
}
if {$field_bottom - $reorder_top < 4 * $macro_halo} {
  error "floorplan: core too low for the bank field above the reorder window"
}

puts "floorplan: [cut_rows_around $row_cuts] rows cut around macros"
foreach box $halo_boxes {
  lassign $box x1 y1 x2 y2
  set x1 [expr {max($x1, $core_llx)}]
  set y1 [expr {max($y1, $core_lly)}]
  set x2 [expr {min($x2, $core_urx)}]
  set y2 [expr {min($y2, $core_ury)}]
  if {$x2 > $x1 && $y2 > $y1} {
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

set_io_pin_constraint -pin_names [port_names {src_*}] \
  -region [format "left:%.2f-%.2f" [expr {$die_h / 2.0}] [expr {$vbuf_bottom - $macro_halo}]]
set_io_pin_constraint -pin_names [port_names {pt_*}] \
  -region [format "right:%.2f-%.2f" [expr {$reorder_top + $macro_halo}] [expr {$field_bottom - $macro_halo}]]
set_io_pin_constraint -pin_names [port_names $corner_pins] \
  -region [format "left:%.2f-%.2f" $core_margin_y $corner_reach]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
  -region [format "bottom:%.2f-%.2f" $corner_reach [expr {$die_w / 2.0}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [open $build_dir/floorplan.txt w]
puts $record "die $die_w $die_h"
puts $record "core $core_llx $core_lly $core_urx $core_ury"
puts $record "cell_area $cell_area"
puts $record "macro_area $macro_area"
puts $record "field $field_west $field_bottom [expr {$field_east + $bank_w}] $core_ury"
foreach channel $channels {
  puts $record "channel $channel"
  lassign $channel x1 y1 x2 y2
  puts $record "entry [expr {max($core_llx, $x1 - $entry_reach)}] $y1 [expr {$x1 + $entry_reach}] $y2"
}
foreach box $halo_boxes { puts $record "halo $box" }
close $record

write_db $build_dir/1_floorplan.odb
