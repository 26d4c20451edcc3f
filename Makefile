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

.PHONY: all synth floorplan scan_swap pdn place scan_stitch detail_place picture \
        equivalence early check_floorplan check_floorplan_bad sim signoff_ci ci ci_lane clean FORCE

all: detail_place picture check_floorplan

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so a step reruns on new content and never on a new date alone.
define content_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo "$(2)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

$(SYNTH)/gce.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH)
	@test "$(LANES)" = "$(RTL_LANES)" || echo "synth: LANES=$(LANES) differs from the RTL default $(RTL_LANES)"
	$(call synthesize,$(SYNTH),$(LANES),$(FUNC_SDC),$(RTL))
	$(call reference,$(SYNTH),$(LANES),$(RTL))
	@grep -h "FLOW-040" $(SYNTH)/synth.log

synth: $(SYNTH)/gce.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# stage NAME, previous database, own inputs
define layout_stage
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(call content_stamp,$(2) flow/$(3).tcl $(SETTINGS) $(4) tools/tools.mk,)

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

PLACED_DEF := $(FLOW)/6_detail_place.def
$(PLACED_DEF): $(FLOW)/6_detail_place.odb

# The picture is kept in the repository, so it must stay small.
PICTURE := doc/layout_placed.png

$(PICTURE): $(FLOW)/6_detail_place.odb flow/picture.tcl $(SETTINGS)
	PICTURE_FILE=$(abspath $@) $(call picture,flow/picture.tcl,$(FLOW)/picture.log)
	@size=$$(stat -c %s $@); echo "picture: $@, $$size bytes"; test $$size -lt 300000

picture: $(PICTURE)

# ----------------------------------------------------------------------------
# Four-state simulation of the testbench
# ----------------------------------------------------------------------------

# Every testbench run in the four-state simulator, with the RTL's own
# assertions on (the two-cycle macro reads among them). The sign-off bench
# runs without assertions, so this is where they are checked.
SIM_RUNS  := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
SIM_DIR   := $(BUILD)/sim
SRAM_SIMS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
               RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               RM_IHPSG13_1P_256x32_c2_bm_bist.v)

sim:
	@rm -rf $(SIM_DIR)
	@mkdir -p $(SIM_DIR)
	@{ echo "+define+FUNCTIONAL"; echo tb/sg13g2_slgcp_1.sv; echo tb/sg13g2_mux2_1.sv; \
	   for file in $(SRAM_SIMS) $(RTL) tb/gce_tb.sv; do echo $$file; done; } > $(SIM_DIR)/files.f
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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The equivalence checker refuses paths through links, so it runs in the
# real build folder, resolved when the recipe runs. Only a proof passes. A
# failure or a run without an answer is accepted only while signoff/pending
# has a row equivalence/placed_netlist, and that row fails once a proof
# stands.
EQUIV_ROW := equivalence/placed_netlist

$(STAMPS)/equivalence.ok: $(FLOW)/6_detail_place.odb $(SYNTH)/gce.v tools/eqcheck_job.py tools/tools.mk
	@mkdir -p $(BUILD)/equivalence $(STAMPS)
	@row=$$(grep -m 1 "^$(EQUIV_ROW) " signoff/pending | cut -d' ' -f2- | sed 's/^ *//'); \
	if ( $(call equivalence,$$(realpath $(BUILD))/equivalence,$(FLOW)/6_detail_place.v,$(SYNTH)) ); then \
	  echo "equivalence: proved"; \
	  if [ -n "$$row" ]; then echo "FAIL pending row $(EQUIV_ROW): nothing fails under it, so it must be removed"; exit 1; fi; \
	  touch $@; \
	else \
	  tail -n 4 $(BUILD)/equivalence/eqcheck.log; \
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
	signoff run signoff/gce.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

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
CI_LAYOUT      := detail_place picture equivalence early check_floorplan
CI_INDEPENDENT := check_floorplan_bad sim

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
	    if [ $$step = detail_place ]; then layout=fail; fi; \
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
	rm -rf $(SYNTH) $(FLOW) $(STAMPS) $(BUILD)/equivalence $(CI_LOGS)

FORCE:
