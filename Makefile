# ============================================================================
# Makefile: synthesis, layout, checks and CI for gce
# ============================================================================

include tools/tools.mk

SHELL  := /bin/bash
BUILD  := build
SYNTH  := $(BUILD)/synth
FLOW   := $(BUILD)/flow
STAMPS := $(BUILD)/stamps

# Lane count of the build. Sign-off elaborates the RTL default, so CI
# refuses a build at any other count.
LANES     ?= 1
RTL_LANES := $(shell sed -n 's/^ *parameter int LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/gce.sv)

RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/gce_func.sdc
SETTINGS := flow/settings.tcl

export FLOW_BUILD    := $(abspath $(FLOW))
export SYNTH_NETLIST := $(abspath $(SYNTH))/gce.v

.PHONY: all synth synth_units floorplan scan_swap pdn place scan_stitch detail_place cts global_route detail_route route_repair eco picture \
        equivalence early check_floorplan check_floorplan_bad sim sim_lanes signoff_ci ci ci_lane clean FORCE \
        scan_shift scan_shift_bad reset_x clock_report gds feed_points signoff route_check views views_eco views_bad

all: gds views picture check_floorplan route_check clock_report

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so a step reruns on new content and never on a new date alone.
define content_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Steps hash the tool commands that they run, not the whole make include.
$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl,LANES=$(LANES) $(SYNTH_TOOL) $(value synthesize) $(value reference))

$(SYNTH)/gce.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH)
	@test "$(LANES)" = "$(RTL_LANES)" || echo "synth: LANES=$(LANES) differs from the RTL default $(RTL_LANES)"
	$(call synthesize,$(SYNTH),$(LANES),$(FUNC_SDC),$(RTL))
	$(call reference,$(SYNTH),$(LANES),$(RTL))
	@grep -h "FLOW-040" $(SYNTH)/synth.log

synth: $(SYNTH)/gce.v

# Size by unit. Every unit stays a module of its own, so the total comes out
# a little above the flat build; no later step reads this netlist.
UNITS := $(BUILD)/units

synth_units:
	@mkdir -p $(UNITS)
	$(call synthesize_units,$(UNITS),$(LANES),$(FUNC_SDC),$(RTL))
	@cat $(UNITS)/units.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# stage NAME, previous database, script, own inputs (the hooks where a stage
# takes tool options from them)
define layout_stage
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(call content_stamp,$(2) flow/$(3).tcl $(SETTINGS) $(4),$(LAYOUT_TOOL) $$(value layout))

$(FLOW)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(FLOW)
	$$(call layout,flow/$(3).tcl,$(FLOW)/$(1).log)

$(3): $(FLOW)/$(1).odb
endef

$(eval $(call layout_stage,1_floorplan,$(SYNTH)/gce.v,floorplan,$(FUNC_SDC)))
$(eval $(call layout_stage,2_scan_swap,$(FLOW)/1_floorplan.odb,scan_swap,))
$(eval $(call layout_stage,3_pdn,$(FLOW)/2_scan_swap.odb,pdn,))
$(eval $(call layout_stage,4_place,$(FLOW)/3_pdn.odb,place,$(FUNC_SDC)))
$(eval $(call layout_stage,5_scan_stitch,$(FLOW)/4_place.odb,scan_stitch,))
$(eval $(call layout_stage,6_detail_place,$(FLOW)/5_scan_stitch.odb,detail_place,$(FUNC_SDC)))
$(eval $(call layout_stage,7_cts,$(FLOW)/6_detail_place.odb,cts,$(FUNC_SDC) $(LAYOUT_HOOKS_FILE)))
$(eval $(call layout_stage,8_global_route,$(FLOW)/7_cts.odb,global_route,$(FUNC_SDC)))
$(eval $(call layout_stage,9_route,$(FLOW)/8_global_route.odb,detail_route,$(FUNC_SDC)))
$(eval $(call layout_stage,10_repair,$(FLOW)/9_route.odb,route_repair,$(FUNC_SDC) $(LAYOUT_HOOKS_FILE)))

# The ECO stage runs up to three rounds, until one ends with its targets met
# (flow/eco.tcl); the last round's database stands either way.
$(STAMPS)/11_eco.sha: $(FLOW)/10_repair.odb FORCE
	$(call content_stamp,$(FLOW)/10_repair.odb flow/eco.tcl $(SETTINGS) $(FUNC_SDC),$(LAYOUT_TOOL) $(value layout))

$(FLOW)/11_eco.odb: $(STAMPS)/11_eco.sha
	@mkdir -p $(FLOW)
	@rm -f $@ $(FLOW)/11_eco.status $(FLOW)/11_eco.def $(FLOW)/11_eco.v
	@for round in 1 2 3; do \
	  if [ $$round = 1 ]; then input=10_repair; else input=11_eco; fi; \
	  echo "eco: round $$round on $$input"; \
	  ECO_INPUT=$$input ECO_ROUND=$$round $(call layout,flow/eco.tcl,$(FLOW)/11_eco_$$round.log) || { rm -f $@; exit 1; }; \
	  cat $(FLOW)/11_eco.status; \
	  if grep -q "^met" $(FLOW)/11_eco.status; then break; fi; \
	done

eco: $(FLOW)/11_eco.odb

# The last routed stage, which every later step reads.
FINAL := 11_eco

PLACED_DEF := $(FLOW)/6_detail_place.def
$(PLACED_DEF): $(FLOW)/6_detail_place.odb

# The picture is kept in the repository, so it must stay small.
PICTURE := doc/layout_routed.png

$(PICTURE): $(FLOW)/$(FINAL).odb flow/picture.tcl $(SETTINGS)
	PICTURE_FILE=$(abspath $@) $(call picture,flow/picture.tcl,$(FLOW)/picture.log)
	@size=$$(stat -c %s $@); echo "picture: $@, $$size bytes"; test $$size -lt 300000

picture: $(PICTURE)

# ----------------------------------------------------------------------------
# Routed database checks
# ----------------------------------------------------------------------------

# A FAIL line of the check is accepted only where signoff/pending has a row
# for its item (route_check/ITEM), and such a row must have a FAIL under it.
ROUTE_CHECK_LOG := $(FLOW)/route_check.log

