# BACK END GATE MUTANTS
# Mutants 97 and 109 of the 32-lane draw hold the output stage gate and the packer step gate
# open. The proof is a miter of zcmp_back at 32 lanes against a copy with the mutant's sed edit,
# in SymbiYosys, and shows that the two give the same outputs. A cover task shows the extra
# gate edges reached, and a copy whose output gate stays shut while only the metadata FIFO holds
# entries must fail the same proof on its output assertion. Only mutant 97 is proved. The target
# proof-back-step runs the miter for mutant 109, whose induction has not finished within the
# task's hour, so it fails and stays out of CI.
back_output_edit     := s/output_enable <= reset_logic | pipe_active |/output_enable <= reset_logic | 1'b1 |/
back_output_bad_edit := s/ | meta_busy | data_skid_occupied/ | data_skid_occupied/
back_step_edit       := s/step_enable <= reset_logic |/step_enable <= 1'b1 |/

# The copies keep their edit and differ from it only in module names. The output gate copies
# take the packer stand-in, and the step gate copy its own mutated packer.
back_shadow_names := s/^module zcmp_back \#(/module zcmp_back_mutant \#(/; s/^  zcmp_packer \#(/  zcmp_packer_shadow \#(/
back_step_names   := s/^module zcmp_back \#(/module zcmp_back_mutant \#(/; s/^  zcmp_packer \#(/  zcmp_packer_mutant \#(/
packer_step_names := s/^module zcmp_packer \#(/module zcmp_packer_mutant \#(/

.PHONY: proof-back-gates proof-back-gates-bad proof-back-gates-output proof-back-gates-reach proof-back-step

# $(1) source, $(2) sed expression, $(3) renamed copy, $(4) number of lines the renaming must change
define rename_copy
	@mkdir -p $(dir $(3))
	sed -e "$(2)" $(1) > $(3) || { rm -f $(3); exit 1; }
	@changed=$$(diff $(1) $(3) | grep -c '^>' || true); \
	  [ "$$changed" = $(4) ] || { echo "$(3): renaming changed $$changed lines, not $(4)"; rm -f $(3); exit 1; }
endef

$(FORMAL_DIR)/back_gates/output/zcmp_back.sv: rtl/zcmp_back.sv
	$(call mutate,$<,$(back_output_edit),$@)

$(FORMAL_DIR)/back_gates/output_bad/zcmp_back.sv: rtl/zcmp_back.sv
	$(call mutate,$<,$(back_output_bad_edit),$@)

$(FORMAL_DIR)/back_gates/step/zcmp_packer.sv: rtl/zcmp_packer.sv
	$(call mutate,$<,$(back_step_edit),$@)

$(FORMAL_DIR)/back_output_mutant.sv: $(FORMAL_DIR)/back_gates/output/zcmp_back.sv
	$(call rename_copy,$<,$(back_shadow_names),$@,2)

$(FORMAL_DIR)/back_output_bad.sv: $(FORMAL_DIR)/back_gates/output_bad/zcmp_back.sv
	$(call rename_copy,$<,$(back_shadow_names),$@,2)

$(FORMAL_DIR)/packer_step_mutant.sv: $(FORMAL_DIR)/back_gates/step/zcmp_packer.sv
	$(call rename_copy,$<,$(packer_step_names),$@,1)

$(FORMAL_DIR)/back_step_mutant.sv: rtl/zcmp_back.sv
	$(call rename_copy,$<,$(back_step_names),$@,2)

BACK_PROOF_FILES := $(addprefix $(FORMAL_DIR)/,back_output_mutant.sv back_output_bad.sv packer_step_mutant.sv back_step_mutant.sv) \
                    formal/back_gates.sby formal/back_gate_miter.sv formal/back_gate_clock.sv \
                    formal/back_gate_memories.sv formal/back_gate_shadow.sv \
                    rtl/zcmp_back.sv rtl/zcmp_packer.sv rtl/zcmp_output_buffer.sv rtl/zcmp_skid_buffer.sv \
                    rtl/zcmp_metadata_fifo.sv rtl/zcmp_clock_gate.sv sim/cells/ICGx1_ASAP7_75t_R.v

# The proof takes a minute and the cover about 13, so make -j runs them side by side.
proof-back-gates: proof-back-gates-output proof-back-gates-reach

proof-back-gates-output: $(BACK_PROOF_FILES)
	$(call sby_task,formal/back_gates.sby,output,PASS,0)

proof-back-gates-reach: $(BACK_PROOF_FILES)
	$(call sby_task,formal/back_gates.sby,output_reach,PASS,0)

proof-back-step: $(BACK_PROOF_FILES)
	$(call sby_task,formal/back_gates.sby,step,PASS,0)

# The failure must include the output assertion, not only the state assertions that fail first.
proof-back-gates-bad: $(BACK_PROOF_FILES)
	$(call sby_task,formal/back_gates.sby,output_bad,FAIL,2)
	@line=$$(grep -n -F 'assert (original == mutant);' formal/back_gate_miter.sv | cut -d: -f1); \
	  [ -n "$$line" ] && grep -q "failed assertion .* at back_gate_miter.sv:$$line\." $(FORMAL_DIR)/back_gates_output_bad.log \
	  || { echo "back_gates output_bad: the output assertion did not fail"; exit 1; }
