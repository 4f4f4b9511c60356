# ISSUE GATE MUTANT
# Mutant 23 of the 32-lane draw keeps the issue gate shut in a reset at idle. A miter of the issue
# stage and its mutated copy, both from one arbitrary start state, shows by k-induction that the
# control outputs stay equal in every cycle and the operands in every cycle with operand_valid
# high. The operand registers take one task a lane group, and every task asserts the schedule
# invariants as well. The cover task reaches a reset with the mutant's gate shut and its slot away
# from 0. The same miter must fail on the output equality for a copy that also keeps operand_valid
# through a reset.
ISSUE_GATE_DIR       = $(FORMAL_DIR)/issue_gate
issue_gate_rename   := s/^module zcmp_issue \#(/module zcmp_issue_mutant \#(/
issue_gate_bad_edit := s/operand_valid <= 1'b0;/operand_valid <= operand_valid;/

# One call a task, so that make -j runs them side by side.
ISSUE_GATE_TASKS := control group0 group1 group2 group3 group4 group5 group6 group7 reach

.PHONY: proof-issue-gate proof-issue-gate-bad $(addprefix proof-issue-gate-,$(ISSUE_GATE_TASKS))

# The mutant's edit is the one that the lockstep runs take.
$(ISSUE_GATE_DIR)/edited.sv: rtl/zcmp_issue.sv tools/mutant_lockstep.mk
	@test "$(lockstep_23_file)" = $< -a -n "$(lockstep_23_edit)" || { echo "no edit of $< for mutant 23"; exit 1; }
	$(call mutate,$<,$(lockstep_23_edit),$@)

$(FORMAL_DIR)/zcmp_issue_mutant.sv: $(ISSUE_GATE_DIR)/edited.sv
	$(call mutate,$<,$(issue_gate_rename),$@)

$(ISSUE_GATE_DIR)/bad_edited.sv: $(ISSUE_GATE_DIR)/edited.sv
	$(call mutate,$<,$(issue_gate_bad_edit),$@)

$(FORMAL_DIR)/zcmp_issue_bad.sv: $(ISSUE_GATE_DIR)/bad_edited.sv
	$(call mutate,$<,$(issue_gate_rename),$@)

ISSUE_GATE_FILES := $(FORMAL_DIR)/zcmp_issue_mutant.sv $(FORMAL_DIR)/zcmp_issue_bad.sv rtl/zcmp_issue.sv \
                    rtl/zcmp_clock_gate.sv formal/issue_gate.sby formal/issue_gate_miter.sv formal/issue_gate_clock.sv

proof-issue-gate: $(addprefix proof-issue-gate-,$(ISSUE_GATE_TASKS))

$(addprefix proof-issue-gate-,$(ISSUE_GATE_TASKS)): proof-issue-gate-%: $(ISSUE_GATE_FILES)
	$(call sby_task,formal/issue_gate.sby,$*,PASS,0)

proof-issue-gate-bad: $(ISSUE_GATE_FILES)
	$(call sby_task,formal/issue_gate.sby,bad,FAIL,2)
	@test -f $(FORMAL_DIR)/issue_gate_bad/engine_0/trace.vcd
	@line=$$(grep -n -F 'assert (control_equal);' formal/issue_gate_miter.sv | cut -d: -f1); \
	  [ -n "$$line" ] && grep -q "failed assertion .* at issue_gate_miter.sv:$$line\." $(FORMAL_DIR)/issue_gate_bad.log \
	  || { echo "issue_gate bad: the output equality did not fail"; exit 1; }
