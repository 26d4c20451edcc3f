# ============================================================================
# clock_report.tcl: clock insertion delay and skew at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

set stage         [option CLOCK_STAGE 7_cts]
set corner        [option CLOCK_CORNER slow]
set report_file   [option CLOCK_REPORT $build_dir/reports/clock_$corner.rpt]
set spef_file     [option CLOCK_SPEF ""]
set max_insertion [option CLOCK_MAX_INSERTION 3.0]
set max_skew      [option CLOCK_MAX_SKEW 0.6]

# Port register band of sign-off for a block with macros
set port_band_share 0.03
set port_band_floor 0.5
set port_names      {src_* pt_* axil_* irq ctl_phase}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# The kit has no fast SRAM view at -40 C, so the macros take the -55 C one.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  error "CLOCK_CORNER is $corner, not one of [dict keys $corner_views]"
}
lassign [dict get $corner_views $corner] cell_view macro_view
set liberty_files [list [cell_liberty $cell_view]]
foreach macro $macro_masters {
  lappend liberty_files $kit_dir/sg13g2_sram/lib/$macro$macro_view.lib
}
set database $build_dir/$stage.odb
foreach file [concat $liberty_files [list $database]] {
  if {![file exists $file]} { error "missing $file" }
}

foreach lef [lef_files] {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $database
read_timing
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}

if {$spef_file ne ""} {
  if {![file exists $spef_file]} { error "missing $spef_file" }
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} elseif {$routed} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Clock drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_drivers 0
set bare_clock_drivers {}
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr bare_drivers
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    set pin [expr {$port eq "" ? "NULL" : [sta::get_port_pin $port]}]
  }
  if {$pin ne "NULL" && [sta::is_clock $pin]} { lappend bare_clock_drivers $name }
}
append parasitics ", $bare_drivers drivers without parasitics, [llength $bare_clock_drivers] of them on clocks"

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------

set edge_times {}
foreach clock [all_clocks] {
  dict set edge_times [get_name $clock] ^ [expr {[$clock time rise] * 1e9}]
  dict set edge_times [get_name $clock] v [expr {[$clock time fall] * 1e9}]
}

proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Latency of the active edge at a sink, by clock: {clock {late early source ideal}}.
# The rising source edge is taken where both edges of a clock reach the pin.
proc sink_latencies {pin} {
  global edge_times
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set times {}
  foreach side {max min} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
      set time [expr {[$path arrival] * 1e9 - [dict get $edge_times $clock $mark]}]
      set key [list $clock $mark $side]
      if {[dict exists $times $key]} {
        set time [expr {$side eq "max" ? max($time, [dict get $times $key]) : min($time, [dict get $times $key])}]
      }
      dict set times $key $time
      if {$kind eq "ideal"} { dict set times [list $clock $mark ideal] 1 }
    }
    $paths finish
  }
  set found {}
  foreach clock [lsort -unique [lmap key [dict keys $times] { lindex $key 0 }]] {
    set mark [expr {[dict exists $times [list $clock ^ max]] ? "^" : "v"}]
    if {![dict exists $times [list $clock $mark max]] || ![dict exists $times [list $clock $mark min]]} continue
    dict set found $clock [list [dict get $times [list $clock $mark max]] [dict get $times [list $clock $mark min]] \
      $mark [dict exists $times [list $clock $mark ideal]]]
  }
  return $found
}

# Sinks: register clock pins, the macros' among them
set macro_cells {}
foreach macro $macro_masters {
  foreach cell [get_cells -hierarchical * -filter "ref_name == $macro"] {
    dict set macro_cells [get_full_name $cell] $macro
  }
}
set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr block_count }
}

set records {}
set sink_of_cell {}
set failures {}
set several_clocks 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_full_name [$pin instance]]
  set kind [expr {[dict exists $macro_cells $cell] ? "macro" : "register"}]
  dict set sink_of_cell $cell $name
  set found [sink_latencies $pin]
  if {![dict size $found]} {
    lappend failures [list $name "sinks that no clock reaches"]
    continue
  }
  if {[dict size $found] > 1} { incr several_clocks }
  dict for {clock values} $found {
    lassign $values late early source ideal
    if {$ideal} {
      lappend failures [list $name "sinks on the ideal clock $clock"]
      continue
    }
    lappend records [list $name $clock $late $early $kind $source]
  }
}

