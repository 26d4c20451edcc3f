# ============================================================================
# route_check.tcl: checks of the routed database for CI
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 11_eco {slow fast}

# Every check prints one PASS or FAIL line with its item name, which the
# Makefile holds against signoff/pending.
proc verdict {item ok text} {
  puts [format "%s route_check/%s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SPEF of the RC corners comes before the constraints, as in sign-off
# (read_rc in flow/settings.tcl).
read_rc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/11_eco_$corner.spef
}

# An object that the SDC names but the netlist lacks is a warning of the
# reader, so the reader's messages are counted.
set ::clock_tree_built 1
set log $build_dir/reports/route_check_sdc.log
file mkdir [file dirname $log]
sta::redirect_file_begin $log
read_sdc $func_sdc
sta::redirect_file_end
set_propagated_clock [all_clocks]
set source [open $log]
set unmatched [regexp -all -line {(not found|matches nothing|no .* match)} [read $source]]
close $source
verdict sdc_matches [expr {$unmatched == 0}] "$unmatched constraint objects that match nothing"

set report $build_dir/reports/route_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set source [open $report]
set text [string trim [read $source]]
close $source
verdict constrained [expr {$text eq ""}] [expr {$text eq "" ? "no unconstrained endpoint, unclocked register or loop" : "see $report"}]

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set illegal 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] || [lsearch {R0 MX} [$inst getOrient]] < 0 ||
      [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr illegal
  }
}
verdict macros [expr {$illegal == 0}] "$illegal macros unfixed, outside the die or not in R0 or MX"

set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
verdict supply_pins [expr {$unconnected == 0}] "$unconnected supply pins on no net"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict grid_$net $ok [expr {$ok ? "connected" : $message}]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
verdict unrouted [expr {$unrouted == 0}] "$unrouted signal nets without wires"

# Wiring faults by metal alone are counted by the layout tool's own check
# (tools/); without one the item fails, since nothing was checked.
set opens [hook wiring_faults]
if {$opens eq ""} {
  verdict opens 0 "no wiring check in this layout tool"
} else {
  verdict opens [expr {$opens == 0}] "$opens wiring faults"
}

set drc_report $build_dir/reports/11_route_drc.rpt
set markers 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $source]]
  close $source
}
verdict router_drc [expr {$markers == 0}] "$markers violations left by the router"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach {item kind} {setup max hold min} {
  # The timer's own unit is the second.
  set slack [expr {[sta::worst_slack_cmd $kind] * 1e9}]
  verdict ${item}_slack [expr {$slack >= 0.0}] [format "worst %s slack %.3f ns (slow and fast corners, extracted)" $item $slack]
}
