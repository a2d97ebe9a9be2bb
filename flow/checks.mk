# Project checks of the targets that sign-off does not measure

include tools/simulation.mk

CHECKS_BUILD := build/checks
FAULTS_BUILD := $(CHECKS_BUILD)/faults

# The latest netlist of each level, final once it exists
CHECK_TILE_NETLIST ?= $(firstword $(wildcard $(TILE_BUILD)/final.v) $(TILE_BUILD)/place.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_BUILD)/final.v) $(TOP_BUILD)/place.v)
TILE_CHAINS := $(TILE_BUILD)/scan_chains.txt
TOP_CHAINS := $(TOP_BUILD)/scan_chains.txt
TOP_TILES := 8

# Inputs are never rebuilt from here, so that a check runs on what the flow
# left and fails on what is missing.
.PHONY: checks check-scan-tile check-scan-top check-scan-block check-xprop check-xprop-traffic check-xprop-idle check-vt check-utilization check-channels check-clock check-faults

checks: check-scan-tile check-scan-top check-scan-block check-xprop check-vt check-utilization check-channels check-clock

# Scan shift through the tile's four chains on clk
check-scan-tile:
	$(PYTHON) flow/checks/scan_shift.py --design $(TILE) --netlist $(CHECK_TILE_NETLIST) --chains $(TILE_CHAINS) \
	  --clock clk --set scan_en=1 rst_n=1 --out $(CHECKS_BUILD)/scan_tile

# Scan shift through the top's own four chains on scan_clk, with the tile as a black box
check-scan-top:
	$(PYTHON) flow/checks/scan_shift.py --design $(TOP) --netlist $(CHECK_TOP_NETLIST) --chains $(TOP_CHAINS) \
	  --black-box $(TILE) $(CHECK_TILE_NETLIST) --clock scan_clk --set test_mode=1 scan_en=1 rst_n=1 --out $(CHECKS_BUILD)/scan_top

# Scan shift through all 36 chains, with the tile's netlist in each copy
check-scan-block:
	$(PYTHON) flow/checks/scan_shift.py --design $(TOP) --netlist $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) --chains $(TOP_CHAINS) \
	  --tile $(TILE) --tile-chains $(TILE_CHAINS) --tiles $(TOP_TILES) --clock scan_clk --set test_mode=1 scan_en=1 rst_n=1 --out $(CHECKS_BUILD)/scan_block

# Control outputs known after a reset of one cycle under traffic, and of four cycles when idle
check-xprop: check-xprop-traffic check-xprop-idle

check-xprop-traffic:
	$(PYTHON) flow/checks/xprop.py --out $(CHECKS_BUILD)/xprop_traffic --seed 1 +reset_cycles=1 +cycles=3000 +idle_percent=20

check-xprop-idle:
	$(PYTHON) flow/checks/xprop.py --out $(CHECKS_BUILD)/xprop_idle --seed 2 +reset_cycles=4 +cycles=500 +idle_percent=100

# SLVT share per level and over the block
check-vt:
	$(PYTHON) flow/checks/vt_share.py --tile $(CHECK_TILE_NETLIST) --top $(CHECK_TOP_NETLIST)

# Starting and placed utilization of the tile
check-utilization:
	$(PYTHON) flow/checks/floorplan_targets.py utilization --floorplan $(TILE_BUILD)/floorplan.def --placed $(TILE_BUILD)/place.def --lef $(CELL_LEFS)

# Channel widths and contents of the placed top
check-channels:
	$(PYTHON) flow/checks/floorplan_targets.py channels --placed $(TOP_BUILD)/place.def --tile $(TILE) --lef $(TILE_LEF) $(CELL_LEFS)

# Flat clock insertion and skew of both levels at each corner
# $(call clock_check,CORNER,LIBS,TOP_NETLIST,TOP_SPEF,TILE_NETLIST,TILE_SPEF,SDC,LOG)
clock_check = DESIGN=$(TOP) DESIGN_TILE=$(TILE) MODE=func CLOCK=clk CORNER=$(1) CORNER_LIBS="$(2)" \
  TOP_NETLIST=$(3) TOP_SPEF=$(4) TILE_NETLIST=$(5) TILE_SPEF=$(6) SDC=$(7) \
  $(call layout_step,flow/checks/clock_tree.tcl,$(8))

