# Tool commands and flags

THREADS ?= 4

# Synthesis runs a Tcl script that takes its inputs from the environment.
# Signoff's SDC helper lies outside the project, and the common constraint
# pieces outside the mode folders, so both are opened to the SDC reader.
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# $(call synthesize,TOP,BUILD_DIR,SDC,SOURCES,BLACK_BOXES)
synthesize = SYNTH_TOP=$(1) SYNTH_BUILD_DIR=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES="$(4)" SYNTH_BLACK_BOXES="$(5)" \
  DESIGN_HOME=$(CURDIR) THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
  || { tail -n 40 $(2)/synth.log; false; }

# Place and route takes OpenROAD's Tcl, one script a stage
PNR := laypnr
# $(call layout_step,SCRIPT,LOG)
layout_step = $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -n 40 $(2); false; }

# Simulation and equivalence
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Clock tree options of the place-and-route tool that OpenROAD's command
# lacks: the top's tree bounds the spread of the tile clock pins.
export CLOCK_TREE_OPTIONS := -max_skew 30
