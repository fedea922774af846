# Release 1.5: the frozen sources with their patches, laid out anew

PATCHED_DIR ?= build/barometer_1v5
PATCHED_SOURCES = $(PATCHED_DIR)/src
PATCHED_BUILD = $(PATCHED_DIR)/barometer
PATCHED_CONFIG = signoff/barometer_1v5.toml
PATCHES = eco/pass_timeout.patch eco/reset_crossings.patch eco/snapshot_offer.patch
PATCHED_FROZEN = $(wildcard rtl/*.sv tb/*.sv model/*.py tests/model/*.py tests/cases/slice_signatures.hex $(foreach unit,test_core infra caches,tests/unit/$(unit)/Makefile tests/unit/$(unit)/*.sv tests/unit/$(unit)/*.vlt))
PATCHED_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PATCHED_DIR)/design.json

# The final-layout targets run on the patched build folder with its own
# configuration and RTL
PATCHED_MAKE = $(MAKE) BUILD_DIR=$(PATCHED_BUILD) CONFIG=$(PATCHED_CONFIG) RTL_FILES="$$($(PATCHED_FILES))" ROUTE_SETTINGS=flow/route_patched.tcl MEND_LIST=eco/mend_1v5.txt
PATCHED_OWN_CHECKS = check-utilization check-spares check-skew check-holdshare check-scan check-ir-shift sim-reset sim-scan check-views check-pg check-eco-scope antenna-strict

.PHONY: patched-sources patched-test patched-bench patched-unit patched-ci patched-place patched-check-floorplan patched-early patched-layout \
  patched-signoff patched-own-checks patched-production-march patched-replay-compare patched-power-corners \
  patched-views-commit patched-picture patched-checks patched-resolution-time patched-reset-edge patched-trial-top

patched-sources: $(PATCHED_DIR)/design.json

# Copy the frozen sources and apply the patches in order
# patch runs without fuzz, so a patch that no longer applies stops the build.
# The old design description goes first, so that sign-off never reads a
# half-patched copy.
$(PATCHED_DIR)/design.json: $(call source,$(PATCHES) flow/patched.mk design.json scripts/eco_design.py $(PATCHED_FROZEN))
	rm -rf $(PATCHED_SOURCES) $@ && mkdir -p $(PATCHED_SOURCES)
	cp --parents $(PATCHED_FROZEN) $(PATCHED_SOURCES)/
	for file in $(PATCHES); do \
	  echo "patched-sources: $$file"; \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(PATCHED_SOURCES) < $$file || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(PATCHED_SOURCES) > $@.tmp && mv $@.tmp $@

# Run the fast checks on the patched copy
patched-test: patched-sources
	cd $(PATCHED_SOURCES) && python3 -m pytest -q tests/model
	signoff run $(PATCHED_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/barometer_1v5_test

patched-bench: patched-sources
	signoff run $(PATCHED_CONFIG) --only design,bench -j $(JOBS) --out build/signoff/barometer_1v5_bench

# Run the unit benches on the patched copy
patched-unit: patched-sources
	$(MAKE) -C $(PATCHED_SOURCES)/tests/unit/infra BUILD=$(abspath $(PATCHED_DIR))/unit/infra
	$(MAKE) -C $(PATCHED_SOURCES)/tests/unit/test_core run-scheduler BUILD=$(abspath $(PATCHED_DIR))/unit
	$(MAKE) -C $(PATCHED_SOURCES)/tests/unit/caches run BUILD_DIR=$(abspath $(PATCHED_DIR))/unit/caches

# Run the patched design's checks that CI runs on every landing
patched-ci: patched-test patched-unit

# Run the flow on the patched copy
patched-place: patched-sources
	$(PATCHED_MAKE) place

patched-check-floorplan: patched-place
	$(PATCHED_MAKE) check-floorplan

patched-early: patched-place
	signoff run $(PATCHED_CONFIG) --early $(PATCHED_BUILD)/3_place.odb -j $(JOBS) --out build/signoff/barometer_1v5_early

patched-layout: patched-sources
	$(PATCHED_MAKE) gds views

# Sign off the patched layout
patched-signoff: patched-layout
	signoff run $(PATCHED_CONFIG) -j $(JOBS) --out build/signoff/barometer_1v5

patched-own-checks: patched-layout
	status=0; \
	for check in $(PATCHED_OWN_CHECKS); do \
	  $(PATCHED_MAKE) $$check || { echo "patched-own-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

patched-production-march: patched-layout
	$(PATCHED_MAKE) -j 3 production-march

patched-power-corners: patched-layout
	$(PATCHED_MAKE) power-corners POWER_NAME=power_1v5

# Sweep the resets across clock edges on the final netlist with cell delays
patched-reset-edge: patched-layout
	$(PATCHED_MAKE) reset-edge-slow reset-edge-fast

# Route the committed abstract in the trial top
patched-trial-top:
	$(MAKE) -C tests/integration run check-fault BUILD=$(CURDIR)/build/trial_top_1v5 ABSTRACT=views/barometer_1v5/barometer.lef

patched-views-commit: patched-layout
	$(PATCHED_MAKE) views-commit COMMITTED_DIR=views/barometer_1v5

# Replay the patched bench on the patched RTL and on both netlists
patched-replay-compare: patched-layout
	$(PATCHED_MAKE) replay-compare REPLAY_DIR=$(PATCHED_DIR)/replay REPLAY_RTL="$$($(PATCHED_FILES))" REPLAY_BENCH=$(PATCHED_SOURCES)/tb/barometer_tb.sv

# Report the time that the AHB master's one-flop sample of its reset latch
# (request_block, named bus_clear in the netlist) has to resolve, per corner
patched-resolution-time: patched-layout
	for corner in slow typ fast; do \
	  INPUT_DB=$(PATCHED_BUILD)/final.odb SPEF=$(PATCHED_BUILD)/views/barometer_$$corner.spef CORNER=$$corner \
	    FLOP='bus_clear$$_DFF_P_' $(OPENROAD) scripts/resolution_time.tcl 2>&1 | grep "resolution_time\|^Error" || exit 1; \
	done | tee $(PATCHED_BUILD)/reports/resolution_time.txt
	! grep -q "^Error" $(PATCHED_BUILD)/reports/resolution_time.txt
	[ $$(grep -c "^resolution_time: func" $(PATCHED_BUILD)/reports/resolution_time.txt) -eq 3 ]

patched-picture: patched-layout
	$(OPENROAD_PYTHON) flow/picture.py $(PATCHED_BUILD)/final.odb runs/barometer_1v5.png 3

# Sign off the patched layout, then run its own checks and the production test
patched-checks: patched-layout
	status=0; \
	$(MAKE) patched-signoff || status=1; \
	$(MAKE) patched-own-checks || status=1; \
	$(MAKE) patched-production-march || status=1; \
	$(MAKE) patched-resolution-time || status=1; \
	exit $$status
