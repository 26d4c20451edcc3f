# ============================================================================
# settings.tcl: layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]

set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_dir/build/flow"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$project_dir/build/synth/gce.v"}]
set func_sdc      $project_dir/constraints/gce_func.sdc
set shift_sdc     $project_dir/constraints/gce_shift.sdc

set bank_master    RM_IHPSG13_1P_256x32_c2_bm_bist
set buffer_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_masters  [list $bank_master $buffer_master]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Sign-off reads the platform's LEF where it has one, and the DEF must name
# its via rules (viagen56, not the kit's viaTop1Array), so the flow does too.
proc lef_files {} {
  global kit_dir platform_dir macro_masters
  set files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
  foreach macro $macro_masters {
    if {[file exists $platform_dir/lef/$macro.lef]} {
      lappend files $platform_dir/lef/$macro.lef
    } else {
      lappend files $kit_dir/sg13g2_sram/lef/$macro.lef
    }
  }
  return $files
}

# Liberty views by corner: cells, then the SRAMs
#
# The standard cells are timed with the flow platform's Liberty (revision
# 0.1.3), which sign-off reads, not the kit's (revision 0.1.4), whose tables
# are slower. On R17, with the kit's views the flow read setup at the slow
# corner 0.08 ns worse than sign-off on the median endpoint (up to 0.44 ns)
# and hold at the fast corner 0.03 ns worse (up to 0.13 ns); with the
# platform's views and sign-off's SPEF, the flow's slacks equal sign-off's
# within 1 ps on nine endpoints in ten (runs/hold_account_r17.rst).
proc cell_liberty {view} {
  global platform_dir
  set file $platform_dir/lib/$view.lib
  if {![file exists $file]} { error "no Liberty $file" }
  return $file
}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Stages before the tree time the slow corner alone. From the tree on, hold
# is repaired at the fast corner too, so both are loaded.
proc read_libraries {{corners slow}} {
  global kit_dir macro_masters corner_views
  foreach lef [lef_files] {
    read_lef $lef
  }
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    lassign [dict get $corner_views $corner] cells macros
    read_liberty {*}$options [cell_liberty $cells]
    foreach macro $macro_masters {
      read_liberty {*}$options $kit_dir/sg13g2_sram/lib/${macro}_$macros.lib
    }
  }
}

proc read_stage {name {corners slow}} {
  global build_dir
  read_libraries $corners
  read_db $build_dir/$name.odb
}

proc read_timing {} {
  global func_sdc
  read_sdc $func_sdc
  read_rc
}

# Wire and via RC for estimates and extraction, without the constraints.
# A routed stage reads its SPEF before the constraints, as sign-off does:
# the constraints measure the port budgets from the register nearest the
# mean clock arrival, which they choose when they are read. Read before the
# SPEF, they chose it from arrivals without wires, and on R18 the flow then
# read the hold slack of 0.07 ns more on the ports' paths than sign-off.
proc read_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  kit_via_resistances
}

# The platform's RC settings price every via of Via1 to Via4 at 2 ohm, and
# set_layer_rc writes that into the database, whose cut resistances the
# extraction takes. The kit's technology LEF gives 20 ohm, and sign-off's
# extraction takes the kit's values. On run R10 that put 4.5 kohm on a
# gated clock net where the flow had extracted 1.6 kohm, and the flow read
# a fast-corner hold slack of +0.214 ns on a scan path where sign-off read
# -0.098 ns. Estimates and extraction take the kit's cut resistances, read
# from its technology LEF.
proc kit_cut_resistances {} {
  global kit_dir
  set lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  set file [open $lef]
  set layer ""
  set cut 0
  set result {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set result $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $file
  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $result $via]} { error "the kit's technology LEF gives no resistance for $via" }
  }
  return $result
}

# Resistance per cut in the Liberty unit (kohm) for set_layer_rc; the
# database then holds ohms, which are read back.
proc kit_via_resistances {} {
  set tech [ord::get_db_tech]
  dict for {name ohms} [kit_cut_resistances] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "cut layer $name of the kit is not in the database" }
    if {$name ne "Cont"} {
      set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
    }
    $layer setResistance $ohms
    if {abs([$layer getResistance] - $ohms) > 1e-6} {
      error "cut layer $name holds [$layer getResistance] ohm, not $ohms"
    }
  }
}

# The latches (sg13g2_dlh*, sg13g2_dll*) are left out, but not the delay
# cells (sg13g2_dlygate4sd*): one sg13g2_dlygate4sd3_1 delays 0.24 ns at
# the fast corner in 16.3 um2, where a chain of sg13g2_buf_1 takes six
# cells and 43.5 um2 for that. On R17, with every sg13g2_dl* left out, hold
# repair put chains of up to 16 buffers in front of the SRAM inputs, whose
# hold times are up to 0.40 ns at the fast corner.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was derived at RTL freeze (RTL of commit 9af0cfe) from 2.818 mm2
# of cells after scan insertion and 1.092 mm2 of macros at 62% utilization,
# and is never grown. frozen_die is empty only to derive it again.
set utilization          0.62
set die_aspect           1.5
set frozen_die           {3107.52 2071.44}

