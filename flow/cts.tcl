# ============================================================================
# cts.tcl: clock tree and post-tree timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 6_detail_place {slow fast}
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# ----------------------------------------------------------------------------
# Bank field feed
# ----------------------------------------------------------------------------

# The banks close Metal4 over the bank field, and clock nets keep to Metal4
# and Metal5, so a clock wire between two channels runs round the field. The
# tree builder's estimates take the straight way: on R20 five such nets
# routed at twice their estimated capacitance, and the banks and read
# registers came 0.26 ns later than estimated, the rest 0.07 ns earlier.
# Each clock net with sinks in more than one channel gets a buffer at the
# west end of each channel for that channel's sinks, and the builder builds
# the tree on to these.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Channels of the floorplan
set channels {}
set record [open $build_dir/floorplan.txt]
foreach line [split [read $record] "\n"] {
  if {[lindex $line 0] eq "channel"} {
    lappend channels [lrange $line 1 4]
  }
}
close $record
if {[llength $channels] != 4} {
  error "cts: [llength $channels] channels in floorplan.txt, expected 4"
}

# Macro clock pins lie on the bank edge that faces the channel.
set channel_margin 5.0

proc channel_at {x y} {
  global channels channel_margin
  set index 0
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 - $channel_margin && $y <= $y2 + $channel_margin} {
      return $index
    }
    incr index
  }
  return -1
}

# Clock sinks in the channels, by net
set sinks_by_net {}
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set channel [channel_at [expr {$x / double($units)}] [expr {$y / double($units)}]]
  if {$channel >= 0} {
    dict lappend sinks_by_net [[$iterm getNet] getName] [list $channel $iterm]
  }
}

# A buffer per channel
#
# Without dont_touch the builder takes the buffers for cells of an old tree,
# moves them and copies the clock gates behind them.
set feed_master [[ord::get_db] findMaster $cts_root_buffer]
set feeds 0
dict for {net_name sinks} $sinks_by_net {
  set by_channel {}
  foreach sink $sinks {
    dict lappend by_channel {*}$sink
  }
  if {[dict size $by_channel] < 2} continue
  set net [$block findNet $net_name]
  dict for {channel iterms} $by_channel {
    lassign [lindex $channels $channel] x1 y1 x2 y2
    set name clkfeed_${feeds}_c$channel
    set inst [odb::dbInst_create $block $feed_master $name]
    $inst setLocation [expr {int($x1 * $units)}] [expr {int(($y1 + $y2) / 2.0 * $units)}]
    $inst setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block ${name}_net]
    $feed_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $feed_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $feed_net
    }
    set_dont_touch [get_cells $name]
    puts "cts: $name feeds [llength $iterms] sinks of $net_name in channel $channel"
    incr feeds
  }
}
puts "cts: $feeds bank field feed buffers"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_span {*}[hook cts_options]

# The trunk carries the clock from the southwest corner towards the die
# centre and drives up to 0.4 pF a level, so it takes the largest buffer.
# It runs from the clock port to the first buffer that branches, so every
# sink lies behind it and the balance of the tree does not change. The
# trunk is found by the tree's shape: the builder's names (clkbuf_1_... to
# clkbuf_4_...) also mark buffers of single branches, of which R21a sized
# three, and its earliest registers lay behind one of them.
set trunk_master [[ord::get_db] findMaster $cts_root_buffer]
set trunk 0
set net [$block findNet clk]
while {$net ne "NULL"} {
  set loads [lsearch -all -inline -exact -not [$net getITerms] [$net getFirstOutput]]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
  if {[[$inst getMaster] getName] ne $cts_root_buffer} {
    $inst swapMaster $trunk_master
    incr trunk
  }
  set net [[$inst findITerm X] getNet]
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
