# ============================================================================
# gce_eco.toml: sign-off configuration of the changed revision gce_eco
# ============================================================================

include = ["signoff/gce_eco.limits.toml", "signoff/power_sources.toml"]
design  = "designs/gce_eco.json"

# The run is long at this size, so every tool gets three times its time-out.
patience = 3

# The routed base database that the ECO starts from, as the Makefile's
# ECO_BASE gives it (-D base=FOLDER for another)
[vars]
base = "build/flow"

# The synthesized netlist of the changed revision, which the routed one is
# compared with: the base's synthesized netlist with the ECO search's patch
# at that level (make synth_eco_patched), proved equal to the changed RTL by
# make equivalence_eco_synth. A new synthesis of the changed RTL builds the
# radial stage's products in another form than the base's, which the routed
# netlist keeps, and the compare left 37 of their registers undecided (run
# S18, runs/signoff_s17.rst).
[files]
synth = "build/eco/patched/gce.v"
def   = "build/eco_layout/11_eco.def"
gds   = "build/eco_layout/gce.gds"

# The extra rules run on one core and take over an hour on this die. A
# release run of a block over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Macro placement, the clock tree and the power grid's TopMetal1 straps stay
# as the base routed them. The placement exception is the gate that the
# change leaves without a load on R24 (fill cells are not counted).
# The two new flops join an existing ungated clock leaf.
[frozen]
start  = "$base/11_eco.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = ["_121712_", "u_bicubic.stall_q$_DFF_PN0_", "u_bicubic.write_pending_q$_DFF_PN0_"]
reason = "the change leaves gate _121712_ of the base without a load, so it is swept, and the two flops of the grid write scheduler are new clock sinks"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 150

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gce_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 16 chains after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two byte address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["src_tdata[49]", "src_tdata[50]", "src_tdata[51]", "src_tdata[52]", "src_tdata[53]", "src_tdata[54]", "src_tdata[55]", "src_tdata[56]", "src_tdata[57]", "src_tdata[58]", "src_tdata[59]", "src_tdata[60]", "src_tdata[61]", "src_tdata[62]", "src_tdata[63]"]
reason = "bits 63 to 49 of a source beat are reserved and ignored"

# ----------------------------------------------------------------------------
# Testbench runs beyond the design's list
# ----------------------------------------------------------------------------

# The design's bench list is full at twelve runs. These three take the
# patched testbench and cases: writes against a control reset, source beats
# against a core reset, and the sustained rate at the build's lane count.
[[extra_bench]]
top      = "gce_tb"
files    = ["build/eco/src/tb/gce_tb.sv"]
defines  = ["GCE_TB_ECO_CASES"]
plusargs = ["+test=reset_ctl_writes", "+test=reset_core_beats", "+test=lane_rate"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
stages = 2
reason = "both resets are asserted asynchronously and pass a two-stage synchronizer in their own domain"

# ----------------------------------------------------------------------------
# Port budgets beside the locked ones
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "ctl_phase"
modes    = ["func"]
input_ns = [0.0, 3.75]
driver   = "sg13g2_buf_4"
load_ff  = 20

# The reset ports keep the budgets of their own clocks, as chosen for the
# first layout: rst_n half the clk period, ctl_rst_n that of the register
# interface.

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 3.75]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name     = "ctl_rst_n"
modes    = ["func"]
input_ns = [0.0, 6.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Shift mode port budgets
# ----------------------------------------------------------------------------

# Every port that switches in shift is timed on clk at a quarter of the
# 40 ns shift period.

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "src_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "pt_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "axil_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "ctl_phase"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
