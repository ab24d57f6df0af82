# the bench at 32 taps, the top of the accepted range, on cases that the model writes at 32 taps. The bench
# may not override parameters, so a copy of it sets TAPS on its dut instance, and every run starts in a
# folder whose tests/cases holds the 32-tap cases.
TAPS_BUILD := $(CI_BUILD)/taps32
TAPS_JOBS ?= $(SIGNOFF_JOBS)
TAPS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TAPS_CLOSING := +test=closing_reset,closing_write,ctrl_switch
TAPS_CLOSING_LOG := run.$(subst +,,$(TAPS_CLOSING)).log

# release 1.1, whose combiner read POWER_SHIFT and BIN_STEP from the live registers when it took an epoch
TAPS_BAD_COMMIT := 7878ef7

# release 1.2, whose reset links took another domain's reset only as data on their own clock
PULSE_BAD_COMMIT := cd1ba14
PULSE_RUNS := reset_pulse_read reset_pulse_write reset_pulse_irq reset_pulse_sample

taps_design = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))$(1))')
taps_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
taps_files = python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(sys.stdin)["files"]))'
taps_plusargs = python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'

# the kit's memory models, and the clock gate cell as the scan check models it
TAPS_MODELS = tests/scan/sg13g2_slgcp_1.v $(foreach macro,$(call taps_list,["macros"]),$(TAPS_KIT)/$(macro).v) \
  $(TAPS_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(TAPS_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: bench-taps32 bench-taps32-bad bench-pulse-bad

# cases and bench copy in $(1)
define taps_prepare
rm -rf $(1)
mkdir -p $(1)/tb
python3 model/gen_cases.py --taps 32 --out $(1)/tests/cases > $(1)/cases.log
awk '/^  reacq dut \($$/ { sub(/reacq dut/, "reacq #(.TAPS(32)) dut"); count++ } { print } END { exit count != 1 }' \
  tb/reacq_tb.sv > $(1)/tb/reacq_tb.sv
endef

# the bench in $(1) on the RTL files $(2), built as sign-off builds it
define taps_build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -O1 \
  -j $(TAPS_JOBS) --top-module $(call taps_design,["bench"]["top"]) --Mdir $(1)/obj -o bench $(TAPS_MODELS) $(2) \
  $(patsubst tb/reacq_tb.sv,$(1)/tb/reacq_tb.sv,$(call taps_list,["bench"]["files"])) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# each plusargs entry of $(1)/runs.txt, run from $(1), with the verdicts read from the logs afterwards
define taps_run
cd $(1) && xargs -d '\n' -n 1 -P $(TAPS_JOBS) sh -c \
  'obj/bench +verilator+seed+1 $$1 +period_ns=$(call taps_design,["clocks"][0]["period_ns"]) \
  > "run.$$(echo $$1 | tr -d + | tr " " ,).log" 2>&1' run < runs.txt || true
endef

# a run passes when the last line before the simulator's report is BENCH PASS, nothing failed, and
# every case it loaded has 32 taps
define taps_pass
status=0; while read -r entry; do \
  log=$(1)/run.$$(echo $$entry | tr -d + | tr ' ' ,).log; \
  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -1 || true); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log && \
     awk '/: TAPS [0-9]+,/ { seen++; if ($$0 !~ /: TAPS 32,/) other++ } END { exit !(seen && !other) }' $$log; then \
    echo "PASS $$entry: $$last"; \
  else \
    echo "FAIL $$entry: $$last ($$log)"; status=1; \
  fi; \
done < $(1)/$(2); exit $$status
endef

bench-taps32:
	$(call taps_prepare,$(TAPS_BUILD)/main)
	$(call taps_build,$(TAPS_BUILD)/main,$(rtl))
	$(taps_plusargs) > $(TAPS_BUILD)/main/runs.txt
	grep -qxF -- '$(TAPS_CLOSING)' $(TAPS_BUILD)/main/runs.txt
	$(call taps_run,$(TAPS_BUILD)/main)
	$(call taps_pass,$(TAPS_BUILD)/main,runs.txt)

# the closing cases must fail on release 1.1 with a report mismatch in each case, and its workload must pass
bench-taps32-bad:
	$(call taps_prepare,$(TAPS_BUILD)/bad)
	git archive $(TAPS_BAD_COMMIT) rtl | tar -x -C $(TAPS_BUILD)/bad
	$(call taps_build,$(TAPS_BUILD)/bad,$$(git show $(TAPS_BAD_COMMIT):design.json | $(taps_files) $(TAPS_BUILD)/bad))
	printf '%s\n' '$(TAPS_CLOSING)' +test=workload > $(TAPS_BUILD)/bad/runs.txt
	echo +test=workload > $(TAPS_BUILD)/bad/control.txt
	$(call taps_run,$(TAPS_BUILD)/bad)
	$(call taps_pass,$(TAPS_BUILD)/bad,control.txt)
	grep '^BENCH FAIL ' $(TAPS_BUILD)/bad/$(TAPS_CLOSING_LOG)
	for name in closing_reset closing_write ctrl_switch; do \
	  awk -v name=$$name '$$0 ~ " case " name ": TAPS 32," { inside = 1 } \
	    inside && / ERROR window [0-9]+ report [0-9]+ beat [0-9]+: got / { print; found = 1; exit } \
	    $$0 ~ " case " name " ended," { inside = 0 } END { exit !found }' $(TAPS_BUILD)/bad/$(TAPS_CLOSING_LOG) \
	  || { echo "no report mismatch in $$name"; exit 1; }; \
	done

# the short reset pulses must each fail with release 1.2's reset link in today's RTL, and the workload pass
bench-pulse-bad:
	$(call taps_prepare,$(TAPS_BUILD)/pulse)
	cp -r rtl $(TAPS_BUILD)/pulse/rtl
	git show $(PULSE_BAD_COMMIT):rtl/reset_link.sv > $(TAPS_BUILD)/pulse/rtl/reset_link.sv
	! cmp -s rtl/reset_link.sv $(TAPS_BUILD)/pulse/rtl/reset_link.sv
	$(call taps_build,$(TAPS_BUILD)/pulse,$$($(taps_files) $(TAPS_BUILD)/pulse < $(DESIGN_JSON)))
	printf '+test=%s\n' $(PULSE_RUNS) workload > $(TAPS_BUILD)/pulse/runs.txt
	echo +test=workload > $(TAPS_BUILD)/pulse/control.txt
	$(call taps_run,$(TAPS_BUILD)/pulse)
	$(call taps_pass,$(TAPS_BUILD)/pulse,control.txt)
	for name in $(PULSE_RUNS); do \
	  grep '^BENCH FAIL ' $(TAPS_BUILD)/pulse/run.test=$$name.log || { echo "$$name did not fail"; exit 1; }; \
	done
