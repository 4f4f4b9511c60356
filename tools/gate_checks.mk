# GATE ACTIVITY CHECK
# The bench counts the edges that the output, issue, packer and lane group gates pass under load,
# while idle and during a core reset at idle. The netlist runs take the cell models, clock-gate
# models and SRAM models of tools/checks.mk.
GATE_DIR       = $(BUILD)/gate_check
GATE_BENCH    := tb/zcmp_gate_check_tb.sv
GATE_THREADS  ?= 4
GATE_RTL      := $(shell sed -n 's/^ *"\([^"]*rtl\/[^"]*\.sv\)",*$$/\1/p' $(DESIGN_JSON))
GATE_MODELS   := sim/cells/ICGx1_ASAP7_75t_R.v $(sort $(wildcard rtl/models/*.v))
ROUTED_NETLIST ?= $(PNR_DIR)/$(FINAL_STAGE).v

.PHONY: gate-check gate-check-netlists gate-check-routed-verilator gate-check-mutants proof-clear-pending proof-clear-pending-bad

# $(1) log, $(2) simulator arguments. Only an exit of 0 with GATE CHECK PASS as the one verdict passes.
define gate_sim
	@mkdir -p $(GATE_DIR)
	@status=0; $(SIM) sim --threads $(GATE_THREADS) --top zcmp_gate_check_tb $(2) > $(1) 2>&1 || status=$$?; \
	  grep -E '^(gate |GATE CHECK)' $(1) || tail -20 $(1); \
	  [ $$status -eq 0 ] && [ "$$(grep '^GATE CHECK' $(1))" = "GATE CHECK PASS" ]
endef

# $(1) file, $(2) sed expression, $(3) mutated copy. The copy must differ from the file in exactly one line.
define mutate
	@mkdir -p $(dir $(3))
	sed -e "$(2)" $(1) > $(3) || { rm -f $(3); exit 1; }
	@removed=$$(diff $(1) $(3) | grep -c '^<' || true); added=$$(diff $(1) $(3) | grep -c '^>' || true); \
	  [ "$$removed" = 1 ] && [ "$$added" = 1 ] || { echo "$(3): sed changed $$removed lines, not one"; rm -f $(3); exit 1; }
endef

# $(1) build folder name, $(2) sources and options
define gate_verilator
	@mkdir -p $(GATE_DIR)
	@rm -rf $(GATE_DIR)/$(1)
	$(VERILATOR) --binary --timing -j $(GATE_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module zcmp_gate_check_tb -Mdir $(GATE_DIR)/$(1) \
	  $(2) > $(GATE_DIR)/$(1)_build.log 2>&1 || { tail -20 $(GATE_DIR)/$(1)_build.log; exit 1; }
	@status=0; $(GATE_DIR)/$(1)/Vzcmp_gate_check_tb +verilator+rand+reset+2 > $(GATE_DIR)/$(1).log 2>&1 || status=$$?; \
	  grep -E '^(gate |GATE CHECK)' $(GATE_DIR)/$(1).log || tail -20 $(GATE_DIR)/$(1).log; \
	  [ $$status -eq 0 ] && [ "$$(grep '^GATE CHECK' $(GATE_DIR)/$(1).log)" = "GATE CHECK PASS" ]
endef

# RTL
gate-check:
	@echo "gate check of the RTL in $(SIM)"
	$(call gate_sim,$(GATE_DIR)/rtl.log,$(LANE_DEFINE) $(GATE_MODELS) $(GATE_RTL) $(GATE_BENCH))
	@echo "gate check of the RTL in Verilator"
	$(call gate_verilator,verilator_rtl,$(LANE_DEFINE) $(GATE_MODELS) $(GATE_RTL) $(GATE_BENCH))

# NETLISTS
# Both netlists are flat, so the bench takes the escaped instance names.
gate_netlist_sources = +define+ZCMP_GATE_NETLIST -v $(CHECK_CELLS) $(CHECK_GATE_MODELS) $(CHECK_MACRO_MODELS) $(1) $(GATE_BENCH)

gate-check-netlists: $(NETLIST) $(call flow_db,$(ROUTED_NETLIST)) $(CHECK_CELLS)
	@echo "gate check of $(NETLIST) in $(SIM)"
	$(call gate_sim,$(GATE_DIR)/synth.log,$(call gate_netlist_sources,$(NETLIST)))
	@echo "gate check of $(ROUTED_NETLIST) in $(SIM)"
	$(call gate_sim,$(GATE_DIR)/routed.log,$(call gate_netlist_sources,$(ROUTED_NETLIST)))

# The routed netlist in Verilator, which takes about a minute and a half to compile.
gate-check-routed-verilator: $(call flow_db,$(ROUTED_NETLIST)) $(CHECK_CELLS)
	@echo "gate check of $(ROUTED_NETLIST) in Verilator"
	$(call gate_verilator,verilator_routed,$(call gate_netlist_sources,$(ROUTED_NETLIST)))

# MUTANTS
# The two survivors at the gate enables, each written by one sed. The bench must fail on each
# and name exactly the gate that the mutant holds open or shut.
output_mutant_file := rtl/zcmp_back.sv
output_mutant_edit := s/output_enable <= reset_logic | pipe_active |/output_enable <= reset_logic | 1'b1 |/
output_mutant_gate := u_back.u_output_gate
issue_mutant_file  := rtl/zcmp_issue.sv
issue_mutant_edit  := s/issue_enable_q <= reset_logic | issue_busy;/issue_enable_q <= 1'b0 | issue_busy;/
issue_mutant_gate  := u_evaluator.u_issue.u_issue_gate

define gate_mutant
	$(call mutate,$($(1)_mutant_file),$($(1)_mutant_edit),$(GATE_DIR)/mutant_$(1)/$(notdir $($(1)_mutant_file)))
	@status=0; $(SIM) sim --threads $(GATE_THREADS) --top zcmp_gate_check_tb $(LANE_DEFINE) $(GATE_MODELS) \
	  $(patsubst $($(1)_mutant_file),$(GATE_DIR)/mutant_$(1)/$(notdir $($(1)_mutant_file)),$(GATE_RTL)) $(GATE_BENCH) \
	  > $(GATE_DIR)/mutant_$(1).log 2>&1 || status=$$?; \
	  grep -E '^(gate |GATE CHECK)' $(GATE_DIR)/mutant_$(1).log || tail -20 $(GATE_DIR)/mutant_$(1).log; \
	  [ $$status -ne 0 ] && [ "$$(grep '^GATE CHECK' $(GATE_DIR)/mutant_$(1).log)" = "GATE CHECK FAIL: $($(1)_mutant_gate)" ] \
	    || { echo "mutant $(1): the bench did not fail at $($(1)_mutant_gate) alone"; exit 1; }
	@echo "mutant $(1): caught at $($(1)_mutant_gate)"
endef

gate-check-mutants:
	$(call gate_mutant,output)
	$(call gate_mutant,issue)

# CLEAR_PENDING RESET VALUE
# Two k-induction proofs in SymbiYosys. The first shows that the core reset synchronizer never
# gives a logic reset of a single cycle, and the second that the counters and their mutant count
# alike under that condition. Each proof also runs a cover task, so its assumptions are seen to
# allow resets, and a task without its assumption that must fail.
FORMAL_DIR = $(BUILD)/formal
SBY       ?= sby
counters_mutant_edit := s/clear_pending <= 1'b0;/clear_pending <= 1'b1;/

# $(1) sby file, $(2) task, $(3) required status, $(4) required exit code
define sby_task
	@status=0; ZCMP_FORMAL_BUILD=$(abspath $(FORMAL_DIR)) $(SBY) -f -d $(FORMAL_DIR)/$(basename $(notdir $(1)))_$(2) $(1) $(2) \
	  > $(FORMAL_DIR)/$(basename $(notdir $(1)))_$(2).log 2>&1 || status=$$?; \
	  echo "$(basename $(notdir $(1))) $(2):"; \
	  grep -E 'summary: |DONE' $(FORMAL_DIR)/$(basename $(notdir $(1)))_$(2).log | grep -v 'Elapsed' | sed 's/^SBY.*\] /  /'; \
	  [ $$status -eq $(4) ] && [ "$$(cut -d' ' -f1 $(FORMAL_DIR)/$(basename $(notdir $(1)))_$(2)/status)" = "$(3)" ]
endef

$(FORMAL_DIR)/zcmp_counters_mutant.sv: rtl/zcmp_counters.sv
	$(call mutate,$<,$(counters_mutant_edit),$@)

proof-clear-pending: $(FORMAL_DIR)/zcmp_counters_mutant.sv formal/reset_pulse.sby formal/reset_pulse.sv \
                     formal/clear_pending.sby formal/clear_pending_miter.sv
	$(call sby_task,formal/reset_pulse.sby,proof,PASS,0)
	$(call sby_task,formal/reset_pulse.sby,reach,PASS,0)
	$(call sby_task,formal/clear_pending.sby,proof,PASS,0)
	$(call sby_task,formal/clear_pending.sby,reach,PASS,0)

# Without the rst_n length the synchronizer passes a single-cycle reset, and without that
# assumption the miter shows the mutant's clear.
proof-clear-pending-bad: $(FORMAL_DIR)/zcmp_counters_mutant.sv formal/reset_pulse.sby formal/reset_pulse.sv \
                         formal/clear_pending.sby formal/clear_pending_miter.sv
	$(call sby_task,formal/reset_pulse.sby,short,FAIL,2)
	@test -f $(FORMAL_DIR)/reset_pulse_short/engine_0/trace.vcd
	$(call sby_task,formal/clear_pending.sby,any_reset,FAIL,2)
	@test -f $(FORMAL_DIR)/clear_pending_any_reset/engine_0/trace.vcd
