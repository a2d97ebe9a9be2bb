# Akita-IQ top layout

TOP_LAYOUT_COMMON := flow/common/read_design.tcl flow/common/scan.tcl flow/top/settings.tcl
TOP_NETLIST ?= $(TOP_BUILD)/synth.v

# Tile views
# The hardened tile's views are used once they exist. Before that, views are
# written from the placed tile, and before the tile is placed a provisional
# outline and timing view of the planned size stand in for them.
PROVISIONAL_TILE := $(TOP_BUILD)/provisional
PLACED_TILE_VIEWS := $(TOP_BUILD)/tile_views
ifneq ($(wildcard $(TILE_BUILD)/$(TILE).lef),)
TILE_LEF := $(TILE_BUILD)/$(TILE).lef
TILE_LIB := $(TILE_BUILD)/$(TILE)_ss.lib
else ifneq ($(wildcard $(TILE_BUILD)/place.odb),)
TILE_LEF := $(PLACED_TILE_VIEWS)/$(TILE).lef
TILE_LIB := $(PLACED_TILE_VIEWS)/$(TILE)_ss.lib
else
TILE_LEF := $(PROVISIONAL_TILE)/$(TILE).lef
TILE_LIB := $(PROVISIONAL_TILE)/$(TILE)_ss.lib
endif

# Column 0 is sized from the synthesized netlist, or from this area in um2
# while another netlist stands in for it
TOP_CELL_AREA ?= $(if $(filter $(TOP_BUILD)/synth.v,$(TOP_NETLIST)),,5600)

TOP_LAYOUT_ENV = BUILD_DIR=$(TOP_BUILD) DESIGN=$(TOP) DESIGN_TILE=$(TILE) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_CELL_AREA=$(TOP_CELL_AREA)

$(PROVISIONAL_TILE)/$(TILE).lef $(PROVISIONAL_TILE)/$(TILE)_ss.lib &: flow/top/provisional_tile.py
	$(PYTHON) flow/top/provisional_tile.py $(PROVISIONAL_TILE) 80 80

# Write each corner's view in a session of its own, so that no view takes another corner's delays
$(PLACED_TILE_VIEWS)/$(TILE).lef $(PLACED_TILE_VIEWS)/$(TILE)_ss.lib $(PLACED_TILE_VIEWS)/$(TILE)_tt.lib $(PLACED_TILE_VIEWS)/$(TILE)_ff.lib &: $(TILE_BUILD)/place.odb flow/top/tile_views.tcl $(TILE_FUNC_SDC)
	@mkdir -p $(PLACED_TILE_VIEWS)
	@echo "tile views: $(TILE) from its placement"
	@VIEW_DIR=$(PLACED_TILE_VIEWS) VIEW_CORNER=ss VIEW_LIBS="$(SLOW_LIBS)" TILE_DB=$(TILE_BUILD)/place.odb DESIGN=$(TILE) \
	  SDC=$(TILE_FUNC_SDC) $(call layout_step,flow/top/tile_views.tcl,$(PLACED_TILE_VIEWS)/views_ss.log)
	@VIEW_DIR=$(PLACED_TILE_VIEWS) VIEW_CORNER=tt VIEW_LIBS="$(TYPICAL_LIBS)" TILE_DB=$(TILE_BUILD)/place.odb DESIGN=$(TILE) \
	  SDC=$(TILE_FUNC_SDC) $(call layout_step,flow/top/tile_views.tcl,$(PLACED_TILE_VIEWS)/views_tt.log)
	@VIEW_DIR=$(PLACED_TILE_VIEWS) VIEW_CORNER=ff VIEW_LIBS="$(FAST_LIBS)" TILE_DB=$(TILE_BUILD)/place.odb DESIGN=$(TILE) \
	  SDC=$(TILE_FUNC_SDC) $(call layout_step,flow/top/tile_views.tcl,$(PLACED_TILE_VIEWS)/views_ff.log)

.PHONY: tile-views-placed
tile-views-placed: $(PLACED_TILE_VIEWS)/$(TILE).lef

# Top floorplan
$(TOP_BUILD)/floorplan.inputs: $(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB) flow/top/floorplan.tcl flow/top/power.tcl $(TOP_LAYOUT_COMMON) $(TOP_FUNC_SDC) $(SHARED_SDC) tools/tools.mk FORCE
	$(content_stamp)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	@echo "floorplan: $(TOP)"
	@$(TOP_LAYOUT_ENV) SDC=$(TOP_FUNC_SDC) $(call layout_step,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan.log)
	@grep -E "^(floorplan|power|scan):" $(TOP_BUILD)/floorplan.log

# Top placement
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.odb flow/top/place.tcl $(TOP_LAYOUT_COMMON) $(TOP_FUNC_SDC) $(SHARED_SDC) tools/tools.mk FORCE
	$(content_stamp)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	@echo "placement: $(TOP)"
	@$(TOP_LAYOUT_ENV) SDC=$(TOP_FUNC_SDC) $(call layout_step,flow/top/place.tcl,$(TOP_BUILD)/place.log)
	@grep -E "^(place|scan):" $(TOP_BUILD)/place.log

# Placed timing of the top by mode
$(TOP_BUILD)/timing.inputs: $(TOP_BUILD)/place.odb flow/top/timing.tcl $(TOP_LAYOUT_COMMON) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(SHARED_SDC) FORCE
	$(content_stamp)

$(TOP_BUILD)/timing_func.txt $(TOP_BUILD)/timing_shift.txt &: $(TOP_BUILD)/timing.inputs
	@for mode in func shift; do \
	  echo "placed timing: $(TOP) $$mode"; \
	  $(TOP_LAYOUT_ENV) MODE=$$mode SDC=constraints/$$mode/$(TOP).sdc \
	    $(call layout_step,flow/top/timing.tcl,$(TOP_BUILD)/timing_$$mode.log) || exit 1; \
	  grep -E "^(wns|tns|hold)" $(TOP_BUILD)/timing_$$mode.txt; \
	done

# Picture of the placed top
$(TOP_BUILD)/top_placed.png: $(TOP_BUILD)/place.odb flow/top/picture.tcl
	@echo "picture: $(TOP)"
	@PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$(abspath $@) TILE_LEF=$(TILE_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/picture.log; false; }

.PHONY: floorplan-top place-top timing-top picture-top check-top-floorplan check-top-floorplan-cases
floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/timing_func.txt $(TOP_BUILD)/timing_shift.txt
timing-top: $(TOP_BUILD)/timing_func.txt $(TOP_BUILD)/timing_shift.txt
picture-top: $(TOP_BUILD)/top_placed.png

# Floorplan check of the placed top
check-top-floorplan: $(TOP_BUILD)/place.odb
	$(PYTHON) flow/check_top_floorplan.py $(TOP_BUILD)/place.def flow/top/settings.tcl $(TILE_LEF) $(CELL_LEFS)

# Show the check failing on a floorplan with a mirrored upper tile, an open notch layer and misplaced pins
check-top-floorplan-cases: $(PROVISIONAL_TILE)/$(TILE).lef
	@echo "expecting a failure: tests/cases/top_floorplan_bad.def"
	! $(PYTHON) flow/check_top_floorplan.py tests/cases/top_floorplan_bad.def flow/top/settings.tcl $(PROVISIONAL_TILE)/$(TILE).lef $(CELL_LEFS)
