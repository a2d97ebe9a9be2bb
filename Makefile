# Akita-IQ build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS := 4
include flow/common/kit.mk
include tools/tools.mk

# Speed grades
# GRADE selects the grade, by its clock in MHz, and each grade builds in a
# folder of its own. The constraints and sign-off take the grade's period
# from AKITA_PERIOD_NS.
GRADE ?= 800
GRADE_PERIODS_NS := 800=1.25 900=1.111
PERIOD_NS := $(patsubst $(GRADE)=%,%,$(filter $(GRADE)=%,$(GRADE_PERIODS_NS)))
ifeq ($(PERIOD_NS),)
$(error GRADE $(GRADE) is none of the speed grades $(GRADE_PERIODS_NS))
endif
export AKITA_PERIOD_NS := $(PERIOD_NS)
BUILD := build/$(GRADE)
# Sign-off reads the same configuration for every grade
SIGNOFF_GRADE := -D grade=$(GRADE) -D period_ns=$(PERIOD_NS)

TILE := slow_tile
TOP := akita_iq
TILE_BUILD := $(BUILD)/$(TILE)
TOP_BUILD := $(BUILD)/$(TOP)
PYTHON ?= python3

TILE_RTL := $(shell $(PYTHON) flow/common/rtl_files.py $(TILE))
TOP_RTL := $(shell $(PYTHON) flow/common/rtl_files.py $(TOP) --stop $(TILE))
TILE_FUNC_SDC := constraints/func/$(TILE).sdc
TILE_SHIFT_SDC := constraints/shift/$(TILE).sdc
TOP_FUNC_SDC := constraints/func/$(TOP).sdc
TOP_SHIFT_SDC := constraints/shift/$(TOP).sdc
COMMON_SDC := constraints/common/port_driver.sdc

# Content stamps
# A stage reruns when the contents of its inputs change. Each stamp holds a
# hash of those contents and is rewritten only when the hash differs, so that
# make's dates follow contents and never the time a file was rebuilt.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

.PHONY: FORCE
FORCE:

