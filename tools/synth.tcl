# ============================================================================
# synth.tcl: synthesis of gce at the slow corner
# ============================================================================
# gatesyn synth.tcl OUT_DIR LANES SDC RTL_FILES..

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

# The cells' Liberty comes first because it sets the units.
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $memories/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the estimate falls back to the wire load model,
# which doubles the area.
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}

# Scan flops are swapped in by the layout flow, so synthesis uses plain ones.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity so that sign-off and the
# equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top gce -parameter LANES=$lanes {*}$sources
link_design

# An always-enabled gate would otherwise be folded into its clock.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The reset bypass multiplexers stay single cells so that case analysis on
# scan_mode removes the reset ports from the functional timing.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_design_area             > $out_dir/area.rpt
report_checks -path_count 20   > $out_dir/timing.rpt
report_wns                     > $out_dir/wns.rpt

write_netlist $out_dir/gce.v
