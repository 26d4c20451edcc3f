# ============================================================================
# scan_stitch.tcl: scan chains by location after global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 4_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  string match "sg13g2_buf_*" [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Output net of a pin, made if it has none
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops and synchronizer first stages
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "scan_stitch: no scan flops"
}

# A first stage samples a reset port, directly or through the buffers and
# inverter pairs that placement may have put on the way.
set first_stages {}
foreach port $sync_ports {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} continue
      if {[is_repeater $inst]} {
        set next [output_of $inst]
        if {$next ne "NULL"} { lappend nets $next }
      } elseif {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] getName] in $scan_masters} {
        lappend first_stages [$inst getName]
      }
    }
  }
}
puts "scan_stitch: synchronizer first stages: $first_stages"

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are split into vertical strips of equal count, one chain each. A
# chain runs north through the west half of its strip and back south through
# the east half, so both of its ends lie near the scan pins on the south edge.
set placed {}
foreach inst $flops {
  lassign [centre $inst] x y
  lappend placed [list $x $y $inst]
}
set placed [lsort -integer -index 0 $placed]

# Clock net of each flop, as placed before the tree
proc clock_net_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

# Within a half strip the flops of one clock net follow each other, in the
# order of their mean height. Flops under different gates lie on different
# branches of the tree, and a shift path between them needs hold buffers
# wherever their arrivals differ (run R11: 2,496 scan inputs under the hold
# margin on global routes; grouped, 967 on the same placement).
proc by_clock {items decreasing} {
  set sums {}
  foreach item $items {
    set key [clock_net_of [lindex $item 2]]
    dict incr counts $key
    dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + [lindex $item 1] : [lindex $item 1]}]
  }
  set keyed {}
  foreach item $items {
    set key [clock_net_of [lindex $item 2]]
    set mean [expr {[dict get $sums $key] / [dict get $counts $key]}]
    lappend keyed [list $mean $key [lindex $item 1] [lindex $item 2]]
  }
  set order [lsort {*}$decreasing -integer -index 2 $keyed]
  set order [lsort -index 1 $order]
  set order [lsort {*}$decreasing -integer -index 0 $order]
  lmap item $order { list 0 [lindex $item 2] [lindex $item 3] }
}

set total [llength $placed]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip  [lrange $placed $start [expr {$start + $length - 1}]]
  set start  [expr {$start + $length}]
  set half   [expr {($length + 1) / 2}]
  set north  [by_clock [lrange $strip 0 [expr {$half - 1}]] {}]
  set south  [by_clock [lrange $strip $half end] -decreasing]
  set order  [lmap item [concat $north $south] { lindex $item 2 }]
  if {[[lindex $order end] getName] in $first_stages} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Each scan input gets a buffer at its pin. Each scan output takes the last
# flop's Q through its port buffer, or directly where it has none.
set buffer_master [$db findMaster $scan_buffer]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  lappend lengths [llength $order]

  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $port_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set pin_box [$port_in getBBox]
  $buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous

  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }

  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port_out getNet]
  set driver ""
  if {$out_net ne "NULL"} {
    set driver [driver_of $out_net]
  }
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$out_net ne "NULL"} { $port_out disconnect }
    $port_out connect $previous
  }
}

# Tie cells that drove the scan outputs are left without loads.
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}

puts "scan_stitch: $total flops in $scan_chains chains, lengths [lsort -integer -unique $lengths]"
set record [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $record "chain $chain [join [lmap flop [lindex $chains $chain] { $flop getName }]]"
}
close $record

write_db $build_dir/5_scan_stitch.odb
