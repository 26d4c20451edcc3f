# ============================================================================
# eco.tcl: last timing and limit repairs on the routed database, timed at
# the RC corners of sign-off
# ============================================================================

# The routed repair times both corners on one nominal extraction. Sign-off
# reads the slow corner with maximum and the fast one with minimum RC, each
# about 11% from nominal. This stage extracts the routed layout once, times
# the slow corner with the capacitance 12% up and the fast one with it 12%
# down, repairs what misses there, and routes the changed nets again.

# The new wires of a round can take slack from nets that it did not touch,
# so the Makefile runs up to three rounds, each in a session of its own: the
# first on the routed repair's database, the next ones on the last round's.
# A round writes the status file as "met" when setup, hold and the slew and
# load limits are met at the corners after its routing, else as "open".

source [file join [file dirname [info script]] settings.tcl]

set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "10_repair"}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_status $build_dir/11_eco.status
file delete -force $eco_status
puts "eco: round $eco_round on $eco_input"

read_stage $eco_input {slow fast}
set ::clock_tree_built 1
read_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_thread_count $route_threads

set reports $build_dir/reports
file mkdir $reports
set rules $platform_dir/rcx_patterns.rules

# Capacitance scale by corner, and the margins that the repair aims at on
# top of them. Slew and capacitance keep 10% in hand.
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
set eco_slew_margin  10

# A round is met at those aims, not at zero slack: rerouting the repaired
# nets can take back part of the margin (R21a: bank address holds repaired
# to 0.065 ns came out at 0.031 ns), and the next round repairs them again.
set eco_setup_aim    0.10
set eco_hold_aim     0.05

# Buffers in front of an early macro clock pin: the cell, and at most how many
set eco_clock_delay_cell    sg13g2_buf_2
set eco_macro_clock_buffers 3

# ----------------------------------------------------------------------------
# Parasitics at the RC corners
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
  global build_dir rules eco_rc_scale
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/$name.spef
  dict for {corner scale} $eco_rc_scale {
    scaled_spef $build_dir/$name.spef $build_dir/${name}_$corner.spef $scale
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}

proc timing_summary {file} {
  report_worst_slack -max -digits 3 > $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

corner_parasitics 11_eco_in

# The constraints follow the parasitics (read_rc in flow/settings.tcl).
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Scan shift paths are repaired for hold here too, so scan_en is left free.
unset_case_analysis [get_ports scan_en]

# Nets with wiring faults in the routed input, named before the repair
# removes the wires of the nets that it changes (which the check would then
# list as open too).
set fault_nets [hook wiring_fault_nets]
timing_summary $reports/11_before_eco_$eco_round.rpt

# ----------------------------------------------------------------------------
# Pins of each signal net, to find the nets that the repair touches
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

set pins_before {}
foreach net [signal_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The SRAMs sit behind no clock gate, and the tree builder clocked the
# vertex buffer's 0.1 ns before the earliest register at the slow corner
# (run R11), which the skew limit counts. A macro clock pin that the clock
# reaches before the earliest register gets a buffer of its own, and
# another while it is still early, up to eco_macro_clock_buffers.
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} { error "no arrival at [get_full_name $pin]" }
  return $arrival
}

set macro_cells {}
foreach macro $macro_masters {
  foreach cell [get_cells -hierarchical * -filter "ref_name == $macro"] {
    dict set macro_cells [get_full_name $cell] 1
  }
}
set macro_clock_pins {}
set earliest_register ""
foreach pin [all_registers -clock_pins] {
  if {[dict exists $macro_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend macro_clock_pins [get_full_name $pin]
    continue
  }
  set arrival [late_arrival $pin]
  if {$earliest_register eq "" || $arrival < $earliest_register} {
    set earliest_register $arrival
  }
}
if {[llength $macro_clock_pins] != [dict size $macro_cells]} {
  error "[dict size $macro_cells] macros, but [llength $macro_clock_pins] macro clock pins among the registers"
}
set delay_buffers 0
foreach name $macro_clock_pins {
  set stages 0
  while {[late_arrival [get_pins $name]] < $earliest_register && $stages < $eco_macro_clock_buffers} {
    insert_buffer -buffer_cell $eco_clock_delay_cell -load_pins [get_pins $name] -buffer_name eco_clock_delay
    incr stages
  }
  incr delay_buffers $stages
  puts [format "eco: %s arrives at %.3f ns after %d buffers; earliest register %.3f ns" \
    $name [late_arrival [get_pins $name]] $stages $earliest_register]
}
puts "eco: $delay_buffers buffers in front of macro clock pins"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The placed repair may rebuild a port buffer into the logic behind it (R21:
# pt_tready came to drive an and3 and an inverter directly), and sign-off
# wants a buffer, inverter or delay cell between each port and the logic.
# A port whose net meets any other cell, antenna diodes aside, gets a buffer
# again, at the port. scan_en and scan_mode are held by case analysis, and
# sign-off leaves them out.
set port_buffer_cell sg13g2_buf_1
set port_passive {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp}
set port_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in {scan_en scan_mode}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set passive 0
    foreach pattern $port_passive {
      if {[string match $pattern $master]} { set passive 1 }
    }
    if {!$passive} { set logic 1 }
  }
  if {!$logic} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer_net
  puts "eco: port [$bterm getName] had no buffer of its own; one is put back"
  incr port_buffers
}
puts "eco: $port_buffers port buffers put back"

# ----------------------------------------------------------------------------
# Timing and limits
# ----------------------------------------------------------------------------

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
detailed_placement

# Nets whose pins changed or moved lose their wires, and are routed again.
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted routed nets changed and are routed again"