# Tile synthesis
$(TILE_BUILD)/synth.inputs: $(TILE_RTL) $(TILE_FUNC_SDC) $(COMMON_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/kit.mk FORCE
	$(content_stamp)

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.inputs
	@echo "synthesis: $(TILE)"
	@$(call synthesize,$(TILE),$(TILE_BUILD),$(TILE_FUNC_SDC),$(TILE_RTL),)
	@$(PYTHON) flow/common/cell_counts.py $@ $(TILE) | tee $(TILE_BUILD)/synth_counts.txt

# Tile floorplan
TILE_LAYOUT_COMMON := flow/common/read_design.tcl flow/common/scan.tcl flow/tile/settings.tcl
$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/synth.v flow/tile/floorplan.tcl $(TILE_LAYOUT_COMMON) $(TILE_FUNC_SDC) $(COMMON_SDC) tools/tools.mk FORCE
	$(content_stamp)

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.inputs
	@echo "floorplan: $(TILE)"
	@BUILD_DIR=$(TILE_BUILD) DESIGN=$(TILE) SDC=$(TILE_FUNC_SDC) $(call layout_step,flow/tile/floorplan.tcl,$(TILE_BUILD)/floorplan.log)

# Tile placement
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/floorplan.odb flow/tile/place.tcl $(TILE_LAYOUT_COMMON) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(COMMON_SDC) tools/tools.mk FORCE
	$(content_stamp)

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.inputs
	@echo "placement: $(TILE)"
	@BUILD_DIR=$(TILE_BUILD) DESIGN=$(TILE) SDC=$(TILE_FUNC_SDC) $(call layout_step,flow/tile/place.tcl,$(TILE_BUILD)/place.log)

# Placed timing by mode
$(TILE_BUILD)/timing.inputs: $(TILE_BUILD)/place.odb flow/common/report_timing.tcl $(TILE_LAYOUT_COMMON) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(COMMON_SDC) FORCE
	$(content_stamp)

$(TILE_BUILD)/timing_func.txt $(TILE_BUILD)/timing_shift.txt &: $(TILE_BUILD)/timing.inputs
	@for mode in func shift; do \
	  echo "placed timing: $(TILE) $$mode"; \
	  BUILD_DIR=$(TILE_BUILD) DESIGN=$(TILE) MODE=$$mode SDC=constraints/$$mode/$(TILE).sdc \
	    $(call layout_step,flow/common/report_timing.tcl,$(TILE_BUILD)/timing_$$mode.log) || exit 1; \
	  grep -E "^(wns|tns|hold)" $(TILE_BUILD)/timing_$$mode.txt; \
	done

# Tile clock tree, with setup repair at SS and hold repair at SS and FF
TILE_BACKEND_COMMON := $(TILE_LAYOUT_COMMON) flow/common/corners.tcl flow/common/figures.tcl tools/layout_hooks.tcl
TILE_HOOKS := LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl
$(TILE_BUILD)/cts.inputs: $(TILE_BUILD)/place.odb flow/tile/cts.tcl $(TILE_BACKEND_COMMON) $(TILE_FUNC_SDC) $(COMMON_SDC) tools/tools.mk FORCE
	$(content_stamp)

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.inputs
	@echo "clock tree: $(TILE)"
	@$(TILE_HOOKS) BUILD_DIR=$(TILE_BUILD) DESIGN=$(TILE) SDC=$(TILE_FUNC_SDC) $(call layout_step,flow/tile/cts.tcl,$(TILE_BUILD)/cts.log)
	@grep -E "^cells:|^worst slack|^tns" $(TILE_BUILD)/cts.log

# Timing of a saved stage in each mode at SS and FF, one corner a session
# $(call stage_timing,STAGE,WIRES)
stage_timing = for mode in func shift; do \
	  for corner in ss ff; do \
	    echo "$(1) timing: $(TILE) $$mode $$corner"; \
	    libs="$(SLOW_LIBS)"; if [ $$corner = ff ]; then libs="$(FAST_LIBS)"; fi; \
	    BUILD_DIR=$(TILE_BUILD) STAGE=$(1) MODE=$$mode CORNER=$$corner CORNER_LIBS="$$libs" PARASITICS=$(2) \
	      SDC=constraints/$$mode/$(TILE).sdc \
	      $(call layout_step,flow/common/stage_timing.tcl,$(TILE_BUILD)/timing_$(1)_$${mode}_$$corner.log) || exit 1; \
	  done; \
	done

TILE_STAGE_TIMING := flow/common/stage_timing.tcl flow/common/corners.tcl flow/common/read_design.tcl $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(COMMON_SDC)
$(TILE_BUILD)/timing_cts.done: $(TILE_BUILD)/cts.odb $(TILE_STAGE_TIMING)
	@$(call stage_timing,cts,placement)
	@touch $@

# Tile routing, global and detailed, on M5 and below
$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/cts.odb flow/tile/route.tcl $(TILE_BACKEND_COMMON) $(TILE_FUNC_SDC) $(COMMON_SDC) tools/tools.mk FORCE
	$(content_stamp)

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.inputs
	@echo "routing: $(TILE)"
	@$(TILE_HOOKS) BUILD_DIR=$(TILE_BUILD) DESIGN=$(TILE) SDC=$(TILE_FUNC_SDC) $(call layout_step,flow/tile/route.tcl,$(TILE_BUILD)/route.log)
	@grep -E "^route:|^cells:" $(TILE_BUILD)/route.log

$(TILE_BUILD)/timing_route.done: $(TILE_BUILD)/route.odb $(TILE_STAGE_TIMING)
	@$(call stage_timing,route,extracted)
	@touch $@

# Tile finish: fill, final database, DEF, netlist and parasitics
$(TILE_BUILD)/final.inputs: $(TILE_BUILD)/route.odb flow/tile/finish.tcl $(TILE_BACKEND_COMMON) tools/tools.mk FORCE
	$(content_stamp)

$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v &: $(TILE_BUILD)/final.inputs
	@echo "finish: $(TILE)"
	@BUILD_DIR=$(TILE_BUILD) DESIGN=$(TILE) $(call layout_step,flow/tile/finish.tcl,$(TILE_BUILD)/finish.log)
	@grep -E "^finish:|^cells:" $(TILE_BUILD)/finish.log

# Parasitics of the final layout, extracted from its DEF as sign-off does
# $(call extract_final,DEF,SPEF,EXTRA_LEFS,LOG)
extract_final = DEF=$(1) SPEF=$(2) EXTRA_LEFS="$(3)" $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit \
  flow/common/extract.tcl > $(4) 2>&1 || { tail -n 20 $(4); false; }
$(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.def flow/common/extract.tcl
	@echo "extraction: $(TILE)"
	@$(call extract_final,$<,$@,,$(TILE_BUILD)/extract.log)

# Tile GDS, the routed DEF merged with the kit's cell layouts by KLayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_GDS := $(foreach tag,$(KIT_LEF_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.def flow/common/def_to_gds.py
	@echo "gds: $(TILE)"
	@$(KLAYOUT_PYTHON) flow/common/def_to_gds.py --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(KIT_GDS) --def $< --out $@ > $(TILE_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/gds.log; false; }
	@tail -n 1 $(TILE_BUILD)/gds.log

$(TILE_BUILD)/timing_final.done: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef $(TILE_STAGE_TIMING)
	@$(call stage_timing,final,$(TILE_BUILD)/final.spef)
	@touch $@

# Tile views for the top: the abstract and one timing view a corner, each
# corner in a session of its own
$(TILE_BUILD)/$(TILE).lef $(TILE_BUILD)/$(TILE)_ss.lib $(TILE_BUILD)/$(TILE)_tt.lib $(TILE_BUILD)/$(TILE)_ff.lib &: \
  $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef flow/tile/views.tcl flow/common/corners.tcl flow/common/read_design.tcl $(TILE_FUNC_SDC)
	@for corner in ss tt ff; do \
	  echo "views: $(TILE) $$corner"; \
	  case $$corner in ss) libs="$(SLOW_LIBS)";; tt) libs="$(TYPICAL_LIBS)";; ff) libs="$(FAST_LIBS)";; esac; \
	  BUILD_DIR=$(TILE_BUILD) DESIGN=$(TILE) CORNER=$$corner CORNER_LIBS="$$libs" SDC=$(TILE_FUNC_SDC) \
	    $(call layout_step,flow/tile/views.tcl,$(TILE_BUILD)/views_$$corner.log) || exit 1; \
	done

