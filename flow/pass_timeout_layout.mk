# Pass time-out ECO layout on release 1.4's routed database

ECO_RELEASE ?= build/barometer
ECO_BUILD = $(ECO_DIR)/barometer
ECO_CHANGES = $(ECO_DIR)/changes.txt
ECO_COMMITTED_CHANGES = eco/pass_timeout.txt
ECO_SPLIT = eco/pass_timeout_split.txt
ECO_COUNT = u_test_scheduler.pass_cycles\[{}\]$$_DFFE_PN0P_
ECO_LOAD = core_fault$$_DFFE_PN0P_
ECO_LOG = set -o pipefail; mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_BUILD)/logs;

# The final-layout checks run on the ECO folder as on a build folder. Make
# takes its layout files as they are, so that it never reruns the release
# flow there.
ECO_LAYOUT_FILES = final.odb final.def final.v final.sdc final.gds final.spef synth.v 3_2_spares.odb
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_BUILD) CONFIG=$(ECO_CONFIG) $(foreach file,$(ECO_LAYOUT_FILES),-o $(ECO_BUILD)/$(file))
ECO_OWN_CHECKS = check-utilization check-spares check-skew check-holdshare check-scan check-ir-shift sim-reset sim-scan check-views check-pg antenna-strict

.PHONY: eco-checks eco-term eco-changes eco-layout eco-signoff eco-views eco-views-commit eco-own-checks eco-production-march eco-replay-compare eco-power-corners eco-picture

eco-term: $(ECO_DIR)/term.v
eco-changes: $(ECO_CHANGES)
eco-layout: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef $(ECO_BUILD)/synth.v $(ECO_BUILD)/3_2_spares.odb

# Map the time-out term onto the cell kinds of a spare cluster
$(ECO_DIR)/term.v: $(ECO_DIR)/design.json $(call source,flow/eco_term.tcl flow/eco_join.sv)
	$(ECO_LOG) ECO_DIR=$(ECO_DIR) ECO_SOURCES=$(ECO_SOURCES) yosys -q -l $(ECO_DIR)/logs/term.log -c flow/eco_term.tcl
	cat $(ECO_DIR)/reports/term_cells.txt

# Place the term on spares and write the change list
# The committed copy must equal the list written here, so that a change of
# the release database or of the term shows in review. The register split,
# which the term's synthesis does not give, is added from its own list.
$(ECO_CHANGES): $(ECO_DIR)/term.v $(ECO_RELEASE)/final.odb $(call source,scripts/eco_changes.py $(ECO_COMMITTED_CHANGES) $(ECO_SPLIT))
	$(ECO_LOG) $(OPENROAD_PYTHON) scripts/eco_changes.py $(ECO_RELEASE)/final.odb $(ECO_DIR)/term.v \
	  --count '$(ECO_COUNT)' --load '$(ECO_LOAD)' --output $@.new 2>&1 | tee $(ECO_DIR)/logs/changes.log
	diff $(ECO_COMMITTED_CHANGES) $@.new || { echo "eco: $(ECO_COMMITTED_CHANGES) differs from the list written now"; exit 1; }
	cat $@.new $(ECO_SPLIT) > $@
	rm $@.new

# Apply the change list with the metal-only stage
$(eval $(call metal_eco_rules,$(ECO_BUILD),$(ECO_CHANGES),$(ECO_RELEASE)/final.odb))

# Extract the ECO layout and write its abstract as the final stage does
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb $(call source,flow/rc.tcl flow/eco_extract.tcl $(SDC_FILES))
	$(ECO_LOG) INPUT_DB=$< BUILD_DIR=$(ECO_BUILD) FUNC_SDC=$(FUNC_SDC) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_extract.log

# Take the patched synthesis and the spare stage's database into the folder
$(ECO_BUILD)/synth.v: $(ECO_DIR)/synth.v
	mkdir -p $(ECO_BUILD)
	cp $< $@

$(ECO_BUILD)/3_2_spares.odb: $(ECO_RELEASE)/3_2_spares.odb
	mkdir -p $(ECO_BUILD)
	cp $< $@

# Judge the ECO against the release database
eco-signoff: eco-layout
	signoff run $(ECO_CONFIG) -D layout=$(ECO_BUILD)/final -D start=$(ECO_BUILD)/start.odb -j $(JOBS) --out build/signoff/pass_timeout

# Write the ECO's hand-off views and hold them to flat timing
eco-views: eco-layout
	$(ECO_MAKE) views check-views

eco-views-commit: eco-layout
	$(ECO_MAKE) views-commit

# Run the final-layout checks on the ECO layout
eco-own-checks: eco-layout
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_MAKE) $$check || { echo "eco-own-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

eco-production-march: eco-layout
	$(ECO_MAKE) -j 3 production-march

eco-power-corners: eco-layout
	$(ECO_MAKE) power-corners

# Replay the patched bench on the patched RTL and on both ECO netlists
eco-replay-compare: eco-layout
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DIR)/design.json) && \
	$(ECO_MAKE) replay-compare REPLAY_DIR=$(ECO_DIR)/replay REPLAY_RTL="$$files" REPLAY_BENCH=$(ECO_SOURCES)/tb/barometer_tb.sv

# Draw the ECO layout with its used spares marked
eco-picture: eco-layout
	$(OPENROAD_PYTHON) flow/picture.py $(ECO_BUILD)/final.odb runs/barometer_pass_timeout.png 3

# Sign off the ECO and run its own checks, the production test and the mask list
eco-checks: eco-layout
	status=0; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-production-march || status=1; \
	$(MAKE) check-masks || status=1; \
	exit $$status
