# ============================================================================
# place.tcl: port buffers and first global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 3_pdn
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Channels and their entries
set partial_blockages {}
set channel_count 0
set record [open $build_dir/floorplan.txt]
foreach line [split [read $record] "\n"] {
  switch [lindex $line 0] {
    entry {
      lappend partial_blockages [create_blockage -region [lrange $line 1 4] -max_density $entry_max_density]
    }
    channel {
      lappend partial_blockages [create_blockage -region [lrange $line 1 4] -max_density $channel_max_density]
      incr channel_count
    }
  }
}
close $record
if {[llength $partial_blockages] != 8 || $channel_count != 4} {
  error "place: [llength $partial_blockages] channels and entries in floorplan.txt, expected 4 of each"
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Front stages
# ----------------------------------------------------------------------------

# Runs of windows along each window row become one partial blockage each.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set front {}
dict for {key _} [front_stage_windows $block] {
  lassign $key i j
  for {set di -$front_reach} {$di <= $front_reach} {incr di} {
    for {set dj -$front_reach} {$dj <= $front_reach} {incr dj} { dict set front "[expr {$i + $di}] [expr {$j + $dj}]" 1 }
  }
}
set window_rows {}
dict for {key _} $front {
  lassign $key i j
  dict lappend window_rows $j $i
}
set blocked_windows 0
dict for {j row} $window_rows {
  set row [lsort -integer -unique $row]
  set first [lindex $row 0]
  set last  $first
  foreach i [concat [lrange $row 1 end] end] {
    if {$i ne "end" && $i == $last + 1} {
      set last $i
      continue
    }
    set x1 [expr {max([$core xMin], [$core xMin] + $first * $local_window * $dbu)}]
    set y1 [expr {max([$core yMin], [$core yMin] + $j * $local_window * $dbu)}]
    set x2 [expr {min([$core xMax], [$core xMin] + ($last + 1) * $local_window * $dbu)}]
    set y2 [expr {min([$core yMax], [$core yMin] + ($j + 1) * $local_window * $dbu)}]
    if {$x2 > $x1 && $y2 > $y1} {
      lappend partial_blockages [create_blockage -region [list [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]] \
        -max_density $front_max_density]
      incr blocked_windows [expr {$last - $first + 1}]
    }
    set first $i
    set last  $i
  }
}
puts "place: $blocked_windows windows along the front stages blocked to $front_max_density%"

global_placement -incremental -density $place_density -random_seed $place_seed

# The detailed placer takes a partial blockage for a full one.
foreach blockage $partial_blockages {
  odb::dbBlockage_destroy $blockage
}

write_db $build_dir/4_place.odb