# Picture of the routed tile, drawn by OpenROAD from the final DEF
$(TILE_BUILD)/final.png: $(TILE_BUILD)/final.def flow/common/picture.tcl
	@echo "picture: $(TILE) routed"
	@DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TILE_BUILD)/final_picture.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/final_picture.log; false; }

# Tile stages after placement
.PHONY: cts-tile route-tile finish-tile views-tile
cts-tile: $(TILE_BUILD)/cts.odb $(TILE_BUILD)/timing_cts.done
route-tile: $(TILE_BUILD)/route.odb $(TILE_BUILD)/timing_route.done
finish-tile: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds $(TILE_BUILD)/timing_final.done $(TILE_BUILD)/final.png
views-tile: $(TILE_BUILD)/$(TILE).lef $(TILE_BUILD)/$(TILE)_ss.lib $(TILE_BUILD)/$(TILE)_tt.lib $(TILE_BUILD)/$(TILE)_ff.lib

# Top synthesis, with the tile as a black box
$(TOP_BUILD)/synth.inputs: $(TOP_RTL) $(TOP_FUNC_SDC) $(COMMON_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/kit.mk FORCE
	$(content_stamp)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	@echo "synthesis: $(TOP)"
	@$(call synthesize,$(TOP),$(TOP_BUILD),$(TOP_FUNC_SDC),$(TOP_RTL),$(TILE))
	@$(PYTHON) flow/common/cell_counts.py $@ $(TOP) | tee $(TOP_BUILD)/synth_counts.txt

# Layout picture, drawn by OpenROAD from the placed DEF
OPENROAD ?= openroad
$(TILE_BUILD)/place.png: $(TILE_BUILD)/place.odb flow/common/picture.tcl
	@echo "picture: $(TILE)"
	@DEF=$(TILE_BUILD)/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TILE_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/picture.log; false; }

# Stages
.PHONY: synth-tile floorplan-tile place-tile timing-tile picture-tile check-tile-floorplan check-floorplan-cases synth-top ci-tile
synth-tile: $(TILE_BUILD)/synth.v
floorplan-tile: $(TILE_BUILD)/floorplan.odb
place-tile: $(TILE_BUILD)/place.odb $(TILE_BUILD)/timing_func.txt $(TILE_BUILD)/timing_shift.txt
timing-tile: $(TILE_BUILD)/timing_func.txt $(TILE_BUILD)/timing_shift.txt
picture-tile: $(TILE_BUILD)/place.png
synth-top: $(TOP_BUILD)/synth.v

