# Barometer back-end stages

FUNC_SDC := constraints/barometer_func.sdc
SHIFT_SDC := constraints/barometer_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/barometer_ports.sdc
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PYTHON_EXE ?= python3
SIM_DIR = $(BUILD_DIR)/sim
REPORTS = $(BUILD_DIR)/reports
BACKEND = FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) REPORT_DIR=$(REPORTS) BUILD_DIR=$(BUILD_DIR)

# A design's own routing settings, read by every routing step
ROUTE_SETTINGS ?=

# Worst setup slack at global route that still goes on to detailed routing
GLOBAL_WNS_LIMIT ?= -0.3

.PHONY: cts route diodes gds views views-commit check-views check-views-fault check-lef-fault check-pg check-pg-fault antenna-strict antenna-strict-fault check-eco-scope check-eco-scope-fault power-corners check-skew check-scan check-holdshare check-utilization check-ir-shift sim-reset sim-scan

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
diodes: $(BUILD_DIR)/5_6_diodes.odb
gds: $(BUILD_DIR)/final.gds

# Stitch the scan chains
$(BUILD_DIR)/3_5_scan.odb: $(BUILD_DIR)/3_place.odb $(call source,flow/scan_stitch.py)
	$(STAGE_LOG) $(OPENROAD_PYTHON) flow/scan_stitch.py $< $@ --report $(REPORTS)/scan_chains.txt 2>&1 | tee $(BUILD_DIR)/logs/3_5_scan.log

# Build the clock tree and repair func timing
$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/3_5_scan.odb $(call source,flow/rc.tcl flow/cts.tcl $(SDC_FILES))
	$(STAGE_LOG) $(BACKEND) MODE=func INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_1_cts.log

# Balance the ring branch and repair shift hold
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_1_cts.odb $(call source,flow/rc.tcl flow/cts.tcl $(SDC_FILES))
	$(STAGE_LOG) $(BACKEND) MODE=shift INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_2_shift.log

# Route globally and judge the run
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb $(call source,flow/rc.tcl flow/route.tcl $(ROUTE_SETTINGS))
	$(STAGE_LOG) $(BACKEND) ROUTE_SETTINGS=$(ROUTE_SETTINGS) STEP=global GLOBAL_WNS_LIMIT=$(GLOBAL_WNS_LIMIT) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_1_grt.log

# Repair shift hold on global routes
$(BUILD_DIR)/5_2_shift.odb: $(BUILD_DIR)/5_1_grt.odb $(call source,flow/rc.tcl flow/route.tcl $(ROUTE_SETTINGS))
	$(STAGE_LOG) $(BACKEND) ROUTE_SETTINGS=$(ROUTE_SETTINGS) STEP=shift INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_2_shift.log

# Place the decap cells ahead of detailed routing
$(BUILD_DIR)/5_3_decap.odb: $(BUILD_DIR)/5_2_shift.odb $(call source,flow/decap.tcl flow/decap_cells.tcl)
	$(STAGE_LOG) INPUT_DB=$< OUTPUT_DB=$@ REPORT_DIR=$(REPORTS) $(OPENROAD) flow/decap.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_3_decap.log

# Route in detail
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_3_decap.odb $(call source,flow/rc.tcl flow/route.tcl flow/patch.tcl $(ROUTE_SETTINGS))
	$(STAGE_LOG) $(BACKEND) ROUTE_SETTINGS=$(ROUTE_SETTINGS) STEP=detailed INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_3_route.log

# Extract the routed layout as sign-off does
# The timing ECO reads these parasitics, since the flow's own extraction
# came out 0.5 ns more optimistic than sign-off's at the slow corner.
define extract_for_eco
	$(STAGE_LOG) signoff run $(CONFIG) --only parasitics -D layout=$(BUILD_DIR)/$(1) -j $(JOBS) --out $(BUILD_DIR)/eco$(2)_parasitics 2>&1 | tee $(BUILD_DIR)/logs/5_4_parasitics_$(2).log
	touch $(BUILD_DIR)/eco$(2)_parasitics/done
endef

