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
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.odb flow/top/place.tcl $(TOP_LAYOUT_COMMON) $(TILE_LEF) $(TILE_LIB) $(TOP_FUNC_SDC) $(SHARED_SDC) tools/tools.mk FORCE
	$(content_stamp)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	@echo "placement: $(TOP)"
	@$(TOP_LAYOUT_ENV) SDC=$(TOP_FUNC_SDC) $(call layout_step,flow/top/place.tcl,$(TOP_BUILD)/place.log)
	@grep -E "^(place|scan):" $(TOP_BUILD)/place.log

# Placed timing of the top by mode
$(TOP_BUILD)/timing.inputs: $(TOP_BUILD)/place.odb flow/top/timing.tcl $(TOP_LAYOUT_COMMON) $(TILE_LEF) $(TILE_LIB) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(SHARED_SDC) FORCE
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

# Top back end
# The fast timing view of the tile sits beside the slow one. Each stage
# after placement reads both corners, and each saved stage is then timed
# one mode and one corner a session.
TILE_LIB_FAST := $(TILE_LIB:_ss.lib=_ff.lib)

# Functional constraints of the back end
# The functional SDC gives the unused scan_clk pin no input delay, which
# check_setup reports. This run-time copy adds the shift mode's treatment
# of the stopped clock until the SDC has it.
TOP_BACKEND_SDC := $(TOP_BUILD)/backend_func.sdc
$(TOP_BACKEND_SDC): $(TOP_FUNC_SDC)
	@mkdir -p $(dir $@)
	@printf '%s\n' "source $(TOP_FUNC_SDC)" \
	  "set_input_delay {*}\$$outside -max \$$pin_budget [get_ports scan_clk]" \
	  "set_input_delay {*}\$$outside -min 0 [get_ports scan_clk]" > $@

TOP_BACKEND_ENV = $(TOP_LAYOUT_ENV) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl TILE_LIB_FAST=$(TILE_LIB_FAST) SDC=$(TOP_BACKEND_SDC) CLOCK_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)"
TOP_BACKEND_COMMON := $(TOP_LAYOUT_COMMON) flow/common/corners.tcl flow/common/figures.tcl $(TILE_LEF) $(TILE_LIB) $(TILE_LIB_FAST)

# Timing of a saved top stage in each mode at SS and FF, with the clock
# arrivals at the tile pins and the top's registers at each corner
# $(call top_stage_timing,STAGE,WIRES[,BUILD_DIR])
top_stage_timing = for corner in ss ff; do \
	  libs="$(SLOW_LIBS) $(TILE_LIB)"; if [ $$corner = ff ]; then libs="$(FAST_LIBS) $(TILE_LIB_FAST)"; fi; \
	  tile_lib=$(TILE_LIB); if [ $$corner = ff ]; then tile_lib=$(TILE_LIB_FAST); fi; \
	  for mode in func shift; do \
	    echo "$(1) timing: $(TOP) $$mode $$corner"; \
	    BUILD_DIR=$(or $(3),$(TOP_BUILD)) STAGE=$(1) MODE=$$mode CORNER=$$corner CORNER_LIBS="$$libs" PARASITICS=$(2) \
	      SDC=$$(if [ $$mode = func ]; then echo $(TOP_BACKEND_SDC); else echo constraints/$$mode/$(TOP).sdc; fi) \
	      $(call layout_step,flow/common/stage_timing.tcl,$(or $(3),$(TOP_BUILD))/timing_$(1)_$${mode}_$$corner.log) || exit 1; \
	    grep -E "^(wns|tns|hold) " $(or $(3),$(TOP_BUILD))/timing_$(1)_$${mode}_$$corner.txt | paste -sd ' '; \
	  done; \
	  echo "$(1) clock: $(TOP) $$corner"; \
	  BUILD_DIR=$(or $(3),$(TOP_BUILD)) STAGE=$(1) CORNER=$$corner CORNER_LIBS="$$libs" TILE_CORNER_LIB=$$tile_lib PARASITICS=$(2) \
	    DESIGN_TILE=$(TILE) SDC=$(TOP_BACKEND_SDC) \
	    $(call layout_step,flow/top/clock_figures.tcl,$(or $(3),$(TOP_BUILD))/timing_$(1)_clock_$$corner.log) || exit 1; \
	  grep -E "^(tile_pin_window|top_offset|insertion_max) " $(or $(3),$(TOP_BUILD))/timing_$(1)_clock_$$corner.txt | paste -sd ' '; \
	done

TOP_STAGE_TIMING := flow/common/stage_timing.tcl flow/top/clock_figures.tcl flow/top/clock_tables.tcl flow/common/corners.tcl flow/common/read_design.tcl \
  $(TOP_BACKEND_SDC) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(COMMON_SDC) $(TILE_LIB) $(TILE_LIB_FAST)

# Top clock tree, with setup repair at SS and hold repair at SS and FF
# The tree builder's own options come from the tool layer and count as an input
$(TOP_BUILD)/cts.options: FORCE
	@mkdir -p $(dir $@)
	@echo '$(CLOCK_TREE_OPTIONS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place.odb $(TOP_BUILD)/cts.options flow/top/cts.tcl tools/layout_hooks.tcl $(TOP_BACKEND_COMMON) $(TOP_BACKEND_SDC) $(TOP_FUNC_SDC) $(COMMON_SDC) tools/tools.mk FORCE
	$(content_stamp)

