CHECKS_BUILD ?= build/checks
SIGNOFF_OUT ?= build/signoff/full
ECO_SIGNOFF_OUT ?= build/signoff/eco
COMBINER_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
COMBINER_ECO_NETLIST ?= $(ECO_SIGNOFF_OUT)/layout/final.v
COMBINER_PROOF ?= $(CHECKS_BUILD)/combiner-proof
COMBINER_LIMIT ?= 600
COMBINER_JOBS ?= 4
COMBINER_RUN := python3 tests/equiv/combiner_proof.py --jobs $(COMBINER_JOBS)

.PHONY: combiner-proof combiner-proof-eco combiner-proof-bad

# the squarer and sector registers that the sign-off's rtl check leaves to random cycles, proved on the
# netlist that the check exported from the routed database; the points are those that the run's check
# left undecided, and one outside the combiner's known list stops the target
define combiner_points
test -f $(1)/rtl/points.txt
sed -n 's/^undecided registers //p' $(1)/rtl/points.txt > $(2)
test -s $(2)
if grep -vxF -f tests/equiv/combiner_points.txt $(2); then echo "undecided outside the combiner's list"; exit 1; fi
endef

combiner-proof:
	mkdir -p $(COMBINER_PROOF)
	$(call combiner_points,$(SIGNOFF_OUT),$(COMBINER_PROOF)/base_points.txt)
	set -o pipefail; $(COMBINER_RUN) --limit $(COMBINER_LIMIT) --points $(COMBINER_PROOF)/base_points.txt $(COMBINER_NETLIST) \
	  --out $(COMBINER_PROOF)/base 2>&1 | tee $(COMBINER_PROOF)/base.log

combiner-proof-eco:
	mkdir -p $(COMBINER_PROOF)
	$(call combiner_points,$(ECO_SIGNOFF_OUT),$(COMBINER_PROOF)/eco_points.txt)
	set -o pipefail; $(COMBINER_RUN) --limit $(COMBINER_LIMIT) --points $(COMBINER_PROOF)/eco_points.txt $(COMBINER_ECO_NETLIST) \
	  --out $(COMBINER_PROOF)/eco 2>&1 | tee $(COMBINER_PROOF)/eco.log

# a copy with one NAND in the cone of product_cross[13] turned into a NOR must differ there, while the
# high and low squares stay proved; a limit of 2 s, too short for the cross product, must leave it undecided
combiner-proof-bad:
	rm -rf $(COMBINER_PROOF)/bad
	mkdir -p $(COMBINER_PROOF)/bad
	python3 tests/cases/combiner_flip_gate.py $(COMBINER_NETLIST) 'u_combiner.product_cross[13]' \
	  $(COMBINER_PROOF)/bad/flipped.v > $(COMBINER_PROOF)/bad/case.log
	expected=$$(sed -n 's/^EXPECT //p' $(COMBINER_PROOF)/bad/case.log); test -n "$$expected"; \
	  if $(COMBINER_RUN) --limit $(COMBINER_LIMIT) $(COMBINER_PROOF)/bad/flipped.v --out $(COMBINER_PROOF)/bad/flipped \
	    > $(COMBINER_PROOF)/bad/flipped.log 2>&1; then exit 1; else test $$? -eq 1; fi; \
	  grep -F -- "$$expected" $(COMBINER_PROOF)/bad/flipped.log
	grep '^proved u_combiner.product_high\[14\]:' $(COMBINER_PROOF)/bad/flipped.log
	grep '^proved u_combiner.product_low\[13\]:' $(COMBINER_PROOF)/bad/flipped.log
	if $(COMBINER_RUN) --limit 2 --only 'u_combiner.product_cross[16]' $(COMBINER_NETLIST) --out $(COMBINER_PROOF)/bad/short \
	  > $(COMBINER_PROOF)/bad/short.log 2>&1; then exit 1; else test $$? -eq 1; fi
	grep '^undecided u_combiner.product_cross\[16\]:' $(COMBINER_PROOF)/bad/short.log

# mutant 21 of the command's draw (peak_search's pick never reset) changes no output of peak_search, and a
# patch that also leaves the window index unreset must be found different
.PHONY: pick-proof pick-proof-bad
pick-proof:
	mkdir -p $(CI_BUILD)/formal
	sh tests/formal/peak_search_equiv.sh tests/cases/peak_search_pick_unreset.patch $(CI_BUILD)/formal/pick_unreset \
	  | tee $(CI_BUILD)/formal/pick_unreset.log
	tail -1 $(CI_BUILD)/formal/pick_unreset.log | grep -qx 'EQUIV PASS'

pick-proof-bad:
	mkdir -p $(CI_BUILD)/formal
	if sh tests/formal/peak_search_equiv.sh tests/cases/peak_search_window_unreset.patch $(CI_BUILD)/formal/window_unreset \
	  > $(CI_BUILD)/formal/window_unreset.log; then exit 1; fi
	tail -1 $(CI_BUILD)/formal/window_unreset.log | grep -qx 'EQUIV FAIL'

# the gated RTL against the RTL of release 1.0.1, with every clock gate taken as a load enable, in at most
# GATING_LIMIT seconds
GATING_LIMIT ?= 300
GATING_RUN := python3 tests/equiv/gating_equiv.py --limit $(GATING_LIMIT)

.PHONY: gating-equiv gating-equiv-bad
gating-equiv:
	mkdir -p $(CI_BUILD)/gating
	$(GATING_RUN) --out $(CI_BUILD)/gating/gated | tee $(CI_BUILD)/gating/gated.log
	tail -1 $(CI_BUILD)/gating/gated.log | grep -qx 'GATING EQUIV PASS'

# the divider's quotient behind a gate that leaves out its clear, and only the quotient may differ
gating-equiv-bad:
	mkdir -p $(CI_BUILD)/gating
	if $(GATING_RUN) --patch tests/cases/gating_quotient_clear_ungated.patch --out $(CI_BUILD)/gating/bad \
	  > $(CI_BUILD)/gating/bad.log; then exit 1; fi
	tail -1 $(CI_BUILD)/gating/bad.log | grep -qx 'GATING EQUIV FAIL'
	grep -q '^different u_peak_search\.quotient\[' $(CI_BUILD)/gating/bad.log
	! grep '^different' $(CI_BUILD)/gating/bad.log | grep -v '^different u_peak_search\.quotient\['