# Repair the routed layout against those parasitics, in four rounds
# Each round starts from the previous one's routes, whose rerouted nets
# came out a little longer than their estimates. Rounds 1 and 2 repair setup
# to 0.05 ns and leave the nets over a limit to rounds 3 and 4, which buffer them
# and repair setup to 0.2 ns. With buffering and 0.2 ns in round 1 as well,
# round 2 stopped in repair_timing (RSZ-0074, a global route that the
# resizer could not walk on a net that round 1 had rerouted).
define eco_round
	$(STAGE_LOG) $(BACKEND) ECO_MEND=$(3) ECO_SETUP_MARGIN=$(4) SPEF_DIR=$(BUILD_DIR)/eco$(2)_parasitics/parasitics INPUT_DB=$(BUILD_DIR)/$(1).odb OUTPUT_DB=$(BUILD_DIR)/5_eco$(2).odb $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_5_eco_$(2).log
endef

$(BUILD_DIR)/eco1_parasitics/done: $(BUILD_DIR)/5_route.odb $(call source,$(SDC_FILES))
	$(call extract_for_eco,5_route,1)

$(BUILD_DIR)/5_eco1.odb: $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/eco1_parasitics/done $(call source,flow/rc.tcl flow/eco.tcl flow/patch.tcl)
	$(call eco_round,5_route,1,0,0.05)

$(BUILD_DIR)/eco2_parasitics/done: $(BUILD_DIR)/5_eco1.odb $(call source,$(SDC_FILES))
	$(call extract_for_eco,5_eco1,2)

$(BUILD_DIR)/5_eco2.odb: $(BUILD_DIR)/5_eco1.odb $(BUILD_DIR)/eco2_parasitics/done $(call source,flow/rc.tcl flow/eco.tcl flow/patch.tcl)
	$(call eco_round,5_eco1,2,0,0.05)

$(BUILD_DIR)/eco3_parasitics/done: $(BUILD_DIR)/5_eco2.odb $(call source,$(SDC_FILES))
	$(call extract_for_eco,5_eco2,3)

$(BUILD_DIR)/5_eco3.odb: $(BUILD_DIR)/5_eco2.odb $(BUILD_DIR)/eco3_parasitics/done $(call source,flow/rc.tcl flow/eco.tcl flow/patch.tcl)
	$(call eco_round,5_eco2,3,1,0.2)

# Repeat round 3 on its own extraction
# Round 3 repairs on round 2's extraction, and its reroutes left a macro
# output at its 64 fF limit and a port path into a macro 2 ps short of hold
# at sign-off (run 36). Round 4 sees what round 3's routes did.
$(BUILD_DIR)/eco4_parasitics/done: $(BUILD_DIR)/5_eco3.odb $(call source,$(SDC_FILES))
	$(call extract_for_eco,5_eco3,4)

$(BUILD_DIR)/5_eco4.odb: $(BUILD_DIR)/5_eco3.odb $(BUILD_DIR)/eco4_parasitics/done $(call source,flow/rc.tcl flow/eco.tcl flow/patch.tcl)
	$(call eco_round,5_eco3,4,1,0.2)

# Buffer the macro outputs near their capacitance limit, and upsize slow drivers
# The flow's timer reads a macro output's load up to 0.01 fF under the
# sign-off command's, and repair_design cannot rebuffer a routed macro
# output (RSZ-0075), so every macro output net above 90% of its limit on
# the sign-off extraction gets a buffer beside the macro (run 36). The same
# extraction shows the paths that the fourth round's estimates read too fast,
# and their slowest drive-1 gates step up (run 38).
$(BUILD_DIR)/eco5_parasitics/done: $(BUILD_DIR)/5_eco4.odb $(call source,$(SDC_FILES))
	$(call extract_for_eco,5_eco4,5)

$(BUILD_DIR)/5_eco5.odb: $(BUILD_DIR)/5_eco4.odb $(BUILD_DIR)/eco5_parasitics/done $(call source,flow/rc.tcl flow/macro_loads.tcl flow/patch.tcl $(SDC_FILES))
	$(STAGE_LOG) FUNC_SDC=$(FUNC_SDC) SPEF=$(BUILD_DIR)/eco5_parasitics/parasitics/slow_1p08V_125C.spef INPUT_DB=$< OUTPUT_DB=$@ REPORT_DIR=$(REPORTS) $(OPENROAD) flow/macro_loads.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_5_eco_5.log

