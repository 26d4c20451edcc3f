# ============================================================================
# functional_eco.tcl: functional patch of the routed base database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The first round applies the patch to the base database; each later round
# starts from the last round's database and repairs what its routed wires
# miss. The Makefile runs the rounds, each in a session of its own, until
# the status file reads "met".
set base_dir  $::env(ECO_BASE_DIR)
set patch     $::env(ECO_PATCH)
set out_dir   $::env(ECO_OUT)
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
file mkdir $out_dir $out_dir/reports
set reports $out_dir/reports
set eco_status $out_dir/eco.status
file delete -force $eco_status
puts "functional_eco: round $eco_round"

read_libraries {slow fast}
if {$eco_round == 1} {
  read_db $base_dir/11_eco.odb
} else {
  read_db $out_dir/11_eco.odb
}
set ::clock_tree_built 1
read_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_thread_count 4

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules $platform_dir/rcx_patterns.rules

# Capacitance scale by corner and repair margins, as in the base's last stage
set eco_rc_scale     {slow 1.12 fast 0.88}
#
# The margins come from the correlation of R17's endpoints with sign-off
# (runs/hold_account_r17.rst), timed here with the Liberty that sign-off
# reads: on endpoints within 0.6 ns of a miss, this extraction at the RC
# corners read setup up to 0.076 ns better than sign-off, and hold up to
# 0.011 ns better. The margins are the layout's aims at sign-off (setup
# +0.10 ns, hold +0.05 ns) with those differences on top.
set eco_setup_margin 0.18
set eco_hold_margin  0.065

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

set spef_dir [expr {$eco_round == 1 ? $base_dir : $out_dir}]
dict for {corner scale} $eco_rc_scale {
  read_spef -corner $corner $spef_dir/11_eco_$corner.spef
}

# The constraints follow the parasitics (read_rc in flow/settings.tcl).
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Scan shift paths are timed for hold here too, as in the base.
unset_case_analysis [get_ports scan_en]
timing_summary $reports/before_$eco_round.rpt

set pins_before {}
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# The names of the cells and nets that the change added or altered are kept
# from round to round; every other cell is the base's, and stays in place.
set eco_names {}
if {$eco_round > 1} {
  set file [open $out_dir/eco_names.txt]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} { dict set eco_names [lindex $line 1] [lindex $line 0] }
  }
  close $file
}
set placed_before {}
set box_before {}
foreach inst [$block getInsts] {
  if {[dict exists $eco_names [$inst getName]]} continue
  dict set placed_before [$inst getName] [$inst getPlacementStatus]
  set box [$inst getBBox]
  dict set box_before [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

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

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Fill cells away from the new cells are put back under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

if {$eco_round == 1} {
  source [file join [file dirname [info script]] functional_patch.tcl]
}

# ----------------------------------------------------------------------------
# Repair of the change
# ----------------------------------------------------------------------------

# The repair may touch only the new cells and the nets whose pins changed.
# Everything else is dont_touch meanwhile, so that the base keeps its own
# buffers, its hold buffers among them.
global_route -start_incremental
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
# The base's cells are locked in place too: dont_touch alone did not keep
# repair_design from moving a buffer of the base by one site to make room
# (E5, fanout51775).
set repair_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend repair_locked $inst
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
foreach inst $repair_locked {
  $inst setPlacementStatus PLACED
}
unset_dont_touch [get_cells $fixed_insts]
unset_dont_touch [get_nets $fixed_nets]

legalize
global_connect
route_changes
foreach net [changed_nets] { dict set eco_names [$net getName] net }
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} { dict set eco_names [$inst getName] cell }
}

# Fill: the cells of the last round where nothing new stands, the kit's
# filler elsewhere
# A cell of the base that the repair moved or widened counts as new here
# (E5: a buffer of the base stood over a fill cell's old place).
set occupied {}
set shifted {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[dict exists $placed_before $name]} {
    if {[dict get $box_before $name] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    lappend shifted $name
  }
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
puts "functional_eco: [llength $shifted] cells of the base moved or resized: [lrange $shifted 0 19]"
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
filler_placement -prefix ECO_FILLER_${eco_round}_ $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt
detailed_route -check_only -output_drc $reports/11_route_drc.rpt

# ----------------------------------------------------------------------------
# Database, views and reports
# ----------------------------------------------------------------------------

set file [open $out_dir/eco_names.txt w]
dict for {name kind} $eco_names {
  puts $file "$kind $name"
}
close $file

write_db      $out_dir/11_eco.odb
write_def     $out_dir/11_eco.def
write_verilog $out_dir/11_eco.v
corner_parasitics 11_eco
timing_summary $reports/summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/hold.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3 > $reports/setup_misses.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3 > $reports/hold_misses.rpt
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

# Status of the round
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits]
# Wiring faults that the round's own routing left (R18a: two rings of wire
# on Metal1) make it open, so that the next round routes those nets again.
set wiring_faults [hook wiring_faults]
if {$wiring_faults eq ""} { set wiring_faults 0 }
set met [expr {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $limit_misses == 0 && $wiring_faults == 0}]
set status [open $eco_status w]
puts $status [format "%s round %d setup %.3f ns hold %.3f ns limits %d wiring faults %d" \
  [expr {$met ? "met" : "open"}] $eco_round [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $limit_misses $wiring_faults]
close $status
puts "functional_eco: [string trim [exec cat $eco_status]]"