foreach name $bare_clock_drivers {
  lappend failures [list $name "clock drivers without parasitics"]
}
dict for {cell macro} $macro_cells {
  if {![dict exists $sink_of_cell $cell]} {
    lappend failures [list $cell "macros without a clock pin among the sinks"]
  }
}
if {$block_count != [dict size $macro_cells]} {
  lappend failures [list "$block_count blocks, [dict size $macro_cells] macros" "blocks of masters that the settings do not list"]
}

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

# Skew is the spread of one side of the analysis, late or early, whichever is
# wider. The spread from the earliest early to the latest late arrival also
# holds the derates of the common trunk, which are no skew of the tree.
proc statistics {records} {
  set late  [lmap record $records { lindex $record 2 }]
  set early [lmap record $records { lindex $record 3 }]
  if {![llength $late]} { return {} }
  set late_min  [tcl::mathfunc::min {*}$late]
  set late_max  [tcl::mathfunc::max {*}$late]
  set early_min [tcl::mathfunc::min {*}$early]
  set early_max [tcl::mathfunc::max {*}$early]
  dict create \
    count      [llength $late] \
    min        $late_min \
    mean       [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    max        $late_max \
    early_min  $early_min \
    middle_max [tcl::mathfunc::max {*}[lmap a $late b $early { expr {($a + $b) / 2} }]] \
    skew_late  [expr {$late_max - $late_min}] \
    skew_early [expr {$early_max - $early_min}] \
    skew       [expr {max($late_max - $late_min, $early_max - $early_min)}] \
    spread     [expr {$late_max - $early_min}]
}

set groups [list all $records]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lappend groups $clock_name [lsearch -all -inline -index 1 $records $clock_name]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
proc line {args} {
  global lines
  lappend lines [format {*}$args]
}
proc rule {title} {
  line ""
  line "%s" [string repeat - 78]
  line "%s" $title
  line "%s" [string repeat - 78]
}

line "Clock insertion delay and skew of gce"
line ""
line "%-14s %s" stage      $database
line "%-14s %s" corner     $corner
foreach liberty $liberty_files {
  line "%-14s %s" liberty $liberty
}
line "%-14s %s" parasitics $parasitics
line "%-14s %.3f ns insertion delay, %.3f ns skew" limits $max_insertion $max_skew
line "%-14s %d register, %d macro (%d blocks in the database)" sinks \
  [llength [lsearch -all -index 4 $records register]] [llength [lsearch -all -index 4 $records macro]] $block_count
line "%-14s %d with several clocks, %d from a falling source edge" notes \
  $several_clocks [llength [lsearch -all -index 5 $records v]]

rule "Insertion delay and skew (ns; latency from the clk port, late side)"
line "%-8s %7s %8s %8s %8s %8s %10s %10s %8s %8s" group sinks min mean max "mid max" "skew late" "skew early" skew spread
set judged {}
foreach {group members} $groups {
  set stats [statistics $members]
  if {![dict size $stats]} {
    line "%-8s %7d   no sinks" $group 0
    lappend failures [list $group "clock groups without sinks"]
    continue
  }
  dict set judged $group $stats
  dict with stats {
    line "%-8s %7d %8.3f %8.3f %8.3f %8.3f %10.3f %10.3f %8.3f %8.3f" \
      $group $count $min $mean $max $middle_max $skew_late $skew_early $skew $spread
  }
}

set macro_records [lsearch -all -inline -index 4 $records macro]
rule "Macro clock pins (ns)"
line "%-72s %-8s %6s %6s" pin clock late early
foreach record [lsort -index 0 $macro_records] {
  lassign $record name clock late early
  line "%-72s %-8s %6.3f %6.3f" $name $clock $late $early
}

set ranked [lsort -real -index 2 $records]
rule "Latest sinks (ns)"
line "%-72s %-8s %6s %6s" pin clock late early
foreach record [lrange [lreverse $ranked] 0 9] {
  lassign $record name clock late early
  line "%-72s %-8s %6.3f %6.3f" $name $clock $late $early
}
rule "Earliest sinks (ns)"
line "%-72s %-8s %6s %6s" pin clock late early
foreach record [lrange $ranked 0 9] {
  lassign $record name clock late early
  line "%-72s %-8s %6.3f %6.3f" $name $clock $late $early
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that the port inputs reach and those that drive the port outputs,
# against the mean of their clock's registers (macros left out), taken midway
# between early and late as sign-off does. Clock gates on port paths are no
# registers and are left out.
set inputs  {}
set outputs {}
foreach port [get_ports $port_names] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set port_sinks {}
if {[llength $inputs]} {
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [$pin instance]]
    if {[dict exists $sink_of_cell $cell]} { dict set port_sinks [dict get $sink_of_cell $cell] 1 }
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [$pin instance]]
    if {[dict exists $sink_of_cell $cell]} { dict set port_sinks [dict get $sink_of_cell $cell] 1 }
  }
}

