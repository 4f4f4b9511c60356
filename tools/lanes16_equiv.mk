# Equivalence of the 16-lane RTL with that of release 1.5. It takes EQUIV_LIBS and MACRO_MASTERS
# from the top Makefile, so it is read after tools/equiv.mk:
#   make -f Makefile -f tools/lanes16_equiv.mk lanes16-equiv BUILD=folder

ifndef LANES16_EQUIV_MK
LANES16_EQUIV_MK := 1

LANES16_BASE    ?= 7e85868
LANES16_RTL     ?= rtl
LANES16_DIR     ?= $(BUILD)/lanes16_equiv
LANES16_WALL    ?= 1800
LANES16_THREADS ?= 4

lanes16_run = LANES16_BASE=$(LANES16_BASE) LANES16_RTL=$(1) LANES16_DIR=$(2) \
  LANES16_WALL=$(LANES16_WALL) LANES16_THREADS=$(LANES16_THREADS) \
  LANES16_LIBS="$(EQUIV_LIBS)" LANES16_MACROS="$(MACRO_MASTERS)" SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
  bash tools/lanes16_equiv.sh

.PHONY: lanes16-equiv lanes16-equiv-mutants

lanes16-equiv:
	@mkdir -p $(LANES16_DIR) && set -o pipefail && \
	  $(call lanes16_run,$(LANES16_RTL),$(LANES16_DIR)) 2>&1 | tee $(LANES16_DIR)/lanes16_equiv.log

# MUTANTS
# Each copy of rtl/ differs from it in one file and must fail at the steps named. The operator
# mutant compares the loader's pointers for equality, which the prover shows with a trace. The
# branch mutant swaps an OR for an AND in the single-port arbitration of the output buffer, a
# generate branch of release 1.4, where the prover finds no trace and gives no answer. The rename
# mutant gives the turn flag of that arbitration a new name and changes no logic, so the proofs
# pass and only the register name check can catch it.
operator_mutant_file := zcmp_loader.sv
operator_mutant_edit := s/assign waiting = commit_pointer != next_slot;/assign waiting = commit_pointer == next_slot;/
operator_mutant_step := prove_current prove_base
branch_mutant_file   := zcmp_output_buffer.sv
branch_mutant_edit   := s/(~want_write | ~read_went_last)/(~want_write \& ~read_went_last)/
branch_mutant_step   := prove_current prove_base
rename_mutant_file   := zcmp_output_buffer.sv
rename_mutant_edit   := s/\bread_went_last\b/read_turn_last/g
rename_mutant_step   := registers

define lanes16_mutant
	@rm -rf $(LANES16_DIR)_$(1) && mkdir -p $(LANES16_DIR)_$(1)/rtl
	@cp rtl/*.sv $(LANES16_DIR)_$(1)/rtl/
	sed -e '$($(1)_mutant_edit)' rtl/$($(1)_mutant_file) > $(LANES16_DIR)_$(1)/rtl/$($(1)_mutant_file)
	@changed=$$(diff rtl/$($(1)_mutant_file) $(LANES16_DIR)_$(1)/rtl/$($(1)_mutant_file) | grep -c '^<' || true); \
	  [ "$$changed" -ge 1 ] || { echo "$(1) mutant: sed changed nothing"; exit 1; }
	@status=0; $(call lanes16_run,$(LANES16_DIR)_$(1)/rtl,$(LANES16_DIR)_$(1)/work) > $(LANES16_DIR)_$(1).log 2>&1 || status=$$?; \
	  last=$$(tail -1 $(LANES16_DIR)_$(1).log); echo "$(1) mutant: $$last"; \
	  [ $$status -ne 0 ] && [ "$$last" = "LANES16 EQUIV FAILED: $($(1)_mutant_step)" ]
endef

lanes16-equiv-mutants:
	$(call lanes16_mutant,operator)
	$(call lanes16_mutant,branch)
	$(call lanes16_mutant,rename)
	@echo "LANES16 MUTANTS CAUGHT"

endif