# Read the routed layout strictly for antennas
# A gate counts as protected at a metal level only once a diffusion joins
# its net by that level. The kit's deck takes protection from the whole
# stack and passes a few gates that this reading flags.
DIODES = $(BUILD_DIR)/diodes
KIT_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
KIT_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

$(DIODES)/5_eco5.def: $(BUILD_DIR)/5_eco5.odb $(call source,flow/routed_def.tcl)
	$(STAGE_LOG) mkdir -p $(DIODES); INPUT_DB=$< OUTPUT=$@ $(OPENROAD) flow/routed_def.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_6_def.log

$(DIODES)/5_eco5.gds: $(DIODES)/5_eco5.def $(call source,scripts/stream_gds.py)
	$(STAGE_LOG) $(PYTHON_EXE) scripts/stream_gds.py $< $@ --macros $(MACROS) 2>&1 | tee $(BUILD_DIR)/logs/5_6_gds.log

$(DIODES)/gates.json: $(DIODES)/5_eco5.gds $(call source,flow/antenna_strict.sh scripts/antenna_strict.py)
	$(STAGE_LOG) flow/antenna_strict.sh $< barometer $(DIODES)/antenna_strict --record $@ 2>&1 | tee $(BUILD_DIR)/logs/5_6_antenna_strict.log

# Trace each flagged gate to its sink pin
$(DIODES)/sinks.txt: $(DIODES)/gates.json $(DIODES)/5_eco5.def $(call source,scripts/antenna_sinks.py scripts/trace_macro_gate.py)
	$(STAGE_LOG) $(PYTHON_EXE) scripts/antenna_sinks.py $< $(DIODES)/5_eco5.def $@ --lef $(KIT_LEFS) --gds $(KIT_GDS) 2>&1 | tee $(BUILD_DIR)/logs/5_6_sinks.log

# Place a diode at each sink pin and reroute its net
$(BUILD_DIR)/5_6_diodes.odb: $(BUILD_DIR)/5_eco5.odb $(DIODES)/sinks.txt $(call source,flow/rc.tcl flow/diodes.tcl flow/patch.tcl)
	$(STAGE_LOG) INPUT_DB=$< SINKS=$(DIODES)/sinks.txt OUTPUT_DB=$@ REPORT_DIR=$(REPORTS) $(OPENROAD) flow/diodes.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_6_diodes.log

# Resize the cells of a design's own change list, the last timing ECO
# Without a list the final stage reads the diode stage's database.
MEND_LIST ?=
FINAL_INPUT = $(if $(MEND_LIST),5_7_mend,5_6_diodes)

$(BUILD_DIR)/5_7_mend.odb: $(BUILD_DIR)/5_6_diodes.odb $(call source,$(MEND_LIST) flow/rc.tcl flow/mend.tcl flow/patch.tcl)
	$(STAGE_LOG) INPUT_DB=$< MEND_LIST=$(MEND_LIST) OUTPUT_DB=$@ REPORT_DIR=$(REPORTS) $(OPENROAD) flow/mend.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_7_mend.log

# Write the final database, netlist, parasitics and abstract
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(FINAL_INPUT).odb $(call source,flow/rc.tcl flow/finish.tcl $(SDC_FILES))
	$(STAGE_LOG) $(BACKEND) STEP=final CORNER=slow INPUT_DB=$< $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_final.log

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.sdc $(BUILD_DIR)/final.spef $(BUILD_DIR)/barometer.lef: $(BUILD_DIR)/final.odb ;

# Stream the GDS
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(call source,scripts/stream_gds.py)
	$(STAGE_LOG) $(PYTHON_EXE) scripts/stream_gds.py $< $@ --macros $(MACROS) 2>&1 | tee $(BUILD_DIR)/logs/6_gds.log

# Hand-off views, all in one folder
VIEWS = $(BUILD_DIR)/views
VIEW_PARASITICS = $(BUILD_DIR)/views_parasitics
VIEW_LOG = set -o pipefail; mkdir -p $(VIEWS)/logs;
VIEW_STEP = VIEWS_DIR=$(VIEWS) INPUT_DB=$(BUILD_DIR)/final.odb
CORNERS := slow typ fast
MODES := func shift
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
TIMING_VIEWS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS)/barometer_$(mode)_$(corner).lib))
COMMITTED_VIEWS = $(VIEWS)/barometer.lef $(TIMING_VIEWS)