# The core margins are the first multiples of the site width and the row
# height above 10 um, so that rows and tracks line up with the die origin.
set core_margin_x 10.08
set core_margin_y 11.34
set site_name     CoreSite
set site_width    0.48
set row_height    3.78

set macro_halo      10.0
set bank_channel    110.0
set bank_pair_gap   12.0
set bank_column_gap 10.0

set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

set corner_pins  {axil_* irq clk ctl_phase rst_n ctl_rst_n}
set corner_reach 320.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layer_bottom Metal1
set signal_layer_top    Metal5

# Clock nets run on Metal4 and Metal5, whose resistance is a quarter of
# Metal2's; this took 0.17 ns off the insertion delay.
set clock_layer_bottom  Metal4
set clock_layer_top     Metal5
set supply_layers       {Metal1 Metal5 TopMetal1}
set unused_layers       {TopMetal2}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width           0.44
set strap_m5_width       2.0
set strap_m5_pitch       30.24
set strap_m5_offset      1.89
set strap_top_width      2.2
set strap_top_pitch      75.6
set strap_top_offset     13.6
set macro_m5_width       2.0
set macro_m5_pitch       20.0
set macro_m5_offset      5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains 16
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_buffer    sg13g2_buf_2
set sync_ports     {rst_n ctl_rst_n}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.60
set place_seed    1

# The lane takes about 0.2 mm2 at 65%, so a strip of 250 um along the
# height of the bank field holds it.
set lane_region_width 250.0
set lane_cells        {^u_bicubic[.](g_lane|lane_)}

set picture_width 640

# ----------------------------------------------------------------------------
# Local density
# ----------------------------------------------------------------------------

# Room for an ECO of up to 150 cells is kept at the bank channel entries and
# along the front stages (issue pick to bank address stage), checked on
# windows of local_window from the core origin. The global placer counts a
# partial blockage as (100 - max) percent full and fills the rest up to its
# target, so a maximum of 80 leaves about 40% at a target of 60%, which the
# repairs then fill towards the limit. The entries are blocked from the
# start, the windows that hold front stage registers (and those within
# front_reach windows of them) for a second, incremental pass. After the
# repairs, detailed placement pads the cells of windows still over the limit.
set entry_reach        150.0

# A bank channel holds its pair's read registers, bank address registers and
# the banks' input gates, about 16% of its area. Without a blockage the
# placer filled the channels to 55% with lane and reorder logic, and 782 nets
# had to leave one channel through 553 tracks at its west end (first
# placement of the RTL of commit 9af0cfe). A maximum of 60 leaves about 20%.
set channel_max_density 60
set entry_max_density  80

# The cells need 65% of the free area at placement, so the placer raises its
# target to what is left over. Blocking two windows around each front stage
# window (1,615 windows at 85) raised it to 0.71 everywhere, and 248 front
# windows came out over the limit. One window around them at 70 leaves 43
# over, which padding clears (run R16). A front register among context
# record flops kept one window at 64.8% with its cells padded by 12 sites,
# the earlier cap, and 20 sites cleared it (run R24).
set front_max_density  70
set front_reach        1
set local_window       40.0
set local_max_density  0.60
set density_passes     40
set density_max_sites  20

# Front stage registers by name pattern (regular expressions)
set front_stage_cells  {^u_subdiv[.](iss|s1)_ ^u_keystone[.] ^u_radial[.] ^u_bicubic[.][a-z_]+_a([^a-z_0-9]|$)}

proc window_of {block x y} {
  global local_window
  set core [$block getCoreArea]
  set step [expr {int(round($local_window * [$block getDbUnitsPerMicron]))}]
  list [expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}]
}

# Windows that hold a front stage register, as a dict of "i j" keys
proc front_stage_windows {block} {
  global front_stage_cells
  set pattern [join $front_stage_cells |]
  set windows {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      dict set windows [window_of $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
    }
  }
  if {![dict size $windows]} {
    error "no front stage register matches $pattern"
  }
  return $windows
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaf clusters of six leave room for the two flops that the ECO adds at the
# channel entries within the library's fanout limit of eight.
set cts_root_buffer   sg13g2_buf_16
set cts_buffers       {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size  6
set cts_cluster_span  150
set setup_margin      0.05

# Hold before routing is repaired only where the estimates miss it (mostly
# the SRAM inputs, whose hold times are long): the routed ECO stage repairs
# hold at sign-off's RC corners with its own margin. With 0.10 ns here, the
# tree stage and the repair on global routes added 3,958 hold buffers on
# R17, of which those on 113 of 2,612 chains were still needed at the end
# (runs/hold_account_r17.rst). A margin of 0 still pads the ends that meet
# hold narrowly (1,982 buffers on global routes in R18b); just below 0 the
# repair pads none (168 in R18c, and 2,818 hold buffers in all against
# 3,274).
set hold_margin       -0.001

# Tool options beyond OpenROAD's own come from the layout hooks in tools/.
proc hook {name args} {
  if {[llength [info procs ::hook_$name]]} {
    return [::hook_$name {*}$args]
  }
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Metal2 carries most pin access, so it is kept the emptiest. Higher
# adjustments left the channel entries of the bank field overflowing.
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_cell      sg13g2_antennanp
set antenna_margin    15
set fill_cells        {sg13g2_fill_2 sg13g2_fill_1}
set route_threads     8