rule "Port registers (information; ns, midway between early and late)"
line "%-8s %9s %8s %8s %8s %8s %8s" clock registers mean "low" "high" band outside
set port_offsets {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set members [lsearch -all -inline -index 1 $records $clock_name]
  set registers [lsearch -all -inline -index 4 $members register]
  if {![llength $registers]} continue
  set mean [expr {[tcl::mathop::+ {*}[lmap record $registers { expr {([lindex $record 2] + [lindex $record 3]) / 2} }]] / [llength $registers]}]
  set band [expr {max($port_band_share * [$clock period] * 1e9, $port_band_floor)}]
  set offsets {}
  foreach record $members {
    if {![dict exists $port_sinks [lindex $record 0]]} continue
    set offset [expr {([lindex $record 2] + [lindex $record 3]) / 2 - $mean}]
    lappend offsets $offset
    lappend port_offsets [list [lindex $record 0] $clock_name $offset]
  }
  if {![llength $offsets]} {
    line "%-8s %9d %8.3f %8s %8s %8.3f %8s" $clock_name 0 $mean - - $band -
    continue
  }
  set outside [llength [lmap offset $offsets { if {abs($offset) > $band} { set offset } else continue }]]
  line "%-8s %9d %8.3f %8.3f %8.3f %8.3f %8d" $clock_name [llength $offsets] $mean \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $band $outside
  line "INFO port registers %s: %d of %d outside %.3f ns of the mean" $clock_name $outside [llength $offsets] $band
}
line ""
line "%-72s %-8s %7s" "farthest from the mean" clock offset
set by_distance [lsort -real -decreasing -command {apply {{a b} { expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)} }}} -index 2 $port_offsets]
foreach record [lrange $by_distance 0 9] {
  lassign $record name clock offset
  line "%-72s %-8s %7.3f" $name $clock $offset
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set unknown {}
foreach record $failures {
  dict lappend unknown [lindex $record 1] [lindex $record 0]
}
if {[dict size $unknown]} {
  rule "Unknown arrivals (first 20 of each kind)"
  dict for {reason names} $unknown {
    foreach name [lrange $names 0 19] {
      line "%-72s %s" $name $reason
    }
  }
}

rule "Verdict"
set broken 0
dict for {reason names} $unknown {
  line "FAIL %s: %d" $reason [llength $names]
  incr broken
}
dict for {group stats} $judged {
  set max [dict get $stats max]
  set skew [dict get $stats skew]
  if {$max > $max_insertion} { incr broken }
  if {$skew > $max_skew} { incr broken }
  line "%s insertion %s %s: %.3f ns against %.3f ns" \
    [expr {$max <= $max_insertion ? "PASS" : "FAIL"}] $group $corner $max $max_insertion
  line "%s skew %s %s: %.3f ns against %.3f ns" \
    [expr {$skew <= $max_skew ? "PASS" : "FAIL"}] $group $corner $skew $max_skew
}
line "%s clock report %s: %d failed checks" [expr {$broken ? "FAIL" : "PASS"}] $corner $broken

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join [lsearch -all -inline -regexp $lines {^(PASS|FAIL|INFO)}] "\n"]
puts "report: $report_file"

if {$broken} {
  exit 1
}
