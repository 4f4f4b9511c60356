# MUTANT LOCKSTEP
# The survivors of the 32-lane mutant draw run beside the unchanged RTL under both testbenches.
# tb/zcmp_lockstep.sv takes the place of zcmp, feeds the RTL's outputs to the bench and counts the
# falling clk edges at which any output of the mutated copy differs. The copy's modules take the
# suffix _mutant and the RTL's top becomes zcmp_reference, so that both sit in one simulation.
LOCKSTEP_DIR      = $(BUILD)/mutant_lockstep
LOCKSTEP_THREADS ?= 4
VERILATOR        ?= verilator
LOCKSTEP_WRAPPER := tb/zcmp_lockstep.sv
LOCKSTEP_RTL     := $(shell sed -n 's/^ *"\([^"]*rtl\/[^"]*\.sv\)",*$$/\1/p' $(DESIGN_JSON))
LOCKSTEP_MODELS  := sim/cells/ICGx1_ASAP7_75t_R.v $(sort $(wildcard rtl/models/*.v))
LOCKSTEP_RESETS  := 0 1             # +verilator+rand+reset, all zeros and all ones

# The runs are those that the sign-off gives each bench.
LOCKSTEP_BENCHES := zcmp_tb zcmp_rate_tb
LOCKSTEP_RUNS_zcmp_tb := $(shell python3 -c "import json; \
  print(' '.join(run.replace(' ', ',') for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
LOCKSTEP_RUNS_zcmp_rate_tb := $(shell python3 -c "import tomllib; \
  print(' '.join(run.replace(' ', ',') for bench in tomllib.load(open('$(SIGNOFF_CONFIG)', 'rb')).get('extra_bench', []) \
                 if bench['top'] == 'zcmp_rate_tb' for run in bench['plusargs']))")

# MUTANTS
# Each is one sed into a copy of one file, and the copy must differ from the file in exactly one
# line. The sign-off names each survivor as quoted. Where its change sits in a loop, a generate
# branch or a shared function, the edit puts it in that one place alone.
LOCKSTEP_SURVIVORS := 11 23 29 30 97 109
LOCKSTEP_MUTANTS   := none control $(LOCKSTEP_SURVIVORS)

# "rtl/zcmp_packer.sv:1069: u_back.u_packer.d1_read_arrive_next stuck at 0 in
# 'word_ready_next & d1_read_arrive_next', in the logic of u_back.u_packer.residual_enable",
# caught by the draw at test=directed
lockstep_control_file := rtl/zcmp_packer.sv
lockstep_control_edit := s/residual_enable <= reset_logic | (word_ready_next \& d1_read_arrive_next);/residual_enable <= reset_logic | (word_ready_next \& 1'b0);/

# "rtl/zcmp_counters.sv:26: bit 0 of a constant inverted in 'if (reset_logic) begin', in the
# logic of u_control.u_counters.g_counter[0].clear_pending"
lockstep_11_file := rtl/zcmp_counters.sv
lockstep_11_edit := s/clear_pending <= 1'b0;/clear_pending <= 1'(index == 0);/

# "rtl/zcmp_issue.sv:225: u_back.u_metadata_fifo.reset_logic stuck at 0 in
# 'reset_logic | issue_busy', in the logic of u_evaluator.u_issue.issue_enable_q"
lockstep_23_file := rtl/zcmp_issue.sv
lockstep_23_edit := s/issue_enable_q <= reset_logic | issue_busy;/issue_enable_q <= 1'b0 | issue_busy;/

# "rtl/zcmp_issue.sv:617: bit 19 of '$signed({2'b00, minuend}) - $signed({2'b00, subtrahend})'
# stuck at 1 in 'difference >= -26'sd32768', in the logic of
# u_evaluator.u_issue.gen_group[6].operand_fit (Yosys's $ge, pin A, bit 19 of 25)"
# The function serves both checks of every group, so the edit goes where group 6 calls it. It
# takes the second call, on pixel_q[2], because the sign-off's netlist has the stuck bit on the
# second of the group's two subtractions, the one whose lane also adds the y gradient.
lockstep_29_file := rtl/zcmp_issue.sv
lockstep_29_edit := s/difference_fits(pixel_q\[2\], pixel_q\[0\])/((g == 6) ? ((((signed'({2'b00, pixel_q[2]}) - signed'({2'b00, pixel_q[0]})) | 26'sh80000) >= -26'sd32768) \& ((signed'({2'b00, pixel_q[2]}) - signed'({2'b00, pixel_q[0]})) <= 26'sd32767)) : &)/

# "rtl/zcmp_issue.sv:536: 'record_select_q[s][r] & capture_available[s][2 * r + h]' stuck at 1,
# in the logic of u_evaluator.u_issue.half_available"
# The sign-off's netlist forces the term of set 1, row 1 in half 0, whose flop is
# gen_set[1].gen_quadrant[2].available_q.
lockstep_30_file := rtl/zcmp_issue.sv
lockstep_30_edit := s/(record_select_q\[s\]\[r\] & capture_available\[s\]\[2 \* r + h\])/((h == 0 \&\& s == 1 \&\& r == 1) ? 1'b1 : &)/

# "rtl/zcmp_back.sv:65: u_back.u_packer.pipe_active stuck at 1 in 'reset_logic | pipe_active',
# in the logic of u_back.output_enable"
lockstep_97_file := rtl/zcmp_back.sv
lockstep_97_edit := s/output_enable <= reset_logic | pipe_active |/output_enable <= reset_logic | 1'b1 |/

# "rtl/zcmp_packer.sv:1070: u_back.u_metadata_fifo.reset_logic stuck at 1 in
# 'reset_logic | (word_ready_next & d1_valid_next)', in the logic of u_back.u_packer.step_enable"
lockstep_109_file := rtl/zcmp_packer.sv
lockstep_109_edit := s/step_enable <= reset_logic |/step_enable <= 1'b1 |/

.PHONY: mutant-lockstep lockstep-setup
.PRECIOUS: $(LOCKSTEP_DIR)/%/rtl/copied $(LOCKSTEP_DIR)/%/Vzcmp_tb $(LOCKSTEP_DIR)/%/Vzcmp_rate_tb

# COPIES
# The reference differs from the RTL in its top's name alone.
$(LOCKSTEP_DIR)/reference/zcmp.sv: rtl/zcmp.sv
	@mkdir -p $(@D)
	sed -e 's/^module zcmp #(/module zcmp_reference #(/' $< > $@
	@[ "$$(diff $< $@ | grep -c '^[<>]')" = 2 ] || { echo "MUTANT LOCKSTEP FAILED: $@ does not rename the top alone"; rm -f $@; exit 1; }

$(LOCKSTEP_DIR)/rename.sed: $(LOCKSTEP_RTL)
	@mkdir -p $(@D)
	sed -n 's/^module \([a-z0-9_]*\).*/s\/\\b\1\\b\/\1_mutant\/g/p' $(LOCKSTEP_RTL) > $@
	@[ "$$(wc -l < $@)" = $(words $(LOCKSTEP_RTL)) ] || { echo "MUTANT LOCKSTEP FAILED: $@ does not rename one module a file"; exit 1; }

# The mutant's file is edited first and checked against the RTL, then every file is renamed.
$(LOCKSTEP_DIR)/%/rtl/copied: $(LOCKSTEP_RTL) $(LOCKSTEP_DIR)/rename.sed tools/mutant_lockstep.mk
	@rm -rf $(@D) $(LOCKSTEP_DIR)/$*/edited
	@mkdir -p $(@D) $(LOCKSTEP_DIR)/$*/edited
	@test "$*" = none -o -n "$(lockstep_$*_file)" || { echo "MUTANT LOCKSTEP FAILED: no mutant $*"; exit 1; }
	@if [ -n "$(lockstep_$*_file)" ]; then \
	  edited=$(LOCKSTEP_DIR)/$*/edited/$(notdir $(lockstep_$*_file)); \
	  sed -e "$(lockstep_$*_edit)" $(lockstep_$*_file) > $$edited; \
	  removed=$$(diff $(lockstep_$*_file) $$edited | grep -c '^<' || true); added=$$(diff $(lockstep_$*_file) $$edited | grep -c '^>' || true); \
	  [ "$$removed" = 1 ] && [ "$$added" = 1 ] \
	    || { echo "MUTANT LOCKSTEP FAILED: the edit of mutant $* changed $$removed lines of $(lockstep_$*_file), not one"; exit 1; }; \
	  echo "mutant $*, $(lockstep_$*_file):$$(diff $(lockstep_$*_file) $$edited | sed -n 's/^> */ /p')"; \
	fi
	@for file in $(LOCKSTEP_RTL); do \
	  source=$$file; [ -f $(LOCKSTEP_DIR)/$*/edited/$$(basename $$file) ] && source=$(LOCKSTEP_DIR)/$*/edited/$$(basename $$file); \
	  sed -f $(LOCKSTEP_DIR)/rename.sed $$source > $(@D)/$$(basename $$file); \
	done
	@touch $@

# BUILDS
# The C++ is compiled without optimization. A build then takes about 30 s against 90 s at -O1,
# and a mutant's 34 runs about 40 s against 6 s.
# $(1) bench top
define lockstep_build
$(LOCKSTEP_DIR)/%/V$(1): $(LOCKSTEP_DIR)/%/rtl/copied $(LOCKSTEP_DIR)/reference/zcmp.sv $(LOCKSTEP_WRAPPER) tb/$(1).sv $(LOCKSTEP_MODELS)
	@rm -rf $(LOCKSTEP_DIR)/$$*/obj_$(1)
	@echo "lockstep build of mutant $$* under $(1)"
	@$(VERILATOR) --binary --timing -j $(LOCKSTEP_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(1) -Mdir $(LOCKSTEP_DIR)/$$*/obj_$(1) $(LANE_DEFINE) \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  $(LOCKSTEP_MODELS) $(filter-out rtl/zcmp.sv,$(LOCKSTEP_RTL)) $(LOCKSTEP_DIR)/reference/zcmp.sv \
	  $$(addprefix $(LOCKSTEP_DIR)/$$*/rtl/,$(notdir $(LOCKSTEP_RTL))) $(LOCKSTEP_WRAPPER) tb/$(1).sv \
	  > $(LOCKSTEP_DIR)/$$*/build_$(1).log 2>&1 \
	  || { tail -20 $(LOCKSTEP_DIR)/$$*/build_$(1).log; echo "MUTANT LOCKSTEP FAILED: mutant $$* does not build under $(1)"; exit 1; }
	@cp $(LOCKSTEP_DIR)/$$*/obj_$(1)/V$(1) $$@
	@rm -rf $(LOCKSTEP_DIR)/$$*/obj_$(1)
endef
$(foreach bench,$(LOCKSTEP_BENCHES),$(eval $(call lockstep_build,$(bench))))

# RUNS
# Each line of a mutant's counts gives the bench, the run, the start state, the exit status, the
# number of BENCH PASS lines and the wrapper's count, or "none" where the wrapper gave no count.
$(LOCKSTEP_DIR)/%/counts.txt: $(foreach bench,$(LOCKSTEP_BENCHES),$(LOCKSTEP_DIR)/%/V$(bench)) $(wildcard tests/cases/*)
	@echo "lockstep runs of mutant $*"
	@rm -f $@.partial
	@for bench in $(LOCKSTEP_BENCHES); do \
	  case $$bench in zcmp_tb) runs="$(LOCKSTEP_RUNS_zcmp_tb)";; *) runs="$(LOCKSTEP_RUNS_zcmp_rate_tb)";; esac; \
	  for run in $$runs; do \
	    for reset in $(LOCKSTEP_RESETS); do \
	      log=$(LOCKSTEP_DIR)/$*/$${bench}_$${run#+test=}_$$reset.log; \
	      status=0; $(LOCKSTEP_DIR)/$*/V$$bench +verilator+seed+1 +verilator+rand+reset+$$reset $${run//,/ } +period_ns=1 \
	        > $$log 2>&1 || status=$$?; \
	      passes=$$(grep -c '^BENCH PASS$$' $$log || true); \
	      count=$$(sed -n 's/^LOCKSTEP \([0-9][0-9]*\) mismatching samples of [1-9][0-9]*$$/\1/p' $$log); \
	      [ "$$(echo $$count | wc -w)" = 1 ] || count=none; \
	      echo "$$bench $${run//,/ } $$reset $$status $$passes $$count" >> $@.partial; \
	    done; \
	  done; \
	done
	@mv $@.partial $@

# The grade and the run lists are checked before anything is built.
lockstep-setup:
	@[ $(LANES) = 32 ] || { echo "MUTANT LOCKSTEP FAILED: the survivors are those of the 32-lane draw, run with GRADE=zcmp32"; exit 1; }
	@[ $(words $(LOCKSTEP_RUNS_zcmp_tb)) -gt 0 ] && [ $(words $(LOCKSTEP_RUNS_zcmp_rate_tb)) -gt 0 ] \
	  || { echo "MUTANT LOCKSTEP FAILED: no runs for zcmp_tb in $(DESIGN_JSON) or for zcmp_rate_tb in $(SIGNOFF_CONFIG)"; exit 1; }

# A run counts when it exits 0, the bench ends in BENCH PASS on the reference's outputs, and the
# wrapper counts a nonzero number of samples. Every survivor and the unchanged copy must give no
# mismatching sample in any run, and the control must give some.
mutant-lockstep: lockstep-setup $(foreach mutant,$(LOCKSTEP_MUTANTS),$(LOCKSTEP_DIR)/$(mutant)/counts.txt)
	@failed=""; \
	expected=$$(( $(words $(LOCKSTEP_RESETS)) * ($(words $(LOCKSTEP_RUNS_zcmp_tb)) + $(words $(LOCKSTEP_RUNS_zcmp_rate_tb))) )); \
	printf '%-8s %-6s %5s %15s %18s\n' mutant start runs "runs differing" "differing samples"; \
	for mutant in $(LOCKSTEP_MUTANTS); do \
	  counts=$(LOCKSTEP_DIR)/$$mutant/counts.txt; \
	  for reset in $(LOCKSTEP_RESETS); do \
	    runs=$$(awk -v r=$$reset '$$3 == r && $$4 == 0 && $$5 == 1 && $$6 ~ /^[0-9]+$$/' $$counts | wc -l); \
	    differing_runs=$$(awk -v r=$$reset '$$3 == r && $$6 ~ /^[1-9][0-9]*$$/' $$counts | wc -l); \
	    differing=$$(awk -v r=$$reset '$$3 == r && $$6 ~ /^[0-9]+$$/ { total += $$6 } END { print total + 0 }' $$counts); \
	    printf '%-8s %-6s %5s %15s %18s\n' $$mutant $$([ $$reset = 0 ] && echo zeros || echo ones) $$runs $$differing_runs $$differing; \
	    awk -v r=$$reset -v m=$$mutant '$$3 == r && !($$4 == 0 && $$5 == 1 && $$6 ~ /^[0-9]+$$/) \
	      { print "mutant " m ", " $$1 " " $$2 " from " r ": exit " $$4 ", " $$5 " BENCH PASS, count " $$6 }' $$counts; \
	  done; \
	  [ "$$(awk '$$4 == 0 && $$5 == 1 && $$6 ~ /^[0-9]+$$/' $$counts | wc -l)" = $$expected ] \
	    && [ "$$(wc -l < $$counts)" = $$expected ] || failed="$$failed $$mutant"; \
	  total=$$(awk '$$6 ~ /^[0-9]+$$/ { total += $$6 } END { print total + 0 }' $$counts); \
	  if [ $$mutant = control ]; then [ $$total -gt 0 ] || failed="$$failed control"; \
	  else [ $$total -eq 0 ] || failed="$$failed $$mutant"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "MUTANT LOCKSTEP FAILED:$$(echo $$failed | tr ' ' '\n' | sort -u | tr '\n' ' ')"; exit 1; fi; \
	echo "MUTANT LOCKSTEP PASSED: $(filter-out control,$(LOCKSTEP_MUTANTS)) match the RTL in all $$expected runs each, the control does not"
