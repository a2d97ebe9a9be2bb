# Hand-off views of both levels

# Virus activity
# The workload run on the final netlists, with the tile's netlist in every
# copy, gives the activity of the virus burst: a SAIF of the whole block and
# one of a single tile copy, by default the copy with the most toggles. The
# final netlists are built first where they are missing or out of date.
ACTIVITY_BUILD := $(BUILD)/activity
ACTIVITY_TOP_NETLIST ?= $(TOP_BUILD)/final.v
ACTIVITY_TILE_NETLIST ?= $(TILE_BUILD)/final.v
ACTIVITY_TILE_COPY ?= busiest
ACTIVITY_REPORT := $(ACTIVITY_BUILD)/virus_activity.txt
ACTIVITY_BENCH := design.json $(wildcard tb/*.sv tb/*.svh)
ACTIVITY_SCRIPTS := flow/checks/virus_activity.py flow/checks/saif_window.py flow/checks/kit_models.py tools/simulation.mk
# $(call activity,ACTION,FOLDER)
activity = $(PYTHON) flow/checks/virus_activity.py $(1) --top $(TOP) --tile $(TILE) \
  --top-netlist $(ACTIVITY_TOP_NETLIST) --tile-netlist $(ACTIVITY_TILE_NETLIST) --period-ns $(PERIOD_NS) --out $(2)

$(ACTIVITY_REPORT): $(ACTIVITY_TOP_NETLIST) $(ACTIVITY_TILE_NETLIST) $(ACTIVITY_BENCH) $(ACTIVITY_SCRIPTS)
	@$(call activity,run,$(ACTIVITY_BUILD)) --tile-copy $(ACTIVITY_TILE_COPY)

.PHONY: virus-activity
virus-activity: $(ACTIVITY_REPORT)

# Views of the top
# Each corner's timing view is written in a session of its own, and the
# abstract with the slow one, as for the tile.
TOP_VIEWS := $(TOP_BUILD)/$(TOP).lef $(TOP_BUILD)/$(TOP)_ss.lib $(TOP_BUILD)/$(TOP)_tt.lib $(TOP_BUILD)/$(TOP)_ff.lib
TILE_VIEWS := $(TILE_BUILD)/$(TILE).lef $(TILE_BUILD)/$(TILE)_ss.lib $(TILE_BUILD)/$(TILE)_tt.lib $(TILE_BUILD)/$(TILE)_ff.lib
VIEW_SCRIPTS := flow/handoff/views.tcl flow/common/corners.tcl flow/common/read_design.tcl
# $(call corner_libs,CORNER), in the shell
corner_libs = $$(case $(1) in ss) echo $(SLOW_LIBS);; tt) echo $(TYPICAL_LIBS);; ff) echo $(FAST_LIBS);; esac)

# $(call top_views,BUILD_DIR)
top_views = for corner in ss tt ff; do \
	  echo "views: $(TOP) $$corner"; \
	  abstract=; if [ $$corner = ss ]; then abstract=$(1)/$(TOP).lef; fi; \
	  DESIGN=$(TOP) CORNER=$$corner VIEW=timing VIEW_DIR=$(1) ABSTRACT=$$abstract CORNER_LIBS="$(call corner_libs,$$corner)" \
	    BLOCK_LEF=$(TILE_BUILD)/$(TILE).lef BLOCK_LIB=$(TILE_BUILD)/$(TILE)_$$corner.lib \
	    DATABASE=$(1)/final.odb SPEF=$(1)/final.spef SDC=$(TOP_FUNC_SDC) \
	    $(call layout_step,flow/handoff/views.tcl,$(1)/views_$$corner.log) || exit 1; \
	done; \
	$(PYTHON) flow/handoff/notch_lef.py $(1)/$(TOP).lef --def $(1)/final.def

$(TOP_VIEWS) &: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TILE_VIEWS) $(VIEW_SCRIPTS) flow/handoff/notch_lef.py $(TOP_FUNC_SDC) $(COMMON_SDC)
	@$(call top_views,$(TOP_BUILD))

.PHONY: views-top
views-top: $(TOP_VIEWS)

# Constraints of each mode, as the timer reads them behind the built tree at SS
# The project's SDC sources helper files from outside the block, which the
# written file no longer needs. Each port budget in it refers to the clock
# pin of one register at the mean arrival.
# $(call mode_constraints,DESIGN,BUILD_DIR,VARIABLES)
mode_constraints = for mode in func shift; do \
	  echo "constraints: $(1) $$mode"; \
	  DESIGN=$(1) MODE=$$mode CORNER=ss VIEW=constraints VIEW_DIR=$(2) CORNER_LIBS="$(SLOW_LIBS)" $(3) \
	    DATABASE=$(2)/final.odb SPEF=$(2)/final.spef SDC=constraints/$$mode/$(1).sdc \
	    $(call layout_step,flow/handoff/views.tcl,$(2)/constraints_$$mode.log) || exit 1; \
	done

TILE_MODE_SDC := $(TILE_BUILD)/$(TILE)_func.sdc $(TILE_BUILD)/$(TILE)_shift.sdc
TOP_MODE_SDC := $(TOP_BUILD)/$(TOP)_func.sdc $(TOP_BUILD)/$(TOP)_shift.sdc

$(TILE_MODE_SDC) &: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef $(VIEW_SCRIPTS) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(COMMON_SDC)
	@$(call mode_constraints,$(TILE),$(TILE_BUILD),)

$(TOP_MODE_SDC) &: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TILE_VIEWS) $(VIEW_SCRIPTS) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(COMMON_SDC)
	@$(call mode_constraints,$(TOP),$(TOP_BUILD),BLOCK_LEF=$(TILE_BUILD)/$(TILE).lef BLOCK_LIB=$(TILE_BUILD)/$(TILE)_ss.lib)

# Hand-off
# Each level is built through its own flow targets in turn, because the
# top's stages read the tile's views from the time make starts. The files
# are then copied into build/handoff with a manifest of their sizes, hashes
# and commit. The SPEF of every corner is the flow's one extraction, as the
# kit's extraction rules hold a single corner.
HANDOFF_BUILD := $(BUILD)/handoff
# $(call level_files,DESIGN,BUILD_DIR)
level_files = $(1)/$(1).gds=$(2)/final.gds $(1)/$(1).v=$(2)/final.v $(1)/$(1).lef=$(2)/$(1).lef \
  $(foreach corner,ss tt ff,$(1)/$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef=$(2)/final.spef) \
  $(foreach mode,func shift,$(1)/$(1)_$(mode).sdc=$(2)/$(1)_$(mode).sdc)
HANDOFF_FILES := $(call level_files,$(TILE),$(TILE_BUILD)) $(call level_files,$(TOP),$(TOP_BUILD)) \
  activity/virus_activity.txt=$(ACTIVITY_REPORT) \
  $(foreach level,$(TILE) $(TOP),activity/$(level).saif=$(ACTIVITY_BUILD)/$(level).saif activity/$(level).scope=$(ACTIVITY_BUILD)/$(level).scope)

.PHONY: handoff handoff-files
handoff:
	$(MAKE) $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.v $(TILE_VIEWS) $(TILE_MODE_SDC)
	$(MAKE) $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_VIEWS) $(TOP_MODE_SDC) virus-activity
	$(MAKE) handoff-files

handoff-files:
	@$(PYTHON) flow/handoff/collect.py --out $(HANDOFF_BUILD) $(HANDOFF_FILES)

# Pin tables of the integration guide, from the final DEF of each level
# PIN_RUNS is the sentence that names the runs of both layouts, and the
# target refuses to write the tables without it.
.PHONY: doc-pins
doc-pins:
	@if [ -z "$(PIN_RUNS)" ]; then echo "doc pins: give PIN_RUNS, a sentence that names the runs of both layouts"; exit 1; fi
	$(PYTHON) flow/handoff/pin_table.py --top-def $(TOP_BUILD)/final.def --tile-def $(TILE_BUILD)/final.def \
	  --describe "$(PIN_RUNS)" --out doc/integration_pins_$(GRADE).rst