route_check: $(FLOW)/$(FINAL).odb
	@$(call layout,flow/route_check.tcl,$(ROUTE_CHECK_LOG)) || { tail -n 20 $(ROUTE_CHECK_LOG); exit 1; }
	@grep "^PASS route_check\|^FAIL route_check" $(ROUTE_CHECK_LOG); \
	test $$(grep -c "^PASS route_check\|^FAIL route_check" $(ROUTE_CHECK_LOG)) -eq 12 || { echo "route_check: not every check reported"; exit 1; }; \
	failed=0; \
	for item in $$(sed -n 's/^FAIL \(route_check\/[a-z_A-Z]*\):.*/\1/p' $(ROUTE_CHECK_LOG)); do \
	  row=$$(grep -m 1 "^$$item " signoff/pending | cut -d' ' -f2- | sed 's/^ *//'); \
	  if [ -n "$$row" ]; then echo "PENDING $$item [accepted as pending: $$row]"; else failed=1; fi; \
	done; \
	for item in $$(sed -n 's/^\(route_check\/[a-z_A-Z]*\) .*/\1/p' signoff/pending); do \
	  grep -q "^FAIL $$item:" $(ROUTE_CHECK_LOG) || { echo "FAIL pending row $$item: nothing fails under it"; failed=1; }; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Clock insertion and skew, GDS
# ----------------------------------------------------------------------------

# Insertion delay and skew at the slow and fast corners, one corner a
# session, on the routed database with its extracted parasitics. A failure
# is accepted only while signoff/pending has a row clock_report. The typical
# corner, which takes the nominal SPEF, can be added for the hand-off figures
# with CLOCK_CORNERS="slow typ fast".
CLOCK_STAGE   ?= $(FINAL)
CLOCK_CORNERS ?= slow fast

clock_report: $(FLOW)/$(CLOCK_STAGE).odb
	@mkdir -p $(FLOW)/reports
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(FLOW)/reports/clock_$$corner.rpt; \
	  spef=$(abspath $(FLOW))/$(CLOCK_STAGE)_$$corner.spef; \
	  if [ $$corner = typ ]; then spef=$(abspath $(FLOW))/$(CLOCK_STAGE).spef; fi; \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef \
	  CLOCK_REPORT=$(abspath $(FLOW))/reports/clock_$$corner.rpt \
	    $(call layout,flow/clock_report.tcl,$(FLOW)/clock_$$corner.log) || failed=1; \
	  grep -h "^FAIL\|^PASS clock" $(FLOW)/reports/clock_$$corner.rpt 2>/dev/null || tail -n 5 $(FLOW)/clock_$$corner.log; \
	done; \
	row=$$(grep -m 1 "^clock_report " signoff/pending | cut -d' ' -f2- | sed 's/^ *//'); \
	if [ $$failed -eq 0 ] && [ -n "$$row" ]; then echo "FAIL pending row clock_report: nothing fails under it"; exit 1; fi; \
	if [ $$failed -ne 0 ] && [ -n "$$row" ]; then echo "PENDING clock_report [accepted as pending: $$row]"; failed=0; fi; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Hold buffer account and timing correlation (run records, not CI)
# ----------------------------------------------------------------------------

# Where the hold buffers of the routed layout sit, by class of path and by
# the stage that added them. POWER_TABLE may name a table of instance power
# on the workload (such as a sign-off run's power/instances.tsv).
HOLD_ACCOUNT := $(FLOW)/hold_account
HOLD_STAGES  := 7_cts 8_global_route 10_repair

hold_account: $(FLOW)/$(FINAL).odb
	@mkdir -p $(HOLD_ACCOUNT)
	@lists=""; for stage in $(HOLD_STAGES); do \
	  NAMES_STAGE=$$stage NAMES_FILE=$(abspath $(HOLD_ACCOUNT))/names_$$stage.txt \
	    $(call layout,flow/hold_names.tcl,$(HOLD_ACCOUNT)/names_$$stage.log) || exit 1; \
	  lists="$$lists $$stage $(abspath $(HOLD_ACCOUNT))/names_$$stage.txt"; \
	done; \
	ACCOUNT_STAGE_LISTS="$$lists" ACCOUNT_DIR=$(abspath $(HOLD_ACCOUNT)) \
	  $(call layout,flow/hold_account.tcl,$(HOLD_ACCOUNT)/account.log) || { tail -n 20 $(HOLD_ACCOUNT)/account.log; exit 1; }
	python3 flow/hold_account.py $(HOLD_ACCOUNT) $(if $(POWER_TABLE),--power $(POWER_TABLE)) > $(HOLD_ACCOUNT)/tables.rst
	@echo "hold_account: $(HOLD_ACCOUNT)/tables.rst"

# Every endpoint's slack in the flow against a sign-off run's (SIGNOFF_RUN,
# a folder of a run with the slack group): with the Liberty that the flow
# reads and the one that sign-off reads, on the flow's own extraction at
# the RC corners, on its nominal one, and on sign-off's SPEF.
CORRELATE := $(FLOW)/correlate

correlate: $(FLOW)/$(FINAL).odb
	@test -n "$(SIGNOFF_RUN)" || { echo "correlate: give SIGNOFF_RUN=FOLDER"; exit 1; }
	@mkdir -p $(CORRELATE)
	@for corner in slow fast; do \
	  case $$corner in slow) so=slow_1p08V_125C;; fast) so=fast_1p32V_m40C;; esac; \
	  for variant in kit:own platform:own platform:nominal kit:signoff platform:signoff; do \
	    lib=$${variant%%:*}; spef=$${variant#*:}; \
	    case $$spef in \
	      own) file=$(abspath $(FLOW))/$(FINAL)_$$corner.spef;; \
	      nominal) file=$(abspath $(FLOW))/$(FINAL).spef;; \
	      signoff) file=$(abspath $(SIGNOFF_RUN))/parasitics/$$so.spef;; \
	    esac; \
	    name=$${corner}_$${lib}_$$spef; \
	    CORR_STAGE=$(FINAL) CORR_CORNER=$$corner CORR_LIB=$$lib CORR_SPEF=$$file \
	    CORR_OUT=$(abspath $(CORRELATE))/$$name.tsv \
	      $(call layout,flow/correlate.tcl,$(CORRELATE)/$$name.log) || { tail -n 5 $(CORRELATE)/$$name.log; exit 1; }; \
	  done; \
	done
	python3 flow/correlate.py $(SIGNOFF_RUN) \
	  $(foreach c,slow fast,$(foreach v,kit_own platform_own platform_nominal kit_signoff platform_signoff,$(v)=$(CORRELATE)/$(c)_$(v).tsv)) \
	  > $(CORRELATE)/tables.rst
	@echo "correlate: $(CORRELATE)/tables.rst"

.PHONY: hold_account correlate

PYTHON_EXE ?= python3
GDS_DEF    := $(FLOW)/$(FINAL).def
GDS        := $(FLOW)/gce.gds

$(GDS_DEF): $(FLOW)/$(FINAL).odb

# The stage writes the DEF beside its database, so the GDS follows the
# database: make keeps the date that it first read for a file without a
# recipe, and a GDS made from an earlier round's DEF stood in run R17.
$(GDS): $(FLOW)/$(FINAL).odb flow/merge_gds.py $(SETTINGS)
	$(PYTHON_EXE) flow/merge_gds.py $(GDS_DEF) $@ > $(FLOW)/merge_gds.log 2>&1 || { tail -n 20 $(FLOW)/merge_gds.log; exit 1; }
	@grep -h "^PASS" $(FLOW)/merge_gds.log

