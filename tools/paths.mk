# PATH CLASSES
# The worst setup path at SS of each class of path (decision loop halves, coefficient fan-out,
# packer, record capture, every SRAM in and out, ports) on the placed and the routed layout.
# The routed layout reads PATH_SPEF, the SS parasitics of the views when they have been written,
# and otherwise the global-route estimate; the report names which. Nothing is rebuilt here, and a
# missing layout stops the run.
PATH_STAGES ?= placed routed
PATH_SPEF   ?= $(wildcard $(VIEWS_DIR)/zcmp_SS.spef)

.PHONY: path-classes
path-classes: scripts/path_classes.tcl $(FLOW_COMMON) $(SDC_FILES)
	@for stage in $(PATH_STAGES); do \
	  spef=""; if [ $$stage = routed ]; then spef="$(PATH_SPEF)"; fi; \
	  log=$(PNR_DIR)/path_classes_$$stage.log; \
	  ZCMP_BUILD=$(PNR_DIR) ZCMP_PATH_STAGE=$$stage ZCMP_SPEF=$$spef $(call pnr_command,scripts/path_classes.tcl) > $$log 2>&1 \
	    || { grep -E "ERROR" $$log | head; echo "PATH CLASSES FAILED at $$stage, see $$log"; exit 1; }; \
	  grep -q '^PATH CLASSES WRITTEN$$' $$log || { echo "PATH CLASSES FAILED: $$log stops early"; exit 1; }; \
	  cat $(PNR_DIR)/path_classes_$$stage.rpt; echo; \
	done
