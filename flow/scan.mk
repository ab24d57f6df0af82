SCAN_DB ?= $(B)/place.odb
SCAN_BUILD ?= $(B)/scan

.PHONY: scan-check scan-check-bad check-floorplan-scan-bad

# the scan scripts are inputs of the stages that source them
$(B)/floorplan.stamp: flow/scan_replace.tcl
$(B)/global_place.stamp: flow/scan_stitch.tcl

scan-check: $(SCAN_DB)
	tests/scan/scan_check.sh $(SCAN_DB) $(SCAN_BUILD)/good

# a copy with one core chain broken and the fabric chain one cell short must fail on both, and on nothing else
scan-check-bad: $(SCAN_DB)
	if tests/scan/scan_check.sh $(SCAN_DB) $(SCAN_BUILD)/bad tests/cases/scan_faults.tcl; then exit 1; else test $$? -eq 1; fi
	grep -q '^SCAN FAIL chain 1: scan_out\[1\] never repeats' $(SCAN_BUILD)/bad/scan.log
	grep -q '^SCAN FAIL chain 6: length ' $(SCAN_BUILD)/bad/scan.log
	test $$(grep -c '^SCAN FAIL chain' $(SCAN_BUILD)/bad/scan.log) -eq 2

# the floorplan check must fail on the same two chains
check-floorplan-scan-bad: $(SCAN_DB)
	! CHECK_DB=$(SCAN_DB) CHECK_CASE=tests/cases/scan_faults.tcl \
	  $(OPENROAD) tests/check_floorplan.tcl > $(B)/check_floorplan_scan_bad.log 2>&1
	grep -E '^FAIL' $(B)/check_floorplan_scan_bad.log
	for chain in 1 6; do grep -q "^FAIL chain $$chain on " $(B)/check_floorplan_scan_bad.log; done
