# MUTANT PROBES
# tb/zcmp_mutant_probes.sv is bound into zcmp under both testbenches and counts, by hierarchical
# reference, the cycles in which each survivor of the 32-lane draw would act, and the cases that
# would let it reach an output. The runs and the edits of the survivors are those of
# tools/mutant_lockstep.mk.
PROBE_DIR      = $(BUILD)/mutant_probes
PROBE_THREADS ?= 4
PROBE_WRAPPER := tb/zcmp_mutant_probes.sv
PROBE_RESETS  := 0 1
PROBE_RUNS     = $(words $(PROBE_RESETS)) * ($(words $(LOCKSTEP_RUNS_zcmp_tb)) + $(words $(LOCKSTEP_RUNS_zcmp_rate_tb)))

# COUNTERS
# In the order that the bench prints them. Each counter of PROBE_REACHED must be above 0 in the
# runs from each start, and each of PROBE_NEVER must stay at 0. The others are context.
PROBE_COUNTERS := quadrant_unavailable quadrant_west_unavailable quadrant_by_availability \
                  pair_unavailable pair_by_availability group6_band group6_fit_model \
                  issue_reset_stale_slot output_gate_shut output_write_gate_shut \
                  step_extra_load word_ready_low word_ready_low_step_held
PROBE_REACHED  := quadrant_west_unavailable group6_band issue_reset_stale_slot output_gate_shut step_extra_load
PROBE_NEVER    := quadrant_by_availability pair_by_availability group6_fit_model output_write_gate_shut \
                  word_ready_low_step_held

# BAD INPUTS
# Each survivor's own edit must take its counter to 0. The four edits below break the reasons
# instead, and each must raise the counter that should stay at 0.
PROBE_MUTANTS := 23 29 30 97 109
probe_mutant_23_expect  := issue_reset_stale_slot
probe_mutant_29_expect  := group6_band
probe_mutant_30_expect  := quadrant_west_unavailable
probe_mutant_97_expect  := output_gate_shut
probe_mutant_109_expect := step_extra_load
$(foreach mutant,$(PROBE_MUTANTS),$(eval probe_mutant_$(mutant)_file = $$(lockstep_$(mutant)_file)))
$(foreach mutant,$(PROBE_MUTANTS),$(eval probe_mutant_$(mutant)_edit = $$(lockstep_$(mutant)_edit)))