# Floorplan and scan check of the placed tile
check-tile-floorplan: $(TILE_BUILD)/place.odb
	$(PYTHON) flow/check_floorplan.py $(TILE_BUILD)/place.def --settings flow/tile/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS)

# Show the check passing on a good case and failing on misplaced pins
check-floorplan-cases:
	$(PYTHON) flow/check_floorplan.py tests/cases/floorplan_good.def --settings flow/tile/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS)
	@echo "expecting a failure: a signal pin on the north edge"
	! $(PYTHON) flow/check_floorplan.py tests/cases/floorplan_pin_north.def --settings flow/tile/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS)
	@echo "expecting a failure: a forwarded copy not level with its input"
	! $(PYTHON) flow/check_floorplan.py tests/cases/floorplan_forward_uneven.def --settings flow/tile/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS)

ci-tile: synth-tile place-tile check-tile-floorplan check-floorplan-cases

# Equivalence of the placed tile to its RTL, and a case with one gate swapped
include tools/equivalence.mk
.PHONY: equiv-tile equiv-tile-fault
equiv-tile: $(EQUIVALENCE_CHECK_INPUTS)
	@echo "equivalence: $(TILE) placed netlist against the RTL"
	@$(equivalence_check)

equiv-tile-fault: $(EQUIVALENCE_FAULT_INPUTS)
	@echo "expecting a failure: one $(FAULT_CELL) of the placed netlist changed to $(FAULT_SWAP)"
	@$(equivalence_fault_check)

-include flow/top.mk
-include flow/handoff.mk
-include flow/checks.mk
-include flow/bench.mk

# Continuous integration
# The jobs run side by side, and make builds their shared stages once. Each
# sign-off run has a folder of its own, because a run empties its folder.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 3
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-jobs ci-function-top ci-function-tile ci-layout-tile ci-early-tile ci-early-top
ci:
	$(MAKE) -j 4 --output-sync=target ci-jobs

ci-jobs: ci-function-top ci-function-tile ci-layout-tile ci-early-tile ci-early-top

ci-function-top: bench-sources
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_GRADE) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_$(TOP)_function

ci-function-tile:
	$(SIGNOFF) run signoff/$(TILE).toml $(SIGNOFF_GRADE) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_$(TILE)_function

# Both equivalence targets work in one folder, so they run in turn
equiv-tile-fault: | equiv-tile
ci-layout-tile: ci-tile equiv-tile equiv-tile-fault

ci-early-tile: place-tile
	$(SIGNOFF) run signoff/$(TILE).toml $(SIGNOFF_GRADE) --early $(TILE_BUILD)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_$(TILE)_early

# The top's early run reads views written from the placed tile
ci-early-top: synth-top tile-views-placed bench-sources
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_GRADE) --early $(TOP_BUILD)/synth.v -D tile_views=$(TOP_BUILD)/tile_views -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_$(TOP)_early

# Pictures for the documents
# The committed pictures are scaled copies of the flow's own and of the IR
# check's maps, so that the repository keeps them small. Each grade has a
# folder of its own.
TOP_PICTURE := $(firstword $(wildcard $(TOP_BUILD)/final.png) $(TOP_BUILD)/top_placed.png)
PICTURES := doc/images/$(GRADE)
.PHONY: doc-pictures
doc-pictures: $(TILE_BUILD)/final.png
	@mkdir -p $(PICTURES)/ir
	convert $(TOP_PICTURE) -resize 800x800 -colors 64 $(PICTURES)/akita_iq.png
	convert $(TILE_BUILD)/final.png -resize 480x480 -colors 64 $(PICTURES)/slow_tile.png
	for map in $(wildcard $(CHECKS_BUILD)/ir/*.png); do \
	  convert $$map -resize 640x640 -colors 64 $(PICTURES)/ir/$$(basename $$map) || exit 1; \
	done

# Sign-off of every level
# Each level is rebuilt to GDS and judged by the sign-off command, which
# adds its figures to runs/signoff.csv. The virus activity on the final
# netlists and the project's own checks follow. Every step runs even after a
# failure, and the target fails if any did.
SIGNOFF_JOBS ?= 4
.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) finish-tile views-tile || failed=1; \
	$(SIGNOFF) run signoff/$(TILE).toml $(SIGNOFF_GRADE) -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(MAKE) finish-top check-bump-sources bench-sources || failed=1; \
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_GRADE) -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(MAKE) virus-activity || failed=1; \
	$(MAKE) -k checks check-ir || failed=1; \
	exit $$failed
