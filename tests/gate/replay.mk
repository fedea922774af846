# Bench replay on the netlists

REPLAY_DIR ?= build/replay
REPLAY_RUN ?= +test=random +seed=7
REPLAY_BENCH ?= tb/barometer_tb.sv
REPLAY_NETLISTS ?= final synth
REPLAY_JOBS ?= 4

REPLAY_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
REPLAY_CELLS := $(REPLAY_DIR)/cells.v tests/gate/clock_gate_cells.v
REPLAY_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O1 -j $(REPLAY_JOBS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module barometer_tb -o bench

# Start every model from the same random fill, at the clock period of design.json
REPLAY_PLUSARGS := +port_log +period_ns=8.333 +verilator+rand+reset+2 +verilator+seed+1

.PHONY: replay-rtl replay-final replay-synth replay-compare
.PRECIOUS: $(REPLAY_DIR)/%/bench

replay-rtl: $(REPLAY_DIR)/rtl.log
replay-final: $(REPLAY_DIR)/final.log
replay-synth: $(REPLAY_DIR)/synth.log

replay-compare: $(REPLAY_DIR)/rtl.log $(foreach netlist,$(REPLAY_NETLISTS),$(REPLAY_DIR)/$(netlist).log)
	for netlist in $(REPLAY_NETLISTS); do \
	  python3 scripts/compare_port_logs.py $(REPLAY_DIR)/rtl.log $(REPLAY_DIR)/$$netlist.log || exit 1; \
	done

# Write two-state cell models from the Liberty
# The kit's Verilog cells don't simulate in Verilator: their UDP flops update
# with blocking assignments, so a flop takes its neighbour's new value at the
# same edge, and the delayed signals of $recrem stay at 0.
$(REPLAY_DIR)/cells.v: $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(REPLAY_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Build the bench on the RTL and on each netlist
$(REPLAY_DIR)/rtl/bench: $(REPLAY_RTL) $(REPLAY_BENCH) tb/sram_models.sv $(REPLAY_CELLS)
	$(REPLAY_VERILATOR) --Mdir $(REPLAY_DIR)/rtl $(REPLAY_RTL) tb/sram_models.sv $(REPLAY_CELLS) \
	  $(REPLAY_BENCH) > $(REPLAY_DIR)/rtl.build.log 2>&1
	tail -n 3 $(REPLAY_DIR)/rtl.build.log

$(REPLAY_DIR)/%/bench: $(BUILD_DIR)/%.v $(REPLAY_BENCH) tb/sram_models.sv $(REPLAY_CELLS)
	$(REPLAY_VERILATOR) --Mdir $(REPLAY_DIR)/$* $< tb/sram_models.sv $(REPLAY_CELLS) \
	  $(REPLAY_BENCH) > $(REPLAY_DIR)/$*.build.log 2>&1
	tail -n 3 $(REPLAY_DIR)/$*.build.log

# Run and keep the port lines
$(REPLAY_DIR)/%.log: $(REPLAY_DIR)/%/bench
	$< $(REPLAY_RUN) $(REPLAY_PLUSARGS) > $(REPLAY_DIR)/$*.out
	grep -v '^PORT ' $(REPLAY_DIR)/$*.out | tail -n 8
	grep -q '^BENCH PASS$$' $(REPLAY_DIR)/$*.out
	sed -n 's/^PORT //p' $(REPLAY_DIR)/$*.out > $@
	wc -l $@
