FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
CLOCK_DB ?= $(FLOW_BUILD)/cts.odb
PORT_DB ?= $(FLOW_BUILD)/place.odb
CHECK_OPENROAD := openroad -no_init -no_splash -exit

.PHONY: xcheck xcheck-bad clock-check clock-check-bad clock-check-late port-check port-check-bad

xcheck:
	tests/xcheck/xcheck.sh rtl $(CHECKS_BUILD)/xcheck

# a copy of the RTL with ahb_irq left out of its reset must fail on that output, and on nothing else
xcheck-bad:
	rm -rf $(CHECKS_BUILD)/xcheck-bad
	mkdir -p $(CHECKS_BUILD)/xcheck-bad
	cp -r rtl $(CHECKS_BUILD)/xcheck-bad/
	patch -s -d $(CHECKS_BUILD)/xcheck-bad -p1 < tests/cases/xcheck_unreset_irq.patch
	if tests/xcheck/xcheck.sh $(CHECKS_BUILD)/xcheck-bad/rtl $(CHECKS_BUILD)/xcheck-bad; then exit 1; else test $$? -eq 1; fi
	grep -q '^XCHECK FAIL ahb_irq ' $(CHECKS_BUILD)/xcheck-bad/xcheck.log
	test $$(grep -c '^XCHECK FAIL [a-z_]* at ' $(CHECKS_BUILD)/xcheck-bad/xcheck.log) -eq 1

# every tree is held to the insertion that the neighbours' port registers are balanced to
clock-check: $(CLOCK_DB)
	mkdir -p $(CHECKS_BUILD)
	status=0; for port in core_clk sample_clk fabric_clk; do \
	  CHECK_DB=$(CLOCK_DB) CHECK_CLOCK_PORT=$$port $(CHECK_OPENROAD) tests/clock/clock_check.tcl 2>&1 \
	    | tee $(CHECKS_BUILD)/clock_check_$$port.log || status=1; \
	done; exit $$status

# a core clock that arrives 0.1 ns late at the port must fail the insertion window
clock-check-late: $(CLOCK_DB)
	mkdir -p $(CHECKS_BUILD)
	! CHECK_DB=$(CLOCK_DB) CHECK_SDC=tests/cases/clock_late_source.sdc $(CHECK_OPENROAD) tests/clock/clock_check.tcl \
	  > $(CHECKS_BUILD)/clock_check_late.log 2>&1
	grep -E '^FAIL insertion delay' $(CHECKS_BUILD)/clock_check_late.log

# no tree of this size meets a skew limit of 1 ps
clock-check-bad: $(CLOCK_DB)
	mkdir -p $(CHECKS_BUILD)
	! CHECK_DB=$(CLOCK_DB) CHECK_SKEW_LIMIT=0.001 $(CHECK_OPENROAD) tests/clock/clock_check.tcl \
	  > $(CHECKS_BUILD)/clock_check_bad.log 2>&1
	grep -E '^FAIL skew' $(CHECKS_BUILD)/clock_check_bad.log

# the base's 40% and the report-pin ECO's 55%, which the base must already meet
port-check: $(PORT_DB)
	mkdir -p $(CHECKS_BUILD)
	status=0; for share in 0.40 0.55; do \
	  CHECK_DB=$(PORT_DB) CHECK_BUDGET=$$share CHECK_REPORTS=$(CHECKS_BUILD)/port_check_$$share $(CHECK_OPENROAD) tests/ports/port_check.tcl 2>&1 \
	    | tee $(CHECKS_BUILD)/port_check_$$share.log || status=1; \
	done; exit $$status

# a budget of the whole period leaves every stream path negative
port-check-bad: $(PORT_DB)
	mkdir -p $(CHECKS_BUILD)
	! CHECK_DB=$(PORT_DB) CHECK_BUDGET=1.0 CHECK_REPORTS=$(CHECKS_BUILD)/port_check_bad $(CHECK_OPENROAD) tests/ports/port_check.tcl \
	  > $(CHECKS_BUILD)/port_check_bad.log 2>&1
	for group in aiding_inputs aiding_outputs report_inputs report_outputs; do \
	  grep "^FAIL $$group: worst slack -" $(CHECKS_BUILD)/port_check_bad.log; done