gds: $(GDS)

# Supply feed points for the drop check, where the SoC's TopMetal2 straps
# (one pair every 250 um) cross the block's TopMetal1 straps.
FEED_POINTS := signoff/power_sources.toml

feed_points: $(GDS_DEF)
	python3 scripts/feed_points.py --def $(GDS_DEF) --pitch 250 --out $(FEED_POINTS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of one revision from its routed layout folder VIEW_LAYOUT, which
# holds the database of VIEW_STAGE, its SPEF by corner and the GDS. The
# changed revision's are written with VIEW_REVISION=gce_eco and its own
# folder. Each corner's timing model is written in a session of its own,
# because with several corners loaded the fast model takes the slow
# clock-to-output times. The abstract, netlist, SPEF and functional SDC come
# from one more session and the shift mode SDC from another. OpenSTA then
# reads the models back, and the last check holds the files to each other.
VIEW_REVISION ?= gce
VIEW_LAYOUT   ?= $(FLOW)
VIEW_STAGE    ?= $(FINAL)
VIEW_GDS      ?= $(VIEW_LAYOUT)/gce.gds
VIEWS         := $(BUILD)/views/$(VIEW_REVISION)
VIEW_CORNERS  := slow typ fast

# Another revision must keep the pins of gce, whose views are written first.
VIEW_BASE := $(if $(filter gce,$(VIEW_REVISION)),,$(BUILD)/views/gce)

views: $(VIEW_LAYOUT)/$(VIEW_STAGE).odb $(VIEW_GDS)
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/logs
	@failed=0; \
	for view in $(VIEW_CORNERS) block shift; do \
	  VIEW_SET=$$view VIEW_DIR=$(abspath $(VIEWS)) VIEW_LAYOUT=$(abspath $(VIEW_LAYOUT)) VIEW_STAGE=$(VIEW_STAGE) \
	    $(call layout,flow/views.tcl,$(VIEWS)/logs/views_$$view.log) || failed=1; \
	  grep -h "^FAIL\|^PASS views [a-z]" $(VIEWS)/logs/views_$$view.log || tail -n 5 $(VIEWS)/logs/views_$$view.log; \
	done; \
	cp $(VIEW_GDS) $(VIEWS)/gce.gds || failed=1; \
	for corner in $(VIEW_CORNERS); do \
	  echo "read_liberty $(VIEWS)/gce_$$corner.lib"; echo "get_lib_cells gce_$$corner/gce"; \
	done | sta -no_splash -exit /dev/stdin > $(VIEWS)/logs/read_back.log 2>&1 \
	  && ! grep -q "^Warning\|^Error" $(VIEWS)/logs/read_back.log \
	  && echo "PASS views: OpenSTA reads the $(VIEW_CORNERS) models back" \
	  || { echo "FAIL views: OpenSTA does not read the models back"; cat $(VIEWS)/logs/read_back.log; failed=1; }; \
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS) --def $(VIEW_LAYOUT)/$(VIEW_STAGE).def \
	  $(if $(VIEW_BASE),--same-pins-as $(VIEW_BASE)) || failed=1; \
	test $$failed -eq 0

# The changed revision's views, from the routed layout of its ECO
views_eco:
	@$(MAKE) --no-print-directory views VIEW_REVISION=gce_eco VIEW_LAYOUT=$(BUILD)/eco_layout

# A fast model that carries the slow clock-to-output and an abstract with a
# moved pin must both be caught, so the file check has to fail on a copy of
# the views with both.
VIEWS_BAD := $(BUILD)/views_bad/$(VIEW_REVISION)

views_bad:
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(dir $(VIEWS_BAD))
	@cp -r $(VIEWS) $(VIEWS_BAD)
	@sed 's/^library (gce_slow)/library (gce_fast)/' $(VIEWS)/gce_slow.lib > $(VIEWS_BAD)/gce_fast.lib
	@sed '/^  PIN clk$$/,/^  END clk$$/s/RECT  0 /RECT  0.48 /' $(VIEWS)/gce.lef > $(VIEWS_BAD)/gce.lef
	@$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_BAD) --def $(VIEW_LAYOUT)/$(VIEW_STAGE).def \
	  --same-pins-as $(VIEWS) > $(VIEWS_BAD)/check_views.log 2>&1; status=$$?; \
	grep "^FAIL views: clock-to-output\|^FAIL views: gce.lef has the" $(VIEWS_BAD)/check_views.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL views: clock-to-output" $(VIEWS_BAD)/check_views.log \
	   && grep -q "^FAIL views: gce.lef has the" $(VIEWS_BAD)/check_views.log; then \
	  echo "check_views rejected the fast model with the slow delays and the moved pin"; \
	else \
	  echo "check_views passed a broken copy of the views"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Four-state simulation of the testbench
# ----------------------------------------------------------------------------

# Every testbench run in the four-state simulator, with the RTL's own
# assertions on (the two-cycle macro reads among them) and the entry store
# checks of tb/gce_tb_store.sv bound into the subdivision unit. The sign-off
# bench runs without either, so this is where they are checked.
# Sign-off takes at most twelve bench runs, all in design.json. The reset
# race and lane rate runs come on top of them here.
SIM_RUNS  := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))") \
             reset_ctl_writes reset_core_beats reset_events lane_rate
SIM_DIR   := $(BUILD)/sim
SRAM_SIMS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
               RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               RM_IHPSG13_1P_256x32_c2_bm_bist.v)

