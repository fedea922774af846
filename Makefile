# Barometer-OST build

SHELL := /bin/bash
CONFIG := signoff/barometer.toml
JOBS ?= 8

# Stamp each source by its content
# Stages depend on these stamps rather than on the sources, so that a new
# checkout over a kept build folder redoes only what changed. The stamps are
# renewed as the makefiles are read, which keeps make -n true. A first stamp
# is dated at the epoch, which trusts a build that was already there, and a
# missing source is passed on as it is, so that make stops on it.
STAMPS := build/stamps

define stamp_command
stamp=$(STAMPS)/$(1).sha256; sum=$$(sha256sum < $(1) 2>/dev/null) || { echo $(1); exit 0; }; \
mkdir -p $$(dirname $$stamp); \
if [ ! -f $$stamp ]; then echo "$$sum" > $$stamp; touch -d @0 $$stamp; \
elif [ "$$(cat $$stamp)" != "$$sum" ]; then echo "$$sum" > $$stamp; fi; echo $$stamp
endef

source = $(foreach file,$(1),$(shell $(call stamp_command,$(file))))

.PHONY: all test test-model bench unit early signoff own-checks formal trial-top trial-top-drc clean

all: place

# Run the fast checks that CI runs on every landing
test: test-model
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/test

# Test the reference model
test-model:
	python3 -m pytest -q tests/model

# Run the bench alone
bench:
	signoff run $(CONFIG) --only design,bench -j $(JOBS) --out build/signoff/bench

# Run the unit benches
unit:
	$(MAKE) -C tests/unit/infra
	$(MAKE) -C tests/unit/test_core
	$(MAKE) -C tests/unit/caches run

# Prove the surviving mutants equal to the design under its own conditions
formal:
	$(MAKE) -C tests/formal run

# Route the committed abstract in a trial top, and show its check failing on a
# moved pin and on a cut net
trial-top:
	$(MAKE) -C tests/integration run check-fault BUILD=$(CURDIR)/build/trial_top

# Run the kit's DRC on windows of the trial top across the block's edges
trial-top-drc: trial-top build/barometer/views/barometer.gds
	$(MAKE) -C tests/integration drc drc-fault BUILD=$(CURDIR)/build/trial_top

# Judge constraints on the placed database
early: build/barometer/3_place.odb
	signoff run $(CONFIG) --early build/barometer/3_place.odb -j $(JOBS) --out build/signoff/early

# Rebuild to GDS and run every sign-off check, the project's own checks and
# the production test of the final netlist, then the same for release 1.5's
# layout of the patched sources
# The own checks run even when the sign-off command reports misses, and the
# target fails if either part fails.
signoff: gds views
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) --out build/signoff/barometer || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) -j 3 production-march || status=1; \
	$(MAKE) patched-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	for check in check-utilization check-spares check-skew check-holdshare check-scan check-ir-shift sim-reset sim-scan check-views check-pg check-eco-scope antenna-strict; do \
	  $(MAKE) $$check || { echo "own-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

include model/model.mk
include flow/flow.mk
include flow/backend.mk
include flow/spares.mk
include flow/metal_eco.mk
include flow/patched.mk
include tests/gate/replay.mk
include flow/production.mk
include flow/reset_edge.mk

clean:
	rm -rf build/barometer build/signoff
