# Production March on the final netlist

PRODUCTION_DIR = $(BUILD_DIR)/production
PRODUCTION_TB = tests/gate/production_tb.sv
PRODUCTION_PROGRAM = tests/cases/production_march.txt
KIT_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

.PHONY: production-march production-fault-free production-faults production-sdf-slow production-sdf-fast
.SECONDARY: $(foreach corner,slow fast,$(addprefix $(PRODUCTION_DIR)/barometer_$(corner),.sdf _cells.sdf .v))

production-march: production-fault-free production-faults production-sdf-slow production-sdf-fast
	@echo "production-march: PASS, fault-free, fault and delay-annotated runs"

# Run the test on the kit's cell and SRAM models, four-state and without delays
production-fault-free: $(BUILD_DIR)/final.v $(PRODUCTION_TB) $(PRODUCTION_PROGRAM)
	$(STAGE_LOG) mkdir -p $(PRODUCTION_DIR)
	iverilog -g2012 -o $(PRODUCTION_DIR)/fault_free.vvp -s production_tb $(PRODUCTION_TB) $(BUILD_DIR)/final.v \
	  $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) > $(PRODUCTION_DIR)/fault_free_compile.log 2>&1 \
	  || { tail -20 $(PRODUCTION_DIR)/fault_free_compile.log; exit 1; }
	$(STAGE_LOG) stdbuf -oL vvp -n $(PRODUCTION_DIR)/fault_free.vvp +program=$(PRODUCTION_PROGRAM) | tee $(BUILD_DIR)/logs/production_fault_free.log
	grep -q "production_tb: PASS" $(BUILD_DIR)/logs/production_fault_free.log

# Run the test once for each injected fault
# The bench's fault models assign to package variables, which Icarus cannot
# compile, so these runs are two-state in Verilator on the Liberty cell models.
production-faults: $(BUILD_DIR)/final.v $(SIM_DIR)/cells.v $(PRODUCTION_TB) $(PRODUCTION_PROGRAM) tb/sram_models.sv tests/gate/clock_gate_cells.v
	$(STAGE_LOG) mkdir -p $(PRODUCTION_DIR)
	verilator --binary --timing -O1 -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+BENCH_FAULTS \
	  --top-module production_tb --Mdir $(PRODUCTION_DIR)/faults_obj -o production_tb tb/sram_models.sv $(PRODUCTION_TB) \
	  $(BUILD_DIR)/final.v $(SIM_DIR)/cells.v tests/gate/clock_gate_cells.v > $(PRODUCTION_DIR)/faults_compile.log 2>&1 \
	  || { tail -20 $(PRODUCTION_DIR)/faults_compile.log; exit 1; }
	$(STAGE_LOG) $(PRODUCTION_DIR)/faults_obj/production_tb +verilator+rand+reset+2 +verilator+seed+1 \
	  +program=$(PRODUCTION_PROGRAM) | tee $(BUILD_DIR)/logs/production_faults.log
	grep -q "production_tb: PASS" $(BUILD_DIR)/logs/production_faults.log

# Write a corner's delays, and the netlist and delay copy that Icarus reads
$(PRODUCTION_DIR)/barometer_%.sdf $(PRODUCTION_DIR)/barometer_%_cells.sdf $(PRODUCTION_DIR)/barometer_%.v: \
  $(BUILD_DIR)/views/barometer_%.spef $(BUILD_DIR)/final.odb $(call source,scripts/write_sdf.tcl $(FUNC_SDC))
	$(STAGE_LOG) mkdir -p $(PRODUCTION_DIR)
	$(STAGE_LOG) CORNER=$* INPUT_DB=$(BUILD_DIR)/final.odb SPEF=$< FUNC_SDC=$(FUNC_SDC) SDF=$(PRODUCTION_DIR)/barometer_$*.sdf \
	  CELL_SDF=$(PRODUCTION_DIR)/barometer_$*_cells.sdf NETLIST=$(PRODUCTION_DIR)/barometer_$*.v \
	  $(OPENROAD) scripts/write_sdf.tcl 2>&1 | tee $(BUILD_DIR)/logs/production_sdf_$*.log

# Run the test with the slow corner's late delays or the fast corner's early ones
define sdf_run
	$(STAGE_LOG) iverilog -g2012 -gspecify -T$(2) -DSDF_FILE=\"$(PRODUCTION_DIR)/barometer_$(1)_cells.sdf\" \
	  -o $(PRODUCTION_DIR)/$(1).vvp -s production_tb $(PRODUCTION_TB) $(PRODUCTION_DIR)/barometer_$(1).v \
	  $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) > $(PRODUCTION_DIR)/$(1)_compile.log 2>&1 \
	  || { tail -20 $(PRODUCTION_DIR)/$(1)_compile.log; exit 1; }
	$(STAGE_LOG) stdbuf -oL vvp -n $(PRODUCTION_DIR)/$(1).vvp -sdf-warn +program=$(PRODUCTION_PROGRAM) 2>&1 \
	  | tee $(PRODUCTION_DIR)/$(1)_annotation.log | grep --line-buffered -v "^SDF " \
	  | tee $(BUILD_DIR)/logs/production_$(1).log
	echo "production-sdf-$(1): $$(grep -c '^SDF ' $(PRODUCTION_DIR)/$(1)_annotation.log) SDF messages" \
	  | tee -a $(BUILD_DIR)/logs/production_$(1).log
	grep "^SDF " $(PRODUCTION_DIR)/$(1)_annotation.log | sed 's/^SDF \([A-Z]*\): [^:]*:[0-9]*: /\1 /; s/ in .*//' \
	  | sort | uniq -c | tee -a $(BUILD_DIR)/logs/production_$(1).log
	! grep "^ERROR\|^SDF ERROR" $(PRODUCTION_DIR)/$(1)_annotation.log
	grep -q "production_tb: PASS" $(BUILD_DIR)/logs/production_$(1).log
endef

production-sdf-slow: $(PRODUCTION_DIR)/barometer_slow_cells.sdf $(PRODUCTION_DIR)/barometer_slow.v $(PRODUCTION_TB) $(PRODUCTION_PROGRAM)
	$(call sdf_run,slow,max)

production-sdf-fast: $(PRODUCTION_DIR)/barometer_fast_cells.sdf $(PRODUCTION_DIR)/barometer_fast.v $(PRODUCTION_TB) $(PRODUCTION_PROGRAM)
	$(call sdf_run,fast,min)
