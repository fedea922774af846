# Spare cell checks

SPARES_START = $(BUILD_DIR)/3_2_spares.odb
SPARES_FAULT = $(BUILD_DIR)/faults/spares_moved.odb

.PHONY: check-spares check-spares-fault

# Hold the final layout's spares to the spare stage's, and those that the
# last ECO stage adds to its own
SPARES_LATE = $(if $(MEND_LIST),$(BUILD_DIR)/5_7_mend.odb)

check-spares: $(BUILD_DIR)/final.odb $(SPARES_START) $(SPARES_LATE) scripts/check_spares.py
	$(STAGE_LOG) $(OPENROAD_PYTHON) scripts/check_spares.py $< --start $(SPARES_START) $(if $(SPARES_LATE),--late $(SPARES_LATE)) 2>&1 | tee $(BUILD_DIR)/logs/check_spares.log

# Show the check failing on a moved spare and a deleted cluster
# The fault deletes the cluster that alone covers the most cells, so a
# spacing miss is expected unless every cell lies near two clusters.
check-spares-fault: $(SPARES_START) scripts/check_spares.py tests/faults/spares_moved.py $(if $(MEND_LIST),$(BUILD_DIR)/final.odb)
	mkdir -p $(BUILD_DIR)/faults
	$(STAGE_LOG) { $(OPENROAD_PYTHON) tests/faults/spares_moved.py $< $(SPARES_FAULT) && \
	  ! $(OPENROAD_PYTHON) scripts/check_spares.py $(SPARES_FAULT) --start $<; } 2>&1 | tee $(BUILD_DIR)/logs/check_spares_fault.log
	grep -q "check_spares: FAIL spare_[0-9]*_nand2_0 moved from" $(BUILD_DIR)/logs/check_spares_fault.log
	grep -q "check_spares: FAIL cluster [0-9]* missing" $(BUILD_DIR)/logs/check_spares_fault.log
	grep -q "alone covered 0 cells" $(BUILD_DIR)/logs/check_spares_fault.log || \
	  grep -q "check_spares: FAIL [0-9]* cells lie beyond 150 um" $(BUILD_DIR)/logs/check_spares_fault.log
ifneq ($(MEND_LIST),)
	$(STAGE_LOG) ! $(OPENROAD_PYTHON) scripts/check_spares.py $(BUILD_DIR)/final.odb --start $< --late $(BUILD_DIR)/5_6_diodes.odb 2>&1 | tee -a $(BUILD_DIR)/logs/check_spares_fault.log
	grep -q "check_spares: FAIL cluster [0-9]* was added after the start database" $(BUILD_DIR)/logs/check_spares_fault.log
endif