sim:
	@rm -rf $(SIM_DIR)
	@mkdir -p $(SIM_DIR)
	@{ echo "+define+FUNCTIONAL"; echo tb/sg13g2_slgcp_1.sv; echo tb/sg13g2_mux2_1.sv; \
	   for file in $(SRAM_SIMS) $(RTL) tb/gce_tb.sv tb/gce_tb_store.sv; do echo $$file; done; } > $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(call simulate,$(SIM_DIR)/files.f,1,+test=$$run +period_ns=7.5,$(SIM_DIR)/$$run.log); \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/$$run.log)" = "BENCH PASS" ] \
	     && ! grep -q "ERROR" $(SIM_DIR)/$$run.log; then \
	    echo "sim: $$run pass"; \
	  else \
	    echo "sim: $$run FAIL (see $(SIM_DIR)/$$run.log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# The lane rate run at the other lane counts, with the settings of sim
SIM_LANES_DIR := $(BUILD)/sim_lanes
SIM_LANES     := 2 4

sim_lanes:
	@rm -rf $(SIM_LANES_DIR)
	@mkdir -p $(SIM_LANES_DIR)
	@failed=0; \
	for lanes in $(SIM_LANES); do \
	  { echo "+define+FUNCTIONAL"; echo "+define+GCE_TB_LANES=$$lanes"; \
	    echo tb/sg13g2_slgcp_1.sv; echo tb/sg13g2_mux2_1.sv; \
	    for file in $(SRAM_SIMS) $(RTL) tb/gce_tb.sv tb/gce_tb_store.sv; do echo $$file; done; \
	  } > $(SIM_LANES_DIR)/files_$$lanes.f; \
	  log=$(SIM_LANES_DIR)/lane_rate_$$lanes.log; \
	  $(call simulate,$(SIM_LANES_DIR)/files_$$lanes.f,1,+test=lane_rate +period_ns=7.5,$$log); \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "ERROR" $$log; then \
	    echo "sim_lanes: lane_rate at $$lanes lanes pass"; \
	  else \
	    grep "^class" $$log; echo "sim_lanes: lane_rate at $$lanes lanes FAIL (see $$log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Changed revision gce_eco
# ----------------------------------------------------------------------------

# The changed revision is the frozen RTL, testbench and case generator with
# the patch of eco/revision.json applied, in a copy under the build folder.
# rtl/ itself stays the base. The copy is made again on every call, and a
# patch that does not apply exactly (no fuzz, no rejected hunk) stops it.
ECO_PATCH   := $(shell python3 -c "import json; print(json.load(open('eco/revision.json'))['patch'])")
ECO_CASES   := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/revision.json'))['cases']))")
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_SYNTH   := $(ECO_DIR)/synth

# Runs of the changed revision: every base run, then its own runs at their
# lane counts (written RUN@LANES)
ECO_RUNS := $(SIM_RUNS) $(shell python3 -c "import json; \
              print(' '.join(r['test'] + '@' + str(r['lanes']) for r in json.load(open('eco/revision.json'))['runs']))")
ECO_LANES := $(sort 1 $(shell python3 -c "import json; \
               print(' '.join(str(r['lanes']) for r in json.load(open('eco/revision.json'))['runs']))"))

.PHONY: signoff signoff_base signoff_eco eco_src sim_eco synth_eco synth_eco_patched equivalence_eco_synth eco_search eco_layout eco_cells eco_cells_bad grid_frozen grid_frozen_bad equivalence_eco eco_checks \
        scan_shift_eco reset_x_eco route_check_eco clock_report_eco check_floorplan_eco signoff_eco

eco_src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests model design.json $(ECO_SRC)/
	@patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch --dry-run -i $(abspath $(ECO_PATCH)) > $(ECO_DIR)/patch.log 2>&1 \
	  && ! grep -q "offset\|fuzz\|FAILED\|reject" $(ECO_DIR)/patch.log \
	  || { cat $(ECO_DIR)/patch.log; echo "eco_src: $(ECO_PATCH) does not apply cleanly"; exit 1; }
	@patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; exit 1; }
	@cd $(ECO_SRC) && python3 tests/make_cases.py $(ECO_CASES)
	@echo "eco_src: $(ECO_PATCH) applied to $(ECO_SRC)"