views: $(VIEWS)/barometer.gds $(VIEWS)/barometer.lef $(VIEWS)/barometer.v $(VIEWS)/barometer_pg.v \
  $(foreach corner,$(CORNERS),$(VIEWS)/barometer_$(corner).spef) $(TIMING_VIEWS) \
  $(VIEWS)/barometer_func.sdc $(VIEWS)/barometer_shift.sdc

# Extract the layout as sign-off does
$(VIEW_PARASITICS)/done: $(BUILD_DIR)/final.odb $(call source,$(SDC_FILES))
	$(VIEW_LOG) signoff run $(CONFIG) --only parasitics -D layout=$(BUILD_DIR)/final -j $(JOBS) --out $(VIEW_PARASITICS) 2>&1 | tee $(VIEWS)/logs/parasitics.log
	touch $@

$(VIEWS)/barometer_%.spef: $(VIEW_PARASITICS)/done
	cp $(VIEW_PARASITICS)/parasitics/$(SIGNOFF_CORNER_$*).spef $@

# Copy the layout, netlist and functional constraints
$(VIEWS)/barometer.gds: $(BUILD_DIR)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/barometer.v: $(BUILD_DIR)/final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/barometer_func.sdc: $(BUILD_DIR)/final.sdc
	mkdir -p $(VIEWS)
	cp $< $@

# Write the netlist with supplies, the shift constraints and the abstract
$(VIEWS)/barometer_pg.v: $(BUILD_DIR)/final.odb $(call source,flow/rc.tcl flow/views.tcl)
	$(VIEW_LOG) $(VIEW_STEP) STEP=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/netlist.log

$(VIEWS)/barometer_shift.sdc: $(BUILD_DIR)/final.odb $(call source,$(SDC_FILES) flow/views.tcl)
	$(VIEW_LOG) $(VIEW_STEP) STEP=sdc MODE=shift SDC=$(SHIFT_SDC) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/sdc_shift.log

$(VIEWS)/barometer.lef: $(BUILD_DIR)/final.odb $(call source,flow/rc.tcl flow/views.tcl flow/lef_antenna.py)
	$(VIEW_LOG) $(VIEW_STEP) STEP=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log
	$(VIEW_LOG) $(OPENROAD_PYTHON) flow/lef_antenna.py $(BUILD_DIR)/final.odb $@ 2>&1 | tee $(VIEWS)/logs/lef_antenna.log || { rm -f $@; exit 1; }

# Write a timing view for each mode and corner
$(VIEWS)/barometer_func_%.lib: $(BUILD_DIR)/final.odb $(VIEWS)/barometer_%.spef $(VIEWS)/barometer_func.sdc $(call source,flow/rc.tcl flow/views.tcl)
	$(VIEW_LOG) $(VIEW_STEP) STEP=lib MODE=func CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/lib_func_$*.log

$(VIEWS)/barometer_shift_%.lib: $(BUILD_DIR)/final.odb $(VIEWS)/barometer_%.spef $(VIEWS)/barometer_shift.sdc $(call source,flow/rc.tcl flow/views.tcl)
	$(VIEW_LOG) $(VIEW_STEP) STEP=lib MODE=shift CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/lib_shift_$*.log

# Copy the abstract and the timing views into the repository
COMMITTED_DIR ?= views

views-commit: $(COMMITTED_VIEWS)
	mkdir -p $(COMMITTED_DIR)
	cp $^ $(COMMITTED_DIR)/

# Check the abstract and compare the timing views with flat timing
check-views: views
	$(VIEW_LOG) python3 scripts/check_lef.py $(VIEWS)/barometer.lef --config $(CONFIG) 2>&1 | tee $(VIEWS)/logs/check_lef.log
	$(VIEW_LOG) python3 scripts/check_views.py $(VIEWS) 2>&1 | tee $(VIEWS)/logs/check_views.log

