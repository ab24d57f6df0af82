.PHONY: cts route eco gds views image signoff

cts: $(B)/cts.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
gds: $(B)/final.gds
image: $(B)/route.png
views: $(B)/views/reacq.lef

kit_ref := $(PDK_ROOT)/ihp-sg13g2/libs.ref
macros = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')

# the trees are judged on this stage's database by their power at the typical corner, with each clock gate's
# activity from the workload
$(B)/cts.stamp: $(B)/place.stamp flow/cts.tcl flow/hold_shift.tcl constraints/shift.sdc flow/clock_power.tcl flow/enable_census.py flow/enable_census.tcl FORCE
	$(stamp)
$(B)/cts.odb: $(B)/cts.stamp | $(B)/place.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/cts.log
	FLOW_SDC=constraints/shift.sdc $(OPENROAD) flow/hold_shift.tcl 2>&1 | tee $(B)/hold_shift.log
	python3 flow/enable_census.py --out $(B)/census --threads 4 --gate-activity $(B)/gate_activity.tcl > $(B)/census.log 2>&1 \
	  || { tail -20 $(B)/census.log; exit 1; }
	CLOCK_ACTIVITY=$(B)/gate_activity.tcl $(OPENROAD) flow/clock_power.tcl 2>&1 | tee $(B)/clock_power.log

$(B)/route.stamp: $(B)/cts.stamp flow/route.tcl FORCE
	$(stamp)
$(B)/route.odb: $(B)/route.stamp | $(B)/cts.odb
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/route.log

$(B)/eco.stamp: $(B)/route.stamp flow/extract.tcl flow/eco_timing.tcl FORCE
	$(stamp)
$(B)/eco.odb: $(B)/eco.stamp | $(B)/route.odb
	EXTRACT_STAGE=route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/extract_route.log
	ECO_FROM=route ECO_ROUND=1 $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(B)/eco_1.log
	EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/extract_eco_1.log
	for round in 2 3; do \
	  ECO_FROM=eco ECO_ROUND=$$round $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(B)/eco_$$round.log; \
	  if grep -q '^eco: clean' $(B)/eco_$$round.log; then break; fi; \
	  EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/extract_eco_$$round.log; \
	done

# clock leaves that routing left over the slew target are sized up on the routed database before finishing
# and each tree's root pads are resized to bring its mean insertion, read on the hold ECO's extraction, to the target
$(B)/final.stamp: $(B)/eco.stamp flow/clock_trim.tcl constraints/func.sdc flow/clock_slew_eco.tcl flow/finish.tcl FORCE
	$(stamp)
$(B)/final.odb: $(B)/final.stamp | $(B)/eco.odb
	$(OPENROAD) flow/clock_trim.tcl 2>&1 | tee $(B)/clock_trim.log
	$(OPENROAD) flow/clock_slew_eco.tcl 2>&1 | tee $(B)/clock_slew.log
	FINISH_FROM=slew $(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/finish.log

$(B)/gds.stamp: $(B)/final.stamp flow/stream.py FORCE
	$(stamp)
$(B)/final.gds: $(B)/gds.stamp | $(B)/final.odb
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  -rd lefs="$(kit_ref)/sg13g2_stdcell/lef/sg13g2_tech.lef $(kit_ref)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach m,$(macros),$(kit_ref)/sg13g2_sram/lef/$(m).lef)" \
	  -rd gds_files="$(kit_ref)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(macros),$(kit_ref)/sg13g2_sram/gds/$(m).gds)" \
	  -rd def_file=$(B)/final.def -rd top=reacq -rd out=$@ -r flow/stream.py 2>&1 | tee $(B)/gds.log

# each corner's timing view in a session of its own
$(B)/views.stamp: $(B)/final.stamp flow/views.tcl flow/pin_order.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(stamp)
$(B)/views/reacq.lef: $(B)/views.stamp | $(B)/final.odb
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(B)/views_$$corner.log 2>&1 || { tail -20 $(B)/views_$$corner.log; exit 1; }; \
	done

$(B)/route.png: $(B)/final.stamp flow/route_image.tcl | $(B)/final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route_image.tcl > $(B)/route_image.log 2>&1

# the command's verdict on both revisions and the project's own checks on their final databases
# every check runs, and the target fails at the end if any of them failed; with make -j3 the ECO is built
# while the base is judged, and the two sign-off runs follow each other, since each may write runs/signoff.csv
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from this run, and --release applies the release bars
SIGNOFF_OUT ?= build/signoff/full
ECO_SIGNOFF_OUT ?= build/signoff/eco
SIGNOFF_FLAGS ?=
FAILED := $(B)/signoff.failed

.PHONY: signoff-command eco-signoff-command base-checks eco-project-checks signoff-reports

signoff:
	rm -f $(FAILED)
	$(MAKE) signoff-command eco-signoff-command base-checks eco-project-checks signoff-reports extra-drc combiner-proofs
	test ! -e $(FAILED)

signoff-command: $(B)/final.gds $(B)/views/reacq.lef $(B)/route.png
	signoff run signoff/reacq.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || touch $(FAILED)

# the ECO's disturbance goals are 3% of this base's instances, written into its limits before it is judged
eco-signoff-command: $(E)/final.gds $(E)/views/reacq.lef $(E)/east.png | signoff-command
	python3 eco/eco_limits.py $(B)/final.odb signoff/reacq_eco.limits.toml --out build/checks/eco_limits \
	  && signoff run signoff/reacq_eco.toml -j 8 --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || touch $(FAILED)

base-checks: $(B)/final.odb $(B)/views/reacq.lef
	$(MAKE) clock-check CLOCK_DB=$(B)/cts.odb CHECKS_BUILD=build/checks/base_cts CHECK_ROUTE_ALLOWANCE=1 || touch $(FAILED)
	$(MAKE) clock-check CLOCK_DB=$(B)/final.odb CHECK_SPEF=$(B)/views/reacq_slow.spef CHECKS_BUILD=build/checks/base \
	  || touch $(FAILED)
	$(MAKE) clock-check-late CLOCK_DB=$(B)/final.odb CHECK_SPEF=$(B)/views/reacq_slow.spef CHECKS_BUILD=build/checks/base \
	  || touch $(FAILED)
	$(MAKE) port-check PORT_DB=$(B)/final.odb CHECK_SPEF=$(B)/views/reacq_slow.spef CHECKS_BUILD=build/checks/base \
	  || touch $(FAILED)
	$(MAKE) scan-check SCAN_DB=$(B)/final.odb SCAN_BUILD=$(B)/scan || touch $(FAILED)
	mkdir -p build/checks/base
	CHECK_DB=$(B)/final.odb $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee build/checks/base/floorplan.log || touch $(FAILED)
	$(MAKE) xcheck || touch $(FAILED)
	$(MAKE) reset-crossings || touch $(FAILED)

eco-project-checks: $(E)/final.odb $(E)/views/reacq.lef
	$(MAKE) clock-check CLOCK_DB=$(E)/final.odb CHECK_SPEF=$(E)/views/reacq_slow.spef CHECKS_BUILD=build/checks/eco \
	  || touch $(FAILED)
	$(MAKE) port-check PORT_DB=$(E)/final.odb CHECK_SPEF=$(E)/views/reacq_slow.spef CHECKS_BUILD=build/checks/eco \
	  || touch $(FAILED)
	$(MAKE) scan-check SCAN_DB=$(E)/final.odb SCAN_BUILD=$(E)/scan || touch $(FAILED)
	mkdir -p build/checks/eco
	CHECK_REVISION=eco CHECK_DB=$(E)/final.odb $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee build/checks/eco/floorplan.log \
	  || touch $(FAILED)
	$(MAKE) eco-checks BASE_DB=$(B)/final.odb ECO_DB=$(E)/final.odb || touch $(FAILED)

# the SRAM output loads of each revision at every corner and the hold correlation between the flow's
# extraction and sign-off's, both read from the command's parasitics
signoff-reports: | signoff-command eco-signoff-command
	mkdir -p build/checks/reports
	for revision in base:$(B):$(SIGNOFF_OUT) eco:$(E):$(ECO_SIGNOFF_OUT); do \
	  IFS=: read -r name folder out <<< "$$revision"; \
	  for corner in slow typ fast; do \
	    spef=$$(ls $$out/parasitics/*$$corner*.spef | head -1); \
	    LOAD_CORNER=$$corner LOAD_DB=$$folder/final.odb LOAD_SPEF=$$spef $(OPENROAD) flow/sram_loads.tcl \
	      > build/checks/reports/sram_loads_$${name}_$$corner.log 2>&1 || touch $(FAILED); \
	    grep -A9 '^memory' build/checks/reports/sram_loads_$${name}_$$corner.log || touch $(FAILED); \
	  done; \
	done
	SIGNOFF_SPEF=$$(ls $(SIGNOFF_OUT)/parasitics/*fast*.spef | head -1) $(OPENROAD) flow/hold_correlation.tcl \
	  > build/checks/reports/hold_correlation.log 2>&1 || touch $(FAILED)
	tail -45 build/checks/reports/hold_correlation.log
	$(MAKE) power-census CENSUS_SIGNOFF=$(SIGNOFF_OUT) CENSUS_DB=$(B)/final.odb CENSUS_BUILD=build/checks/census \
	  || touch $(FAILED)

# the squarer and sector registers that the command's rtl check leaves to random cycles
.PHONY: combiner-proofs
combiner-proofs: | signoff-command eco-signoff-command
	$(MAKE) combiner-proof || touch $(FAILED)
	$(MAKE) combiner-proof-eco || touch $(FAILED)

# the kit's extra DRC rules, once on each revision's final GDS, by configurations of their own, since both
# sign-off configurations leave them out as a release does above 10,000 cells; each runs single-threaded
# for over an hour, beside the rest
.PHONY: extra-drc extra-drc-base extra-drc-eco
extra-drc: extra-drc-base extra-drc-eco

extra-drc-base: $(B)/final.gds
	signoff run signoff/reacq_extra_drc.toml --only drc --out build/signoff/extra_drc || touch $(FAILED)

extra-drc-eco: $(E)/final.gds
	signoff run signoff/reacq_eco_extra_drc.toml --only drc --out build/signoff/eco_extra_drc || touch $(FAILED)
