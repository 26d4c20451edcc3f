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

proc read_libraries {} {
  global kit_dir macro_masters
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  }
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
}

proc read_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
}

proc read_timing {} {
  global func_sdc platform_dir
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows the measured cell area until the RTL is frozen. Set
# fixed_core_area_um2 then to hold the outline.
set utilization          0.62
set die_aspect           1.5
set fixed_core_area_um2  ""
if {[info exists ::env(CORE_AREA_UM2)]} {
  set fixed_core_area_um2 $::env(CORE_AREA_UM2)
}

# The core margins are the first multiples of the site width and the row
# height above 10 um, so that rows and tracks line up with the die origin.
set core_margin_x 10.08
set core_margin_y 11.34
set site_name     CoreSite
set site_width    0.48
set row_height    3.78

set macro_halo      10.0
set bank_channel    80.0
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

# A target of 60% also bounds the local density at the bank channel entries
# and along the front stages, which leaves room for a later ECO.
set place_density 0.60
set place_seed    1
