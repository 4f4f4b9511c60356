# RANGE CHECK MUTANTS
# Mutants 29 and 30 of the 32-lane draw can only turn an unavailable 2x2 node or quadrant into an
# available one. These k-induction proofs show on the coefficient unit and the lanes that every
# such node already fails the plane check at a corner lane. The cover task shows the cases
# reachable, and the same claims on a lane copy with a tolerance of 2^18 must fail.
range_lane_wide_edit := s/plane_ok <= (error\[25:1\] == '0) | (error\[25:1\] == '1);/plane_ok <= (error[25:18] == '0) | (error[25:18] == '1);/

.PHONY: proof-range-mutants proof-range-mutants-bad

$(FORMAL_DIR)/zcmp_lane_wide.sv: rtl/zcmp_lane.sv
	$(call mutate,$<,$(range_lane_wide_edit),$@)

RANGE_PROOF_FILES := $(FORMAL_DIR)/zcmp_lane_wide.sv formal/range_lemmas.sby formal/range_lemmas.sv \
                     formal/range_lemmas_clock.sv rtl/zcmp_coefficient.sv rtl/zcmp_lane.sv

proof-range-mutants: $(RANGE_PROOF_FILES)
	$(call sby_task,formal/range_lemmas.sby,quadrant,PASS,0)
	$(call sby_task,formal/range_lemmas.sby,pair,PASS,0)
	$(call sby_task,formal/range_lemmas.sby,reach,PASS,0)

# $(1) task, $(2) text of the claim's assertion. The task must fail on that assertion.
define range_claim_fails
	$(call sby_task,formal/range_lemmas.sby,$(1),FAIL,2)
	@test -f $(FORMAL_DIR)/range_lemmas_$(1)/engine_0/trace.vcd
	@line=$$(grep -n -F '$(2)' formal/range_lemmas.sv | cut -d: -f1); \
	  [ -n "$$line" ] && grep -q "failed assertion .* at range_lemmas.sv:$$line\." $(FORMAL_DIR)/range_lemmas_$(1).log \
	  || { echo "range_lemmas $(1): the claim did not fail"; exit 1; }
endef

proof-range-mutants-bad: $(RANGE_PROOF_FILES)
	$(call range_claim_fails,quadrant_wide,assert (!(east_plane_ok && south_plane_ok)))
	$(call range_claim_fails,pair_wide,assert (!pair_south_plane_ok))
