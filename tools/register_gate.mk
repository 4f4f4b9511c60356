# REGISTER GATE CHECK
# The bench holds the AXI4-Lite register gate to its edge rule through idle, traffic and both
# resets. The RTL must pass, and a copy of it with the enable of release 1.0 put back must fail
# on the idle gate. The netlist runs take the cell models, clock-gate models and SRAM models of
# tools/checks.mk.
REGISTER_GATE_DIR      = $(BUILD)/register_gate
REGISTER_GATE_BENCH   := tb/zcmp_register_gate_tb.sv
REGISTER_GATE_THREADS ?= 4
REGISTER_GATE_MODELS  := sim/cells/ICGx1_ASAP7_75t_R.v $(sort $(wildcard rtl/models/*.v))
REGISTER_GATE_RTL     := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",*$$/\1/p' design.json)
REGISTER_GATE_OLD     := tests/cases/register_gate_release_1_0.patch
REGISTER_GATE_OLD_RTL  = $(patsubst rtl/%,$(REGISTER_GATE_DIR)/release_1_0/rtl/%,$(REGISTER_GATE_RTL))
REGISTER_GATE_SYNTH   ?= $(NETLIST)
REGISTER_GATE_ROUTED  ?= $(basename $(FINAL_DB)).v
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

# RTL
register-gate-check:
	@echo "register gate check of rtl/ in $(SIM)"
	$(call register_gate_sim,$(REGISTER_GATE_DIR)/rtl.log,$(REGISTER_GATE_MODELS) $(REGISTER_GATE_RTL) $(REGISTER_GATE_BENCH))
	@echo "register gate check of rtl/ in Verilator"
	$(call register_gate_verilator,verilator_rtl,$(REGISTER_GATE_MODELS) $(REGISTER_GATE_RTL) $(REGISTER_GATE_BENCH))

# ENABLE OF RELEASE 1.0
# That gate passes every edge at idle, so the bench must fail there, and on that finding first.
$(REGISTER_GATE_DIR)/release_1_0/patched: $(REGISTER_GATE_RTL) $(REGISTER_GATE_OLD)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(REGISTER_GATE_RTL) $(@D)/rtl/
	patch -p1 -d $(@D) --no-backup-if-mismatch < $(REGISTER_GATE_OLD)
	touch $@

register-gate-check-base: $(REGISTER_GATE_DIR)/release_1_0/patched
	@echo "register gate check of rtl/ with the enable of release 1.0 in $(SIM), which must fail on the idle gate"
	@status=0; $(SIM) sim --threads $(REGISTER_GATE_THREADS) --top zcmp_register_gate_tb $(REGISTER_GATE_MODELS) \
	  $(REGISTER_GATE_OLD_RTL) $(REGISTER_GATE_BENCH) > $(REGISTER_GATE_DIR)/release_1_0.log 2>&1 || status=$$?; \
	  grep -E '^(register gate [a-z ]*:|REGISTER GATE CHECK)' $(REGISTER_GATE_DIR)/release_1_0.log || tail -20 $(REGISTER_GATE_DIR)/release_1_0.log; \
	  [ $$status -ne 0 ] && [ "$$(grep -c '^REGISTER GATE CHECK' $(REGISTER_GATE_DIR)/release_1_0.log)" = 1 ] \
	    && grep -q '^REGISTER GATE CHECK FAIL: idle [1-9][0-9]* of ' $(REGISTER_GATE_DIR)/release_1_0.log \
	    || { echo "register gate base: the bench did not fail on the idle gate"; exit 1; }
	@echo "register gate base: the bench fails on the idle gate of release 1.0"

# NETLISTS
# Both netlists are flat, so the bench takes the escaped instance name. A missing netlist fails
# the target.
register_gate_netlist_sources = +define+ZCMP_GATE_NETLIST -v $(CHECK_CELLS) $(CHECK_GATE_MODELS) $(CHECK_MACRO_MODELS) \
                                $(1) $(REGISTER_GATE_BENCH)

register-gate-check-netlists: $(CHECK_CELLS)
	@test -f $(REGISTER_GATE_SYNTH) || { echo "register gate check: $(REGISTER_GATE_SYNTH) does not exist"; exit 1; }
	@echo "register gate check of $(REGISTER_GATE_SYNTH) in $(SIM)"
	$(call register_gate_sim,$(REGISTER_GATE_DIR)/synth.log,$(call register_gate_netlist_sources,$(REGISTER_GATE_SYNTH)))
	@test -f $(REGISTER_GATE_ROUTED) || { echo "register gate check: $(REGISTER_GATE_ROUTED) does not exist"; exit 1; }
	@echo "register gate check of $(REGISTER_GATE_ROUTED) in $(SIM)"
	$(call register_gate_sim,$(REGISTER_GATE_DIR)/routed.log,$(call register_gate_netlist_sources,$(REGISTER_GATE_ROUTED)))

# The synthesized netlist in Verilator.
register-gate-check-synth-verilator: $(CHECK_CELLS)
	@test -f $(REGISTER_GATE_SYNTH) || { echo "register gate check: $(REGISTER_GATE_SYNTH) does not exist"; exit 1; }
	@echo "register gate check of $(REGISTER_GATE_SYNTH) in Verilator"
	$(call register_gate_verilator,verilator_synth,$(call register_gate_netlist_sources,$(REGISTER_GATE_SYNTH)))
