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
	poppy sim --threads $(SIM_THREADS) --top zcmp_reset_check_tb $(CELL_MODELS) $(MACRO_MODELS) $(RTL_SOURCES) tb/zcmp_reset_check_tb.sv +reset_cycles=32 > $(SIM_BUILD)/reset_check.log 2>&1 || (tail -20 $(SIM_BUILD)/reset_check.log; exit 1)
	grep -q '^RESET CHECK PASS' $(SIM_BUILD)/reset_check.log
	grep '^RESET CHECK' $(SIM_BUILD)/reset_check.log

# A reset of one core cycle, far below the minimum, must fail the check, which shows that it can.
reset-check-short: | $(SIM_BUILD)
	! poppy sim --threads $(SIM_THREADS) --top zcmp_reset_check_tb $(CELL_MODELS) $(MACRO_MODELS) $(RTL_SOURCES) tb/zcmp_reset_check_tb.sv +reset_cycles=1 > $(SIM_BUILD)/reset_check_short.log 2>&1
	grep '^RESET CHECK FAIL' $(SIM_BUILD)/reset_check_short.log

# TESTBENCH IN THE SIMULATOR
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")

.PHONY: bench-sim
bench-sim: | $(SIM_BUILD)
	for run in $(BENCH_RUNS); do \
	  poppy sim --threads $(SIM_THREADS) --top zcmp_tb $(CELL_MODELS) $(MACRO_MODELS) $(RTL_SOURCES) tb/zcmp_tb.sv $${run//,/ } +period_ns=1 > $(SIM_BUILD)/bench_$${run#+test=}.log 2>&1; \
	  tail -1 $(SIM_BUILD)/bench_$${run#+test=}.log | grep -q '^BENCH PASS' || { echo "$$run failed"; exit 1; }; \
	  echo "$$run: BENCH PASS"; \
	done