# Each run at its own lane count, with the base's four-state settings, its
# entry store checks and the grid write probes of tb/gce_tb_eco.sv
sim_eco: eco_src
	@rm -rf $(ECO_SIM_DIR)
	@mkdir -p $(ECO_SIM_DIR)
	@for lanes in $(ECO_LANES); do \
	  { echo "+define+FUNCTIONAL"; echo "+define+GCE_TB_LANES=$$lanes"; \
	    echo tb/sg13g2_slgcp_1.sv; echo tb/sg13g2_mux2_1.sv; \
	    for file in $(SRAM_SIMS) $(RTL) tb/gce_tb.sv tb/gce_tb_store.sv tb/gce_tb_eco.sv; do \
	      echo $$file; done; } > $(ECO_SIM_DIR)/files_$$lanes.f; \
	done
	@failed=0; \
	for entry in $(ECO_RUNS); do \
	  run=$${entry%@*}; lanes=1; case $$entry in *@*) lanes=$${entry#*@};; esac; \
	  log=$(abspath $(ECO_SIM_DIR))/$${run}_$$lanes.log; \
	  ( cd $(ECO_SRC) && $(call simulate,$(abspath $(ECO_SIM_DIR))/files_$$lanes.f,1,+test=$$run +period_ns=7.5,$$log) ); \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "ERROR" $$log; then \
	    echo "sim_eco: $$run at $$lanes lanes pass"; \
	  else \
	    echo "sim_eco: $$run at $$lanes lanes FAIL (see $$log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Synthesis of the patched copy, with the base's script so that register
# names match the base netlist, and its equivalence reference
$(STAMPS)/synth_eco.sha: FORCE
	$(call content_stamp,$(RTL) $(ECO_PATCH) eco/revision.json $(FUNC_SDC) tools/synth.tcl,LANES=$(LANES) $(SYNTH_TOOL) $(value synthesize) $(value reference))

$(ECO_SYNTH)/gce.v: $(STAMPS)/synth_eco.sha
	@$(MAKE) --no-print-directory eco_src
	@mkdir -p $(ECO_SYNTH)
	@rm -f $@
	$(call synthesize,$(ECO_SYNTH),$(LANES),$(FUNC_SDC),$(addprefix $(ECO_SRC)/,$(RTL)))
	$(call reference,$(ECO_SYNTH),$(LANES),$(addprefix $(ECO_SRC)/,$(RTL)))
	@grep -h "FLOW-040" $(ECO_SYNTH)/synth.log

synth_eco: $(ECO_SYNTH)/gce.v

# ----------------------------------------------------------------------------
# Functional ECO of gce_eco on the routed base database
# ----------------------------------------------------------------------------

# The changed revision is patched into the routed, signed-off base database.
# ECO_BASE is the folder of that database (11_eco.odb, .def and .v, the SPEF
# of each corner, scan_chains.txt), by default the one that this build
# routes; give another folder to take the ECO onto a later base layout.
ECO_BASE    ?= $(FLOW)
ECO_LAYOUT  := $(BUILD)/eco_layout
ECO_SEARCH  := $(BUILD)/eco_search
ECO_ROUNDS  := 30

# The netlist patch that the layout stage applies is committed. It is
# searched again only when the changed RTL or the base netlist changes
# (make eco_search), and the file names the base netlist that it was found
# on, so that the layout stage refuses it on any other base.
ECO_NETLIST_PATCH := eco/gce_eco_netlist.txt

# The search's patch of the base's synthesized netlist is committed too: the
# patched synthesized netlist is the changed revision's synthesized netlist
# that sign-off compares the routed one with (see synth_eco_patched).
ECO_SYNTH_PATCH := eco/gce_eco_synth_patch.txt

# The equivalence checker lists the compare points that the change moves,
# and the patch is found first on the base's synthesized netlist, then on
# its routed one. Each round that the checker refutes leaves a trace, whose
# states join the values of the next round. The search starts from an empty
# trace folder and names its traces by level and round, so that it repeats.
eco_search: synth_eco $(SYNTH)/gce.v $(ECO_BASE)/11_eco.odb
	@rm -rf $(ECO_SEARCH)
	@mkdir -p $(ECO_SEARCH)/traces
	@echo 'source flow/settings.tcl; dict for {plain scan} $$scan_twins { puts "$$plain $$scan" }' \
	  | LAYOUT_HOOKS= tclsh > $(ECO_SEARCH)/twins.txt
	@real=$$(realpath $(BUILD)); \
	$(call eco_points,$$real/eco_search/points,$$real/synth/gce.v,$$real/eco/synth/gce.v,$$real/synth/ref.v.boxes,$$real/eco_search/points.txt) \
	  || { echo "eco_search: no list of changed points"; exit 1; }; \
	rounds=""; \
	for level in synth routed; do \
	  if [ $$level = synth ]; then base=$(SYNTH)/gce.v; else base=$(ECO_BASE)/11_eco.v; fi; \
	  proved=0; \
	  for round in $$(seq -w 1 $(ECO_ROUNDS)); do \
	    log=$(ECO_SEARCH)/patch_$${level}_$$round.log; \
	    python3 scripts/eco_patch.py --base $$base --changed $(ECO_SYNTH)/gce.v --points $(ECO_SEARCH)/points.txt \
	      --twins $(ECO_SEARCH)/twins.txt --out $(ECO_SEARCH)/patch_$$level.txt \
	      --netlist $(ECO_SEARCH)/patched_$$level.v --traces $$(ls $(ECO_SEARCH)/traces/*.vcd 2>/dev/null) > $$log 2>&1 \
	      || { tail -n 5 $$log; exit 1; }; \
	    echo "eco_search: $$level round $$round: $$(grep -h 'cells and' $$log | sed 's/^eco_patch: //')"; \
	    $(call eco_check,$$real/eco_search/check_$$level,$$real/eco_search/patched_$$level.v,$$real/eco/synth/gce.v,$$real/synth/ref.v.boxes,$$real/eco_search/traces/$${level}_$$round.vcd); \
	    status=$$?; \
	    if [ $$status = 0 ]; then proved=1; break; fi; \
	    if [ $$status != 1 ]; then echo "eco_search: the check gave no answer"; exit 1; fi; \
	  done; \
	  test $$proved = 1 || { echo "eco_search: no proof at the $$level level in $(ECO_ROUNDS) rounds"; exit 1; }; \
	  rounds="$$rounds $$level $$((10#$$round))"; \
	done; \
	{ echo "# $(notdir $(ECO_NETLIST_PATCH)): netlist patch of gce_eco on the routed base"; \
	  echo "# Generated by make eco_search (scripts/eco_patch.py, proved by the equivalence checker); do not edit."; \
	  echo "# base $$(sha256sum < $(ECO_BASE)/11_eco.v | cut -d' ' -f1) routed base netlist"; \
	  echo "# changed $$(sha256sum < $(ECO_SYNTH)/gce.v | cut -d' ' -f1) synthesized changed netlist"; \
	  echo "# rounds$$rounds"; \
	  cat $(ECO_SEARCH)/patch_routed.txt; } > $(ECO_NETLIST_PATCH)
	@{ echo "# $(notdir $(ECO_SYNTH_PATCH)): netlist patch of gce_eco on the base's synthesized netlist"; \
	  echo "# Generated by make eco_search (scripts/eco_patch.py, proved by the equivalence checker); do not edit."; \
	  echo "# base $$(sha256sum < $(SYNTH)/gce.v | cut -d' ' -f1) synthesized base netlist"; \
	  echo "# changed $$(sha256sum < $(ECO_SYNTH)/gce.v | cut -d' ' -f1) synthesized changed netlist"; \
	  cat $(ECO_SEARCH)/patch_synth.txt; } > $(ECO_SYNTH_PATCH)
	@grep -h "rewire\|cells and\|still differ" $$(ls $(ECO_SEARCH)/patch_routed_*.log | tail -n 1)
	@echo "eco_search: $(ECO_NETLIST_PATCH) and $(ECO_SYNTH_PATCH) written; commit them with the bases that they name"

# The layout stage applies the committed patch in its first round, and
# repairs timing on the routed, extracted wires in each round, until setup,
# hold and the slew and load limits are met at the RC corners or the round
# limit is reached; it then fails with the worst paths. It writes its
# database, DEF, netlist, SPEF by corner and chain list under the base's
# names, so that the base's checks read it.
ECO_REPAIR_ROUNDS := 4

eco_layout: $(ECO_BASE)/11_eco.odb
	@test -f $(ECO_NETLIST_PATCH) || { echo "eco_layout: no $(ECO_NETLIST_PATCH); run make eco_search"; exit 1; }
	@found=$$(sha256sum < $(ECO_BASE)/11_eco.v | cut -d' ' -f1); \
	named=$$(awk '$$1 == "#" && $$2 == "base" { print $$3 }' $(ECO_NETLIST_PATCH)); \
	test "$$found" = "$$named" \
	  || { echo "eco_layout: $(ECO_NETLIST_PATCH) was found on base netlist $$named, but $(ECO_BASE)/11_eco.v is $$found; run make eco_search"; exit 1; }
	@mkdir -p $(ECO_LAYOUT)
	@rm -f $(ECO_LAYOUT)/11_eco.* $(ECO_LAYOUT)/11_eco_*.spef $(ECO_LAYOUT)/eco.status $(ECO_LAYOUT)/gce.gds
	@met=0; \
	for round in $$(seq 1 $(ECO_REPAIR_ROUNDS)); do \
	  ECO_BASE_DIR=$(abspath $(ECO_BASE)) ECO_PATCH=$(abspath $(ECO_NETLIST_PATCH)) ECO_OUT=$(abspath $(ECO_LAYOUT)) \
	  ECO_ROUND=$$round $(call layout,flow/functional_eco.tcl,$(ECO_LAYOUT)/functional_eco_$$round.log) \
	    || { tail -n 20 $(ECO_LAYOUT)/functional_eco_$$round.log; exit 1; }; \
	  grep -h "^functional_eco:" $(ECO_LAYOUT)/functional_eco_$$round.log | grep -v "clock leaf\|in chain"; \
	  if grep -q "^met" $(ECO_LAYOUT)/eco.status; then met=1; break; fi; \
	done; \
	if [ $$met = 0 ]; then \
	  echo "eco_layout: timing not met in $(ECO_REPAIR_ROUNDS) rounds; worst paths:"; \
	  grep -h "VIOLATED" $(ECO_LAYOUT)/reports/setup_misses.rpt $(ECO_LAYOUT)/reports/hold_misses.rpt | sort -k5 -g | head -n 20; \
	  exit 1; \
	fi
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_LAYOUT)/11_eco.def $(ECO_LAYOUT)/gce.gds > $(ECO_LAYOUT)/merge_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/merge_gds.log; exit 1; }
	@grep -h "^PASS" $(ECO_LAYOUT)/merge_gds.log

# Cells added, removed, moved or resized against the base DEF, at most 150.
# The bad case moves 151 cells of a small DEF and must fail.
eco_cells:
	python3 scripts/eco_cells.py --base $(ECO_BASE)/11_eco.def --eco $(ECO_LAYOUT)/11_eco.def --list $(ECO_LAYOUT)/cells.txt

eco_cells_bad:
	@if python3 scripts/eco_cells.py --base tests/cases/eco_cells_bad/base.def \
	    --eco tests/cases/eco_cells_bad/eco.def > $(BUILD)/eco_cells_bad.log 2>&1; then \
	  cat $(BUILD)/eco_cells_bad.log; echo "eco_cells passed a bad change"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/eco_cells_bad.log; echo "eco_cells rejected the bad change"; \
	fi

# The supply wiring of the ECO database against the base's, on every layer.
# Sign-off's frozen check holds only the top layers, since Metal5 carries
# signals too. The bad case moves one Metal5 strap of the ECO DEF by one
# track and must fail.
grid_frozen:
	python3 scripts/grid_frozen.py --base $(ECO_BASE)/11_eco.def --eco $(ECO_LAYOUT)/11_eco.def

grid_frozen_bad:
	@awk '/^SPECIALNETS/ { inside = 1 } \
	  inside && !moved && $$1 == "NEW" && $$2 == "Metal5" && $$6 == "STRIPE" && NF == 14 \
	    { $$9 += 420; $$13 += 420; moved = 1; print "      " $$0; next } { print }' \
	  $(ECO_LAYOUT)/11_eco.def > $(ECO_LAYOUT)/grid_frozen_bad.def
	@if python3 scripts/grid_frozen.py --base $(ECO_BASE)/11_eco.def --eco $(ECO_LAYOUT)/grid_frozen_bad.def \
	    > $(ECO_LAYOUT)/grid_frozen_bad.log 2>&1; then \
	  cat $(ECO_LAYOUT)/grid_frozen_bad.log; echo "grid_frozen passed a moved strap"; exit 1; \
	else \
	  grep "gone, [1-9]\|^FAIL" $(ECO_LAYOUT)/grid_frozen_bad.log; echo "grid_frozen rejected the moved strap"; \
	fi
	@rm -f $(ECO_LAYOUT)/grid_frozen_bad.def

# The routed netlist of the changed revision against its own RTL. Only a
# proof passes. The netlist holds the base's synthesis beside the patch, so
# the stages of both syntheses guide the search.
ECO_EQUIV := $(BUILD)/eco_equivalence

equivalence_eco: synth_eco
	@mkdir -p $(ECO_EQUIV)
	@if ( $(call equivalence,$$(realpath $(BUILD))/eco_equivalence,$(ECO_LAYOUT)/11_eco.v,$(ECO_SYNTH),$(SYNTH)) ); then \
	  echo "equivalence_eco: proved"; \
	else \
	  tail -n 4 $(ECO_EQUIV)/$(EQUIV_LOG); echo "equivalence_eco: FAIL, not proved"; exit 1; \
	fi

# The changed revision's synthesized netlist for sign-off: the base's
# synthesized netlist with the search's patch at that level. A new synthesis
# of the changed RTL ($(ECO_SYNTH)) builds the radial stage's products in
# another form than the base's, which the routed netlist keeps, and the
# register-by-register compare of sign-off leaves those registers undecided;
# the patched netlist keeps the base's form. It is proved equal to the
# changed RTL below, so the chain RTL, synthesized netlist, routed netlist
# is proved at each step.
ECO_PATCHED := $(ECO_DIR)/patched

synth_eco_patched: $(SYNTH)/gce.v
	@mkdir -p $(ECO_PATCHED)
	python3 scripts/eco_apply.py --base $(SYNTH)/gce.v --patch $(ECO_SYNTH_PATCH) --out $(ECO_PATCHED)/gce.v

ECO_SYNTH_EQUIV := $(BUILD)/eco_synth_equivalence

equivalence_eco_synth: synth_eco synth_eco_patched
	@mkdir -p $(ECO_SYNTH_EQUIV)
	@if ( $(call equivalence,$$(realpath $(BUILD))/eco_synth_equivalence,$(ECO_PATCHED)/gce.v,$(ECO_SYNTH),$(SYNTH)) ); then \
	  echo "equivalence_eco_synth: proved"; \
	else \
	  tail -n 4 $(ECO_SYNTH_EQUIV)/$(EQUIV_LOG); echo "equivalence_eco_synth: FAIL, not proved"; exit 1; \
	fi

# The base's own checks on the changed revision's database: scan shift
# through every chain, four-state reset on its RTL and netlist, the routed
# database check, the clock report and the floorplan and scan check.
ECO_CHECKS := scan_shift_eco reset_x_eco route_check_eco clock_report_eco check_floorplan_eco

scan_shift_eco:
	python3 scripts/scan_shift.py prepare --netlist $(ECO_LAYOUT)/11_eco.v --chains $(ECO_LAYOUT)/scan_chains.txt \
	  --out $(ECO_LAYOUT)/scan_shift
	$(call simulate_netlist,scan_shift_tb,$(ECO_LAYOUT)/scan_shift/files.f,+stimulus=$(ECO_LAYOUT)/scan_shift/stimulus.hex,$(ECO_LAYOUT)/scan_shift/sim.log); \
	python3 scripts/scan_shift.py judge --chains $(ECO_LAYOUT)/scan_chains.txt --out $(ECO_LAYOUT)/scan_shift --status $$?

reset_x_eco: eco_src
	@rm -rf $(ECO_LAYOUT)/reset_x
	@mkdir -p $(ECO_LAYOUT)/reset_x
	@{ echo "+define+FUNCTIONAL"; \
	   for file in tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_1.sv $(SRAM_SIMS) $(addprefix $(ECO_SRC)/,$(RTL)) tb/reset_x_tb.sv; do \
	     echo $$file; done; } > $(ECO_LAYOUT)/reset_x/rtl.f
	@{ echo "+define+FUNCTIONAL"; \
	   for file in $(CELL_SIMS) $(SRAM_SIMS) $(ECO_LAYOUT)/11_eco.v tb/reset_x_tb.sv; do echo $$file; done; \
	 } > $(ECO_LAYOUT)/reset_x/netlist.f
	@failed=0; \
	$(call simulate_top,reset_x_tb,$(ECO_LAYOUT)/reset_x/rtl.f,,$(ECO_LAYOUT)/reset_x/rtl.log); $(call reset_x_eco_check,rtl); \
	$(call simulate_netlist,reset_x_tb,$(ECO_LAYOUT)/reset_x/netlist.f,,$(ECO_LAYOUT)/reset_x/netlist.log); $(call reset_x_eco_check,netlist); \
	test $$failed -eq 0

define reset_x_eco_check
status=$$?; grep "^RESET_X\|^ERROR" $(ECO_LAYOUT)/reset_x/$(1).log | sed "s/^/$(1): /"; \
if [ $$status -eq 0 ] && grep -qx "RESET_X PASS" $(ECO_LAYOUT)/reset_x/$(1).log; then \
  echo "reset_x_eco: $(1) pass"; else echo "reset_x_eco: $(1) FAIL (see $(ECO_LAYOUT)/reset_x/$(1).log)"; failed=1; fi
endef

route_check_eco:
	@FLOW_BUILD=$(abspath $(ECO_LAYOUT)) $(call layout,flow/route_check.tcl,$(ECO_LAYOUT)/route_check.log) \
	  || { tail -n 20 $(ECO_LAYOUT)/route_check.log; exit 1; }
	@grep "^PASS route_check\|^FAIL route_check" $(ECO_LAYOUT)/route_check.log; \
	test $$(grep -c "^PASS route_check" $(ECO_LAYOUT)/route_check.log) -eq 12 \
	  || { echo "route_check_eco: not every check passed"; exit 1; }

clock_report_eco:
	@mkdir -p $(ECO_LAYOUT)/reports
	@failed=0; \
	for corner in slow fast; do \
	  rm -f $(ECO_LAYOUT)/reports/clock_$$corner.rpt; \
	  FLOW_BUILD=$(abspath $(ECO_LAYOUT)) CLOCK_STAGE=11_eco CLOCK_CORNER=$$corner \
	  CLOCK_SPEF=$(abspath $(ECO_LAYOUT))/11_eco_$$corner.spef CLOCK_REPORT=$(abspath $(ECO_LAYOUT))/reports/clock_$$corner.rpt \
	    $(call layout,flow/clock_report.tcl,$(ECO_LAYOUT)/clock_$$corner.log) || failed=1; \
	  grep -h "^FAIL\|^PASS clock" $(ECO_LAYOUT)/reports/clock_$$corner.rpt 2>/dev/null || tail -n 5 $(ECO_LAYOUT)/clock_$$corner.log; \
	done; \
	test $$failed -eq 0

check_floorplan_eco:
	python3 scripts/check_floorplan.py --routed --def $(ECO_LAYOUT)/11_eco.def --settings $(SETTINGS) \
	  --chains $(ECO_LAYOUT)/scan_chains.txt --pending signoff/pending

eco_checks:
	@failed=0; \
	for check in eco_cells eco_cells_bad grid_frozen grid_frozen_bad equivalence_eco equivalence_eco_synth $(ECO_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(ECO_LAYOUT)/$$check.log 2>&1; then result=pass; else result=fail; failed=1; fi; \
	  echo "$$check $$result"; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Scan shift and four-state reset on the routed netlist
# ----------------------------------------------------------------------------

# Both run the kit's cell models without delays, so they check function only.
CELL_SIMS    := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, \
                  sg13g2_udp.v sg13g2_stdcell.v)
SIM_NETLIST  ?= $(FLOW)/$(FINAL).v
SIM_CHAINS   ?= $(FLOW)/scan_chains.txt
SCAN_DIR     := $(BUILD)/scan_shift
SCAN_BAD_DIR := $(BUILD)/scan_shift_bad
SCAN_BAD     := tests/cases/scan_shift_bad/changes.txt
RESET_DIR    := $(BUILD)/reset_x

scan_shift: $(FLOW)/$(FINAL).odb
	python3 scripts/scan_shift.py prepare --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) --out $(SCAN_DIR)
	$(call simulate_netlist,scan_shift_tb,$(SCAN_DIR)/files.f,+stimulus=$(SCAN_DIR)/stimulus.hex,$(SCAN_DIR)/sim.log); \
	python3 scripts/scan_shift.py judge --chains $(SIM_CHAINS) --out $(SCAN_DIR) --status $$?

# The broken copy must fail in exactly the chains that the case breaks.
scan_shift_bad: $(FLOW)/$(FINAL).odb
	python3 scripts/scan_shift.py mutate --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) \
	  --case $(SCAN_BAD) --out $(SCAN_BAD_DIR)
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_BAD_DIR)/netlist.v \
	  --chains $(SCAN_BAD_DIR)/chains.txt --out $(SCAN_BAD_DIR)
	$(call simulate_netlist,scan_shift_tb,$(SCAN_BAD_DIR)/files.f,+stimulus=$(SCAN_BAD_DIR)/stimulus.hex,$(SCAN_BAD_DIR)/sim.log); \
	python3 scripts/scan_shift.py judge --chains $(SCAN_BAD_DIR)/chains.txt --out $(SCAN_BAD_DIR) \
	  --status $$? --expect-failures $(SCAN_BAD)

define reset_x_check
status=$$?; grep "^RESET_X\|^ERROR" $(RESET_DIR)/$(1).log | sed "s/^/$(1): /"; \
if [ $$status -eq 0 ] && grep -qx "RESET_X PASS" $(RESET_DIR)/$(1).log; then \
  echo "reset_x: $(1) pass"; else echo "reset_x: $(1) FAIL (see $(RESET_DIR)/$(1).log)"; failed=1; fi
endef

reset_x: $(FLOW)/$(FINAL).odb
	@rm -rf $(RESET_DIR)
	@mkdir -p $(RESET_DIR)
	@{ echo "+define+FUNCTIONAL"; \
	   for file in tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_1.sv $(SRAM_SIMS) $(RTL) tb/reset_x_tb.sv; do echo $$file; done; \
	 } > $(RESET_DIR)/rtl.f
	@{ echo "+define+FUNCTIONAL"; \
	   for file in $(CELL_SIMS) $(SRAM_SIMS) $(SIM_NETLIST) tb/reset_x_tb.sv; do echo $$file; done; \
	 } > $(RESET_DIR)/netlist.f
	@failed=0; \
	$(call simulate_top,reset_x_tb,$(RESET_DIR)/rtl.f,,$(RESET_DIR)/rtl.log); $(call reset_x_check,rtl); \
	$(call simulate_netlist,reset_x_tb,$(RESET_DIR)/netlist.f,,$(RESET_DIR)/netlist.log); $(call reset_x_check,netlist); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The equivalence checker refuses paths through links, so it runs in the
# real build folder, resolved when the recipe runs. Only a proof passes. A
# failure or a run without an answer is accepted only while signoff/pending
# has a row equivalence/routed_netlist, and that row fails once a proof
# stands.
EQUIV_ROW := equivalence/routed_netlist

$(STAMPS)/equivalence.ok: $(FLOW)/$(FINAL).odb $(SYNTH)/gce.v $(EQUIV_INPUTS)
	@mkdir -p $(BUILD)/equivalence $(STAMPS)
	@row=$$(grep -m 1 "^$(EQUIV_ROW) " signoff/pending | cut -d' ' -f2- | sed 's/^ *//'); \
	if ( $(call equivalence,$$(realpath $(BUILD))/equivalence,$(FLOW)/$(FINAL).v,$(SYNTH)) ); then \
	  echo "equivalence: proved"; \
	  if [ -n "$$row" ]; then echo "FAIL pending row $(EQUIV_ROW): nothing fails under it, so it must be removed"; exit 1; fi; \
	  touch $@; \
	else \
	  tail -n 4 $(BUILD)/equivalence/$(EQUIV_LOG); \
	  if [ -z "$$row" ]; then echo "equivalence: FAIL, not proved"; exit 1; fi; \
	  echo "PENDING equivalence: not proved [accepted as pending: $$row]"; \
	fi

equivalence: $(STAMPS)/equivalence.ok

early: $(FLOW)/6_detail_place.odb
	signoff run signoff/gce.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Failures of this check are accepted only where signoff/pending has a row
# check_floorplan/ITEM for them (see the script).
check_floorplan: $(FLOW)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(SETTINGS) \
	  --chains $(FLOW)/scan_chains.txt --pending signoff/pending

# The bad case must be caught: the check has to fail on it.
check_floorplan_bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	    --settings $(SETTINGS) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/check_floorplan_bad.log; echo "check_floorplan rejected the bad floorplan"; \
	fi

signoff_ci:
	signoff run signoff/gce.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Three checks at a time: with more, the decks, the timing sessions and the
# RTL reader ran the 48 GB machine out of memory at this size (runs S1, S2).
# The project's own checks run first, then the whole sign-off command, for
# the base and then for the changed revision on the base's database. A
# failing own check is accepted only while signoff/pending has a row under
# its name; the command takes its own rows from the same file.
SIGNOFF_OUT := $(BUILD)/signoff/full
OWN_CHECKS  := scan_shift scan_shift_bad reset_x clock_report check_floorplan route_check equivalence

signoff:
	@base=pass; eco=pass; \
	$(MAKE) --no-print-directory signoff_base || base=fail; \
	$(MAKE) --no-print-directory signoff_eco || eco=fail; \
	echo "signoff: gce $$base, gce_eco $$eco"; \
	test $$base = pass && test $$eco = pass

signoff_base: gds feed_points
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/own_results
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; then result=pass; \
	  elif grep -q "^$$check " signoff/pending; then result=pending; else result=fail; fi; \
	  echo "$$check $$result" | tee -a $(BUILD)/signoff/own_results; \
	done
	signoff run signoff/gce.toml -j 3 --out $(SIGNOFF_OUT) > $(BUILD)/signoff/full.log 2>&1; \
	status=$$?; tail -n 40 $(BUILD)/signoff/full.log; \
	! grep -q " fail$$" $(BUILD)/signoff/own_results && test $$status -eq 0

# The changed revision: its ECO on the base database, its own checks, then
# the whole sign-off command on it.
signoff_eco: synth_eco synth_eco_patched eco_layout
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory eco_checks ECO_BASE=$(ECO_BASE) | tee $(BUILD)/signoff/eco_own_results
	signoff run signoff/gce_eco.toml -j 3 -D base=$(ECO_BASE) --out $(BUILD)/signoff/eco_full > $(BUILD)/signoff/eco_full.log 2>&1; \
	status=$$?; tail -n 40 $(BUILD)/signoff/eco_full.log; \
	! grep -q " fail$$" $(BUILD)/signoff/eco_own_results && test $$status -eq 0

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Two lanes run side by side: sign-off of the design and its testbench, and
# the layout with the checks that read it. Every step writes its own log under
# $(BUILD)/ci, and a step after a failed layout is counted as failed.
# Sign-off takes signoff/pending itself, and the floorplan check takes its
# check_floorplan/ITEM rows from it; no other step can be left open.
CI_LOGS        := $(BUILD)/ci
CI_SIGNOFF     := signoff_ci
CI_LAYOUT      := detail_place early eco route_check check_floorplan scan_shift scan_shift_bad \
                  reset_x clock_report picture equivalence
CI_INDEPENDENT := check_floorplan_bad sim sim_lanes

ci_lane:
	@layout=pass; \
	for step in $(STEPS); do \
	  if [ $$layout = fail ]; then \
	    echo "$$step skipped 0" >> $(CI_LOGS)/results; echo "ci: $$step skipped, no layout"; continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=pass; else result=fail; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$$step $$result $$seconds" >> $(CI_LOGS)/results; \
	  echo "ci: $$step $$result after $$seconds s"; \
	  if [ $$result = fail ]; then \
	    tail -n 15 $(CI_LOGS)/$$step.log | sed "s/^/  $$step: /"; \
	    case $$step in detail_place|eco) layout=fail;; esac; \
	  fi; \
	done

ci:
	@test "$(LANES)" = "$(RTL_LANES)" || { echo "ci: LANES=$(LANES), but the RTL default is $(RTL_LANES)"; exit 1; }
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci_lane STEPS="$(CI_SIGNOFF)" & \
	$(MAKE) --no-print-directory ci_lane STEPS="$(CI_INDEPENDENT) $(CI_LAYOUT)"; \
	wait; \
	echo "=== CI results (logs in $(CI_LOGS))"; \
	for step in $(CI_SIGNOFF) $(CI_INDEPENDENT) $(CI_LAYOUT); do \
	  grep "^$$step " $(CI_LOGS)/results || echo "$$step missing 0"; \
	done | awk '{ printf "%-20s %-8s %6d s\n", $$1, $$2, $$3 }'; \
	echo "total                         $$(( $$(date +%s) - start )) s"; \
	echo "=== Accepted as pending"; \
	grep -h "^PENDING\|\[open:" $(CI_LOGS)/*.log || echo "nothing"; \
	! grep -qv " pass " $(CI_LOGS)/results && \
	test $$(grep -c " pass " $(CI_LOGS)/results) -eq $(words $(CI_SIGNOFF) $(CI_INDEPENDENT) $(CI_LAYOUT))

clean:
	rm -rf $(SYNTH) $(UNITS) $(FLOW) $(STAMPS) $(BUILD)/equivalence $(CI_LOGS)

FORCE:
