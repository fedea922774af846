# Reset edges on the final netlist

RESET_EDGE_DIR = $(BUILD_DIR)/reset_edge
RESET_EDGE_TB = tests/gate/reset_edge_tb.sv
RESET_EDGE_PARTS = store refill ring
RESET_EDGE_ARGS ?=

.PHONY: reset-edge reset-edge-zero reset-edge-slow reset-edge-fast \
  $(foreach corner,slow fast,$(addprefix reset-edge-$(corner)-,$(RESET_EDGE_PARTS)))

reset-edge: reset-edge-zero reset-edge-slow reset-edge-fast
	@echo "reset-edge: PASS, zero-delay and delay-annotated sweeps"

# Run every sweep without delays
# Each flop sees a reset at the same time here, so this run checks the bench
# and the recovery after each reset, not the races.
reset-edge-zero: $(BUILD_DIR)/final.v $(RESET_EDGE_TB)
	$(STAGE_LOG) mkdir -p $(RESET_EDGE_DIR)
	iverilog -g2012 -o $(RESET_EDGE_DIR)/zero.vvp -s reset_edge_tb $(RESET_EDGE_TB) $(BUILD_DIR)/final.v \
	  $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) > $(RESET_EDGE_DIR)/zero_compile.log 2>&1 \
	  || { tail -20 $(RESET_EDGE_DIR)/zero_compile.log; exit 1; }
	$(STAGE_LOG) stdbuf -oL vvp -n $(RESET_EDGE_DIR)/zero.vvp $(RESET_EDGE_ARGS) | tee $(BUILD_DIR)/logs/reset_edge_zero.log
	grep -q "reset_edge_tb: PASS" $(BUILD_DIR)/logs/reset_edge_zero.log

# Build the bench on a corner's netlist copy and delays
# Icarus does not run the kit's timing checks. It warns, and the delayed
# copies of clock and data inside each flop model follow the pins, so a flop
# that samples a changing input takes the old or the new value and never
# goes unknown. A race therefore shows as the value that it leaves, and an
# unknown at a port can only come from an unknown inside the design. The delay
# copy carries no timing checks either.
$(RESET_EDGE_DIR)/%.vvp: $(PRODUCTION_DIR)/barometer_%_cells.sdf $(PRODUCTION_DIR)/barometer_%.v $(RESET_EDGE_TB)
	$(STAGE_LOG) mkdir -p $(RESET_EDGE_DIR)
	iverilog -g2012 -gspecify -T$(if $(filter fast,$*),min,max) -DSDF_FILE=\"$(PRODUCTION_DIR)/barometer_$*_cells.sdf\" \
	  -o $@ -s reset_edge_tb $(RESET_EDGE_TB) $(PRODUCTION_DIR)/barometer_$*.v \
	  $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) > $(RESET_EDGE_DIR)/$*_compile.log 2>&1 \
	  || { tail -20 $(RESET_EDGE_DIR)/$*_compile.log; exit 1; }

# Run one part of the sweeps on one corner
# The three parts load the delays on their own and can run in parallel, for
# example make -j 3 reset-edge-slow.
define reset_edge_run
	$(STAGE_LOG) stdbuf -oL vvp -n $(RESET_EDGE_DIR)/$(1).vvp -sdf-warn +part=$(2) $(RESET_EDGE_ARGS) 2>&1 \
	  | tee $(RESET_EDGE_DIR)/$(1)_$(2)_annotation.log | grep --line-buffered -v "^SDF \|^sorry\|^     : using" \
	  | tee $(BUILD_DIR)/logs/reset_edge_$(1)_$(2).log
	echo "reset-edge-$(1)-$(2): $$(grep -c '^SDF ' $(RESET_EDGE_DIR)/$(1)_$(2)_annotation.log) SDF messages" \
	  | tee -a $(BUILD_DIR)/logs/reset_edge_$(1)_$(2).log
	! grep "^ERROR\|^SDF ERROR" $(RESET_EDGE_DIR)/$(1)_$(2)_annotation.log
	grep -q "reset_edge_tb: PASS" $(BUILD_DIR)/logs/reset_edge_$(1)_$(2).log
endef

$(addprefix reset-edge-slow-,$(RESET_EDGE_PARTS)): reset-edge-slow-%: $(RESET_EDGE_DIR)/slow.vvp
	$(call reset_edge_run,slow,$*)

$(addprefix reset-edge-fast-,$(RESET_EDGE_PARTS)): reset-edge-fast-%: $(RESET_EDGE_DIR)/fast.vvp
	$(call reset_edge_run,fast,$*)

reset-edge-slow: $(addprefix reset-edge-slow-,$(RESET_EDGE_PARTS))
	@echo "reset-edge-slow: PASS, $(RESET_EDGE_PARTS)"

reset-edge-fast: $(addprefix reset-edge-fast-,$(RESET_EDGE_PARTS))
	@echo "reset-edge-fast: PASS, $(RESET_EDGE_PARTS)"
