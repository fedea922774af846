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

# Worst setup slack at global route that still goes on to detailed routing
GLOBAL_WNS_LIMIT ?= -0.3

.PHONY: cts route gds views check-skew check-scan check-holdshare check-utilization check-ir-shift sim-reset sim-scan

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/barometer.lef $(BUILD_DIR)/barometer_slow.lib $(BUILD_DIR)/barometer_typ.lib $(BUILD_DIR)/barometer_fast.lib

# Stitch the scan chains
$(BUILD_DIR)/3_5_scan.odb: $(BUILD_DIR)/3_place.odb flow/scan_stitch.py
	$(STAGE_LOG) $(OPENROAD_PYTHON) flow/scan_stitch.py $< $@ --report $(REPORTS)/scan_chains.txt 2>&1 | tee $(BUILD_DIR)/logs/3_5_scan.log

# Build the clock tree and repair func timing
$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/3_5_scan.odb flow/cts.tcl $(SDC_FILES)
	$(STAGE_LOG) $(BACKEND) MODE=func INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_1_cts.log

# Balance the ring branch and repair shift hold
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_1_cts.odb flow/cts.tcl $(SDC_FILES)
	$(STAGE_LOG) $(BACKEND) MODE=shift INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_2_shift.log

# Route globally and judge the run
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb flow/route.tcl
	$(STAGE_LOG) $(BACKEND) STEP=global GLOBAL_WNS_LIMIT=$(GLOBAL_WNS_LIMIT) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_1_grt.log

# Repair shift hold on global routes
$(BUILD_DIR)/5_2_shift.odb: $(BUILD_DIR)/5_1_grt.odb flow/route.tcl
	$(STAGE_LOG) $(BACKEND) STEP=shift INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_2_shift.log

# Route in detail
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_2_shift.odb flow/route.tcl
	$(STAGE_LOG) $(BACKEND) STEP=detailed INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_3_route.log

# Extract the routed layout as sign-off does
# The timing ECO reads these parasitics, since the flow's own extraction
# came out 0.5 ns more optimistic than sign-off's at the slow corner.
define extract_for_eco
	$(STAGE_LOG) signoff run $(CONFIG) --only parasitics -D layout=$(BUILD_DIR)/$(1) -j $(JOBS) --out $(BUILD_DIR)/eco$(2)_parasitics 2>&1 | tee $(BUILD_DIR)/logs/5_4_parasitics_$(2).log
	touch $(BUILD_DIR)/eco$(2)_parasitics/done
endef

# Repair the routed layout against those parasitics, in three rounds
# Each round starts from the previous one's routes, whose rerouted nets
# came out a little longer than their estimates. Rounds 1 and 2 repair setup
# to 0.05 ns and leave the nets over a limit to round 3, which buffers them
# and repairs setup to 0.2 ns. With buffering and 0.2 ns in round 1 as well,
# round 2 stopped in repair_timing (RSZ-0074, a global route that the
# resizer could not walk on a net that round 1 had rerouted).
define eco_round
	$(STAGE_LOG) $(BACKEND) ECO_MEND=$(3) ECO_SETUP_MARGIN=$(4) SPEF_DIR=$(BUILD_DIR)/eco$(2)_parasitics/parasitics INPUT_DB=$(BUILD_DIR)/$(1).odb OUTPUT_DB=$(BUILD_DIR)/5_eco$(2).odb $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_5_eco_$(2).log
endef

$(BUILD_DIR)/eco1_parasitics/done: $(BUILD_DIR)/5_route.odb $(SDC_FILES)
	$(call extract_for_eco,5_route,1)

$(BUILD_DIR)/5_eco1.odb: $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/eco1_parasitics/done flow/eco.tcl
	$(call eco_round,5_route,1,0,0.05)

$(BUILD_DIR)/eco2_parasitics/done: $(BUILD_DIR)/5_eco1.odb $(SDC_FILES)
	$(call extract_for_eco,5_eco1,2)

$(BUILD_DIR)/5_eco2.odb: $(BUILD_DIR)/5_eco1.odb $(BUILD_DIR)/eco2_parasitics/done flow/eco.tcl
	$(call eco_round,5_eco1,2,0,0.05)

$(BUILD_DIR)/eco3_parasitics/done: $(BUILD_DIR)/5_eco2.odb $(SDC_FILES)
	$(call extract_for_eco,5_eco2,3)

$(BUILD_DIR)/5_eco3.odb: $(BUILD_DIR)/5_eco2.odb $(BUILD_DIR)/eco3_parasitics/done flow/eco.tcl
	$(call eco_round,5_eco2,3,1,0.2)

# Write the final database, netlist, parasitics and abstract
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/5_eco3.odb flow/finish.tcl $(SDC_FILES)
	$(STAGE_LOG) $(BACKEND) STEP=final CORNER=slow INPUT_DB=$< $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_final.log

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.sdc $(BUILD_DIR)/final.spef $(BUILD_DIR)/barometer.lef: $(BUILD_DIR)/final.odb ;

# Write a timing view for each corner
$(BUILD_DIR)/barometer_%.lib: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/finish.tcl
	$(STAGE_LOG) $(BACKEND) STEP=view CORNER=$* INPUT_DB=$< $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_view_$*.log

# Stream the GDS
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/stream_gds.py
	$(STAGE_LOG) $(PYTHON_EXE) scripts/stream_gds.py $< $@ --macros $(MACROS) 2>&1 | tee $(BUILD_DIR)/logs/6_gds.log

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