# West quadrants are never available, so a plane quadrant there is split by availability alone.
probe_bad_quadrant_file   := rtl/zcmp_issue.sv
probe_bad_quadrant_edit   := s/(record_select_q\[s\]\[r\] & capture_available\[s\]\[2 \* r + h\])/((h == 0) ? 1'b0 : &)/
probe_bad_quadrant_expect := quadrant_by_availability

probe_bad_pair_file   := rtl/zcmp_issue.sv
probe_bad_pair_edit   := s/assign operand_fit = difference_fits/assign operand_fit = (g != 0) \& difference_fits/
probe_bad_pair_expect := pair_by_availability

probe_bad_output_file   := rtl/zcmp_back.sv
probe_bad_output_edit   := s/output_enable <= reset_logic | pipe_active |/output_enable <= reset_logic |/
probe_bad_output_expect := output_write_gate_shut

# The output buffer takes a word into its register files only while they are empty, so its
# input fills and the packer holds steps under backpressure.
probe_bad_word_ready_file   := rtl/zcmp_output_buffer.sv
probe_bad_word_ready_edit   := s/assign do_write = head_valid \& ~bypass;/assign do_write = head_valid \& ~bypass \& empty;/
probe_bad_word_ready_expect := word_ready_low_step_held

PROBE_EDITS      := bad_quadrant bad_pair bad_output bad_word_ready
PROBE_BAD_INPUTS := $(addprefix mutant_,$(PROBE_MUTANTS)) $(PROBE_EDITS)

# Copies of the RTL's counts with the first or last line damaged, and what each must fail on
PROBE_FIRST_RUN           = $(firstword $(LOCKSTEP_BENCHES)):$(firstword $(LOCKSTEP_RUNS_zcmp_tb)):$(firstword $(PROBE_RESETS))
PROBE_DAMAGE             := missing_run bench_fail unparsed no_counts
probe_missing_run_damage := sed '$$d'
probe_missing_run_expect := runs:
probe_bench_fail_damage  := awk 'NR == 1 { $$5 = 0 } 1'
probe_bench_fail_expect   = $(PROBE_FIRST_RUN)
probe_unparsed_damage    := awk 'NR == 1 { NF = NF - 1 } 1'
probe_unparsed_expect     = $(PROBE_FIRST_RUN)
probe_no_counts_damage   := awk 'NR == 1 { print $$1, $$2, $$3, $$4, $$5, "none"; next } 1'
probe_no_counts_expect    = $(PROBE_FIRST_RUN)

.PHONY: mutant-probes mutant-probes-bad probe-setup
.PRECIOUS: $(PROBE_DIR)/%/sources.txt $(PROBE_DIR)/%/Vzcmp_tb $(PROBE_DIR)/%/Vzcmp_rate_tb $(PROBE_DIR)/%/counts.txt

# SOURCES
# rtl is the unchanged RTL. Any other input is the RTL with one file edited by one sed, which
# must change exactly one line.
$(PROBE_DIR)/%/sources.txt: $(LOCKSTEP_RTL) tools/mutant_probes.mk tools/mutant_lockstep.mk
	@rm -rf $(@D)/edited
	@mkdir -p $(@D)/edited
	@test "$*" = rtl -o -n "$(probe_$*_file)" || { echo "MUTANT PROBES FAILED: no input $*"; exit 1; }
	@if [ "$*" = rtl ]; then \
	  echo $(LOCKSTEP_RTL) > $@; \
	else \
	  edited=$(@D)/edited/$(notdir $(probe_$*_file)); \
	  sed -e "$(probe_$*_edit)" $(probe_$*_file) > $$edited; \
	  removed=$$(diff $(probe_$*_file) $$edited | grep -c '^<' || true); added=$$(diff $(probe_$*_file) $$edited | grep -c '^>' || true); \
	  [ "$$removed" = 1 ] && [ "$$added" = 1 ] \
	    || { echo "MUTANT PROBES FAILED: the edit of $* changed $$removed lines of $(probe_$*_file), not one"; exit 1; }; \
	  echo "$*, $(probe_$*_file):$$(diff $(probe_$*_file) $$edited | sed -n 's/^> */ /p')"; \
	  echo $(patsubst $(probe_$*_file),$$edited,$(LOCKSTEP_RTL)) > $@; \
	fi

# BUILDS
# Compiled without optimization, as in the lockstep, since the runs are short.
# $(1) bench top
define probe_build
$(PROBE_DIR)/%/V$(1): $(PROBE_DIR)/%/sources.txt $(PROBE_WRAPPER) tb/$(1).sv $(LOCKSTEP_MODELS)
	@rm -rf $(PROBE_DIR)/$$*/obj_$(1)
	@echo "probe build of $$* under $(1)"
	@$(VERILATOR) --binary --timing -j $(PROBE_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(1) -Mdir $(PROBE_DIR)/$$*/obj_$(1) $(LANE_DEFINE) \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  $(LOCKSTEP_MODELS) $$$$(cat $(PROBE_DIR)/$$*/sources.txt) $(PROBE_WRAPPER) tb/$(1).sv \
	  > $(PROBE_DIR)/$$*/build_$(1).log 2>&1 \
	  || { tail -20 $(PROBE_DIR)/$$*/build_$(1).log; echo "MUTANT PROBES FAILED: $$* does not build under $(1)"; exit 1; }
	@cp $(PROBE_DIR)/$$*/obj_$(1)/V$(1) $$@
	@rm -rf $(PROBE_DIR)/$$*/obj_$(1)
endef
$(foreach bench,$(LOCKSTEP_BENCHES),$(eval $(call probe_build,$(bench))))

# RUNS
# A line gives the bench, the run, the start state, the exit status, the number of BENCH PASS
# lines and the bench's one PROBES line without its label, or "none" where it printed no such
# line or more than one. A run normally takes under a second, and a stopped one exits 124.
PROBE_TIMEOUT ?= 300
$(PROBE_DIR)/%/counts.txt: $(foreach bench,$(LOCKSTEP_BENCHES),$(PROBE_DIR)/%/V$(bench)) $(wildcard tests/cases/*)
	@echo "probe runs of $*"
	@rm -f $@.partial
	@for bench in $(LOCKSTEP_BENCHES); do \
	  case $$bench in zcmp_tb) runs="$(LOCKSTEP_RUNS_zcmp_tb)";; *) runs="$(LOCKSTEP_RUNS_zcmp_rate_tb)";; esac; \
	  for run in $$runs; do \
	    for reset in $(PROBE_RESETS); do \
	      log=$(PROBE_DIR)/$*/$${bench}_$${run#+test=}_$$reset.log; \
	      status=0; timeout $(PROBE_TIMEOUT) $(PROBE_DIR)/$*/V$$bench +verilator+seed+1 +verilator+rand+reset+$$reset $${run//,/ } +period_ns=1 \
	        > $$log 2>&1 || status=$$?; \
	      passes=$$(grep -c '^BENCH PASS$$' $$log || true); \
	      counts=none; [ "$$(grep -c '^PROBES ' $$log)" = 1 ] && counts=$$(sed -n 's/^PROBES //p' $$log); \
	      echo "$$bench $$run $$reset $$status $$passes $$counts" >> $@.partial; \
	    done; \
	  done; \
	done
	@mv $@.partial $@

# VERDICT
# $(1) counts, $(2) summary. A run passes when it exits 0 with one BENCH PASS and every counter
# in its place with a count. The totals take the counts of every run that gave them, so that a
# bad input whose bench fails still shows its counts. The command prints the runs, writes the
# summary and fails unless every run passes and every claim holds from each start.
probe_verdict = awk -v counters="$(PROBE_COUNTERS)" -v reached="$(PROBE_REACHED)" -v never="$(PROBE_NEVER)" \
  -v resets="$(PROBE_RESETS)" -v expected=$$(( $(PROBE_RUNS) )) -v summary=$(2) ' \
  BEGIN { \
    total_names = split(counters, name, " "); split(resets, start, " "); \
    split(reached, list, " "); for (i in list) claim[list[i]] = "reached"; \
    split(never, list, " "); for (i in list) claim[list[i]] = "never"; \
  } \
  { \
    print; lines++; parsed = (NF == 5 + 2 * total_names); \
    for (i = 1; i <= total_names && parsed; i++) \
      if ($$(4 + 2 * i) != name[i] || $$(5 + 2 * i) !~ /^[0-9]+$$/) parsed = 0; \
    if (parsed && $$4 == 0 && $$5 == 1) good++; \
    else { failed = failed " " $$1 ":" $$2 ":" $$3; print "  failed: exit " $$4 ", " $$5 " BENCH PASS, counts " (parsed ? "parsed" : "not parsed"); } \
    if (parsed) for (i = 1; i <= total_names; i++) { total[$$3, name[i]] += $$(5 + 2 * i); if ($$(5 + 2 * i) > 0) hits[$$3, name[i]]++; } \
  } \
  END { \
    if (lines != expected || good != expected) failed = failed " runs:" good "_of_" expected; \
    header = sprintf("%-26s %-8s", "counter", "claim"); \
    for (s = 1; s in start; s++) header = header sprintf(" %10s %6s", (start[s] == 0 ? "zeros" : "ones"), "runs"); \
    print header > summary; \
    for (i = 1; i <= total_names; i++) { \
      kind = (name[i] in claim) ? claim[name[i]] : "count"; row = sprintf("%-26s %-8s", name[i], kind); held = 1; \
      for (s = 1; s in start; s++) { \
        count = total[start[s], name[i]] + 0; row = row sprintf(" %10d %6d", count, hits[start[s], name[i]] + 0); \
        if ((kind == "reached" && count == 0) || (kind == "never" && count != 0)) held = 0; \
      } \
      if (!held) failed = failed " " name[i]; \
      print row (held ? "" : "  FAIL") > summary; \
    } \
    close(summary); while ((getline row < summary) > 0) print row; \
    if (failed != "") { print "MUTANT PROBES FAILED:" failed; exit 1; } \
    print "MUTANT PROBES PASSED: " good " runs reach every survivor and give no case that would carry one to an output"; \
  }' $(1)

probe-setup:
	@[ $(LANES) = 32 ] || { echo "MUTANT PROBES FAILED: the survivors are those of the 32-lane draw, run with GRADE=zcmp32"; exit 1; }
	@[ $(words $(LOCKSTEP_RUNS_zcmp_tb)) -gt 0 ] && [ $(words $(LOCKSTEP_RUNS_zcmp_rate_tb)) -gt 0 ] \
	  || { echo "MUTANT PROBES FAILED: no runs for zcmp_tb in $(DESIGN_JSON) or for zcmp_rate_tb in $(SIGNOFF_CONFIG)"; exit 1; }

mutant-probes: probe-setup $(PROBE_DIR)/rtl/counts.txt
	@$(call probe_verdict,$(PROBE_DIR)/rtl/counts.txt,$(PROBE_DIR)/rtl/summary.txt)

# Every bad input and every damaged copy must fail the verdict and name what it breaks.
mutant-probes-bad: probe-setup $(PROBE_DIR)/rtl/counts.txt $(foreach input,$(PROBE_BAD_INPUTS),$(PROBE_DIR)/$(input)/counts.txt)
	@mkdir -p $(PROBE_DIR)/damaged
	@$(foreach damage,$(PROBE_DAMAGE),$(probe_$(damage)_damage) $(PROBE_DIR)/rtl/counts.txt > $(PROBE_DIR)/damaged/$(damage).txt;)
	@failed=""; \
	for input in $(foreach input,$(PROBE_BAD_INPUTS),$(input)@$(PROBE_DIR)/$(input)/counts.txt@$(probe_$(input)_expect)) \
	             $(foreach damage,$(PROBE_DAMAGE),$(damage)@$(PROBE_DIR)/damaged/$(damage).txt@$(probe_$(damage)_expect)); do \
	  name=$${input%%@*}; counts=$${input#*@}; counts=$${counts%@*}; expect=$${input##*@}; \
	  verdict=$$($(call probe_verdict,$$counts,$${counts%.txt}_summary.txt) | tail -1 || true); \
	  if echo "$$verdict" | grep -q "^MUTANT PROBES FAILED:.* $$expect"; then echo "$$name: $$verdict"; \
	  else echo "$$name: expected a failure at $$expect, got: $$verdict"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "MUTANT PROBES BAD INPUTS FAILED:$$failed"; exit 1; fi; \
	echo "MUTANT PROBES BAD INPUTS PASSED: all $(words $(PROBE_BAD_INPUTS) $(PROBE_DAMAGE)) fail where expected"