CLOCK_TOP_NETLIST ?= $(TOP_BUILD)/final.v
CLOCK_TOP_SPEF ?= $(TOP_BUILD)/final.spef
CLOCK_TILE_NETLIST ?= $(TILE_BUILD)/final.v
CLOCK_TILE_SPEF ?= $(TILE_BUILD)/final.spef

check-clock:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for corner in ss ff; do \
	  libs="$(SLOW_LIBS)"; if [ $$corner = ff ]; then libs="$(FAST_LIBS)"; fi; \
	  echo "clock tree: flat timing at $$corner, log in $(CHECKS_BUILD)/clock_$$corner.log"; \
	  if $(call clock_check,$$corner,$$libs,$(CLOCK_TOP_NETLIST),$(CLOCK_TOP_SPEF),$(CLOCK_TILE_NETLIST),$(CLOCK_TILE_SPEF),$(TOP_FUNC_SDC),$(CHECKS_BUILD)/clock_$$corner.log); then \
	    grep -E "^(pass|MISS|clock tree:|      )" $(CHECKS_BUILD)/clock_$$corner.log; \
	  else \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Bad inputs
# Each check has to fail on its case with at least one named miss, so a
# crash or a missing tool does not count as a caught fault.
# $(call expect_miss,NAME,COMMAND)
expect_miss = echo "expecting a miss: $(1)"; \
  ( $(2) ) > $(FAULTS_BUILD)/$(1).log 2>&1; status=$$?; \
  grep -E "^(MISS|.*FAIL)" $(FAULTS_BUILD)/$(1).log | head -n 12; \
  if [ $$status -ne 0 ] && grep -q "^MISS" $(FAULTS_BUILD)/$(1).log; then \
    echo "caught: $(1)"; \
  else \
    echo "NOT CAUGHT: $(1), exit $$status, log in $(FAULTS_BUILD)/$(1).log"; failed=1; \
  fi

CLOCK_CASE := tests/cases/clock_skew

check-faults:
	@mkdir -p $(FAULTS_BUILD)
	@failed=0; \
	$(call expect_miss,scan_broken_chain,$(PYTHON) tests/break_scan_chain.py $(CHECK_TILE_NETLIST) --chains $(TILE_CHAINS) \
	  --chain 2 --position 400 -o $(FAULTS_BUILD)/$(TILE)_broken_chain.v && \
	  $(PYTHON) flow/checks/scan_shift.py --design $(TILE) --netlist $(FAULTS_BUILD)/$(TILE)_broken_chain.v --chains $(TILE_CHAINS) \
	  --clock clk --set scan_en=1 rst_n=1 --out $(FAULTS_BUILD)/scan_tile); \
	$(call expect_miss,xprop_no_reset,$(PYTHON) flow/checks/xprop.py --out $(FAULTS_BUILD)/xprop --seed 1 $$(cat tests/cases/xprop_no_reset.args)); \
	$(call expect_miss,vt_share_slvt_tile,$(PYTHON) flow/checks/vt_share.py --tile tests/cases/vt_share_slvt_tile.v --top $(CLOCK_CASE)/$(TOP).v); \
	$(call expect_miss,tile_utilization_low,$(PYTHON) flow/checks/floorplan_targets.py utilization \
	  --floorplan tests/cases/tile_utilization_low.def --placed tests/cases/tile_utilization_low.def --lef $(CELL_LEFS)); \
	$(call expect_miss,top_channels_wide,$(PYTHON) flow/checks/floorplan_targets.py channels \
	  --placed tests/cases/top_channels_wide.def --tile $(TILE) --lef tests/cases/tile_outline_70um.lef $(CELL_LEFS)); \
	$(call expect_miss,clock_skew,$(call clock_check,ss,$(SLOW_LIBS),$(CLOCK_CASE)/$(TOP).v,$(CLOCK_CASE)/$(TOP).spef,$(CLOCK_CASE)/$(TILE).v,$(CLOCK_CASE)/$(TILE).spef,$(CLOCK_CASE)/$(TOP).sdc,$(FAULTS_BUILD)/clock_skew_run.log)); \
	if [ $$failed -eq 0 ]; then echo "check-faults: every case caught"; else echo "check-faults: FAIL"; fi; \
	exit $$failed
