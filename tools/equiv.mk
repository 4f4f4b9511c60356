# Equivalence of a netlist with the RTL, included by the top Makefile after tools.mk.
# eqcheck refuses paths through links and inputs in its working folder, so each job runs in
# the real build folder with its inputs one folder below.

EQUIV_DIR   = $(realpath $(BUILD))/equiv
EQUIV_WALL  := 3600
EQUIV_LIBS  = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
              $(foreach box,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(box).lib)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]

# $(1) job name, $(2) netlist, $(3) extra ref options, $(4) extra job lines
define equiv_job
	rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(2) $(EQUIV_DIR)/$(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	$(SYNTH_REF) -D ZCMP_LANES=$(LANES) $(3) -o $(EQUIV_DIR)/$(1)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/$(1)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'zcmp'" \
	  "verilog_design2_top: 'zcmp'" \
	  "liberty_files: $(EQUIV_LIB_LIST)" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 's_axil_aclk']" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: 8" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: 'report.json'" \
	  $(4) > $(EQUIV_DIR)/$(1)/job.yaml
	cd $(EQUIV_DIR)/$(1) && status=0 && { $(EQUIV) --config job.yaml > equiv.log 2>&1 || status=$$?; }; \
	  tail -5 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence $(1): exit $$status (only 0 passes)"; exit 1; fi
endef

.PHONY: equiv equiv-synth equiv-layout

equiv: equiv-synth equiv-layout

equiv-synth: $(NETLIST)
	$(call equiv_job,synth,$(NETLIST),,)

# The stitched netlist is compared in functional mode: scan_en is held at 0 and the scan
# outputs, which the RTL ties low, are taken off both designs.
$(PNR_DIR)/5_scan_stitch_functional.v: $(PNR_DIR)/5_scan_stitch.odb
	perl -0pe 's/(module zcmp \([^;]*?),\s*scan_out(\s*\))/$$1$$2/s; s/(module zcmp \([^;]*?)\bscan_out,\s*/$$1/s; s/^(\s*)output \[7:0\] scan_out;/$$1wire [7:0] scan_out;/m' \
	  $(PNR_DIR)/5_scan_stitch.v > $@

equiv-layout: $(PNR_DIR)/5_scan_stitch_functional.v
	$(call equiv_job,layout,$<,--remove-port scan_out,"constants: {scan_en: 0}")
