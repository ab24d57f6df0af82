DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/flow
THREADS ?= 8
FLOW_SDC ?= constraints/flow.sdc
export DESIGN_JSON FLOW_BUILD THREADS FLOW_SDC

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

B := $(FLOW_BUILD)
OPENROAD := openroad -no_init -no_splash -exit
rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

SIGNOFF_JOBS ?= 8
CI_BUILD ?= build/ci

.PHONY: ci ci-scan model-test cases-check function early synth synth-units floorplan pdn global_place place ci-flow check-floorplan check-floorplan-bad \
        clean-flow FORCE

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
global_place: $(B)/global_place.odb
place: $(B)/place.odb $(B)/place.png

ci-flow: $(B)/global_place.odb
	CHECK_DB=$(B)/global_place.odb $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan_global.log

check-floorplan: $(B)/place.odb
	CHECK_DB=$(B)/place.odb $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.log

# the damaged copy must fail, and on each planted fault
check-floorplan-bad: $(B)/global_place.odb
	! CHECK_DB=$(B)/global_place.odb CHECK_CASE=tests/cases/bad_floorplan.tcl \
	  $(OPENROAD) tests/check_floorplan.tcl > $(B)/check_floorplan_bad.log 2>&1
	grep -E '^FAIL' $(B)/check_floorplan_bad.log
	for fault in orientation pin_side halo layer; do grep -q "^FAIL $$fault" $(B)/check_floorplan_bad.log; done

# a stage's stamp holds the hashes of its inputs and is rewritten only when they change
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis reads only the design's top, sources and memories, so a new bench run leaves it standing
$(B)/synth_inputs.json: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "macros")}, indent=1))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(B)/synth.stamp: $(B)/synth_inputs.json $(rtl) flow/settings.tcl flow/synth.tcl FORCE
	$(stamp)
$(B)/synth.v: $(B)/synth.stamp
	yosys -c flow/synth.tcl > $(B)/synth.log 2>&1 || (tail -30 $(B)/synth.log; exit 1)
	grep -E 'cells$$|Chip area for module' $(B)/synth_stat.txt

synth-units: $(B)/synth.stamp flow/synth_units.tcl
	yosys -c flow/synth_units.tcl > $(B)/synth_units.log 2>&1 || (tail -30 $(B)/synth_units.log; exit 1)
	cat $(B)/synth_units.txt

$(B)/floorplan.stamp: $(B)/synth.stamp flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/scan_replace.tcl constraints/func.sdc constraints/flow_func.sdc $(FLOW_SDC) FORCE
	$(stamp)
$(B)/floorplan.odb: $(B)/floorplan.stamp | $(B)/synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/floorplan.log

$(B)/pdn.stamp: $(B)/floorplan.stamp flow/pdn.tcl FORCE
	$(stamp)
$(B)/pdn.odb: $(B)/pdn.stamp | $(B)/floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/pdn.log

$(B)/global_place.stamp: $(B)/pdn.stamp flow/global_place.tcl flow/scan_stitch.tcl flow/share_ties.tcl FORCE
	$(stamp)
$(B)/global_place.odb: $(B)/global_place.stamp | $(B)/pdn.odb
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(B)/global_place.log

$(B)/place.stamp: $(B)/global_place.stamp flow/place.tcl FORCE
	$(stamp)
$(B)/place.odb: $(B)/place.stamp | $(B)/global_place.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/place.log

$(B)/place.png: $(B)/place.stamp flow/image.tcl | $(B)/place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(B)/image.log 2>&1


clean-flow:
	rm -rf $(B)

include tests/checks.mk
include flow/scan.mk
include eco/eco.mk
include flow/backend.mk
include tests/equiv.mk
include tests/resets.mk
include tests/eco.mk
include tests/census.mk
include tests/taps.mk

# verification that CI runs on every landing
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

cases-check:
	python3 model/gen_cases.py --check

function:
	signoff run signoff/reacq.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/function

early: $(B)/global_place.odb
	signoff run signoff/reacq.toml --early $(B)/global_place.odb -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/early

ci: model-test cases-check function bench-taps32 bench-taps32-bad bench-pulse-bad xcheck xcheck-bad pick-proof pick-proof-bad gating-equiv gating-equiv-bad reset-crossings reset-crossings-bad ci-flow check-floorplan-bad early ci-scan

# the chains are stitched at global placement, so CI checks them there
ci-scan: $(B)/global_place.odb
	$(MAKE) scan-check scan-check-bad check-floorplan-scan-bad SCAN_DB=$(B)/global_place.odb
