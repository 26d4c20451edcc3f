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

# Lanes
# The lane registers are held west of the bank field during global
# placement, beside the channel entries, so that the lanes' multipliers
# stay out of the channels (a trial of the RTL of fabe782 placed the lane
# inside a channel, and two long nets inside its multiplier cost 1.5 ns).
set field {}
set record [open $build_dir/floorplan.txt]
foreach line [split [read $record] "\n"] {
  if {[lindex $line 0] eq "field"} { set field [lrange $line 1 4] }
}
close $record
if {![llength $field]} {
  error "place: no bank field in floorplan.txt"
}
lassign $field field_west field_bottom
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set lane_region [odb::dbRegion_create $block lane_region]
odb::dbBox_create $lane_region [expr {int(($field_west - $lane_region_width) * $dbu)}] [expr {int($field_bottom * $dbu)}] \
  [expr {int(($field_west - $macro_halo) * $dbu)}] [$core yMax]
$lane_region setRegionType INCLUSIVE
set lane_group [odb::dbGroup_create $lane_region lane_group]
set lane_members 0
foreach inst [$block getInsts] {
  if {[regexp $lane_cells [$inst getName]]} {
    $lane_group addInst $inst
    incr lane_members
  }
}
if {!$lane_members} {
  error "place: no lane register matches $lane_cells"
}
puts "place: $lane_members lane cells held west of the bank field"

# Channel contents
# Each bank's read registers are held in the channel of its pair during
# global placement. Left free, the placer moved them into other channels
# and filled their own with side band and keystone registers, so that one
# channel entry had to carry 803 nets across 526 tracks (same trial).
set channel_boxes {}
set record [open $build_dir/floorplan.txt]
foreach line [split [read $record] "\n"] {
  if {[lindex $line 0] eq "channel"} { lappend channel_boxes [lrange $line 1 4] }
}
close $record
set channel_groups {}
set channel_regions {}
set pair 0
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block channel_region_$pair]
  odb::dbBox_create $region [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  lappend channel_regions $region
  lappend channel_groups [odb::dbGroup_create $region channel_group_$pair]
  incr pair
}
set channel_members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set bank -1
  if {[regexp {^u_bicubic[.]read_data\\?\[(\d+)\\?\]} $name -> bit]} {
    set bank [expr {$bit / 32}]
  }
  if {$bank >= 0} {
    [lindex $channel_groups [expr {$bank / 4}]] addInst $inst
    incr channel_members
  }
}
puts "place: $channel_members read registers held in their channels"

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Front stages
# ----------------------------------------------------------------------------

# Runs of windows along each window row become one partial blockage each.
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

# The region guides global placement only. Kept, it would hold the clock
# tree's and the repairs' cells out of it (a region for the reorder logic,
# kept through the tree stage, gave 1.35 ns of estimated skew).
odb::dbGroup_destroy $lane_group
odb::dbRegion_destroy $lane_region
foreach group $channel_groups { odb::dbGroup_destroy $group }
foreach region $channel_regions { odb::dbRegion_destroy $region }

write_db $build_dir/4_place.odb
