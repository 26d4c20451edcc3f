# ============================================================================
# hold_account.tcl: where the hold buffers of a routed layout sit, what
# they cost, and what hold slack their paths would have without them
# ============================================================================

# Reads a routed stage (ACCOUNT_STAGE, default 11_eco) with its SPEF by
# corner and writes, to ACCOUNT_DIR:
#   buffers.csv    one row for each hold buffer: chain, master, area,
#                  power at the typical corner, the stage that added it
#   endpoints.csv  one row for each endpoint that a chain of hold buffers
#                  feeds, by corner: the worst hold path's start and end,
#                  clocks, slack, the launch and capture clock latency
#                  and their difference (the skew, positive where the
#                  capture is later), and the delay of the hold buffers
#                  on that path
# flow/hold_account.py reads both and gives the tables by class of path.
#
# A hold buffer is an instance that a hold repair added (named hold*). A
# chain is a tree of hold buffers joined output to input; its sinks are the
# pins that it drives which are not hold buffers. The slack "without the
# buffers" is the slack of the same path less the delay of the hold buffers
# on it, with the wires as extracted; the buffers' input load and the slew
# they give are not taken back.
#
# Shift paths are timed in the functional constraints with scan_en left
# free, as the flow's repairs time them; hold does not depend on the clock
# period, and the shift mode's constraints have the same hold uncertainty.

source [file join [file dirname [info script]] settings.tcl]

set stage       [expr {[info exists ::env(ACCOUNT_STAGE)] ? $::env(ACCOUNT_STAGE) : "11_eco"}]
set account_dir [expr {[info exists ::env(ACCOUNT_DIR)] ? $::env(ACCOUNT_DIR) : "$build_dir/hold_account"}]
set stage_lists [expr {[info exists ::env(ACCOUNT_STAGE_LISTS)] ? $::env(ACCOUNT_STAGE_LISTS) : ""}]
set activity    [expr {[info exists ::env(ACCOUNT_ACTIVITY)] ? $::env(ACCOUNT_ACTIVITY) : ""}]
set activity_scope [expr {[info exists ::env(ACCOUNT_ACTIVITY_SCOPE)] ? $::env(ACCOUNT_ACTIVITY_SCOPE) : ""}]
file mkdir $account_dir

# ----------------------------------------------------------------------------
# Libraries at three corners: slow and fast for timing, typical for power
# ----------------------------------------------------------------------------

set account_views [dict merge $corner_views {typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}}]
foreach lef [lef_files] {
  read_lef $lef
}
define_corners slow fast typ
foreach corner {slow fast typ} {
  lassign [dict get $account_views $corner] cells macros
  read_liberty -corner $corner [cell_liberty $cells]
  foreach macro $macro_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${macro}_$macros.lib
  }
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_rc

# The slow and fast SPEF are those of the stage's RC corners; the typical
# corner takes the nominal extraction.
foreach {corner file} [list slow ${stage}_slow fast ${stage}_fast typ $stage] {
  if {![file exists $build_dir/$file.spef]} {
    error "hold_account: no SPEF $build_dir/$file.spef for corner $corner"
  }
  read_spef -corner $corner $build_dir/$file.spef
}

# The constraints follow the parasitics (read_rc in flow/settings.tcl).
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

if {$activity ne ""} {
  if {$activity_scope eq ""} { error "hold_account: ACCOUNT_ACTIVITY needs ACCOUNT_ACTIVITY_SCOPE" }
  if {[string match "*.saif" $activity]} {
    read_saif -scope $activity_scope $activity
  } else {
    read_vcd -scope $activity_scope $activity
  }
}

# ----------------------------------------------------------------------------
# Stage that added each buffer, from the name lists of the earlier stages
# ----------------------------------------------------------------------------

# ACCOUNT_STAGE_LISTS is a list of "STAGE FILE" pairs in flow order; a
# buffer belongs to the first stage whose list names it, else to this one.
set added_by [dict create]
foreach {list_stage list_file} $stage_lists {
  set source [open $list_file]
  foreach name [split [read $source] "\n"] {
    if {$name ne "" && ![dict exists $added_by $name]} {
      dict set added_by $name $list_stage
    }
  }
  close $source
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set hold_insts [dict create]
foreach inst [$block getInsts] {
  if {[string match "hold*" [$inst getName]]} {
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master]} {
      error "hold_account: [$inst getName] is a $master, not a buffer"
    }
    dict set hold_insts [$inst getName] $inst
  }
}
puts "hold_account: [dict size $hold_insts] hold buffers in $stage"

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return ""
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return ""
}

# Roots: hold buffers whose input is not driven by a hold buffer
set roots {}
dict for {name inst} $hold_insts {
  set net [input_net $inst]
  set root 1
  if {$net ne "NULL" && $net ne ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $hold_insts [[$iterm getInst] getName]]} {
        set root 0
      }
    }
  }
  if {$root} { lappend roots $name }
}

proc sequential_master {name} {
  regexp {^sg13g2_(s?df|dlh|dll|s?lgcp)} $name
}

