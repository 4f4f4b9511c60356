# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
synth_command  = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3)

# PLACE AND ROUTE
PNR           := laypnr
pnr_command    = $(PNR) -exit $(1)

# LAYOUT PICTURES AND THE FLOORPLAN CHECK
VIEWER        := openroad
viewer_command = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1)
CHECKER       := openroad
checker_command = $(CHECKER) -no_init -no_splash -exit $(1)

# GDS MERGE
GDS_MERGE     := $(PYTHON_EXE)

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_JOB     := tools/equiv.yaml
SYNTH_REF      = $(SYNTH) ref --top zcmp $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach box,$(MACRO_MASTERS),--blackbox $(box))

# SIMULATION
SIM           := poppy

# SIGN-OFF
SIGNOFF       := signoff
