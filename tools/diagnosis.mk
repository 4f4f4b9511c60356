# LAYOUT DIAGNOSIS
# Reports, not checks: hold cells by endpoint class and clock skew, the worst setup paths with
# their depth and Vt, cells by origin and Vt, the clock trees, and the clock network's power
# by part with the workload's activity.
DIAGNOSIS_DIR = $(BUILD)/diagnosis

.PHONY: diagnosis clock-power
diagnosis: $(FINAL_DB) scripts/timing_diagnosis.tcl $(FLOW_COMMON)
	@mkdir -p $(DIAGNOSIS_DIR)
	ZCMP_BUILD=$(PNR_DIR) ZCMP_DIAGNOSIS=$(DIAGNOSIS_DIR) $(call pnr_command,scripts/timing_diagnosis.tcl) \
	  > $(DIAGNOSIS_DIR)/timing_diagnosis.log 2>&1 || { grep -E "ERROR|Error" $(DIAGNOSIS_DIR)/timing_diagnosis.log | head; exit 1; }
	@grep -q '^DIAGNOSIS WRITTEN$$' $(DIAGNOSIS_DIR)/timing_diagnosis.log
	@cat $(DIAGNOSIS_DIR)/hold_cells.rpt

# The power runs and the TT parasitics are those of the final stage, as for the hand-off power reports.
clock-power: scripts/clock_power.tcl $(VIEWS_DIR)/zcmp_TT.spef
	$(MAKE) --no-print-directory power-runs POWER_STAGE=$(basename $(FINAL_DB))
	@mkdir -p $(DIAGNOSIS_DIR)
	ZCMP_DEF=$(basename $(FINAL_DB)).def ZCMP_SPEF=$(VIEWS_DIR)/zcmp_TT.spef ZCMP_VCD=$(POWER_DIR)/workload.vcd \
	  ZCMP_REPORT=$(DIAGNOSIS_DIR)/clock_power.rpt $(call pnr_command,scripts/clock_power.tcl) \
	  > $(DIAGNOSIS_DIR)/clock_power.log 2>&1 || { grep -E "ERROR|Error" $(DIAGNOSIS_DIR)/clock_power.log | head; exit 1; }
	@grep -q '^CLOCK POWER WRITTEN$$' $(DIAGNOSIS_DIR)/clock_power.log
	@cat $(DIAGNOSIS_DIR)/clock_power.rpt