set chain_of  [dict create]
set chains    [dict create]
set chain_id  0
set through   {}
set endpoints {}
foreach root [lsort $roots] {
  incr chain_id
  set members {}
  set sinks {}
  set todo [list $root]
  while {[llength $todo]} {
    set name [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend members $name
    dict set chain_of $name $chain_id
    set inst [dict get $hold_insts $name]
    set net [output_net $inst]
    if {$net eq "" || $net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set load_name [$load getName]
      if {[dict exists $hold_insts $load_name]} {
        lappend todo $load_name
        continue
      }
      set master [[$load getMaster] getName]
      set pin "$load_name/[[$iterm getMTerm] getName]"
      if {[string match "RM_IHPSG13_*" $master]} {
        lappend sinks [list macro $pin $name]
      } elseif {[sequential_master $master]} {
        lappend sinks [list register $pin $name]
      } else {
        lappend sinks [list logic $pin $name]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName] $name]
    }
  }
  dict set chains $chain_id [list $members $sinks]
  foreach sink $sinks {
    lassign $sink kind pin last
    if {$kind eq "logic"} {
      lappend through [list $chain_id $last]
    } else {
      lappend endpoints [list $chain_id $kind $pin]
    }
  }
}
puts "hold_account: [dict size $chains] chains, [llength $endpoints] endpoint sinks, [llength $through] sinks in logic"
if {[dict size $chain_of] != [dict size $hold_insts]} {
  error "hold_account: [dict size $hold_insts] hold buffers, but the chains hold [dict size $chain_of]"
}

# ----------------------------------------------------------------------------
# Buffers: master, area, power at the typical corner
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set power_file $account_dir/power_typ.rpt
set names [lsort [dict keys $hold_insts]]
report_power -corner typ -instances [get_cells $names] -digits 6 > $power_file
set power [dict create]
set source [open $power_file]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
    dict set power $name $total
  }
}
close $source

set out [open $account_dir/buffers.csv w]
puts $out "buffer,chain,master,area_um2,power_w,stage"
foreach name $names {
  set inst [dict get $hold_insts $name]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![dict exists $power $name]} {
    error "hold_account: the power report gives no line for $name"
  }
  set added [expr {[dict exists $added_by $name] ? [dict get $added_by $name] : $stage}]
  puts $out "$name,[dict get $chain_of $name],[$master getName],[format %.4f $area],[dict get $power $name],$added"
}
close $out

# ----------------------------------------------------------------------------
# Paths by corner
# ----------------------------------------------------------------------------

# Delay of the hold buffers on a path: the arrival at each buffer's output
# less that at its input.
proc path_fields {path_end} {
  set held 0.0
  set previous ""
  set previous_arrival 0.0
  set points [$path_end points]
  # The first point is the launching register's clock pin (or the input
  # port), whose arrival is the launch clock's latency there.
  set launch [[lindex $points 0] arrival]
  set capture [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
  foreach point $points {
    set pin [get_full_name [$point pin]]
    set arrival [$point arrival]
    if {[regexp {^(hold[0-9]+)/X$} $pin -> inst] && [regexp "^$inst/A\$" $previous]} {
      set held [expr {$held + $arrival - $previous_arrival}]
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set start [$path_end startpoint]
  set start_name [get_full_name $start]
  set start_clock [$path_end source_clk]
  set end_clock [$path_end target_clk]
  set start_clock_name [expr {$start_clock eq "NULL" || $start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_clock_name [expr {$end_clock eq "NULL" || $end_clock eq "" ? "none" : [get_name $end_clock]}]
  list $start_name $start_clock_name $end_clock_name \
    [format %.5f [expr {[$path_end slack] * 1e9}]] \
    [format %.5f [expr {$launch * 1e9}]] \
    [format %.5f [expr {$capture * 1e9}]] \
    [format %.5f [expr {($capture - $launch) * 1e9}]] \
    [format %.5f [expr {$held * 1e9}]]
}

set out [open $account_dir/endpoints.csv w]
puts $out "chain,corner,sink_kind,endpoint,via,start,start_clock,end_clock,slack_ns,launch_ns,capture_ns,skew_ns,held_ns"
set endpoint_pins {}
set endpoint_chains [dict create]
foreach entry $endpoints {
  lassign $entry chain kind pin
  dict lappend endpoint_chains $pin [list $chain $kind]
  lappend endpoint_pins $pin
}
set endpoint_pins [lsort -unique $endpoint_pins]
foreach corner {fast slow} {
  # One search for each endpoint: a search to many pins at once returned
  # only some of them.
  set found [dict create]
  foreach pin $endpoint_pins {
    if {[string first "/" $pin] >= 0} {
      set object [get_pins $pin]
    } else {
      set object [get_ports $pin]
    }
    set path_ends [find_timing_paths -to $object -path_delay min -corner $corner -group_path_count 1]
    foreach path_end $path_ends {
      # Several path groups can end at one pin: keep the worst.
      if {[dict exists $found $pin] && [$path_end slack] >= [lindex [dict get $found $pin] 0]} continue
      dict set found $pin [list [$path_end slack] [path_fields $path_end]]
    }
  }
  foreach pin $endpoint_pins {
    foreach entry [dict get $endpoint_chains $pin] {
      lassign $entry chain kind
      if {[dict exists $found $pin]} {
        puts $out [join [concat $chain $corner $kind $pin endpoint [lindex [dict get $found $pin] 1]] ","]
      } else {
        puts $out [join [list $chain $corner $kind $pin endpoint none none none untimed 0 0 0 0] ","]
      }
    }
  }
  # Chains that end in logic: the worst hold path through the last buffer
  foreach entry $through {
    lassign $entry chain last
    set path_ends [find_timing_paths -through [get_pins $last/X] -path_delay min -corner $corner -group_path_count 1]
    if {![llength $path_ends]} {
      puts $out [join [list $chain $corner logic $last/X through none none none untimed 0 0 0 0] ","]
      continue
    }
    set path_end [lindex $path_ends 0]
    puts $out [join [concat $chain $corner logic [get_full_name [$path_end pin]] through [path_fields $path_end]] ","]
  }
  puts "hold_account: corner $corner done, [dict size $found] of [llength $endpoint_pins] endpoints timed"
}
close $out
puts "hold_account: wrote $account_dir/buffers.csv and $account_dir/endpoints.csv"