# Nets with wiring faults found by metal alone lose their wires too, and are
# routed again. The layout tool names them where it can (tools/); the route
# check counts what remains. On R17 the router joined an antenna diode's pin
# and the gate input that abuts the diode by a Metal1 strip over the diode's
# pin and a Metal2 jog between two vias on that pin (a ring of wire), and
# did so again when the net alone was routed again, or with the diode
# mirrored. Such a diode therefore moves away from the gate into the free
# sites on its other side, or, where the row is full, swaps places with the
# cell that abuts it there, which then stands between the diode and the
# gate; the nets of both are routed again.
# The nearest cell on one side of a box in its row, and the gap to it.
proc nearest_in_row {block box side} {
  set nearest NULL
  set gap ""
  foreach inst [$block getInsts] {
    set near [$inst getBBox]
    if {[$near yMin] != [$box yMin]} continue
    if {$side eq "left" && [$near xMax] <= [$box xMin]} {
      set distance [expr {[$box xMin] - [$near xMax]}]
    } elseif {$side eq "right" && [$near xMin] >= [$box xMax]} {
      set distance [expr {[$near xMin] - [$box xMax]}]
    } else {
      continue
    }
    if {$gap eq "" || $distance < $gap} {
      set nearest $inst
      set gap $distance
    }
  }
  return [list $nearest $gap]
}
# The side (left or right) on which another instance of the net abuts an
# instance in its row, or "" where none does.
proc abutting_side {net inst} {
  set box [$inst getBBox]
  set side ""
  foreach other [$net getITerms] {
    set near [[$other getInst] getBBox]
    if {[$other getInst] eq $inst || [$near yMin] != [$box yMin]} continue
    if {[$near xMin] == [$box xMax]} { set side right }
    if {[$near xMax] == [$box xMin]} { set side left }
  }
  return $side
}

# Signal nets on the pins of an instance
proc inst_nets {inst} {
  set names {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend names [$net getName]
  }
  return $names
}

# On each faulty net, one instance that abuts another of the net moves: a
# diode first, else a load (R18a: a ring of wire joined a NAND's output to
# the input of the inverter that abuts it, and came back when the net was
# routed again). Where none abuts, the driver moves (R18a: a ring at a
# NAND's output pin, with no other cell of the net beside it).
set freed {}
set swapped 0
# Moves an instance away from the side given, into the free sites on the
# other side or past the instance there; returns the instances moved.
proc move_away {block inst side} {
  set box [$inst getBBox]
  lassign [nearest_in_row $block $box [expr {$side eq "right" ? "left" : "right"}]] far gap
  lassign [$inst getLocation] x y
  if {$gap ne "" && $gap > 0} {
    $inst setLocation [expr {$side eq "right" ? $x - $gap : $x + $gap}] $y
    return [list $inst]
  }
  if {$far eq "NULL" || [$far isFixed] || [[$far getMaster] isBlock]} { return {} }
  set far_box [$far getBBox]
  lassign [$far getLocation] far_x far_y
  if {$side eq "right"} {
    $inst setLocation $far_x $y
    $far setLocation [expr {$far_x + [$box dx]}] $far_y
  } else {
    $far setLocation $x $far_y
    $inst setLocation [expr {$x + [$far_box dx]}] $y
  }
  return [list $inst $far]
}

foreach name $fault_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set freed $name 1
  set diodes {}
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $antenna_cell} {
      lappend diodes $inst
    } elseif {[$iterm isInputSignal]} {
      lappend loads $inst
    } elseif {[$iterm isOutputSignal]} {
      set driver $inst
    }
  }
  set moved {}
  foreach mover [concat $diodes $loads] {
    if {[$mover isFixed] || [[$mover getMaster] isBlock]} continue
    set gate_side [abutting_side $net $mover]
    if {$gate_side eq ""} continue
    set moved [move_away $block $mover $gate_side]
    if {[llength $moved]} break
  }
  if {![llength $moved] && $driver ne "" && ![$driver isFixed] && ![[$driver getMaster] isBlock]} {
    set moved [move_away $block $driver left]
    if {![llength $moved]} { set moved [move_away $block $driver right] }
  }
  foreach inst $moved {
    foreach other [inst_nets $inst] { dict set freed $other 1 }
  }
  if {[llength $moved]} { incr swapped }
}
set faulty 0
foreach name [dict keys $freed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr faulty
  }
}
puts "eco: $faulty nets with wiring faults or on moved cells are routed again, $swapped cells moved"

global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $reports/11_route_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/11_antenna.rpt
detailed_route -check_only -output_drc $reports/11_route_drc.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The database and the DEF are written before the extraction.
write_db      $build_dir/11_eco.odb
write_def     $build_dir/11_eco.def
write_verilog $build_dir/11_eco.v
corner_parasitics 11_eco
timing_summary $reports/11_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/11_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/11_hold.rpt
report_design_area >> $reports/11_summary.rpt

# Status of the round
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits]
# Wiring faults that the round's own routing left (R18a: two rings of wire
# on Metal1) make it open, so that the next round routes those nets again.
set wiring_faults [hook wiring_faults]
if {$wiring_faults eq ""} { set wiring_faults 0 }
set met [expr {$setup_slack >= $eco_setup_aim * 1e-9 && $hold_slack >= $eco_hold_aim * 1e-9 && $limit_misses == 0 && $wiring_faults == 0}]
set status [open $eco_status w]
puts $status [format "%s round %d setup %.3f ns hold %.3f ns limits %d wiring faults %d" \
  [expr {$met ? "met" : "open"}] $eco_round [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $limit_misses $wiring_faults]
close $status
puts "eco: [string trim [exec cat $eco_status]]"
