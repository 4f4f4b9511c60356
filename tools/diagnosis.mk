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

# CLOCK CENSUS
# Both clock trees of one layout, traced from the clock ports: buffers by master and level in the
# ungated tree and the gated branches, leaf buffers with their sinks and load, the clock gates'
# branches, the root, and the totals against the tree stage's count. CLOCK_CENSUS_DB names the
# layout (any .odb, the final stage unless told) and CLOCK_CENSUS_OUT the folder of the reports.
CLOCK_CENSUS_DB  ?= $(FINAL_DB)
CLOCK_CENSUS_OUT ?= $(DIAGNOSIS_DIR)/clock_census

.PHONY: clock-census
clock-census: scripts/clock_census.tcl $(FLOW_COMMON)
	@mkdir -p $(CLOCK_CENSUS_OUT)
	ZCMP_BUILD=$(dir $(CLOCK_CENSUS_DB)) ZCMP_GRADE=$(or $(GRADE),base) ZCMP_CENSUS_DB=$(CLOCK_CENSUS_DB) \
	  ZCMP_CENSUS_OUT=$(CLOCK_CENSUS_OUT) $(call pnr_command,scripts/clock_census.tcl) \
	  > $(CLOCK_CENSUS_OUT)/clock_census.log 2>&1 || { grep -E "ERROR|Error" $(CLOCK_CENSUS_OUT)/clock_census.log | head; exit 1; }
	@grep -q '^CLOCK CENSUS WRITTEN$$' $(CLOCK_CENSUS_OUT)/clock_census.log
	@cat $(CLOCK_CENSUS_OUT)/clock_census.rpt

# GRADE DIAGNOSIS
# How a routed layout fails at this grade's period, by class of path: setup at SS and hold at FF,
# each corner in a session of its own with that corner's SPEF alone. GRADE_DIAGNOSIS_BUILD names a
# build folder that holds pnr/ and views/, so that another release's layout is timed at this
# grade: make grade-diagnosis GRADE=fast GRADE_DIAGNOSIS_BUILD=<folder>. Nothing is rebuilt; a
# missing layout or SPEF stops the run.
GRADE_DIAGNOSIS_BUILD ?= $(BUILD)
GRADE_DIAGNOSIS_OUT   ?= $(BUILD)/diagnosis/grade
# By default these are $(PNR_DIR) and $(VIEWS_DIR).
GRADE_DIAGNOSIS_PNR    = $(GRADE_DIAGNOSIS_BUILD)/pnr
GRADE_DIAGNOSIS_VIEWS  = $(GRADE_DIAGNOSIS_BUILD)/views
GRADE_DIAGNOSIS_CORNERS := slow:SS fast:FF

.PHONY: grade-diagnosis
grade-diagnosis: scripts/grade_diagnosis.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(GRADE_DIAGNOSIS_OUT)
	@echo "grade $(GRADE) ($(CLK_PERIOD) ps): $(GRADE_DIAGNOSIS_PNR)/$(FINAL_STAGE).odb, threads $${ZCMP_THREADS:-from flow/settings.tcl}"
	@for pair in $(GRADE_DIAGNOSIS_CORNERS); do \
	  corner=$${pair%%:*}; tag=$${pair##*:}; log=$(GRADE_DIAGNOSIS_OUT)/grade_$$corner.log; \
	  start=$$(date +%s); \
	  ZCMP_BUILD=$(GRADE_DIAGNOSIS_PNR) ZCMP_CORNER=$$corner ZCMP_SPEF=$(GRADE_DIAGNOSIS_VIEWS)/zcmp_$$tag.spef \
	    ZCMP_DIAGNOSIS=$(GRADE_DIAGNOSIS_OUT) $(call pnr_command,scripts/grade_diagnosis.tcl) > $$log 2>&1 \
	    || { grep -E "ERROR|Error" $$log | head; echo "GRADE DIAGNOSIS FAILED at $$corner, see $$log"; exit 1; }; \
	  grep -q '^GRADE DIAGNOSIS WRITTEN$$' $$log || { echo "GRADE DIAGNOSIS FAILED: $$log stops early"; exit 1; }; \
	  echo "grade-diagnosis $$corner $$(( $$(date +%s) - start )) s, $$(grep -m1 '^threads:' $$log)"; \
	done
	@cat $(GRADE_DIAGNOSIS_OUT)/grade_slow.rpt $(GRADE_DIAGNOSIS_OUT)/grade_fast.rpt
