# PACKER GATE CHECK
# The gate check's windows, held to the packer's gates below the unit gate: the tile, pixel,
# residual, step, low and high gates, the four slot gates at 8 and 16 lanes and the take gate at
# 32. Every run is made twice, at full rate and with +backpressure, where the bench drives both
# output readys in its fixed pattern. The netlist runs take the cell models, clock-gate models
# and SRAM models of tools/checks.mk.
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
define packer_gate_verilator_build
	@mkdir -p $(PACKER_GATE_DIR)
	@rm -rf $(PACKER_GATE_DIR)/$(1)
	$(VERILATOR) --binary --timing -j $(PACKER_GATE_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module zcmp_packer_gate_tb -Mdir $(PACKER_GATE_DIR)/$(1) \
	  $(2) > $(PACKER_GATE_DIR)/$(1)_build.log 2>&1 || { tail -20 $(PACKER_GATE_DIR)/$(1)_build.log; exit 1; }
endef

# $(1) build folder name, $(2) log, $(3) plusargs
define packer_gate_verilator_run
	@status=0; $(PACKER_GATE_DIR)/$(1)/Vzcmp_packer_gate_tb +verilator+rand+reset+2 $(3) > $(2) 2>&1 || status=$$?; \
	  grep -E '^(packer gate |PACKER GATE CHECK)' $(2) || tail -20 $(2); \
	  [ $$status -eq 0 ] && [ "$$(grep '^PACKER GATE CHECK' $(2))" = "PACKER GATE CHECK PASS" ]
endef

# RTL
packer_gate_rtl_sources = $(LANE_DEFINE) $(PACKER_GATE_MODELS) $(PACKER_GATE_RTL) $(PACKER_GATE_BENCH)

packer-gate-check:
	@echo "packer gate check of the RTL at $(LANES) lanes in $(SIM), full rate"
	$(call packer_gate_sim,$(PACKER_GATE_DIR)/rtl_full.log,$(packer_gate_rtl_sources))
	@echo "packer gate check of the RTL at $(LANES) lanes in $(SIM), backpressure"
	$(call packer_gate_sim,$(PACKER_GATE_DIR)/rtl_backpressure.log,$(packer_gate_rtl_sources) +backpressure)
	$(call packer_gate_verilator_build,verilator_rtl,$(packer_gate_rtl_sources))
	@echo "packer gate check of the RTL at $(LANES) lanes in Verilator, full rate"
	$(call packer_gate_verilator_run,verilator_rtl,$(PACKER_GATE_DIR)/verilator_rtl_full.log,)
	@echo "packer gate check of the RTL at $(LANES) lanes in Verilator, backpressure"
	$(call packer_gate_verilator_run,verilator_rtl,$(PACKER_GATE_DIR)/verilator_rtl_backpressure.log,+backpressure)

# NETLISTS
# Both netlists are flat, so the bench takes the escaped instance names. The lane define picks
# the gates that the netlist holds.
packer_gate_netlist_sources = +define+ZCMP_GATE_NETLIST $(LANE_DEFINE) -v $(CHECK_CELLS) $(CHECK_GATE_MODELS) \
                              $(CHECK_MACRO_MODELS) $(1) $(PACKER_GATE_BENCH)

packer-gate-check-netlists: $(PACKER_GATE_SYNTH) $(call flow_db,$(PACKER_GATE_ROUTED)) $(CHECK_CELLS)
	@echo "packer gate check of $(PACKER_GATE_SYNTH) in $(SIM), full rate"
	$(call packer_gate_sim,$(PACKER_GATE_DIR)/synth_full.log,$(call packer_gate_netlist_sources,$(PACKER_GATE_SYNTH)))
	@echo "packer gate check of $(PACKER_GATE_SYNTH) in $(SIM), backpressure"
	$(call packer_gate_sim,$(PACKER_GATE_DIR)/synth_backpressure.log,$(call packer_gate_netlist_sources,$(PACKER_GATE_SYNTH)) +backpressure)
	@echo "packer gate check of $(PACKER_GATE_ROUTED) in $(SIM), full rate"
	$(call packer_gate_sim,$(PACKER_GATE_DIR)/routed_full.log,$(call packer_gate_netlist_sources,$(PACKER_GATE_ROUTED)))
	@echo "packer gate check of $(PACKER_GATE_ROUTED) in $(SIM), backpressure"
	$(call packer_gate_sim,$(PACKER_GATE_DIR)/routed_backpressure.log,$(call packer_gate_netlist_sources,$(PACKER_GATE_ROUTED)) +backpressure)

# MUTANTS
# Each is written by one sed with the mutate macro of tools/gate_checks.mk, and the bench must
# fail on its gate alone in both workloads. Survivor 109 of the 32-lane draw holds the step gate
# open. At 8 and 16 lanes its shift stage then loads while word_ready holds a step there, so under
# backpressure a step is lost and the tiles do not drain, so the drain verdict is asked for there.
# The other three widen an enable and stay below the unit gate's count, so only the exact counts
# catch them. The slot gates exist at 8 and 16 lanes only.
packer_mutant_file       := rtl/zcmp_packer.sv
packer_mutant_copy        = $(PACKER_GATE_DIR)/mutant_$(1)/$(notdir $(packer_mutant_file))
step_mutant_edit         := s/step_enable <= reset_logic |/step_enable <= 1'b1 |/
step_mutant_gate         := u_back.u_packer.u_step_gate
step_mutant_backpressure := $(if $(filter 32,$(LANES)),,drain)
residual_mutant_edit     := s/& d1_read_arrive_next)/\& (d1_read_arrive_next | d1_valid_next))/
residual_mutant_gate     := u_back.u_packer.u_residual_gate
slot_mutant_edit         := s/slot_enable\[s\] <= reset_logic |/slot_enable[s] <= reset_logic | (busy_next \&\& s == 1) |/
slot_mutant_gate         := u_back.u_packer.g_slot_gate[1].u_slot_gate
high_mutant_edit         := s/s2_valid_next & s2_emit_next)/s2_valid_next \& (s2_emit_next | d1_last))/
high_mutant_gate         := u_back.u_packer.u_high_gate

