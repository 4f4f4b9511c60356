# Simulator runs of the project's own checks, included by the top Makefile.

SIM_THREADS ?= 4
SIM_BUILD := build/sim

RTL_SOURCES := $(shell sed -n 's/^ *"\([^"]*rtl\/[^"]*\.sv\)",*$$/\1/p' $(DESIGN_JSON))
MACRO_MODELS := $(wildcard rtl/models/*.v)
CELL_MODELS := sim/cells/ICGx1_ASAP7_75t_R.v

$(SIM_BUILD):
	mkdir -p $@

# FOUR-STATE RESET CHECK
# poppy starts every register and memory at X, so an output that some reset does not reach stays X.
.PHONY: reset-check reset-check-short
reset-check: | $(SIM_BUILD)
	poppy sim --threads $(SIM_THREADS) --top zcmp_reset_check_tb $(LANE_DEFINE) $(CELL_MODELS) $(MACRO_MODELS) $(RTL_SOURCES) tb/zcmp_reset_check_tb.sv +reset_cycles=32 > $(SIM_BUILD)/reset_check.log 2>&1 || (tail -20 $(SIM_BUILD)/reset_check.log; exit 1)
	grep -q '^RESET CHECK PASS' $(SIM_BUILD)/reset_check.log
	grep '^RESET CHECK' $(SIM_BUILD)/reset_check.log

# A reset of one core cycle, far below the minimum, must fail the check, which shows that it can.
reset-check-short: | $(SIM_BUILD)
	! poppy sim --threads $(SIM_THREADS) --top zcmp_reset_check_tb $(LANE_DEFINE) $(CELL_MODELS) $(MACRO_MODELS) $(RTL_SOURCES) tb/zcmp_reset_check_tb.sv +reset_cycles=1 > $(SIM_BUILD)/reset_check_short.log 2>&1
	grep '^RESET CHECK FAIL' $(SIM_BUILD)/reset_check_short.log

# TESTBENCH IN THE SIMULATOR
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")

.PHONY: bench-sim
bench-sim: | $(SIM_BUILD)
	for run in $(BENCH_RUNS); do \
	  poppy sim --threads $(SIM_THREADS) --top zcmp_tb $(LANE_DEFINE) $(CELL_MODELS) $(MACRO_MODELS) $(RTL_SOURCES) tb/zcmp_tb.sv $${run//,/ } +period_ns=1 > $(SIM_BUILD)/bench_$${run#+test=}.log 2>&1; \
	  tail -1 $(SIM_BUILD)/bench_$${run#+test=}.log | grep -q '^BENCH PASS' || { echo "$$run failed"; exit 1; }; \
	  echo "$$run: BENCH PASS"; \
	done

# RATE TESTBENCH
# The rate cases of tb/zcmp_rate_tb.sv at the build's lane count, each held to max(8, 192/LANES)
# cycles a tile, the gradient limits in every lane group, which are checked for content only,
# plane quadrants under a slow data output, and STATUS.idle around dropped and adjacent tiles.
RATE_RUNS := +test=split_533 +test=stream_421 +test=worst_back_to_back +test=tags_backpressure +test=raw_after_stall \
             +test=range_edges +test=plane_q3_slow_data +test=status_discard +test=status_shared_edge

# $(1) lane count, $(2) runs
define rate_bench_runs
	@failed=""; for run in $(2); do \
	  log=$(SIM_BUILD)/rate_$(1)_$${run#+test=}.log; \
	  poppy sim --threads $(SIM_THREADS) --top zcmp_rate_tb +define+ZCMP_LANES=$(1) $(CELL_MODELS) $(MACRO_MODELS) $(RTL_SOURCES) tb/zcmp_rate_tb.sv $$run +period_ns=1 > $$log 2>&1; \
	  if tail -1 $$log | grep -q '^BENCH PASS'; then echo "$(1) lanes, $$run: BENCH PASS $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else echo "$(1) lanes, $$run: failed"; tail -3 $$log; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "RATE BENCH FAILED:$$failed"; exit 1; fi; echo "RATE BENCH PASSED at $(1) lanes"
endef

.PHONY: rate-bench rate-bench-lanes8
rate-bench: | $(SIM_BUILD)
	$(call rate_bench_runs,$(LANES),$(RATE_RUNS))

# Rate runs at 8 lanes that need no 8-lane synthesis, short enough for the landing.
RATE_RUNS_LANES8 := +test=plane_q3_slow_data
rate-bench-lanes8: | $(SIM_BUILD)
	$(call rate_bench_runs,8,$(RATE_RUNS_LANES8))

# THE 8-LANE CONFIGURATION
# LANES = 8 is legal but gets no layout: it must synthesize and pass short runs of the testbench
# and of the rate bench, with every tile held to 192/8 = 24 cycles. The testbench's workload run
# is left out, because it holds one-leaf tiles to 8 cycles at every lane count, and a one-leaf
# tile's decision comes in cycle 11 at 8 lanes.
LANES8_DIR  := build/lanes8
LANES8_RUNS := +test=directed +test=random +test=backpressure +test=framing +test=registers
LANES8_RATE_RUNS := +test=split_533 +test=worst_back_to_back +test=plane_q3_slow_data
.PHONY: lanes8-check lanes8-synth
lanes8-check: lanes8-synth
	@mkdir -p $(LANES8_DIR)
	@for run in $(LANES8_RUNS); do \
	  poppy sim --threads $(SIM_THREADS) --top zcmp_tb +define+ZCMP_LANES=8 $(CELL_MODELS) $(MACRO_MODELS) $(RTL_SOURCES) tb/zcmp_tb.sv $$run +period_ns=1 \
	    > $(LANES8_DIR)/bench_$${run#+test=}.log 2>&1; \
	  tail -1 $(LANES8_DIR)/bench_$${run#+test=}.log | grep -q '^BENCH PASS' || { echo "LANES8 CHECK FAILED: $$run"; tail -5 $(LANES8_DIR)/bench_$${run#+test=}.log; exit 1; }; \
	  echo "8 lanes, $$run: BENCH PASS $$(grep -h '^FIGURE .*tile_cycles' $(LANES8_DIR)/bench_$${run#+test=}.log | tr '\n' ' ')"; \
	done
	@for run in $(LANES8_RATE_RUNS); do \
	  poppy sim --threads $(SIM_THREADS) --top zcmp_rate_tb +define+ZCMP_LANES=8 $(CELL_MODELS) $(MACRO_MODELS) $(RTL_SOURCES) tb/zcmp_rate_tb.sv $$run +period_ns=1 \
	    > $(LANES8_DIR)/rate_$${run#+test=}.log 2>&1; \
	  tail -1 $(LANES8_DIR)/rate_$${run#+test=}.log | grep -q '^BENCH PASS' || { echo "LANES8 CHECK FAILED: rate bench $$run"; tail -5 $(LANES8_DIR)/rate_$${run#+test=}.log; exit 1; }; \
	  echo "8 lanes, rate bench $$run: BENCH PASS"; \
	done
	@echo "LANES8 CHECK PASSED: 8 lanes synthesize and pass $(words $(LANES8_RUNS) $(LANES8_RATE_RUNS)) short runs"

lanes8-synth: $(LANES8_DIR)/synth/synth.v
$(LANES8_DIR)/synth/synth.v: $(RTL_SOURCES) $(SDC_FILES) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	ZCMP_LANES=8 $(call synth_command,$(@D),$(FUNC_SDC),$(RTL_SOURCES)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; echo "LANES8 CHECK FAILED: synthesis"; exit 1; }
	@grep -q "^module zcmp" $@ || { echo "LANES8 CHECK FAILED: no netlist"; exit 1; }
	@cat $(@D)/synth_vt.rpt
