SHELL := bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

BUILD     ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR := $(BUILD)/synth
PNR_DIR   := $(BUILD)/pnr
NETLIST   := $(SYNTH_DIR)/synth.v
FUNC_SDC  := constraints/zcmp_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_COMMON := flow/common.tcl flow/settings.tcl

MACRO_MASTERS := fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32

STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place
floorplan_db    := 1_floorplan
pdn_db          := 2_pdn
scan_swap_db    := 3_scan_swap
global_place_db := 4_global_place
scan_stitch_db  := 5_scan_stitch
detail_place_db := 6_detail_place

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch detail_place ci-flow \
        check-floorplan picture equiv early clean-pnr clean

all: detail_place check-floorplan

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
	@mkdir -p $(SYNTH_DIR)
	@start=$$(date +%s); \
	$(call synth_command,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
	@cat $(SYNTH_DIR)/synth_results.rpt $(SYNTH_DIR)/synth_vt.rpt

# LAYOUT STAGES
define stage_rule
$(1): $(PNR_DIR)/$($(1)_db).odb
$(PNR_DIR)/$($(1)_db).odb: flow/$(1).tcl $(FLOW_COMMON) $(SDC_FILES) $(2)
	@mkdir -p $(PNR_DIR)
	@start=$$$$(date +%s); \
	ZCMP_BUILD=$(PNR_DIR) ZCMP_NETLIST=$(NETLIST) $$(call pnr_command,flow/$(1).tcl) > $(PNR_DIR)/$(1).log 2>&1 \
	  || { grep -E "ERROR|Error" $(PNR_DIR)/$(1).log | head -20; tail -5 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
endef
$(eval $(call stage_rule,floorplan,$(NETLIST)))
$(eval $(call stage_rule,pdn,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call stage_rule,scan_swap,$(PNR_DIR)/2_pdn.odb))
$(eval $(call stage_rule,global_place,$(PNR_DIR)/3_scan_swap.odb))
$(eval $(call stage_rule,scan_stitch,$(PNR_DIR)/4_global_place.odb))
$(eval $(call stage_rule,detail_place,$(PNR_DIR)/5_scan_stitch.odb))

# CI FLOW
# Synthesis through the stitched first placement, then equivalence of its netlist.
ci-flow: scan_stitch equiv

# CHECKS
FLOORPLAN_DEF ?= $(PNR_DIR)/6_detail_place.def
check-floorplan: $(FLOORPLAN_DEF) scripts/check_floorplan.tcl
	ZCMP_DEF=$(FLOORPLAN_DEF) $(call checker_command,scripts/check_floorplan.tcl) \
	  2>&1 | tee $(PNR_DIR)/check_floorplan.log

picture: $(PNR_DIR)/6_detail_place.odb flow/picture.tcl
	ZCMP_DEF=$(PNR_DIR)/6_detail_place.def ZCMP_IMAGE=$(BUILD)/zcmp_placed.png \
	  $(call viewer_command,flow/picture.tcl) > $(PNR_DIR)/picture.log 2>&1

early: $(PNR_DIR)/6_detail_place.odb
	$(SIGNOFF) run signoff/zcmp.toml --early $(PNR_DIR)/6_detail_place.def

clean-pnr:
	rm -rf $(PNR_DIR)

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BUILD)/equiv

include tools/equiv.mk
-include tools/sim.mk
