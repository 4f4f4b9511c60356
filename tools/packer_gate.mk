# PACKER GATE CHECK
# The gate check's windows, held to the packer's gates below the unit gate: the tile, pixel,
# residual, step, low and high gates, the four slot gates at 8 and 16 lanes and the take gate at
# 32. The netlist runs take the cell models, clock-gate models and SRAM models of tools/checks.mk.
PACKER_GATE_DIR      = $(BUILD)/packer_gate
PACKER_GATE_BENCH   := tb/zcmp_packer_gate_tb.sv
PACKER_GATE_THREADS ?= 4
PACKER_GATE_RTL     := $(shell sed -n 's/^ *"\([^"]*rtl\/[^"]*\.sv\)",*$$/\1/p' $(DESIGN_JSON))
PACKER_GATE_MODELS  := sim/cells/ICGx1_ASAP7_75t_R.v $(sort $(wildcard rtl/models/*.v))
PACKER_GATE_SYNTH   ?= $(NETLIST)
PACKER_GATE_ROUTED  ?= $(PNR_DIR)/$(FINAL_STAGE).v
VERILATOR           ?= verilator

.PHONY: packer-gate-check packer-gate-check-netlists packer-gate-check-mutants

# $(1) log, $(2) simulator arguments. Only an exit of 0 with PACKER GATE CHECK PASS as the one
# verdict passes.
define packer_gate_sim
	@mkdir -p $(PACKER_GATE_DIR)
	@status=0; $(SIM) sim --threads $(PACKER_GATE_THREADS) --top zcmp_packer_gate_tb $(2) > $(1) 2>&1 || status=$$?; \
	  grep -E '^(packer gate |PACKER GATE CHECK)' $(1) || tail -20 $(1); \
	  [ $$status -eq 0 ] && [ "$$(grep '^PACKER GATE CHECK' $(1))" = "PACKER GATE CHECK PASS" ]
endef

# $(1) build folder name, $(2) sources and options
define packer_gate_verilator
	@mkdir -p $(PACKER_GATE_DIR)
	@rm -rf $(PACKER_GATE_DIR)/$(1)
	$(VERILATOR) --binary --timing -j $(PACKER_GATE_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module zcmp_packer_gate_tb -Mdir $(PACKER_GATE_DIR)/$(1) \
	  $(2) > $(PACKER_GATE_DIR)/$(1)_build.log 2>&1 || { tail -20 $(PACKER_GATE_DIR)/$(1)_build.log; exit 1; }
	@status=0; $(PACKER_GATE_DIR)/$(1)/Vzcmp_packer_gate_tb +verilator+rand+reset+2 > $(PACKER_GATE_DIR)/$(1).log 2>&1 || status=$$?; \
	  grep -E '^(packer gate |PACKER GATE CHECK)' $(PACKER_GATE_DIR)/$(1).log || tail -20 $(PACKER_GATE_DIR)/$(1).log; \
	  [ $$status -eq 0 ] && [ "$$(grep '^PACKER GATE CHECK' $(PACKER_GATE_DIR)/$(1).log)" = "PACKER GATE CHECK PASS" ]
endef

# RTL
packer-gate-check:
	@echo "packer gate check of the RTL at $(LANES) lanes in $(SIM)"
	$(call packer_gate_sim,$(PACKER_GATE_DIR)/rtl.log,$(LANE_DEFINE) $(PACKER_GATE_MODELS) $(PACKER_GATE_RTL) $(PACKER_GATE_BENCH))
	@echo "packer gate check of the RTL at $(LANES) lanes in Verilator"
	$(call packer_gate_verilator,verilator_rtl,$(LANE_DEFINE) $(PACKER_GATE_MODELS) $(PACKER_GATE_RTL) $(PACKER_GATE_BENCH))

# NETLISTS
# Both netlists are flat, so the bench takes the escaped instance names. The lane define picks
# the gates that the netlist holds.
packer_gate_netlist_sources = +define+ZCMP_GATE_NETLIST $(LANE_DEFINE) -v $(CHECK_CELLS) $(CHECK_GATE_MODELS) \
                              $(CHECK_MACRO_MODELS) $(1) $(PACKER_GATE_BENCH)

packer-gate-check-netlists: $(PACKER_GATE_SYNTH) $(call flow_db,$(PACKER_GATE_ROUTED)) $(CHECK_CELLS)
	@echo "packer gate check of $(PACKER_GATE_SYNTH) in $(SIM)"
	$(call packer_gate_sim,$(PACKER_GATE_DIR)/synth.log,$(call packer_gate_netlist_sources,$(PACKER_GATE_SYNTH)))
	@echo "packer gate check of $(PACKER_GATE_ROUTED) in $(SIM)"
	$(call packer_gate_sim,$(PACKER_GATE_DIR)/routed.log,$(call packer_gate_netlist_sources,$(PACKER_GATE_ROUTED)))

# MUTANTS
# Survivor 109 of the 32-lane draw holds the step gate open. It is written by one sed with the
# mutate macro of tools/gate_checks.mk, and the bench must fail on the step gate alone.
step_mutant_file := rtl/zcmp_packer.sv
step_mutant_edit := s/step_enable <= reset_logic |/step_enable <= 1'b1 |/
step_mutant_gate := u_back.u_packer.u_step_gate
step_mutant_copy  = $(PACKER_GATE_DIR)/mutant_step/$(notdir $(step_mutant_file))

packer-gate-check-mutants:
	$(call mutate,$(step_mutant_file),$(step_mutant_edit),$(step_mutant_copy))
	@status=0; $(SIM) sim --threads $(PACKER_GATE_THREADS) --top zcmp_packer_gate_tb $(LANE_DEFINE) $(PACKER_GATE_MODELS) \
	  $(patsubst $(step_mutant_file),$(step_mutant_copy),$(PACKER_GATE_RTL)) $(PACKER_GATE_BENCH) \
	  > $(PACKER_GATE_DIR)/mutant_step.log 2>&1 || status=$$?; \
	  grep -E '^(packer gate |PACKER GATE CHECK)' $(PACKER_GATE_DIR)/mutant_step.log || tail -20 $(PACKER_GATE_DIR)/mutant_step.log; \
	  [ $$status -ne 0 ] && [ "$$(grep '^PACKER GATE CHECK' $(PACKER_GATE_DIR)/mutant_step.log)" = "PACKER GATE CHECK FAIL: $(step_mutant_gate)" ] \
	    || { echo "mutant 109: the bench did not fail at $(step_mutant_gate) alone"; exit 1; }
	@echo "mutant 109 at $(LANES) lanes: caught at $(step_mutant_gate)"
