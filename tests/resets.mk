# every register that takes data or an enable from a register of another asynchronous reset, against the
# crossings that the interface lists
RESETS_RUN := python3 tests/resets/reset_crossings.py

# release 1.1, whose handshake halves, configuration copies and block count were cleared at once by the
# far domain's reset
RESETS_BAD_COMMIT := 7878ef7

.PHONY: reset-crossings reset-crossings-bad
reset-crossings:
	mkdir -p $(CI_BUILD)/resets
	$(RESETS_RUN) --out $(CI_BUILD)/resets/rtl | tee $(CI_BUILD)/resets/rtl.log
	tail -1 $(CI_BUILD)/resets/rtl.log | grep -qx 'RESET CROSSINGS PASS'

reset-crossings-bad:
	mkdir -p $(CI_BUILD)/resets
	if $(RESETS_RUN) --commit $(RESETS_BAD_COMMIT) --out $(CI_BUILD)/resets/bad > $(CI_BUILD)/resets/bad.log; then \
	  exit 1; else test $$? -eq 1; fi
	tail -1 $(CI_BUILD)/resets/bad.log | grep -qx 'RESET CROSSINGS FAIL'
	for name in code_access.access_done code_access.irq_overrun code_access.irq_aid code_access.irq_report \
	  code_access.cfg_enable code_access.cfg_window_enable code_access.cfg_power_shift code_access.cfg_bin_step \
	  sequencer.block_done; do \
	  grep -q "^unlisted u_$${name/./\\.}[[ ]" $(CI_BUILD)/resets/bad.log || { echo "no crossing from u_$$name"; exit 1; }; \
	done
