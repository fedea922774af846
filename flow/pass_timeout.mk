# Pass time-out ECO on release 1.4

ECO_DIR ?= build/pass_timeout
ECO_SOURCES = $(ECO_DIR)/src
ECO_PATCH ?= eco/pass_timeout.patch
ECO_CONFIG = signoff/pass_timeout.toml
ECO_FROZEN = $(wildcard rtl/*.sv tb/*.sv model/*.py tests/model/*.py tests/cases/slice_signatures.hex tests/unit/test_core/*)

.PHONY: eco-sources eco-test eco-bench eco-unit eco-ci eco-synth

eco-sources: $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/synth.v

# Copy the frozen sources and apply the patch
# patch runs without fuzz, so a patch that no longer applies stops the build. The
# old design description goes first, so that sign-off never reads a half-patched copy.
$(ECO_DIR)/design.json: $(call source,$(ECO_PATCH) design.json scripts/eco_design.py $(ECO_FROZEN))
	rm -rf $(ECO_SOURCES) $@ && mkdir -p $(ECO_SOURCES)
	cp --parents $(ECO_FROZEN) $(ECO_SOURCES)/
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_PATCH)
	python3 scripts/eco_design.py design.json $(ECO_SOURCES) > $@.tmp && mv $@.tmp $@

# Run the fast checks on the patched copy
eco-test: eco-sources
	cd $(ECO_SOURCES) && python3 -m pytest -q tests/model
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/pass_timeout_test

# Run the patched scheduler unit bench
eco-unit: eco-sources
	$(MAKE) -C $(ECO_SOURCES)/tests/unit/test_core run-scheduler BUILD=$(abspath $(ECO_DIR))/unit

# Run the ECO's checks that CI runs on every landing
eco-ci: eco-test eco-unit

# Run the patched bench alone
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only design,bench -j $(JOBS) --out build/signoff/pass_timeout_bench

# Synthesize the patched RTL
# Sign-off compares the ECO layout with this netlist.
$(ECO_DIR)/synth.v: $(ECO_DIR)/design.json $(call source,flow/synth.tcl)
	set -o pipefail; mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports; \
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<) && \
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$$files" yosys -q -l $(ECO_DIR)/logs/1_synth.log -c flow/synth.tcl