# Show the comparison failing on a view with one arc moved
check-views-fault: $(VIEWS)/barometer_func_slow.lib tests/faults/views_damaged_arc.py
	mkdir -p $(VIEWS)/faults
	python3 tests/faults/views_damaged_arc.py $< $(VIEWS)/faults/barometer_func_slow.lib
	$(VIEW_LOG) ! python3 scripts/check_views.py $(VIEWS) --modes func --corners slow --view $(VIEWS)/faults/barometer_func_slow.lib 2>&1 | tee $(VIEWS)/logs/check_views_fault.log
	grep -q "FAIL func slow: core_d_rdata\[0\] output rise" $(VIEWS)/logs/check_views_fault.log

# Show the abstract check failing on the release 1.0 abstract, which has no antenna figures
check-lef-fault: tests/cases/barometer_release_1v0.lef scripts/check_lef.py
	$(VIEW_LOG) ! python3 scripts/check_lef.py $< --config $(CONFIG) 2>&1 | tee $(VIEWS)/logs/check_lef_fault.log
	grep -q "FAIL input pin core_rf0_rb\[4\] has no ANTENNAGATEAREA" $(VIEWS)/logs/check_lef_fault.log
	grep -q "FAIL output pin ahb_haddr\[0\] has no ANTENNADIFFAREA" $(VIEWS)/logs/check_lef_fault.log
	grep -q "FAIL signal pin ahb_haddr\[0\] has no ANTENNAPARTIALMETALAREA" $(VIEWS)/logs/check_lef_fault.log

# Hold the netlist with supply pins to the netlist that LVS reads
PG_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

check-pg: $(VIEWS)/barometer_pg.v $(VIEWS)/barometer.v
	$(VIEW_LOG) python3 scripts/check_pg_netlist.py $^ --lef $(PG_LEFS) 2>&1 | tee $(VIEWS)/logs/check_pg.log

# Show the check failing on a rail swapped, a supply pin left open and a signal moved
check-pg-fault: $(VIEWS)/barometer_pg.v $(VIEWS)/barometer.v tests/faults/pg_netlist_faults.py
	mkdir -p $(VIEWS)/faults
	$(VIEW_LOG) for fault in rail unpowered signal; do \
	  python3 tests/faults/pg_netlist_faults.py $$fault $< $(VIEWS)/faults/barometer_pg_$$fault.v || exit 1; \
	  ! python3 scripts/check_pg_netlist.py $(VIEWS)/faults/barometer_pg_$$fault.v $(VIEWS)/barometer.v --lef $(PG_LEFS) || exit 1; \
	done 2>&1 | tee $(VIEWS)/logs/check_pg_fault.log
	grep -q "FAIL u_dcache_data0.u_macro: supply pin VDDARRAY! on VSS, expected VDD" $(VIEWS)/logs/check_pg_fault.log
	grep -q "supply pin VDD unconnected" $(VIEWS)/logs/check_pg_fault.log
	grep -q "signal connections differ" $(VIEWS)/logs/check_pg_fault.log

# Read the final GDS strictly for antennas (about 19 minutes at 8 threads)
antenna-strict: $(BUILD_DIR)/final.gds flow/antenna_strict.sh scripts/antenna_strict.py
	$(STAGE_LOG) flow/antenna_strict.sh $< barometer $(REPORTS)/antenna_strict 2>&1 | tee $(BUILD_DIR)/logs/antenna_strict.log

# Hold the diode and resize stages to their scope
check-eco-scope: $(DIODES)/5_eco5.def $(BUILD_DIR)/final.def scripts/check_eco_scope.py $(MEND_LIST)
	$(STAGE_LOG) python3 scripts/check_eco_scope.py $(DIODES)/5_eco5.def $(BUILD_DIR)/final.def $(if $(MEND_LIST),--resized $(MEND_LIST)) 2>&1 | tee $(BUILD_DIR)/logs/check_eco_scope.log

