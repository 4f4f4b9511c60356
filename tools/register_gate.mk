# REGISTER GATE CHECK
# The bench holds the AXI4-Lite register gate to its edge rule through idle, traffic and both
# resets. The patched RTL must pass and the release RTL must fail on the idle gate. The netlist
# runs take the cell models, clock-gate models and SRAM models of tools/checks.mk.
REGISTER_GATE_DIR      = $(BUILD)/register_gate
REGISTER_GATE_BENCH   := tb/zcmp_register_gate_tb.sv
REGISTER_GATE_THREADS ?= 4
REGISTER_GATE_MODELS  := sim/cells/ICGx1_ASAP7_75t_R.v $(sort $(wildcard rtl/models/*.v))
REGISTER_GATE_BASE    := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",*$$/\1/p' design.json)
REGISTER_GATE_SYNTH   ?= $(ECO_BUILD)/synth/synth.v
REGISTER_GATE_ROUTED  ?= $(ECO_BUILD)/pnr/13_metal_eco.v
VERILATOR             ?= verilator

.PHONY: register-gate-check register-gate-check-base register-gate-check-netlists register-gate-check-synth-verilator

# $(1) log, $(2) simulator arguments. Only an exit of 0 with the PASS verdict as the one verdict passes.
define register_gate_sim
	@mkdir -p $(REGISTER_GATE_DIR)
	@status=0; $(SIM) sim --threads $(REGISTER_GATE_THREADS) --top zcmp_register_gate_tb $(2) > $(1) 2>&1 || status=$$?; \
	  grep -E '^(register gate|REGISTER GATE CHECK)' $(1) || tail -20 $(1); \
	  [ $$status -eq 0 ] && [ "$$(grep '^REGISTER GATE CHECK' $(1))" = "REGISTER GATE CHECK PASS" ]
endef

# $(1) build folder name, $(2) sources and options
define register_gate_verilator
	@mkdir -p $(REGISTER_GATE_DIR)
	@rm -rf $(REGISTER_GATE_DIR)/$(1)
	$(VERILATOR) --binary --timing -j $(REGISTER_GATE_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module zcmp_register_gate_tb -Mdir $(REGISTER_GATE_DIR)/$(1) \
	  $(2) > $(REGISTER_GATE_DIR)/$(1)_build.log 2>&1 || { tail -20 $(REGISTER_GATE_DIR)/$(1)_build.log; exit 1; }
	@status=0; $(REGISTER_GATE_DIR)/$(1)/Vzcmp_register_gate_tb +verilator+rand+reset+2 > $(REGISTER_GATE_DIR)/$(1).log 2>&1 || status=$$?; \
	  grep -E '^(register gate|REGISTER GATE CHECK)' $(REGISTER_GATE_DIR)/$(1).log || tail -20 $(REGISTER_GATE_DIR)/$(1).log; \
	  [ $$status -eq 0 ] && [ "$$(grep '^REGISTER GATE CHECK' $(REGISTER_GATE_DIR)/$(1).log)" = "REGISTER GATE CHECK PASS" ]
endef

# PATCHED RTL
register-gate-check: eco-rtl
	@echo "register gate check of $(ECO_BUILD)/rtl in $(SIM)"
	$(call register_gate_sim,$(REGISTER_GATE_DIR)/eco_rtl.log,$(REGISTER_GATE_MODELS) $(ECO_RTL) $(REGISTER_GATE_BENCH))
	@echo "register gate check of $(ECO_BUILD)/rtl in Verilator"
	$(call register_gate_verilator,verilator_eco_rtl,$(REGISTER_GATE_MODELS) $(ECO_RTL) $(REGISTER_GATE_BENCH))

# RELEASE RTL
# The gate of release 1.0 passes every edge at idle, so the bench must fail there, and on that finding first.
register-gate-check-base:
	@mkdir -p $(REGISTER_GATE_DIR)
	@echo "register gate check of rtl/ in $(SIM), which must fail on the idle gate"
	@status=0; $(SIM) sim --threads $(REGISTER_GATE_THREADS) --top zcmp_register_gate_tb $(REGISTER_GATE_MODELS) \
	  $(REGISTER_GATE_BASE) $(REGISTER_GATE_BENCH) > $(REGISTER_GATE_DIR)/base_rtl.log 2>&1 || status=$$?; \
	  grep -E '^(register gate [a-z ]*:|REGISTER GATE CHECK)' $(REGISTER_GATE_DIR)/base_rtl.log || tail -20 $(REGISTER_GATE_DIR)/base_rtl.log; \
	  [ $$status -ne 0 ] && [ "$$(grep -c '^REGISTER GATE CHECK' $(REGISTER_GATE_DIR)/base_rtl.log)" = 1 ] \
	    && grep -q '^REGISTER GATE CHECK FAIL: idle [1-9][0-9]* of ' $(REGISTER_GATE_DIR)/base_rtl.log \
	    || { echo "register gate base: the bench did not fail on the idle gate"; exit 1; }
	@echo "register gate base: the bench fails on the idle gate of rtl/"

# NETLISTS
# Both netlists are flat, so the bench takes the escaped instance name. A missing netlist fails
# the target. The synthesized netlist of the ECO build is made first when it is the one checked.
register_gate_netlist_sources = +define+ZCMP_GATE_NETLIST -v $(CHECK_CELLS) $(CHECK_GATE_MODELS) $(CHECK_MACRO_MODELS) \
                                $(1) $(REGISTER_GATE_BENCH)

register-gate-check-netlists: $(if $(filter $(ECO_BUILD)/synth/synth.v,$(REGISTER_GATE_SYNTH)),eco-synth) $(CHECK_CELLS)
	@test -f $(REGISTER_GATE_SYNTH) || { echo "register gate check: $(REGISTER_GATE_SYNTH) does not exist"; exit 1; }
	@echo "register gate check of $(REGISTER_GATE_SYNTH) in $(SIM)"
	$(call register_gate_sim,$(REGISTER_GATE_DIR)/synth.log,$(call register_gate_netlist_sources,$(REGISTER_GATE_SYNTH)))
	@test -f $(REGISTER_GATE_ROUTED) || { echo "register gate check: $(REGISTER_GATE_ROUTED) does not exist"; exit 1; }
	@echo "register gate check of $(REGISTER_GATE_ROUTED) in $(SIM)"
	$(call register_gate_sim,$(REGISTER_GATE_DIR)/routed.log,$(call register_gate_netlist_sources,$(REGISTER_GATE_ROUTED)))

# The synthesized netlist in Verilator.
register-gate-check-synth-verilator: $(if $(filter $(ECO_BUILD)/synth/synth.v,$(REGISTER_GATE_SYNTH)),eco-synth) $(CHECK_CELLS)
	@test -f $(REGISTER_GATE_SYNTH) || { echo "register gate check: $(REGISTER_GATE_SYNTH) does not exist"; exit 1; }
	@echo "register gate check of $(REGISTER_GATE_SYNTH) in Verilator"
	$(call register_gate_verilator,verilator_synth,$(call register_gate_netlist_sources,$(REGISTER_GATE_SYNTH)))
