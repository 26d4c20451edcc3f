# ============================================================================
# synth_units.tcl: synthesis of gce with its units kept apart
# ============================================================================
# gatesyn synth_units.tcl OUT_DIR LANES SDC RTL_FILES..

lassign $argv out_dir lanes sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set kit       $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells     $kit/sg13g2_stdcell
set memories  $kit/sg13g2_sram
set macros    {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $memories/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}

set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design rules and hierarchy
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every unit under gce stays a module of its own, and so do the subdivision
# records, its entry store and the bicubic lanes. Constants still pass into a unit, so the
# sum comes close to the flat build.
set units {
  gce_src_in gce_vbuf gce_subdiv gce_subdiv_record gce_subdiv_store gce_keystone gce_radial
  gce_bicubic gce_bicubic_lane gce_chord gce_rob gce_pt_out gce_regs
}
set_keep_hierarchy {*}$units

read_rtl -top gce -parameter LANES=$lanes {*}$sources
link_design

set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# The two-cycle macro reads of the constraints name their pins by the flat
# path, which a kept unit breaks at its border. They are given again here by
# the kept path.
foreach macro {u_vbuf_unit/u_vbuf.u_macro u_rob_unit/u_rob.u_macro} {
  set_multicycle_path 2 -setup -from [get_pins $macro/A_CLK]
  set_multicycle_path 1 -hold  -from [get_pins $macro/A_CLK]
}

synthesize

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results        > $out_dir/results.rpt
report_cell_usage     > $out_dir/cells_by_unit.rpt
report_design_area    > $out_dir/area.rpt
report_wns            > $out_dir/wns.rpt