# Show the scope check failing on a final DEF with one cell moved, and on a
# change list that names another master than the layout took
check-eco-scope-fault: $(DIODES)/5_eco5.def $(BUILD_DIR)/final.def scripts/check_eco_scope.py $(MEND_LIST)
	mkdir -p $(BUILD_DIR)/faults
	awk '!done && $$1 == "-" && $$3 ~ /^sg13g2_(buf|inv)_/ {sub(/\( -?[0-9]+ /, "( 1000 "); done = 1} {print}' $(BUILD_DIR)/final.def > $(BUILD_DIR)/faults/moved_cell.def
	$(STAGE_LOG) ! python3 scripts/check_eco_scope.py $(DIODES)/5_eco5.def $(BUILD_DIR)/faults/moved_cell.def $(if $(MEND_LIST),--resized $(MEND_LIST)) 2>&1 | tee $(BUILD_DIR)/logs/check_eco_scope_fault.log
	grep -q "FAIL moved or changed cell" $(BUILD_DIR)/logs/check_eco_scope_fault.log
ifneq ($(MEND_LIST),)
	sed -E '/^[^#]/ s/[^ ]+$$/sg13g2_buf_16/' $(MEND_LIST) > $(BUILD_DIR)/faults/wrong_resize.txt
	$(STAGE_LOG) ! python3 scripts/check_eco_scope.py $(DIODES)/5_eco5.def $(BUILD_DIR)/final.def --resized $(BUILD_DIR)/faults/wrong_resize.txt 2>&1 | tee -a $(BUILD_DIR)/logs/check_eco_scope_fault.log
	grep -q "FAIL resized cell" $(BUILD_DIR)/logs/check_eco_scope_fault.log
endif

# Show the reading failing on the GDS of release 1.0, from that run's report
antenna-strict-fault: tests/cases/antenna_strict_release_1v0.lyrdb scripts/antenna_strict.py
	$(STAGE_LOG) ! python3 scripts/antenna_strict.py $< 2>&1 | tee $(BUILD_DIR)/logs/antenna_strict_fault.log
	grep -q "FAIL 10 gate polygons over the limit" $(BUILD_DIR)/logs/antenna_strict_fault.log

# Analyse power and drop at the slow and fast corners
# Func mode runs the sign-off command's power and ir checks at each corner,
# and shift mode runs the project's script on the sign-off extraction.
# POWER_NAME names the configurations signoff/analysis/$(POWER_NAME)_CORNER.toml
POWER_NAME ?= power
power-corners: $(BUILD_DIR)/final.odb $(foreach corner,$(CORNERS),$(VIEWS)/barometer_$(corner).spef)
	$(STAGE_LOG) for corner in slow fast; do \
	  signoff run signoff/analysis/$(POWER_NAME)_$$corner.toml --only power,ir -D layout=$(BUILD_DIR)/final -j $(JOBS) --out build/signoff/$(POWER_NAME)_$$corner || exit 1; \
	  python3 scripts/tap_currents.py build/signoff/$(POWER_NAME)_$$corner/ir || exit 1; \
	done 2>&1 | tee $(BUILD_DIR)/logs/power_corners.log
	$(STAGE_LOG) for corner in $(CORNERS); do \
	  python3 scripts/check_ir_shift.py $< --sdc $(SHIFT_SDC) --spef $(VIEWS)/barometer_$$corner.spef --corner $$corner \
	    --threads $(JOBS) --currents --out build/signoff/ir_shift_$(POWER_NAME)_$$corner || exit 1; \
	done 2>&1 | tee $(BUILD_DIR)/logs/ir_shift_corners.log

# Checks of the final layout
check-scan: $(BUILD_DIR)/final.odb
	$(STAGE_LOG) $(OPENROAD_PYTHON) scripts/check_scan.py $< --json $(REPORTS)/scan_chains.json --plusargs $(REPORTS)/scan_chains.args 2>&1 | tee $(BUILD_DIR)/logs/check_scan.log

check-skew: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	$(STAGE_LOG) python3 scripts/check_skew.py $< --func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --spef $(BUILD_DIR)/final.spef 2>&1 | tee $(BUILD_DIR)/logs/check_skew.log

check-holdshare: $(BUILD_DIR)/final.odb
	$(STAGE_LOG) $(OPENROAD_PYTHON) scripts/check_holdshare.py $< 2>&1 | tee $(BUILD_DIR)/logs/check_holdshare.log

check-utilization: $(BUILD_DIR)/final.odb
	$(STAGE_LOG) $(OPENROAD_PYTHON) scripts/check_utilization.py $< 2>&1 | tee $(BUILD_DIR)/logs/check_utilization.log

