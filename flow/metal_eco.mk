# Metal-only ECO trial

METAL_ECO_DIR ?= build/metal_eco
METAL_ECO_CHANGES ?= eco/metal_trial.txt
METAL_ECO_LOG = set -o pipefail; mkdir -p $(METAL_ECO_DIR)/logs $(METAL_ECO_DIR)/reports;
METAL_ECO = $(METAL_ECO_DIR)/final

.PHONY: metal-eco metal-eco-signoff metal-eco-fault

metal-eco: $(METAL_ECO).odb $(METAL_ECO).def $(METAL_ECO).v $(METAL_ECO).sdc $(METAL_ECO).gds

# Metal-only stage rules for a folder, a change list and a start database
# The trial and the pass time-out ECO both use them.
define metal_eco_rules
# Keep the release database as the frozen start
$(1)/start.odb: $(3)
	set -o pipefail; mkdir -p $(1)/logs $(1)/reports; cp $$< $$@

# Apply the change list and reroute the nets that it touches
# The stage writes the DEF, netlist and constraints beside the database, and
# the database last, so that a failed stage leaves no final.odb.
$(1)/final.odb: $(1)/start.odb $$(call source,$(2) flow/rc.tcl flow/metal_eco.tcl $$(SDC_FILES))
	set -o pipefail; mkdir -p $(1)/logs $(1)/reports; INPUT_DB=$$< CHANGES=$(2) OUTPUT_DB=$$@ REPORT_DIR=$(1)/reports FUNC_SDC=$$(FUNC_SDC) THREADS=$$(JOBS) \
	  $$(OPENROAD) flow/metal_eco.tcl 2>&1 | tee $(1)/logs/metal_eco.log

$(1)/final.def $(1)/final.v $(1)/final.sdc: $(1)/final.odb ;

# Stream the GDS
$(1)/final.gds: $(1)/final.def $$(call source,scripts/stream_gds.py)
	set -o pipefail; mkdir -p $(1)/logs; $$(PYTHON_EXE) scripts/stream_gds.py $$< $$@ --macros $$(MACROS) 2>&1 | tee $(1)/logs/gds.log
endef

$(eval $(call metal_eco_rules,$(METAL_ECO_DIR),$(METAL_ECO_CHANGES),$(BUILD_DIR)/final.odb))

# Judge the trial against its start
metal-eco-signoff: metal-eco
	signoff run signoff/metal_eco.toml -D layout=$(METAL_ECO) -D start=$(METAL_ECO_DIR)/start.odb -j $(JOBS) --out build/signoff/metal_eco

# Show the stage refusing an edit that resizes a cell
metal-eco-fault: $(call source,$(METAL_ECO_CHANGES) flow/metal_eco.tcl)
	$(METAL_ECO_LOG) mkdir -p $(METAL_ECO_DIR)/faults; \
	{ cat $(METAL_ECO_CHANGES); echo "resize spare_0_buf sg13g2_buf_8"; } > $(METAL_ECO_DIR)/faults/cell_edit.txt
	$(METAL_ECO_LOG) ! INPUT_DB=$(BUILD_DIR)/final.odb CHANGES=$(METAL_ECO_DIR)/faults/cell_edit.txt OUTPUT_DB=$(METAL_ECO_DIR)/faults/cell_edit.odb \
	  REPORT_DIR=$(METAL_ECO_DIR)/faults FUNC_SDC=$(FUNC_SDC) THREADS=$(JOBS) $(OPENROAD) flow/metal_eco.tcl 2>&1 | tee $(METAL_ECO_DIR)/logs/metal_eco_fault.log
	grep -q "'resize' is not a metal-only edit" $(METAL_ECO_DIR)/logs/metal_eco_fault.log
	test ! -e $(METAL_ECO_DIR)/faults/cell_edit.odb
