# ============================================================================
# tools.mk: tool commands for synthesis, layout and equivalence
# ============================================================================

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= laypnr
EQUIV_TOOL   ?= eqcheck
PICTURE_TOOL ?= openroad
SIM_TOOL     ?= poppy
SIM_THREADS  ?= 2

# Synthesis: $(call synthesize,OUT_DIR,LANES,SDC,SOURCES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1

# Synthesis with each unit kept, and its table by unit: $(call synthesize_units,OUT_DIR,LANES,SDC,SOURCES)
synthesize_units = $(SYNTH_TOOL) tools/synth_units.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 && \
                   python3 tools/unit_table.py $(1)/cells_by_unit.rpt > $(1)/units.txt

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Equivalence reference: $(call reference,OUT_DIR,LANES,SOURCES)
reference = $(SYNTH_TOOL) ref --top gce -G LANES=$(2) --remove-port scan_out $(addprefix --lib ,$(KIT_LIBS)) \
              --findings $(1)/findings.txt -o $(1)/ref.v $(3) > $(1)/ref.log 2>&1

# Layout stage: $(call layout,SCRIPT,LOG)
# The stamps hash the hooks by their path in the checkout, so that a checkout
# in another folder reruns no stage; the layout tool gets the whole path.
LAYOUT_HOOKS_FILE := tools/layout_hooks.tcl
export LAYOUT_HOOKS := $(abspath $(LAYOUT_HOOKS_FILE))
layout = $(LAYOUT_TOOL) -exit -no_splash $(1) > $(2) 2>&1

# Equivalence check: $(call equivalence,DIR,NETLIST,REFERENCE_DIR[,HINT_DIR])
EQUIV_INPUTS := tools/eqcheck_job.py tools/tools.mk
EQUIV_LOG    := eqcheck.log
equivalence = python3 tools/eqcheck_job.py $(1) $(2) $(3) $(4) && \
              cd $(1) && $(EQUIV_TOOL) --config job.yaml > $(EQUIV_LOG) 2>&1

# Changed compare points of the functional ECO, and the check of a patched
# netlist against the changed one (exit 0 proved, 1 differs with a trace,
# 2 no answer); both run in the real build folder.
# $(call eco_points,DIR,BASE_NETLIST,CHANGED_NETLIST,BOXES,POINTS)
# $(call eco_check,DIR,PATCHED_NETLIST,CHANGED_NETLIST,BOXES,TRACE)
ECO_EQUIV_INPUTS := tools/eqcheck_eco.py tools/eqcheck_job.py
eco_points = python3 tools/eqcheck_eco.py points $(1) $(2) $(3) $(4) $(5)
eco_check  = python3 tools/eqcheck_eco.py check $(1) $(2) $(3) $(4) $(5)

# Picture of a layout: $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash $(1) > $(2) 2>&1

# Simulation of the testbench: $(call simulate,FILE_LIST,SEED,PLUSARGS,LOG)
simulate = $(SIM_TOOL) sim -f $(1) --top gce_tb --seed $(2) $(3) > $(4) 2>&1

# Simulation of another testbench top: $(call simulate_top,TOP,FILE_LIST,PLUSARGS,LOG)
simulate_top = $(SIM_TOOL) sim -f $(2) --top $(1) --seed 1 --threads $(SIM_THREADS) \
                 --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1

# Netlist simulation with the kit's cell models: $(call simulate_netlist,TOP,FILE_LIST,PLUSARGS,LOG)
# Specify blocks are off. The kit's paths and checks have zero values, and the
# netlist carries no delays, so only its function is simulated.
simulate_netlist = $(SIM_TOOL) sim -nospecify -f $(2) --top $(1) --seed 1 --threads $(SIM_THREADS) \
                     --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1
