# The project's own checks of the targets that sign-off does not measure, included by the top Makefile.

CHECKS_DIR        = $(BUILD)/checks
YOSYS            ?= yosys
VERILATOR        ?= verilator
CHECK_THREADS    ?= 4
CHECK_CELLS       = $(CHECKS_DIR)/cells/asap7_tt_cells.v
CHECK_GATE_MODELS := sim/cells/ICGx1_ASAP7_75t_R.v sim/cells/ICGx1_ASAP7_75t_flavours.v
CHECK_MACRO_MODELS := $(sort $(wildcard rtl/models/*.v))

# LAYOUT UNDER CHECK
# The last stage that wrote a DEF or a netlist is taken, so the clock tree, routing and later
# stages are checked as they land. The power runs need a stage with both, because the netlist
# is simulated and the DEF gives placement or routing.
last_stage = $(shell ls $(PNR_DIR)/[0-9]*_*.$(1) 2>/dev/null | grep -v _functional | sort -V | tail -1)
LAYOUT_DEF    ?= $(or $(call last_stage,def),$(PNR_DIR)/6_detail_place.def)
SCAN_NETLIST  ?= $(or $(call last_stage,v),$(PNR_DIR)/6_detail_place.v)
SCAN_REPORT   ?= $(PNR_DIR)/scan_chains.rpt
GATING_NETLIST ?= $(NETLIST)
POWER_STAGE   ?= $(or $(shell for netlist in $$(ls $(PNR_DIR)/[0-9]*_*.v 2>/dev/null | grep -v _functional | sort -V); do \
                   [ -f $${netlist%.v}.def ] && echo $${netlist%.v}; done | tail -1),$(PNR_DIR)/6_detail_place)
# The routed stage that the hand-off views are written from has its TT parasitics among them.
POWER_SPEF    ?= $(if $(and $(FINAL_DB),$(filter $(basename $(FINAL_DB)),$(POWER_STAGE))),$(VIEWS_DIR)/zcmp_TT.spef)

# A file of the flow brings its stage's database as a prerequisite, so make builds the layout
# first. A file given from elsewhere is checked as it is.
flow_db = $(if $(filter $(PNR_DIR)/%,$(1)),$(basename $(1)).odb)

# $(1) environment, $(2) script, $(3) log name, $(4) the line that the script prints last on a pass
define openroad_check
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(1) $(call checker_command,$(2)) > $(CHECKS_DIR)/$(3).log 2>&1 || status=$$?; \
	  grep -v -E '^\[(INFO|WARNING) [A-Z]+-[0-9]+\]' $(CHECKS_DIR)/$(3).log || true; \
	  [ $$status -eq 0 ] && grep -q '^$(4)$$' $(CHECKS_DIR)/$(3).log
endef

.PHONY: check-vt check-gating check-scan check-scan-verilator power-runs check-power own-checks

# VT SHARE
check-vt: $(call flow_db,$(LAYOUT_DEF)) scripts/check_vt_share.tcl
	$(call openroad_check,ZCMP_DEF=$(LAYOUT_DEF),scripts/check_vt_share.tcl,vt_share,VT CHECK PASSED)

# GATED FLOPS
# Both the synthesized netlist and the layout are held to the target.
check-gating: $(filter $(NETLIST),$(GATING_NETLIST)) $(call flow_db,$(LAYOUT_DEF)) scripts/check_gated_flops.tcl
	$(call openroad_check,ZCMP_NETLIST=$(GATING_NETLIST),scripts/check_gated_flops.tcl,gating_netlist,GATING CHECK PASSED)
	$(call openroad_check,ZCMP_DEF=$(LAYOUT_DEF),scripts/check_gated_flops.tcl,gating_layout,GATING CHECK PASSED)

# CELL MODELS
# Yosys leaves out the clock gate, whose Liberty has no function, so the project's model stands in.
$(CHECK_CELLS):
	@mkdir -p $(@D)
	@echo "cell models from the kit's TT Liberty: $@"
	@$(YOSYS) -q -p "$(foreach vt,RVT LVT SLVT,$(foreach lib,SEQ_$(vt)_TT_nldm_220123.lib INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	  AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz,\
	  read_liberty -ignore_miss_func $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib);)) write_verilog -noattr $@"

# SCAN SHIFT
# OpenROAD traces the chains in the netlist and compares them with the stitching report. The bench
# then shifts a random pattern through all eight at the 10 ns shift clock in poppy, with the cell
# models above, the clock-gate model and the SRAM models of rtl/models.
scan_sim_sources = -v $(CHECK_CELLS) $(CHECK_GATE_MODELS) $(CHECK_MACRO_MODELS) $(SCAN_NETLIST) tb/zcmp_scan_shift_tb.sv

# The trace runs afresh every time, so that a changed netlist or report is never judged by old lengths.
define scan_trace
	@rm -f $(CHECKS_DIR)/scan_chains.args
	$(call openroad_check,ZCMP_NETLIST=$(SCAN_NETLIST) ZCMP_CHAIN_REPORT=$(SCAN_REPORT) ZCMP_CHAIN_ARGS=$(CHECKS_DIR)/scan_chains.args,scripts/check_scan_chains.tcl,scan_trace,SCAN TRACE PASSED)
endef

check-scan: $(call flow_db,$(SCAN_NETLIST)) scripts/check_scan_chains.tcl $(CHECK_CELLS) tb/zcmp_scan_shift_tb.sv
	$(scan_trace)
	@echo "scan shift of $(SCAN_NETLIST) in $(SIM)"
	@status=0; $(SIM) sim --threads $(CHECK_THREADS) --top zcmp_scan_shift_tb $(scan_sim_sources) $$(cat $(CHECKS_DIR)/scan_chains.args) \
	  > $(CHECKS_DIR)/scan_shift.log 2>&1 || status=$$?; \
	  grep -E '^(chain|scan_out|SCAN SHIFT)' $(CHECKS_DIR)/scan_shift.log || tail -20 $(CHECKS_DIR)/scan_shift.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS$$' $(CHECKS_DIR)/scan_shift.log

# The same bench in Verilator, which takes a minute or more to compile the netlist.
check-scan-verilator: $(call flow_db,$(SCAN_NETLIST)) scripts/check_scan_chains.tcl $(CHECK_CELLS) tb/zcmp_scan_shift_tb.sv
	$(scan_trace)
	@echo "scan shift of $(SCAN_NETLIST) in Verilator"
	@rm -rf $(CHECKS_DIR)/scan_verilator
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module zcmp_scan_shift_tb -Mdir $(CHECKS_DIR)/scan_verilator \
	  $(scan_sim_sources) > $(CHECKS_DIR)/scan_verilator.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan_verilator.log; exit 1; }
	@status=0; $(CHECKS_DIR)/scan_verilator/Vzcmp_scan_shift_tb +verilator+rand+reset+2 $$(cat $(CHECKS_DIR)/scan_chains.args) \
	  > $(CHECKS_DIR)/scan_shift_verilator.log 2>&1 || status=$$?; \
	  grep -E '^(chain|scan_out|SCAN SHIFT)' $(CHECKS_DIR)/scan_shift_verilator.log || tail -20 $(CHECKS_DIR)/scan_shift_verilator.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS$$' $(CHECKS_DIR)/scan_shift_verilator.log

# POWER RUNS
# The testbench runs on the layout's netlist in poppy, with the same models as the scan shift.
# Each run is simulated twice with the same seed. The first gives the bench's verdict and its
# power window, and the second dumps the netlist's activity over exactly that window and stops.
POWER_RUNS := idle quarter workload
POWER_DIR   = $(CHECKS_DIR)/power
power_sim   = $(SIM) sim --threads $(CHECK_THREADS) --top zcmp_tb -v $(CHECK_CELLS) $(CHECK_GATE_MODELS) $(CHECK_MACRO_MODELS) \
              $(POWER_STAGE).v tb/zcmp_tb.sv tb/zcmp_power_dump.sv +period_ns=$(CLK_PERIOD_NS) +seed=1

# The runs leave a stamp named after their stage, so the views and the own checks share them.
POWER_STAMP = $(POWER_DIR)/$(notdir $(POWER_STAGE)).runs
power-runs: $(POWER_STAMP)

$(POWER_STAMP): $(call flow_db,$(POWER_STAGE).def) $(CHECK_CELLS) tb/zcmp_tb.sv tb/zcmp_power_dump.sv
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/*.vcd $(POWER_DIR)/*.log $(POWER_DIR)/*.runs
	@echo "power runs of $(POWER_STAGE).v in $(SIM)"
	@for run in $(POWER_RUNS); do \
	  log=$(POWER_DIR)/$$run.log; \
	  $(power_sim) +test=$$run > $$log 2>&1 || true; \
	  if [ $$(grep -c '^FIGURE power_from_ns ' $$log) -ne 1 ] || [ $$(grep -c '^FIGURE power_to_ns ' $$log) -ne 1 ]; then \
	    echo "$$run: $$log does not give one power window"; tail -5 $$log; exit 1; \
	  fi; \
	  from=$$(sed -n 's/^FIGURE power_from_ns //p' $$log); \
	  to=$$(sed -n 's/^FIGURE power_to_ns //p' $$log); \
	  $(power_sim) +test=$$run +power_from_ns=$$from +power_to_ns=$$to +power_vcd=$(POWER_DIR)/$$run.vcd \
	    > $(POWER_DIR)/$${run}_dump.log 2>&1 || { echo "$$run: the dump run failed"; tail -5 $(POWER_DIR)/$${run}_dump.log; exit 1; }; \
	  grep -q '^POWER DUMP ' $(POWER_DIR)/$${run}_dump.log || { echo "$$run: no activity was dumped"; exit 1; }; \
	  echo "$$run: window $$from to $$to ns, $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	done
	@touch $@

check-power: power-runs $(POWER_SPEF) scripts/power_ratio.tcl
	$(call openroad_check,ZCMP_DEF=$(POWER_STAGE).def ZCMP_POWER_DIR=$(POWER_DIR) ZCMP_SPEF=$(POWER_SPEF),scripts/power_ratio.tcl,power_ratio,POWER CHECK PASSED.*)

# ALL OWN CHECKS
# Every check runs even after one has failed, so that one pass shows every miss.
own-checks:
	@failed=""; \
	for check in check-vt check-gating check-scan check-power gate-check-netlists packer-gate-check-netlists; do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"