check-ir-shift: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	$(STAGE_LOG) python3 scripts/check_ir_shift.py $< --sdc $(SHIFT_SDC) --spef $(BUILD_DIR)/final.spef --out $(REPORTS)/ir_shift 2>&1 | tee $(BUILD_DIR)/logs/check_ir_shift.log

# Simulate reset in four states
sim-reset: $(BUILD_DIR)/final.v tests/gate/reset_tb.v
	$(STAGE_LOG) mkdir -p $(SIM_DIR)
	iverilog -g2012 -o $(SIM_DIR)/reset_tb.vvp -s reset_tb tests/gate/reset_tb.v $(BUILD_DIR)/final.v \
	  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
	$(STAGE_LOG) vvp -n $(SIM_DIR)/reset_tb.vvp | tee $(BUILD_DIR)/logs/sim_reset.log
	grep -q "reset_tb: PASS" $(BUILD_DIR)/logs/sim_reset.log

# Simulate a shift through every chain
# Yosys writes two-state cell models from the Liberty, and the clock gates
# and the SRAMs' empty shells come from their own files.
$(SIM_DIR)/cells.v: $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(SIM_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"
	yosys -q -p "$(foreach macro,$(MACROS),read_liberty -lib $(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib;) write_verilog -blackboxes -noattr $(SIM_DIR)/srams.v"

sim-scan: $(BUILD_DIR)/final.v $(SIM_DIR)/cells.v tests/gate/scan_tb.sv tests/gate/clock_gate_cells.v check-scan
	$(STAGE_LOG) verilator --binary --timing -O1 -j 6 -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb \
	  --Mdir $(SIM_DIR)/scan_obj -o scan_tb tests/gate/scan_tb.sv $(BUILD_DIR)/final.v $(SIM_DIR)/cells.v \
	  $(SIM_DIR)/srams.v tests/gate/clock_gate_cells.v 2>&1 | tail -5
	$(STAGE_LOG) $(SIM_DIR)/scan_obj/scan_tb $$(cat $(REPORTS)/scan_chains.args) | tee $(BUILD_DIR)/logs/sim_scan.log
	grep -q "scan_tb: PASS" $(BUILD_DIR)/logs/sim_scan.log

# Fit the flow's wire resistance and capacitance to the sign-off extraction
# flow/rc.tcl is generated by this target and committed. It reads a routed
# database and the sign-off command's extraction of it, by default the first
# routed database of this build and the extraction that the first timing ECO
# round reads. Release 1.2's fit was made on release 1.1's (runs/29).
RC_FIT_DB ?= $(BUILD_DIR)/5_route.odb
RC_FIT_SPEF ?= $(BUILD_DIR)/eco1_parasitics/parasitics
RC_FIT_NOTE ?= the routed database $(RC_FIT_DB) and the sign-off extraction of it
RC_FIT = $(BUILD_DIR)/rc_fit
RC_SPEFS = slow=$(RC_FIT_SPEF)/slow_1p08V_125C.spef typ=$(RC_FIT_SPEF)/typ_1p20V_25C.spef fast=$(RC_FIT_SPEF)/fast_1p32V_m40C.spef

.PHONY: rc-fit rc-compare
rc-fit:
	$(STAGE_LOG) mkdir -p $(RC_FIT); INPUT_DB=$(RC_FIT_DB) OUT_DIR=$(RC_FIT)/lengths $(OPENROAD) flow/rc_lengths.tcl 2>&1 | tee $(RC_FIT)/lengths.log
	$(STAGE_LOG) $(OPENROAD_PYTHON) scripts/fit_rc.py $(RC_FIT_DB) $(RC_SPEFS) --lengths $(RC_FIT)/lengths \
	  --note "$(RC_FIT_NOTE)" --out flow/rc.tcl --report $(RC_FIT)/fit.txt 2>&1 | tee $(RC_FIT)/fit.log

# Time one routed database on the flow's estimates and on the sign-off
# extraction, with the kit's or the flow's Liberty and the platform's or the
# fitted wire figures (cases LIBERTY-RC-PARASITICS; the last, the sign-off
# extraction, is the reference). Each case is a session of its own, four at a
# time.
RC_COMPARE = $(BUILD_DIR)/rc_compare
PLATFORM_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
RC_CASES = kit-platform-placement kit-platform-global_route flow-platform-placement flow-platform-global_route \
  flow-fit-placement flow-fit-global_route flow-fit-signoff

rc-compare:
	$(STAGE_LOG) mkdir -p $(RC_COMPARE); for case in $(RC_CASES); do \
	  liberty=$${case%%-*}; rest=$${case#*-}; rc=$${rest%%-*}; parasitics=$${rest#*-}; \
	  [ $$parasitics != signoff ] || parasitics=$(RC_FIT_SPEF)/slow_1p08V_125C.spef; \
	  file=$$([ $$rc = fit ] && echo flow/rc.tcl || echo $(PLATFORM_RC)); \
	  INPUT_DB=$(RC_FIT_DB) RC_FILE=$$file PARASITICS=$$parasitics LIBERTY=$$liberty REPORT=$(RC_COMPARE)/$$case.rpt \
	    $(OPENROAD) flow/rc_compare.tcl > $(RC_COMPARE)/$$case.log 2>&1 & \
	  [ $$(jobs -r | wc -l) -lt 4 ] || wait -n; \
	done; wait
	$(STAGE_LOG) python3 scripts/rc_compare_table.py $(RC_COMPARE) $(RC_CASES) 2>&1 | tee $(RC_COMPARE)/summary.txt

# Report the slowest data and clock transitions of the final layout in each
# mode and corner, on the sign-off extraction
.PHONY: slew-report
slew-report: $(BUILD_DIR)/final.odb $(foreach corner,$(CORNERS),$(VIEWS)/barometer_$(corner).spef) scripts/worst_slew.tcl scripts/read_views.tcl
	$(STAGE_LOG) for mode in $(MODES); do for corner in $(CORNERS); do \
	  INPUT_DB=$< SPEF=$(VIEWS)/barometer_$$corner.spef MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/worst_slew.tcl 2>&1 | grep "worst_slew\|^Error" || exit 1; \
	done; done | tee $(REPORTS)/worst_slew.txt
	! grep -q "^Error" $(REPORTS)/worst_slew.txt

# Count cells and area by kind and by the stage that added them
AREA_STAGES = $(addprefix $(BUILD_DIR)/,2_1_outline.odb 2_2_macros.odb 2_3_pins.odb 2_floorplan.odb \
  3_1_gpl.odb 3_2_spares.odb 3_place.odb 3_5_scan.odb 4_1_cts.odb 4_cts.odb 5_1_grt.odb 5_2_shift.odb 5_3_decap.odb 5_route.odb \
  5_eco1.odb 5_eco2.odb 5_eco3.odb 5_eco4.odb 5_eco5.odb 5_6_diodes.odb)

.PHONY: area-report area-report-fault
area-report: $(BUILD_DIR)/final.odb $(AREA_STAGES) scripts/area_by_stage.py
	$(STAGE_LOG) $(OPENROAD_PYTHON) scripts/area_by_stage.py --final $< --stages $(AREA_STAGES) \
	  --out $(REPORTS)/area_by_stage.txt --csv $(REPORTS)/area_by_stage.csv 2>&1 | tee $(BUILD_DIR)/logs/area_by_stage.log

# Show the report failing on a final database with a cell that no stage makes
area-report-fault: $(BUILD_DIR)/final.odb $(AREA_STAGES) scripts/area_by_stage.py tests/faults/area_unknown_cell.py
	mkdir -p $(BUILD_DIR)/faults
	$(OPENROAD_PYTHON) tests/faults/area_unknown_cell.py $< $(BUILD_DIR)/faults/unknown_cell.odb
	$(STAGE_LOG) ! $(OPENROAD_PYTHON) scripts/area_by_stage.py --final $(BUILD_DIR)/faults/unknown_cell.odb --stages $(AREA_STAGES) \
	  --out $(BUILD_DIR)/faults/area_by_stage.txt 2>&1 | tee $(BUILD_DIR)/logs/area_report_fault.log
	grep -q "unclassified: final stray_nand_0 sg13g2_nand2_1" $(BUILD_DIR)/logs/area_report_fault.log
