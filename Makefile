# ============================================================================
# Makefile: synthesis, layout, checks and CI for gce
# ============================================================================

include tools/tools.mk

SHELL  := /bin/bash
BUILD  := build
SYNTH  := $(BUILD)/synth
FLOW   := $(BUILD)/flow
STAMPS := $(BUILD)/stamps

# Lane count of the build, fixed at the first synthesis
LANES ?= 1

RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/gce_func.sdc
SETTINGS := flow/settings.tcl

export FLOW_BUILD    := $(abspath $(FLOW))
export SYNTH_NETLIST := $(abspath $(SYNTH))/gce.v

.PHONY: all synth floorplan scan_swap pdn place scan_stitch detail_place picture \
        equivalence early check_floorplan check_floorplan_bad signoff_ci ci clean FORCE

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

$(FLOW)/6_detail_place.png: $(FLOW)/6_detail_place.odb flow/picture.tcl
	$(call picture,flow/picture.tcl,$(FLOW)/picture.log)

picture: $(FLOW)/6_detail_place.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The equivalence checker refuses paths through links, so it runs in the
# real build folder.
EQUIV_DIR := $(realpath $(BUILD))/equivalence

$(STAMPS)/equivalence.ok: $(FLOW)/6_detail_place.odb $(SYNTH)/gce.v tools/eqcheck_job.py
	@mkdir -p $(EQUIV_DIR)
	$(call equivalence,$(EQUIV_DIR),$(FLOW)/6_detail_place.v,$(SYNTH))
	@touch $@

equivalence: $(STAMPS)/equivalence.ok

early: $(FLOW)/6_detail_place.odb
	signoff run signoff/gce.toml --early $(PLACED_DEF)

check_floorplan: $(FLOW)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(SETTINGS) \
	  --chains $(FLOW)/scan_chains.txt

# The bad case must be caught: the check has to fail on it.
check_floorplan_bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	    --settings $(SETTINGS) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/check_floorplan_bad.log; echo "check_floorplan rejected the bad floorplan"; \
	fi

signoff_ci:
	signoff run signoff/gce.toml --only lock,design,bench

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Each step fails CI unless signoff/pending holds a row gce:ci:STEP for it.
CI_STEPS := signoff_ci detail_place picture equivalence early check_floorplan check_floorplan_bad

ci:
	@mkdir -p $(BUILD)
	@failed=0; passed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  elif grep -qs "^gce:ci:$$step\b" signoff/pending; then \
	    echo "$$step failed, pending"; passed=$$((passed + 1)); \
	  else \
	    echo "$$step failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH) $(FLOW) $(STAMPS) $(BUILD)/equivalence

FORCE:
