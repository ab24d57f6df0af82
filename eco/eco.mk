# report-pin ECO on the routed base, built into its own folder
E := $(B)/reacq_eco

.PHONY: eco-pins eco-gds eco-views

eco-pins: $(E)/eco.odb
eco-gds: $(E)/final.gds
eco-views: $(E)/views/reacq.lef

# the pins and port buffers move first, and the report-input paths are sized against that step's extraction
$(E)/eco.stamp: $(B)/final.stamp eco/report_pins.tcl eco/report_sizing.tcl eco/stream_slack.tcl flow/extract.tcl FORCE
	$(stamp)
$(E)/eco.odb: $(E)/eco.stamp | $(B)/final.odb
	ECO_BUILD=$(E) $(OPENROAD) eco/report_pins.tcl 2>&1 | tee $(E)/eco.log
	FLOW_BUILD=$(E) EXTRACT_STAGE=eco_pins $(OPENROAD) flow/extract.tcl 2>&1 | tee $(E)/extract_eco_pins.log
	FLOW_BUILD=$(E) $(OPENROAD) eco/report_sizing.tcl 2>&1 | tee $(E)/eco_sizing.log
	FLOW_BUILD=$(E) EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(E)/extract_eco.log

$(E)/final.stamp: $(E)/eco.stamp flow/finish.tcl FORCE
	$(stamp)
$(E)/final.odb: $(E)/final.stamp | $(E)/eco.odb
	FLOW_BUILD=$(E) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(E)/finish.log

$(E)/gds.stamp: $(E)/final.stamp flow/stream.py FORCE
	$(stamp)
$(E)/final.gds: $(E)/gds.stamp | $(E)/final.odb
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  -rd lefs="$(kit_ref)/sg13g2_stdcell/lef/sg13g2_tech.lef $(kit_ref)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach m,$(macros),$(kit_ref)/sg13g2_sram/lef/$(m).lef)" \
	  -rd gds_files="$(kit_ref)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(macros),$(kit_ref)/sg13g2_sram/gds/$(m).gds)" \
	  -rd def_file=$(E)/final.def -rd top=reacq -rd out=$@ -r flow/stream.py 2>&1 | tee $(E)/gds.log

# the ECO's views carry its 55% stream budgets
$(E)/views.stamp: $(E)/final.stamp flow/views.tcl flow/pin_order.tcl constraints/func.sdc constraints/flow_func.sdc constraints/shift.sdc FORCE
	$(stamp)
$(E)/views/reacq.lef: $(E)/views.stamp | $(E)/final.odb
	for corner in slow typ fast; do \
	  FLOW_BUILD=$(E) VIEW_STREAM_SHARE=0.55 VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(E)/views_$$corner.log 2>&1 \
	    || { tail -20 $(E)/views_$$corner.log; exit 1; }; \
	done

$(E)/east.png: $(E)/final.stamp eco/east_image.tcl | $(E)/final.odb
	ECO_BUILD=$(E) QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/east_image.tcl > $(E)/east_image.log 2>&1

# hand-off of both revisions: GDS, LEF, Liberty and SPEF at three corners, netlist, plain SDC of each mode and corner, pin order
HANDOFF ?= build/handoff
HANDOFF_JOBS ?= 3
# each revision's modes and the constraints that sign-off reads for them
handoff_modes_reacq := func:constraints/func.sdc shift:constraints/shift.sdc
handoff_modes_reacq_eco := func:constraints/flow_func.sdc shift:constraints/shift.sdc
# sign-off times the slow and fast corners with the nominal extraction's capacitance scaled by 1.12 and 0.88,
# and each hand-off SPEF must carry the same scale, as the views write it
handoff_scale := slow:1.12 typ:1 fast:0.88

.PHONY: handoff handoff-bad
handoff: $(B)/final.gds $(B)/views/reacq.lef $(E)/final.gds $(E)/views/reacq.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	for revision in reacq:$(B) reacq_eco:$(E); do \
	  name=$${revision%%:*}; folder=$${revision#*:}; \
	  mkdir -p $(HANDOFF)/$$name; \
	  cp $$folder/final.gds $(HANDOFF)/$$name/reacq.gds; \
	  cp $$folder/views/reacq.lef $$folder/views/reacq.v $$folder/views/reacq.pins $(HANDOFF)/$$name/; \
	  for entry in $(handoff_scale); do \
	    corner=$${entry%%:*}; scale=$${entry#*:}; \
	    cp $$folder/views/reacq_$$corner.lib $(HANDOFF)/$$name/; \
	    cp $$folder/views/reacq_$$corner.spef $(HANDOFF)/$$name/; \
	    grep -m1 '^\*C_UNIT' $(HANDOFF)/$$name/reacq_$$corner.spef | grep -qx "\*C_UNIT $$scale PF"; \
	  done; \
	done
	for revision in reacq:$(B):"$(handoff_modes_reacq)" reacq_eco:$(E):"$(handoff_modes_reacq_eco)"; do \
	  IFS=: read -r name folder modes <<< "$$revision"; \
	  for mode in $$modes; do for corner in slow typ fast; do echo $$name $$folder $${mode%%:*} $${mode#*:} $$corner; done; done; \
	done | xargs -P $(HANDOFF_JOBS) -L 1 bash -c 'log=$(HANDOFF)/logs/sdc_$$0_$$2_$$4.log; \
	  HANDOFF_REVISION=$$0 HANDOFF_DB=$$1/final.odb HANDOFF_MODE=$$2 HANDOFF_SDC=$$3 HANDOFF_CORNER=$$4 \
	  HANDOFF_SPEF=$(HANDOFF)/$$0/reacq_$$4.spef HANDOFF_OUT=$(HANDOFF)/$$0/reacq_$$2_$$4.sdc \
	  $(OPENROAD) -threads 1 flow/handoff_sdc.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }'
	python3 tests/handoff/plain_sta.py --handoff $(HANDOFF) --macros $(macros) --jobs $(HANDOFF_JOBS) \
	  --revision reacq=$(SIGNOFF_OUT)/report.json --revision reacq_eco=$(ECO_SIGNOFF_OUT)/report.json \
	  --logs $(HANDOFF)/logs --table $(HANDOFF)/plain_sta.txt
	ls -l $(HANDOFF)/*

# the ECO's functional set at the slow corner, with a port name misspelt in its SDC and with the core clock's
# arrival 0.1 ns late on its input delays, which moves the slack of every endpoint that a core input reaches
# first; both must fail, as must the generator on a command that it does not carry
handoff_bad := $(HANDOFF)/bad
handoff-bad:
	rm -rf $(handoff_bad)
	mkdir -p $(handoff_bad)
	if HANDOFF_REVISION=reacq_eco HANDOFF_DB=$(E)/final.odb HANDOFF_MODE=func HANDOFF_SDC=tests/cases/handoff_unknown_command.sdc \
	  HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF)/reacq_eco/reacq_slow.spef HANDOFF_OUT=$(handoff_bad)/unknown_command.sdc \
	  $(OPENROAD) -threads 1 flow/handoff_sdc.tcl > $(handoff_bad)/unknown_command.log 2>&1; then exit 1; fi
	grep 'handoff_sdc: .*set_clock_latency' $(handoff_bad)/unknown_command.log
	test ! -e $(handoff_bad)/unknown_command.sdc
	for case in misspelt_port wrong_arrival; do \
	  mkdir -p $(handoff_bad)/$$case/reacq_eco; \
	  ln -s $(abspath $(HANDOFF))/reacq_eco/reacq.v $(abspath $(HANDOFF))/reacq_eco/reacq_slow.spef $(handoff_bad)/$$case/reacq_eco/; \
	done
	sed -f tests/cases/handoff_misspelt_port.sed $(HANDOFF)/reacq_eco/reacq_func_slow.sdc > $(handoff_bad)/misspelt_port/reacq_eco/reacq_func_slow.sdc
	awk -f tests/cases/handoff_wrong_arrival.awk $(HANDOFF)/reacq_eco/reacq_func_slow.sdc > $(handoff_bad)/wrong_arrival/reacq_eco/reacq_func_slow.sdc
	! cmp -s $(HANDOFF)/reacq_eco/reacq_func_slow.sdc $(handoff_bad)/misspelt_port/reacq_eco/reacq_func_slow.sdc
	! cmp -s $(HANDOFF)/reacq_eco/reacq_func_slow.sdc $(handoff_bad)/wrong_arrival/reacq_eco/reacq_func_slow.sdc
	for case in misspelt_port wrong_arrival; do \
	  if python3 tests/handoff/plain_sta.py --handoff $(handoff_bad)/$$case --macros $(macros) --modes func --corners slow \
	    --revision reacq_eco=$(ECO_SIGNOFF_OUT)/report.json --logs $(handoff_bad)/$$case --table $(handoff_bad)/$$case.txt; \
	  then exit 1; fi; \
	done
	grep -q "^FAIL reacq_eco func slow: .*rpt_redy.* not found" $(handoff_bad)/misspelt_port.txt
	grep -q "^FAIL reacq_eco func slow: [0-9]* endpoint slacks differ from sign-off" $(handoff_bad)/wrong_arrival.txt
	! grep -q "^FAIL .*not found" $(handoff_bad)/wrong_arrival.txt