packer_mutant_verdict = $(or $($(1)_mutant_$(2)),$($(1)_mutant_gate))

# $(1) mutant, $(2) workload, $(3) plusargs
define packer_gate_mutant
	@status=0; $(SIM) sim --threads $(PACKER_GATE_THREADS) --top zcmp_packer_gate_tb $(LANE_DEFINE) $(PACKER_GATE_MODELS) \
	  $(patsubst $(packer_mutant_file),$(call packer_mutant_copy,$(1)),$(PACKER_GATE_RTL)) $(PACKER_GATE_BENCH) $(3) \
	  > $(PACKER_GATE_DIR)/mutant_$(1)_$(2).log 2>&1 || status=$$?; \
	  grep -E '^(packer gate |PACKER GATE CHECK)' $(PACKER_GATE_DIR)/mutant_$(1)_$(2).log || tail -20 $(PACKER_GATE_DIR)/mutant_$(1)_$(2).log; \
	  [ $$status -ne 0 ] && [ "$$(grep '^PACKER GATE CHECK' $(PACKER_GATE_DIR)/mutant_$(1)_$(2).log)" = "PACKER GATE CHECK FAIL: $(call packer_mutant_verdict,$(1),$(2))" ] \
	    || { echo "mutant $(1), $(2): the bench did not fail at $(call packer_mutant_verdict,$(1),$(2)) alone"; exit 1; }
	@echo "mutant $(1) at $(LANES) lanes, $(2): caught at $(call packer_mutant_verdict,$(1),$(2))"
endef

# $(1) mutant
define packer_gate_mutant_workloads
	$(call mutate,$(packer_mutant_file),$($(1)_mutant_edit),$(call packer_mutant_copy,$(1)))
	$(call packer_gate_mutant,$(1),full,)
	$(call packer_gate_mutant,$(1),backpressure,+backpressure)
endef

packer-gate-check-mutants:
	$(call packer_gate_mutant_workloads,step)
	$(call packer_gate_mutant_workloads,residual)
	$(call packer_gate_mutant_workloads,high)
ifneq ($(LANES),32)
	$(call packer_gate_mutant_workloads,slot)
endif
