FLOW_BUILD ?= build/flow
CENSUS_SIGNOFF ?= build/signoff/full
CENSUS_DB ?= $(FLOW_BUILD)/final.odb
CENSUS_SOURCE ?= .
CENSUS_BUILD ?= build/census
CENSUS_OPENROAD := openroad -no_init -no_splash -exit -threads 1

.PHONY: power-census

# power by group, unit and clock level, as sign-off computes power_mw on the same database
# the database is not a prerequisite, so that the census never starts a flow stage, and it must be the one
# that sign-off judged, or the figures would not be sign-off's
# CENSUS_SOURCE holds the design.json and RTL that built the database, which name each register's unit
power-census:
	mkdir -p $(CENSUS_BUILD)
	cmp $(CENSUS_DB) $(CENSUS_SIGNOFF)/layout/final.odb
	for corner in typ slow; do \
	  CENSUS_SIGNOFF=$(CENSUS_SIGNOFF) CENSUS_DB=$(CENSUS_DB) CENSUS_SOURCE=$(CENSUS_SOURCE) CENSUS_OUT=$(CENSUS_BUILD) \
	    CENSUS_CORNER=$$corner $(CENSUS_OPENROAD) flow/power_census.tcl > $(CENSUS_BUILD)/census_$$corner.log 2>&1 \
	    || { tail -20 $(CENSUS_BUILD)/census_$$corner.log; exit 1; }; \
	done
	set -o pipefail; python3 flow/power_census.py $(CENSUS_BUILD) --signoff $(CENSUS_SIGNOFF) --source $(CENSUS_SOURCE) \
	  | tee $(CENSUS_BUILD)/census.log
