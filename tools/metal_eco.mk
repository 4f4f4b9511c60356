# METAL ECO
# The ECO build's synthesized netlist, the spare cells and the routed base in one run.
.PHONY: metal-eco
metal-eco: eco-rtl $(ECO_BUILD)/design.json $(PNR_DIR)/12_eco.odb
	$(ECO_MAKE) synth $(ECO_BUILD)/pnr/13_metal_eco.odb

# The rules below serve the make of the ECO build, which names the base's layout folder.
ifneq ($(BASE_PNR_DIR),)

ECO_PATCH_DIR  := $(BUILD)/patch
ECO_PATCH      := $(ECO_PATCH_DIR)/eco_patch.txt
ECO_BASE_DB    := $(BASE_PNR_DIR)/12_eco.odb
ECO_LIBS       := $(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# SPARE MAPPING AND PROOF
# flow/eco_patch.py runs these in the patch folder and puts the thread count of flow/settings.tcl
# in place of {threads}. A cone has no clock, so the mapping lets the warning of an untimed design
# through and stops on every other guess.
ECO_MODELS_COMMAND = $(SYNTH) models --lib cone_models.lib -o cone_models.v
ECO_MAP_COMMAND    = $(SYNTH) --no-guess --allow GUESS-210 $(CURDIR)/tools/eco_patch.tcl {threads}
ECO_PROVE_COMMAND  = $(EQUIV) in/cone.v in/mapped.v --top eco_cone --lib in/cone_cells.lib --lib in/spare_cells.lib \
                     --paired --no-guess --threads {threads} --wall 600 --report report.json --log eqcheck.log

# SPARE PATCH
# The patch is rewritten only when its text changes, so a netlist synthesized again to the same
# cone does not reroute the layout. The stamp records the run itself.
$(ECO_PATCH): $(ECO_PATCH_DIR)/eco_patch.stamp ;
$(ECO_PATCH_DIR)/eco_patch.stamp: $(NETLIST) flow/eco_patch.py tools/eco_patch.tcl tools/metal_eco.mk flow/settings.tcl
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	python3 flow/eco_patch.py --netlist $(NETLIST) --out $(@D) $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	  --models-command "$(ECO_MODELS_COMMAND)" --map-command "$(ECO_MAP_COMMAND)" --prove-command "$(ECO_PROVE_COMMAND)" \
	  > $(@D)/eco_patch.log 2>&1 || { grep -E "ERROR|Error" $(@D)/eco_patch.log | head -20; tail -5 $(@D)/eco_patch.log; exit 1; }; \
	echo "eco_patch $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
	@grep -E "^(cone|equivalence|patch|  )" $(@D)/eco_patch.log
	@touch $@

# METAL ECO STAGE
$(PNR_DIR)/13_metal_eco.odb: flow/metal_eco.tcl $(FLOW_COMMON) $(SDC_FILES) $(ECO_PATCH) $(ECO_BASE_DB)
	@mkdir -p $(PNR_DIR)
	@start=$$(date +%s); \
	ZCMP_BUILD=$(PNR_DIR) ZCMP_BASE_DB=$(ECO_BASE_DB) ZCMP_ECO_PATCH=$(ECO_PATCH) $(call pnr_command,flow/metal_eco.tcl) \
	  > $(PNR_DIR)/metal_eco.log 2>&1 || { grep -E "ERROR|Error" $(PNR_DIR)/metal_eco.log | head -20; tail -5 $(PNR_DIR)/metal_eco.log; exit 1; }; \
	echo "metal_eco $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
	@sed -n '/^TIMING/,$$p' $(PNR_DIR)/13_metal_eco.rpt

endif
