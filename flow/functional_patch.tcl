# ============================================================================
# functional_patch.tcl: first round, the patch applied and routed
# ============================================================================

global_route -start_incremental

set new_cells {}
set new_registers {}
set moved_pins 0
set removed 0
set file [open $patch]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [escaped [lindex $words 1]]
    }
    cell -
    register {
      lassign $words kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "functional_eco: no master $master_name" }
      set inst [odb::dbInst_create $block $master [escaped $name]]
      lappend new_cells $inst
      if {$kind eq "register"} { lappend new_registers $inst }
    }
    connect {
      lassign $words kind name pin net_name
      [find_iterm [find_inst $name] $pin] connect [find_net $net_name]
    }
    move {
      lassign $words kind name pin old_name new_name
      set iterm [find_iterm [find_inst $name] $pin]
      set old [$iterm getNet]
      if {$old eq "NULL" || [plain [$old getName]] ne $old_name} {
        error "functional_eco: $name/$pin is not on $old_name"
      }
      $iterm disconnect
      $iterm connect [find_net $new_name]
      incr moved_pins
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
      incr removed
    }
    default {
      error "functional_eco: cannot read '$line' in $patch"
    }
  }
}
close $file
puts "functional_eco: [llength $new_cells] cells added ([llength $new_registers] registers), $moved_pins pins moved, $removed cells removed"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# A new cell starts at the mean of the placed cells that it connects to. New
# cells that only reach other new cells are placed in a second round. The
# outputs of the new registers are left out, because they reach every front
# stage, and a gate drawn towards them would put a long wire on its path.
proc neighbour_centre {inst placed} {
  global register_outputs
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40 || [dict exists $register_outputs [$net getName]]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $placed [$peer getName]]} continue
      lassign [centre $peer] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set register_outputs {}
foreach register $new_registers {
  dict set register_outputs [[[find_iterm $register Q] getNet] getName] 1
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_cells
for {set round 0} {$round < 8 && [llength $waiting]} {incr round} {
  set next {}
  foreach inst $waiting {
    set spot [neighbour_centre $inst $placed]
    if {$spot eq ""} { lappend next $inst; continue }
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $next
}
if {[llength $waiting]} {
  error "functional_eco: no place for [lmap inst $waiting { $inst getName }]"
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# An ungated leaf is a net that clocks registers and traces back through
# buffers alone to the clock port. Each new register joins the nearest one
# that has room under the library's fanout limit of eight.
set clock_port [$block findBTerm clk]
proc ungated {net} {
  global clock_port
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {$bterm eq $clock_port} { return 1 }
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set leaf_fanout 8
set leaves {}
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*" [$net getName]]} continue
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![ungated $net]} continue
  lappend leaves [list $net $driver [expr {[llength [$net getITerms]] - 1}]]
}
puts "functional_eco: [llength $leaves] ungated clock leaves"

foreach register $new_registers {
  lassign [centre $register] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    if {$sinks >= $leaf_fanout} continue
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} { error "functional_eco: no ungated clock leaf with room" }
  lassign $best distance net
  [find_iterm $register CLK] connect $net
  set leaves [lmap leaf $leaves {
    if {[lindex $leaf 0] eq $net} { lreplace $leaf 2 2 [expr {[lindex $leaf 2] + 1}] } else { set leaf }
  }]
  puts [format "functional_eco: %s on clock leaf %s, %.1f um from its driver" \
    [$register getName] [$net getName] [expr {double($distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# The patch names the root of the reset tree. A new register takes the
# reset net of the nearest register on that tree instead, so that it adds
# no long wire to the root.
proc buffer_tree {root} {
  set nets [list $root]
  set tree {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $tree [$net getName]]} continue
    dict set tree [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $tree
}

foreach register $new_registers {
  set reset [find_iterm $register RESET_B]
  set tree [buffer_tree [$reset getNet]]
  lassign [centre $register] x y
  set best ""
  foreach inst [$block getInsts] {
    if {$inst eq $register || ![is_register $inst]} continue
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL" || ![dict exists $tree [$net getName]]} continue
    lassign [centre $inst] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best ne ""} {
    $reset disconnect
    $reset connect [lindex $best 1]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new register goes into one of the shortest chains, ahead of that
# chain's register nearest to it, and takes that register's scan enable.
set chains {}
set record [open $base_dir/scan_chains.txt]
foreach line [split [read $record] "\n"] {
  if {[lindex $line 0] ne "chain"} continue
  dict set chains [lindex $line 1] [lrange $line 2 end]
}
close $record

foreach register $new_registers {
  set shortest ""
  dict for {chain flops} $chains {
    if {$shortest eq "" || [llength $flops] < [llength [dict get $chains $shortest]]} { set shortest $chain }
  }
  set flops [dict get $chains $shortest]
  lassign [centre $register] x y
  set best ""
  set index 0
  foreach name $flops {
    lassign [centre [find_inst $name]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
    incr index
  }
  set index [lindex $best 1]
  set next [find_inst [lindex $flops $index]]
  set next_input [find_iterm $next SCD]
  set shift_net [$next_input getNet]
  $next_input disconnect
  [find_iterm $register SCD] connect $shift_net
  $next_input connect [[find_iterm $register Q] getNet]
  [find_iterm $register SCE] connect [[find_iterm $next SCE] getNet]
  dict set chains $shortest [linsert $flops $index [$register getName]]
  puts "functional_eco: [$register getName] in chain $shortest ahead of [$next getName]"
}

set record [open $out_dir/scan_chains.txt w]
dict for {chain flops} $chains {
  puts $record "chain $chain [join $flops]"
}
close $record

legalize
global_connect
route_changes
corner_parasitics 11_eco_patched
timing_summary $reports/patched.rpt
puts "functional_eco: patched [string trim [exec cat $reports/patched.rpt]]"

foreach net [changed_nets] { dict set eco_names [$net getName] net }
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} { dict set eco_names [$inst getName] cell }
}
