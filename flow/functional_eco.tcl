# ============================================================================
# functional_eco.tcl: functional patch of the routed base database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set base_dir  $::env(ECO_BASE_DIR)
set patch     $::env(ECO_PATCH)
set out_dir   $::env(ECO_OUT)
file mkdir $out_dir $out_dir/reports
set reports $out_dir/reports

read_libraries {slow fast}
read_db $base_dir/11_eco.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_thread_count 4

# Scan shift paths are timed for hold here too, as in the base.
unset_case_analysis [get_ports scan_en]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules $platform_dir/rcx_patterns.rules

# Capacitance scale by corner and repair margins, as in the base's last stage
set eco_rc_scale     {slow 1.12 fast 0.88}
set eco_setup_margin 0.10
set eco_hold_margin  0.10

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The netlist writes names plainly, and the database keeps the brackets of
# a name that is not a bus bit escaped.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain {name} {
  string map {\\ ""} $name
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [escaped $name]] }
  if {$inst eq "NULL"} { error "functional_eco: no instance $name" }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [escaped $name]] }
  if {$net eq "NULL"} { error "functional_eco: no net $name" }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "functional_eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc is_register {inst} {
  global scan_twins
  expr {[[$inst getMaster] getName] in [dict values $scan_twins]}
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

proc signal_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Parasitics and timing before the change
# ----------------------------------------------------------------------------

# A corner's SPEF is the nominal one with its capacitance unit scaled.
proc scaled_spef {source target scale} {
  set in  [open $source r]
  set out [open $target w]
  fconfigure $in  -translation binary
  fconfigure $out -translation binary
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $out "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
      set scaled 1
      break
    }
    puts $out $line
    if {[string match {\*D_NET*} $line]} break
  }
  if {!$scaled} {
    close $in
    close $out
    error "no *C_UNIT line in the header of $source"
  }
  fcopy $in $out
  close $in
  close $out
}

proc corner_parasitics {name} {
  global out_dir rules eco_rc_scale
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/$name.spef
  dict for {corner scale} $eco_rc_scale {
    scaled_spef $out_dir/$name.spef $out_dir/${name}_$corner.spef $scale
    read_spef -corner $corner $out_dir/${name}_$corner.spef
  }
}

proc timing_summary {file} {
  report_worst_slack -max -digits 3 > $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

dict for {corner scale} $eco_rc_scale {
  read_spef -corner $corner $base_dir/11_eco_$corner.spef
}
timing_summary $reports/before.rpt

set pins_before {}
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Fill cells away from the new cells are put back under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set base_cells [expr {[llength [$block getInsts]] - [llength $fillers]}]
remove_fillers
global_route -start_incremental

set new_cells {}
set new_registers {}
set moved_pins 0
set removed 0
set file [open $patch]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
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

# ----------------------------------------------------------------------------
# Placement and routing of the change
# ----------------------------------------------------------------------------

# Cells of the base are locked, so that only new and repair cells are
# legalized; the base's own cells then keep their places.
proc legalize {} {
  global block placed_before
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc changed_nets {} {
  global pins_before
  set nets {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    lappend nets $net
  }
  return $nets
}

# Nets whose pins changed or moved lose their wires, and are routed again.
proc route_changes {} {
  global signal_layer_bottom signal_layer_top antenna_cell antenna_margin reports
  set rerouted 0
  foreach net [changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "functional_eco: $rerouted routed nets changed and are routed again"
  # Nets with wiring faults are routed again as in the base's ECO stage.
  set block [ord::get_db_block]
  set faulty 0
  foreach name [hook wiring_fault_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr faulty
    }
  }
  puts "functional_eco: $faulty nets with wiring faults are routed again"
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/11_route_drc.rpt \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
}

legalize
global_connect
route_changes
corner_parasitics 11_eco_patched
timing_summary $reports/patched.rpt
puts "functional_eco: patched [string trim [exec cat $reports/patched.rpt]]"

# ----------------------------------------------------------------------------
# Repair of the change
# ----------------------------------------------------------------------------

# The repair may touch only the new cells and the nets whose pins changed.
# Everything else is dont_touch meanwhile, so that the base keeps its own
# buffers, its hold buffers among them.
global_route -start_incremental
set eco_names {}
foreach net [changed_nets] { dict set eco_names [$net getName] 1 }
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} { dict set eco_names [$inst getName] 1 }
}
set fixed_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $eco_names [$inst getName]]} continue
  lappend fixed_insts [$inst getName]
}
set fixed_nets {}
foreach net [signal_nets] {
  if {[dict exists $eco_names [$net getName]]} continue
  lappend fixed_nets [$net getName]
}
set_dont_touch [get_cells $fixed_insts]
set_dont_touch [get_nets $fixed_nets]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
unset_dont_touch [get_cells $fixed_insts]
unset_dont_touch [get_nets $fixed_nets]

legalize
global_connect
route_changes

# Fill: the base's cells where nothing new stands, the kit's filler elsewhere
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [dict exists $placed_before [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {$x < [lindex $span 1] && $x2 > [lindex $span 0]} { set clear 0; break }
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "functional_eco: [llength $fillers] fill cells, $restored put back"
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt
detailed_route -check_only -output_drc $reports/11_route_drc.rpt

# ----------------------------------------------------------------------------
# Database, views and reports
# ----------------------------------------------------------------------------

write_db      $out_dir/11_eco.odb
write_def     $out_dir/11_eco.def
write_verilog $out_dir/11_eco.v
corner_parasitics 11_eco
timing_summary $reports/summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/hold.rpt
report_design_area >> $reports/summary.rpt

# Paths through the new cells
set through {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] || [[$inst getMaster] getName] in $fill_cells} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend through [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay max -through $through -group_path_count 10 -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -through $through -group_path_count 10 -digits 3 > $reports/eco_hold.rpt
puts "functional_eco: [string trim [exec cat $reports/summary.rpt]]"
