# Release 1.2: the tile enables, an ECO of release 1.1
#
# The frozen RTL, bench, model, constraints and layout scripts stay as they
# are, so the targets above still build release 1.1. The patches in eco/ are
# applied to copies in build/eco, the same for both grades, and the ECO
# works on each grade's routed top in build/GRADE/akita_iq_eco.

ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_SOURCES := build/eco
ECO_RTL_DIR := $(ECO_SOURCES)/rtl
ECO_TOP_RTL := $(addprefix $(ECO_RTL_DIR)/,$(notdir $(TOP_RTL)))
ECO_BUILD := $(BUILD)/$(TOP)_eco
ECO_CHECKS_BUILD := $(BUILD)/checks_eco

# Patched copies of the frozen sources
# The stamp after the patches holds the hashes of the patched files, so
# that what reads them reruns only when their contents change.
$(ECO_SOURCES)/patched.inputs: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*) $(wildcard model/*.py) FORCE
	$(content_stamp)

$(ECO_SOURCES)/patched.sha256: $(ECO_SOURCES)/patched.inputs
	@echo "eco: patching copies of rtl, tb and model"
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	@cp -r rtl tb model $(ECO_SOURCES)/
	@rm -rf $(ECO_SOURCES)/model/__pycache__
	@cd $(ECO_SOURCES) && for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(CURDIR)/$$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SOURCES) && find rtl tb model -type f | sort | xargs sha256sum > $(CURDIR)/$@

.PHONY: eco-sources eco-bench
eco-sources: $(ECO_SOURCES)/patched.sha256

# The patched bench's runs, the locked ones and those of the tile enables,
# on the patched RTL
eco-bench: $(ECO_SOURCES)/patched.sha256
	$(PYTHON) flow/bench_design.py --design eco/design.json --config signoff/$(TOP)_eco.toml --copies $(ECO_SOURCES)
	cd $(ECO_SOURCES) && $(PYTHON) tb/run.py

# Synthesis of the patched top at the grade's period
$(ECO_BUILD)/synth.inputs: $(ECO_SOURCES)/patched.sha256 $(TOP_FUNC_SDC) $(COMMON_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/kit.mk FORCE
	$(content_stamp)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs
	@echo "synthesis: $(TOP) with the ECO's RTL"
	@$(call synthesize,$(TOP),$(ECO_BUILD),$(TOP_FUNC_SDC),$(ECO_TOP_RTL),$(TILE))
	@$(PYTHON) flow/common/cell_counts.py $@ $(TOP) | tee $(ECO_BUILD)/synth_counts.txt

# The functional patch of the routed netlist
$(ECO_BUILD)/patch.inputs: $(ECO_BUILD)/synth.v $(TOP_BUILD)/final.v $(TOP_BUILD)/final.def flow/eco/patch_netlist.py FORCE
	$(content_stamp)

$(ECO_BUILD)/eco_patch.tcl: $(ECO_BUILD)/patch.inputs
	@echo "eco: netlist patch of $(TOP)"
	@$(PYTHON) flow/eco/patch_netlist.py --old $(TOP_BUILD)/final.v --new $(ECO_BUILD)/synth.v \
	  --def $(TOP_BUILD)/final.def --liberty $(SLOW_LIBS) --out-dir $(ECO_BUILD) > $(ECO_BUILD)/patch.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/patch.log; false; }
	@tail -n 1 $(ECO_BUILD)/patch.log

# The ECO on the routed database, in five steps
# 1. flow/eco/eco.tcl applies the patch to release 1.1's routed database
#    (the netlist as applied is checked against the new one by simulation),
#    places, clocks and stitches the new cells, repairs them on the
#    placement's estimate and takes the wires off the nets whose pins
#    changed (eco_patched.def).
# 2. flow/eco/held_route.tcl routes those nets in a scratch session among
#    the held wires of every other net, and flow/eco/splice_routes.py puts
#    their wiring into the patched DEF (eco_routed.def).
# 3. flow/eco/eco_repair.tcl repairs setup and hold on the extracted wires,
#    touching only new cells and the ECO's nets (eco_repaired.def).
# 4. The nets that the repair changed are routed the same way
#    (eco_rerouted.def).
# 5. flow/eco/eco_finish.tcl swaps cells of short paths to SLVT, refills,
#    checks that no start cell moved and writes the final layout.
ECO_LAYOUT_ENV = $(TOP_BACKEND_ENV) BUILD_DIR=$(ECO_BUILD) START_DIR=$(TOP_BUILD) ECO_PATCH=$(ECO_BUILD)/eco_patch.tcl
ECO_STAGE_SCRIPTS := flow/top/settings.tcl flow/eco/eco.tcl flow/eco/held_route.tcl flow/eco/splice_routes.py flow/eco/eco_repair.tcl flow/eco/eco_finish.tcl \
  flow/common/scan.tcl flow/common/figures.tcl tools/layout_hooks.tcl tools/eco_hooks.tcl
$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/eco_patch.tcl $(TOP_BUILD)/final.odb $(TOP_BUILD)/scan_chains.txt $(ECO_STAGE_SCRIPTS) \
  $(TOP_BACKEND_COMMON) $(TOP_BACKEND_SDC) $(TOP_FUNC_SDC) $(COMMON_SDC) tools/tools.mk FORCE
	$(content_stamp)

# $(call eco_held_route,IN_DEF,OUT_DEF,NAME)
eco_held_route = $(TOP_BACKEND_ENV) ECO_HOOKS=$(CURDIR)/tools/eco_hooks.tcl EXTRA_LEFS=$(TILE_LEF) IN_DEF=$(1) OUT_DEF=$(ECO_BUILD)/$(3)_scratch.def \
  RELEASED=$(ECO_BUILD)/$(3)_released.txt ROUTED_NETS=$(ECO_BUILD)/$(3)_nets.txt DRC_REPORT=$(ECO_BUILD)/$(3)_drc.rpt \
  $(call layout_step,flow/eco/held_route.tcl,$(ECO_BUILD)/$(3).log) \
  && grep "^held route:" $(ECO_BUILD)/$(3).log \
  && $(PYTHON) flow/eco/splice_routes.py --patched $(1) --routed $(ECO_BUILD)/$(3)_scratch.def \
    --nets $(ECO_BUILD)/$(3)_nets.txt --out $(2) \
  && rm -f $(ECO_BUILD)/$(3)_scratch.def

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/placed.odb &: $(ECO_BUILD)/final.inputs
	@echo "eco: $(TOP) on the routed database"
	@$(ECO_LAYOUT_ENV) $(call layout_step,flow/eco/eco.tcl,$(ECO_BUILD)/eco.log)
	@grep -E "^eco:.*(added|route again)" $(ECO_BUILD)/eco.log
	@$(PYTHON) flow/eco/patch_netlist.py --old $(TOP_BUILD)/final.v --new $(ECO_BUILD)/synth.v --liberty $(SLOW_LIBS) \
	  --check $(ECO_BUILD)/eco_applied.v > $(ECO_BUILD)/eco_applied_check.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/eco_applied_check.log; false; }
	@tail -n 1 $(ECO_BUILD)/eco_applied_check.log
	@echo "eco: route of the changed nets among held wires"
	@$(call eco_held_route,$(ECO_BUILD)/eco_patched.def,$(ECO_BUILD)/eco_routed.def,eco_route)
	@echo "eco: repair on the extracted wires"
	@$(ECO_LAYOUT_ENV) IN_DEF=$(ECO_BUILD)/eco_routed.def OUT_DEF=$(ECO_BUILD)/eco_repaired.def \
	  $(call layout_step,flow/eco/eco_repair.tcl,$(ECO_BUILD)/eco_repair.log)
	@grep "^eco repair:" $(ECO_BUILD)/eco_repair.log
	@echo "eco: route of the repaired nets among held wires"
	@$(call eco_held_route,$(ECO_BUILD)/eco_repaired.def,$(ECO_BUILD)/eco_rerouted.def,eco_reroute)
	@echo "eco: threshold swaps, fill and the final layout"
	@$(ECO_LAYOUT_ENV) IN_DEF=$(ECO_BUILD)/eco_rerouted.def $(call layout_step,flow/eco/eco_finish.tcl,$(ECO_BUILD)/eco_finish.log)
	@grep -E "^eco:|^cells:" $(ECO_BUILD)/eco_finish.log

$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.def $(TILE_LEF) flow/common/extract.tcl
	@echo "extraction: $(TOP) after the ECO"
	@$(call extract_final,$<,$@,$(TILE_LEF),$(ECO_BUILD)/extract.log)

$(ECO_BUILD)/timing_final.done: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(TOP_STAGE_TIMING)
	@$(call top_stage_timing,final,$(ECO_BUILD)/final.spef,$(ECO_BUILD))
	@touch $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(TOP_BUILD)/tile_layout.gds $(TILE_LEF) flow/common/def_to_gds.py
	@echo "gds: $(TOP) after the ECO"
	@$(KLAYOUT_PYTHON) flow/common/def_to_gds.py --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) --gds $(KIT_GDS) $(TOP_BUILD)/tile_layout.gds --def $< --out $@ > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/gds.log; false; }
	@tail -n 1 $(ECO_BUILD)/gds.log

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def flow/top/picture.tcl
	@echo "picture: $(TOP) after the ECO"
	@PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) TILE_LEF=$(TILE_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(ECO_BUILD)/final_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/final_picture.log; false; }

# Worst paths through the new logic, before and after the ECO
# The placed stage has no routes, so it is compared with release 1.1's
# layout on the same estimate of the wires (placement); the routed layout
# with release 1.1's, each on its extracted parasitics.
$(ECO_BUILD)/eco_paths.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(TOP_BUILD)/final.spef flow/eco/eco_paths.tcl $(TOP_STAGE_TIMING)
	@echo "eco: paths through the new logic"
	@rm -f $@
	@LABEL=before DATABASE=$(TOP_BUILD)/final.odb PARASITICS=$(TOP_BUILD)/final.spef OUT=$@ PATHS=$(ECO_BUILD)/eco_paths_before.txt \
	  CORNER_LIBS="$(SLOW_LIBS) $(TILE_LIB)" SDC=$(TOP_BACKEND_SDC) $(call layout_step,flow/eco/eco_paths.tcl,$(ECO_BUILD)/eco_paths_before.log)
	@LABEL=before_estimated DATABASE=$(TOP_BUILD)/final.odb PARASITICS=placement OUT=$@ PATHS=$(ECO_BUILD)/eco_paths_before_estimated.txt \
	  CORNER_LIBS="$(SLOW_LIBS) $(TILE_LIB)" SDC=$(TOP_BACKEND_SDC) $(call layout_step,flow/eco/eco_paths.tcl,$(ECO_BUILD)/eco_paths_before_estimated.log)
	@LABEL=placed DATABASE=$(ECO_BUILD)/placed.odb PARASITICS=placement OUT=$@ PATHS=$(ECO_BUILD)/eco_paths_placed.txt \
	  CORNER_LIBS="$(SLOW_LIBS) $(TILE_LIB)" SDC=$(TOP_BACKEND_SDC) $(call layout_step,flow/eco/eco_paths.tcl,$(ECO_BUILD)/eco_paths_placed.log)
	@LABEL=after DATABASE=$(ECO_BUILD)/final.odb PARASITICS=$(ECO_BUILD)/final.spef OUT=$@ PATHS=$(ECO_BUILD)/eco_paths_after.txt \
	  CORNER_LIBS="$(SLOW_LIBS) $(TILE_LIB)" SDC=$(TOP_BACKEND_SDC) $(call layout_step,flow/eco/eco_paths.tcl,$(ECO_BUILD)/eco_paths_after.log)
	@cat $@

# Exceptions of the frozen check: the swept gates and the new registers
# The sign-off configuration includes the committed list of each grade,
# which has to be the one that the patch report gives.
ECO_FROZEN_LIST := signoff/$(TOP)_eco_frozen_$(GRADE).toml
.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO_BUILD)/eco_patch.tcl
	$(PYTHON) flow/eco/frozen_exceptions.py $(ECO_BUILD)/eco_patch.json --grade $(GRADE) --out $(ECO_FROZEN_LIST)

check-eco-frozen: $(ECO_BUILD)/eco_patch.tcl
	@$(PYTHON) flow/eco/frozen_exceptions.py $(ECO_BUILD)/eco_patch.json --grade $(GRADE) --out $(ECO_FROZEN_LIST) --compare

.PHONY: eco eco-top
eco-top: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/timing_final.done $(ECO_BUILD)/final.png $(ECO_BUILD)/eco_paths.txt check-eco-frozen
eco: eco-top

# Register 3 never written leaves release 1.1 at every functional port
check-eco-hidden: $(ECO_SOURCES)/patched.sha256
	$(PYTHON) flow/checks/eco_hidden.py --gold rtl --gate $(ECO_RTL_DIR) --files $(TOP_RTL) --out $(ECO_CHECKS_BUILD)/hidden

# The proof on two bad patches of the ECO's RTL, each of which it must catch
ECO_FAULT_CASES := eco_enables_reset eco_hold_every_group
check-eco-faults: $(ECO_SOURCES)/patched.sha256
	@mkdir -p $(ECO_CHECKS_BUILD)/faults
	@failed=0; \
	for case in $(ECO_FAULT_CASES); do \
	  rm -rf $(ECO_CHECKS_BUILD)/faults/$$case && mkdir -p $(ECO_CHECKS_BUILD)/faults/$$case && \
	  cp -r $(ECO_RTL_DIR) $(ECO_CHECKS_BUILD)/faults/$$case/ && \
	  ( cd $(ECO_CHECKS_BUILD)/faults/$$case && patch -p1 --fuzz=0 --quiet < $(CURDIR)/tests/cases/$$case.patch ) || { echo "NOT CAUGHT: $$case does not apply"; failed=1; continue; }; \
	  echo "expecting a miss: $$case"; \
	  if $(PYTHON) flow/checks/eco_hidden.py --gold rtl --gate $(ECO_CHECKS_BUILD)/faults/$$case/rtl --files $(TOP_RTL) \
	    --out $(ECO_CHECKS_BUILD)/faults/$$case/proof > $(ECO_CHECKS_BUILD)/faults/$$case.log 2>&1; then \
	    echo "NOT CAUGHT: $$case, log in $(ECO_CHECKS_BUILD)/faults/$$case.log"; failed=1; \
	  elif grep -q "^MISS" $(ECO_CHECKS_BUILD)/faults/$$case.log; then \
	    grep "^MISS" $(ECO_CHECKS_BUILD)/faults/$$case.log | cut -c1-160; echo "caught: $$case"; \
	  else \
	    echo "NOT CAUGHT: $$case ended without a named miss, log in $(ECO_CHECKS_BUILD)/faults/$$case.log"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-eco-faults: every case caught"; else echo "check-eco-faults: FAIL"; fi; \
	exit $$failed

# The project's own checks on the ECO's layout
# They are the checks of release 1.1, pointed at the ECO's netlist, chains,
# parasitics, DEF and the virus activity simulated on its netlist, with
# results in build/GRADE/checks_eco.
ECO_CHECK_SETTINGS = CHECKS_BUILD=$(ECO_CHECKS_BUILD) CHECK_TOP_NETLIST=$(ECO_BUILD)/final.v TOP_CHAINS=$(ECO_BUILD)/scan_chains.txt \
  XPROP_DESIGN=eco/design.json CLOCK_TOP_NETLIST=$(ECO_BUILD)/final.v CLOCK_TOP_SPEF=$(ECO_BUILD)/final.spef \
  FLAT_TOP_NETLIST=$(ECO_BUILD)/final.v FLAT_TOP_SPEF=$(ECO_BUILD)/final.spef \
  IR_TOP_DEF=$(ECO_BUILD)/final.def IR_TOP_SPEF=$(ECO_BUILD)/final.spef \
  ACTIVITY_TOP_NETLIST=$(ECO_BUILD)/final.v ACTIVITY_BUILD=$(BUILD)/activity_eco

.PHONY: checks-eco check-eco-hidden check-eco-faults
checks-eco:
	@failed=0; \
	$(MAKE) -k check-scan-top check-scan-block check-xprop check-vt check-clock check-flat-timing virus-activity check-ir $(ECO_CHECK_SETTINGS) || failed=1; \
	$(MAKE) -k check-eco-hidden check-eco-faults || failed=1; \
	exit $$failed

# Hand-off views of the ECO's top, beside release 1.1's
# The tile is release 1.1's, so its views serve both.
ECO_TOP_VIEWS := $(ECO_BUILD)/$(TOP).lef $(ECO_BUILD)/$(TOP)_ss.lib $(ECO_BUILD)/$(TOP)_tt.lib $(ECO_BUILD)/$(TOP)_ff.lib
ECO_MODE_SDC := $(ECO_BUILD)/$(TOP)_func.sdc $(ECO_BUILD)/$(TOP)_shift.sdc
ECO_ACTIVITY_BUILD := $(BUILD)/activity_eco

$(ECO_TOP_VIEWS) &: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(TILE_VIEWS) $(VIEW_SCRIPTS) flow/handoff/notch_lef.py $(TOP_FUNC_SDC) $(COMMON_SDC)
	@$(call top_views,$(ECO_BUILD))

$(ECO_MODE_SDC) &: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(TILE_VIEWS) $(VIEW_SCRIPTS) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(COMMON_SDC)
	@$(call mode_constraints,$(TOP),$(ECO_BUILD),BLOCK_LEF=$(TILE_BUILD)/$(TILE).lef BLOCK_LIB=$(TILE_BUILD)/$(TILE)_ss.lib)

.PHONY: eco-views eco-activity
eco-activity: $(ECO_BUILD)/final.v
	$(MAKE) virus-activity ACTIVITY_TOP_NETLIST=$(ECO_BUILD)/final.v ACTIVITY_BUILD=$(ECO_ACTIVITY_BUILD)

eco-views: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_TOP_VIEWS) $(ECO_MODE_SDC) eco-activity

HANDOFF_FILES += $(foreach item,$(call level_files,$(TOP),$(ECO_BUILD)),$(TOP)_eco/$(notdir $(firstword $(subst =, ,$(item))))=$(lastword $(subst =, ,$(item)))) \
  activity_eco/virus_activity.txt=$(ECO_ACTIVITY_BUILD)/virus_activity.txt \
  $(foreach level,$(TILE) $(TOP),activity_eco/$(level).saif=$(ECO_ACTIVITY_BUILD)/$(level).saif activity_eco/$(level).scope=$(ECO_ACTIVITY_BUILD)/$(level).scope)

# Picture of the ECO's routed top for the documents, scaled as the others
.PHONY: eco-pictures
eco-pictures: $(ECO_BUILD)/final.png
	@mkdir -p $(PICTURES)
	convert $< -resize 800x800 -colors 64 $(PICTURES)/akita_iq_eco.png