$(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts.def &: $(TOP_BUILD)/cts.inputs
	@echo "clock tree: $(TOP)"
	@$(TOP_BACKEND_ENV) $(call layout_step,flow/top/cts.tcl,$(TOP_BUILD)/cts.log)
	@grep -E "^cells:|^worst slack|^tns" $(TOP_BUILD)/cts.log

$(TOP_BUILD)/timing_cts.done: $(TOP_BUILD)/cts.odb $(TOP_STAGE_TIMING)
	@$(call top_stage_timing,cts,placement)
	@touch $@

.PHONY: cts-top
cts-top: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/timing_cts.done

# Top routing, global and detailed, on M7 and below
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/cts.odb flow/top/route.tcl flow/top/clock_tables.tcl tools/layout_hooks.tcl $(TOP_BACKEND_COMMON) $(TOP_BACKEND_SDC) $(TOP_FUNC_SDC) $(COMMON_SDC) tools/tools.mk FORCE
	$(content_stamp)

$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.def &: $(TOP_BUILD)/route.inputs
	@echo "routing: $(TOP)"
	@$(TOP_BACKEND_ENV) $(call layout_step,flow/top/route.tcl,$(TOP_BUILD)/route.log)
	@grep -E "^route:|^cells:" $(TOP_BUILD)/route.log

# Route the nets of the violations left again, by ECO on the routed database
$(TOP_BUILD)/route_fix.inputs: $(TOP_BUILD)/route.odb flow/top/route_fix.tcl $(TOP_LAYOUT_COMMON) $(TILE_LEF) $(TILE_LIB) FORCE
	$(content_stamp)

$(TOP_BUILD)/route_fix.odb $(TOP_BUILD)/route_fix.def &: $(TOP_BUILD)/route_fix.inputs
	@echo "route repair: $(TOP)"
	@$(TOP_LAYOUT_ENV) $(call layout_step,flow/top/route_fix.tcl,$(TOP_BUILD)/route_fix.log)
	@grep -E "^route repair:" $(TOP_BUILD)/route_fix.log

$(TOP_BUILD)/timing_route_fix.done: $(TOP_BUILD)/route_fix.odb $(TOP_STAGE_TIMING)
	@$(call top_stage_timing,route_fix,extracted)
	@touch $@

# Top finish: fill, final database, DEF, netlist and parasitics
$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/route_fix.odb flow/top/finish.tcl $(TOP_BACKEND_COMMON) tools/tools.mk FORCE
	$(content_stamp)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/final.inputs
	@echo "finish: $(TOP)"
	@$(TOP_LAYOUT_ENV) $(call layout_step,flow/top/finish.tcl,$(TOP_BUILD)/finish.log)
	@grep -E "^finish:|^cells:" $(TOP_BUILD)/finish.log

# Parasitics of the final layout, extracted from its DEF as sign-off does
$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.def $(TILE_LEF) flow/common/extract.tcl
	@echo "extraction: $(TOP)"
	@$(call extract_final,$<,$@,$(TILE_LEF),$(TOP_BUILD)/extract.log)

$(TOP_BUILD)/timing_final.done: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_STAGE_TIMING)
	@$(call top_stage_timing,final,$(TOP_BUILD)/final.spef)
	@touch $@

# Top GDS, with the eight tiles filled from the hardened tile's layout
# The tile's layout is merged without the kit's cells that it holds, which
# the kit's own layouts fill. It comes last, so that its cell takes the
# place of the empty one that the top's DEF makes from the tile's abstract.
TILE_GDS := $(TILE_BUILD)/final.gds
$(TOP_BUILD)/tile_layout.gds: $(TILE_GDS) flow/top/tile_layout.py
	@$(KLAYOUT_PYTHON) flow/top/tile_layout.py --gds $< --cell $(TILE) --kit-gds $(KIT_GDS) --out $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/tile_layout.gds $(TILE_LEF) flow/common/def_to_gds.py
	@echo "gds: $(TOP)"
	@$(KLAYOUT_PYTHON) flow/common/def_to_gds.py --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) --gds $(KIT_GDS) $(TOP_BUILD)/tile_layout.gds --def $< --out $@ > $(TOP_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/gds.log; false; }
	@tail -n 1 $(TOP_BUILD)/gds.log

# Picture of the routed top
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	@echo "picture: $(TOP) routed"
	@PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) TILE_LEF=$(TILE_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/final_picture.log; false; }

.PHONY: route-top finish-top
route-top: $(TOP_BUILD)/route_fix.odb $(TOP_BUILD)/timing_route_fix.done
finish-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/timing_final.done $(TOP_BUILD)/final.png

# Bump feed points for the top's sign-off
# The grid script writes them with the floorplan. The sign-off configuration
# includes the committed copy, which this check holds to the floorplan's.
BUMP_SOURCES := signoff/$(TOP)_bumps.toml
BUMP_SOURCES_HEADER := \# Bump feed points of the top, written by flow/top/power.tcl with the floorplan: make bump-sources

.PHONY: bump-sources check-bump-sources
bump-sources: $(TOP_BUILD)/floorplan.odb
	@{ echo '$(BUMP_SOURCES_HEADER)'; cat $(TOP_BUILD)/bump_sources.toml; } > $(BUMP_SOURCES)
	@echo "bump sources: wrote $(BUMP_SOURCES)"

check-bump-sources: $(TOP_BUILD)/floorplan.odb
	@{ echo '$(BUMP_SOURCES_HEADER)'; cat $(TOP_BUILD)/bump_sources.toml; } | cmp -s - $(BUMP_SOURCES) \
	  || { echo "bump sources: $(BUMP_SOURCES) differs from the floorplan's feed points (make bump-sources)"; false; }
	@echo "bump sources: $(BUMP_SOURCES) matches the floorplan"
