# Project checks of the targets that sign-off does not measure

include tools/simulation.mk

CHECKS_BUILD := $(BUILD)/checks

# The cell that the tile's placement puts at every signal port
TILE_PORT_BUFFER := $(shell sed -n 's/^set port_buffer //p' flow/tile/settings.tcl)
TILE_CARRIED := $(shell sed -n 's/^set carried_\(inputs\|outputs\) {\(.*\)}/\2/p' flow/tile/settings.tcl)
FAULTS_BUILD := $(CHECKS_BUILD)/faults

# The latest netlist of each level, final once it exists
CHECK_TILE_NETLIST ?= $(firstword $(wildcard $(TILE_BUILD)/final.v) $(TILE_BUILD)/place.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_BUILD)/final.v) $(TOP_BUILD)/place.v)
TILE_CHAINS := $(TILE_BUILD)/scan_chains.txt
TOP_CHAINS := $(TOP_BUILD)/scan_chains.txt
TOP_TILES := 8

# Inputs are never rebuilt from here, so that a check runs on what the flow
# left and fails on what is missing.
.PHONY: check-rewrite
.PHONY: checks check-scan-tile check-scan-top check-scan-block check-xprop check-xprop-traffic check-xprop-idle check-vt check-utilization check-channels check-clock check-faults

checks: check-scan-tile check-scan-top check-scan-block check-xprop check-vt check-utilization check-channels check-clock check-rewrite

# The fast queue's flush removal as rewritten for the 900 MHz grade, proven
# equal to release 1.0's in every register and output. The two signals
# whose meaning the rewrite changed are left out by name.
REWRITE_GOLD := 5af612a
rewrite_check = $(PYTHON) flow/checks/rewrite_equivalence.py --module fast_queue --file rtl/fast_queue.sv \
  --gold-commit $(REWRITE_GOLD) --packages rtl/akita_pkg.sv rtl/clock_gate.sv \
  --renamed entry_flushed_next slot_flushed_next
check-rewrite:
	$(rewrite_check) --out $(CHECKS_BUILD)/rewrite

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

XPROP_DESIGN ?= design.json
check-xprop-traffic:
	$(PYTHON) flow/checks/xprop.py --design $(XPROP_DESIGN) --out $(CHECKS_BUILD)/xprop_traffic --seed 1 +reset_cycles=1 +cycles=3000 +idle_percent=20

check-xprop-idle:
	$(PYTHON) flow/checks/xprop.py --design $(XPROP_DESIGN) --out $(CHECKS_BUILD)/xprop_idle --seed 2 +reset_cycles=4 +cycles=500 +idle_percent=100

# SLVT share per level and over the block
check-vt:
	$(PYTHON) flow/checks/vt_share.py --tile $(CHECK_TILE_NETLIST) --top $(CHECK_TOP_NETLIST)

# Starting and placed utilization of the tile
check-utilization:
	$(PYTHON) flow/checks/floorplan_targets.py utilization --floorplan $(TILE_BUILD)/floorplan.def --placed $(TILE_BUILD)/place.def --lef $(CELL_LEFS) \
	  --port-buffer $(TILE_PORT_BUFFER) --carried $(foreach pattern,$(TILE_CARRIED),'$(pattern)')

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

# Netlist cases, kept as the one edit that each makes
# The tile's netlists are too large to keep, so a case is a patch of the
# current netlist. The patch fails to apply once the tile is rebuilt, and
# make fault-cases then writes it again from the new netlist.
SCAN_FAULT_PATCH := tests/cases/$(TILE)_broken_chain.patch
# $(call apply_patch,NETLIST,PATCH,OUTPUT)
apply_patch = { patch --fuzz=0 --silent --reject-file=- -o - $(1) $(2) > $(3) \
  || { echo "$(2) does not apply to $(1): make fault-cases writes it again"; false; }; }

.PHONY: fault-cases
fault-cases: $(EQUIVALENCE_INPUTS)/net.v
	$(PYTHON) tests/break_scan_chain.py $(CHECK_TILE_NETLIST) --chains $(TILE_CHAINS) --chain 2 --position 400 --patch $(SCAN_FAULT_PATCH)
	$(PYTHON) tests/swap_gate.py $< --cell $(FAULT_CELL) --to $(FAULT_SWAP) --patch $(FAULT_PATCH)

check-faults:
	@mkdir -p $(FAULTS_BUILD)
	@failed=0; \
	$(call expect_miss,scan_broken_chain,$(call apply_patch,$(CHECK_TILE_NETLIST),$(SCAN_FAULT_PATCH),$(FAULTS_BUILD)/$(TILE)_broken_chain.v) && \
	  $(PYTHON) flow/checks/scan_shift.py --design $(TILE) --netlist $(FAULTS_BUILD)/$(TILE)_broken_chain.v --chains $(TILE_CHAINS) \
	  --clock clk --set scan_en=1 rst_n=1 --out $(FAULTS_BUILD)/scan_tile); \
	$(call expect_miss,xprop_no_reset,$(PYTHON) flow/checks/xprop.py --out $(FAULTS_BUILD)/xprop --seed 1 $$(cat tests/cases/xprop_no_reset.args)); \
	$(call expect_miss,rewrite_written_age,$(call apply_patch,rtl/fast_queue.sv,tests/cases/fast_queue_written_age.patch,$(FAULTS_BUILD)/fast_queue_written_age.sv) && \
	  $(rewrite_check) --gate $(FAULTS_BUILD)/fast_queue_written_age.sv --out $(FAULTS_BUILD)/rewrite); \
	$(call expect_miss,vt_share_slvt_tile,$(PYTHON) flow/checks/vt_share.py --tile tests/cases/vt_share_slvt_tile.v --top $(CLOCK_CASE)/$(TOP).v); \
	$(call expect_miss,tile_utilization_low,$(PYTHON) flow/checks/floorplan_targets.py utilization \
	  --floorplan tests/cases/tile_utilization_low.def --placed tests/cases/tile_utilization_low.def --lef $(CELL_LEFS) \
	  --port-buffer $(TILE_PORT_BUFFER) --carried $(foreach pattern,$(TILE_CARRIED),'$(pattern)')); \
	$(call expect_miss,top_channels_wide,$(PYTHON) flow/checks/floorplan_targets.py channels \
	  --placed tests/cases/top_channels_wide.def --tile $(TILE) --lef tests/cases/tile_outline_70um.lef $(CELL_LEFS)); \
	$(call expect_miss,clock_skew,$(call clock_check,ss,$(SLOW_LIBS),$(CLOCK_CASE)/$(TOP).v,$(CLOCK_CASE)/$(TOP).spef,$(CLOCK_CASE)/$(TILE).v,$(CLOCK_CASE)/$(TILE).spef,$(CLOCK_CASE)/$(TOP).sdc,$(FAULTS_BUILD)/clock_skew_run.log)); \
	rm -rf $(FAULTS_BUILD)/no_activity; mkdir -p $(FAULTS_BUILD)/no_activity $(IR_BUILD); \
	$(call expect_miss,ir_no_activity,$(call ir_power_from_activity,$(FAULTS_BUILD)/no_activity)); \
	$(call expect_miss,ir_bumps_column0,$(call ir_power_from_activity,$(ACTIVITY_BUILD)) && \
	  $(PYTHON) tests/keep_bump_column.py $(IR_SOURCES) --column 0 -o $(FAULTS_BUILD)/ir_bumps_column0.toml && \
	  $(IR_DROP) --sources $(FAULTS_BUILD)/ir_bumps_column0.toml --out $(FAULTS_BUILD)/ir); \
	if [ $$failed -eq 0 ]; then echo "check-faults: every case caught"; else echo "check-faults: FAIL"; fi; \
	exit $$failed

# Static IR drop of every tile placement, from the bumps to the cells
# The top is read from its latest layout. Each level's power per instance
# comes from the virus activity on its final netlist and parasitics at the
# typical corner, and the check fails without that activity. IR_POWER=estimate
# takes a uniform toggle rate of IR_ACTIVITY on every net in its place, for
# an early look before the final netlists exist, and marks every figure as
# an estimate.
IR_BUILD := $(CHECKS_BUILD)/ir
IR_TOP_DEF ?= $(firstword $(wildcard $(TOP_BUILD)/final.def $(TOP_BUILD)/route.def $(TOP_BUILD)/cts.def) $(TOP_BUILD)/place.def)
IR_TILE_DEF ?= $(TILE_BUILD)/final.def
IR_SOURCES ?= $(TOP_BUILD)/bump_sources.toml
IR_TOP_SPEF ?= $(TOP_BUILD)/final.spef
IR_POWER ?= activity
IR_ACTIVITY ?= 0.5
IR_MIN_ANNOTATED := 0.95
IR_TILE_POWER := $(IR_BUILD)/tile_$(IR_POWER).tsv
IR_TOP_POWER := $(IR_BUILD)/top_$(IR_POWER).tsv
IR_ESTIMATE_OPTIONS := $(if $(filter estimate,$(IR_POWER)),--estimate tile_power --estimate top_power)
IR_DROP = IR_THREADS=$(THREADS) $(PYTHON) flow/checks/ir_drop.py --top-def $(IR_TOP_DEF) --tile-def $(IR_TILE_DEF) \
  --tile-power $(IR_TILE_POWER) --top-power $(IR_TOP_POWER) $(IR_ESTIMATE_OPTIONS) \
  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEFS) $(TILE_BUILD)/$(TILE).lef --rc $(PLATFORM_DIR)/setRC.tcl

# Write the power of each instance at the typical corner
# $(call ir_power,TABLE,NAME,VARIABLES)
ir_power = ( echo "ir power: $(2), log in $(1:.tsv=.log)"; \
  POWER_TABLE=$(1) $(3) $(call layout_step,flow/checks/ir_power.tcl,$(1:.tsv=.log)) || { rm -f $(1); exit 1; }; \
  grep -E "^power:" $(1:.tsv=.log) )

# Take both levels' power from the activity in FOLDER, which has to match the final netlists
# The top is read with the tile's netlist and parasitics in every copy, so
# that the nets driven from inside the tiles carry their activity.
# $(call ir_power_from_activity,FOLDER)
ir_power_from_activity = $(call activity,check,$(1)) && \
  $(call ir_power,$(IR_BUILD)/tile_activity.tsv,$(TILE) from the activity in $(1), \
    POWER_NETLIST=$(ACTIVITY_TILE_NETLIST) POWER_DESIGN=$(TILE) POWER_SPEF=$(TILE_BUILD)/final.spef POWER_SDC=$(TILE_FUNC_SDC) \
    POWER_SAIF=$(1)/$(TILE).saif POWER_SAIF_SCOPE="$$(cat $(1)/$(TILE).scope)" POWER_MIN_ANNOTATED=$(IR_MIN_ANNOTATED)) && \
  $(call ir_power,$(IR_BUILD)/top_activity.tsv,$(TOP) from the activity in $(1), \
    POWER_NETLIST="$(ACTIVITY_TOP_NETLIST) $(ACTIVITY_TILE_NETLIST)" POWER_DESIGN=$(TOP) POWER_SPEF=$(IR_TOP_SPEF) \
    POWER_TILE_MODULE=$(TILE) POWER_TILE_SPEF=$(TILE_BUILD)/final.spef POWER_SDC=$(TOP_FUNC_SDC) \
    POWER_SAIF=$(1)/$(TOP).saif POWER_SAIF_SCOPE="$$(cat $(1)/$(TOP).scope)" POWER_MIN_ANNOTATED=$(IR_MIN_ANNOTATED))

# Estimate both levels at a uniform toggle rate from their layouts
ir_power_estimate = $(call ir_power,$(IR_BUILD)/tile_estimate.tsv,ESTIMATE of $(TILE) at a toggle rate of $(IR_ACTIVITY), \
    POWER_DEF=$(IR_TILE_DEF) POWER_SPEF=$(TILE_BUILD)/final.spef POWER_SDC=$(TILE_FUNC_SDC) POWER_ACTIVITY=$(IR_ACTIVITY)) && \
  $(call ir_power,$(IR_BUILD)/top_estimate.tsv,ESTIMATE of $(TOP) at a toggle rate of $(IR_ACTIVITY), \
    POWER_DEF=$(IR_TOP_DEF) POWER_SDC=$(TOP_FUNC_SDC) POWER_ACTIVITY=$(IR_ACTIVITY) \
    POWER_SKIP_MASTER=$(TILE) POWER_EXTRA_LEF=$(TILE_BUILD)/$(TILE).lef POWER_EXTRA_LIB=$(TILE_BUILD)/$(TILE)_tt.lib)

IR_POWER_STEP = $(if $(filter estimate,$(IR_POWER)),$(ir_power_estimate),$(call ir_power_from_activity,$(ACTIVITY_BUILD)))

.PHONY: check-ir
check-ir:
	@case "$(IR_POWER)" in activity|estimate) ;; *) echo "ir power: IR_POWER is activity or estimate, not $(IR_POWER)"; exit 1;; esac
	@mkdir -p $(IR_BUILD)
	@$(IR_POWER_STEP)
	@echo "ir drop: $(IR_TOP_DEF) with $(IR_TILE_DEF), power from $(IR_TILE_POWER) and $(IR_TOP_POWER)"
	@$(IR_DROP) --sources $(IR_SOURCES) --out $(IR_BUILD)

# Flat timing of the top with the tile's netlist in each copy
# Each mode and corner is timed in a session of its own, with the top's
# extracted wires. Until the top is routed, a run by hand can take the
# placed top with FLAT_TOP_NETLIST=$(TOP_BUILD)/place.v and
# FLAT_TOP_PARASITICS=estimate, which estimates the top's wires from
# $(FLAT_TOP_DB) and times the clocks as ideal unless FLAT_CLOCKS=propagated.
FLAT_BUILD := $(CHECKS_BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final.spef
FLAT_TOP_DB ?= $(TOP_BUILD)/place.odb
FLAT_TOP_PARASITICS ?= extracted
FLAT_CLOCKS ?=
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/final.v
FLAT_TILE_SPEF ?= $(TILE_BUILD)/final.spef

# $(call flat_timing,MODE,CORNER,LIBS,TOP_NETLIST,TOP_WIRES,SDC,REPORT_DIR,LOG)
flat_timing = DESIGN=$(TOP) DESIGN_TILE=$(TILE) TILE_COUNT=$(TOP_TILES) MODE=$(1) CORNER=$(2) CORNER_LIBS="$(3)" \
  TOP_NETLIST=$(4) FLAT_TOP_PARASITICS=$(5) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_DB=$(FLAT_TOP_DB) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) SDC=$(6) REPORT_DIR=$(7) \
  $(call layout_step,flow/checks/flat_timing.tcl,$(8))

.PHONY: check-flat-timing flat-timing-fault
checks: check-flat-timing

check-flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@failed=0; \
	for corner in ss ff; do \
	  libs="$(SLOW_LIBS)"; if [ $$corner = ff ]; then libs="$(FAST_LIBS)"; fi; \
	  for mode in func shift; do \
	    log=$(FLAT_BUILD)/flat_$${mode}_$$corner.log; \
	    echo "flat timing: $$mode at $$corner, log in $$log"; \
	    if $(call flat_timing,$$mode,$$corner,$$libs,$(FLAT_TOP_NETLIST),$(FLAT_TOP_PARASITICS),constraints/$$mode/$(TOP).sdc,$(FLAT_BUILD),$$log); then \
	      grep -E "^(pass|MISS|flat timing: (PASS|ESTIMATE|IDEAL|clock|[0-9]))|^      " $$log; \
	    else \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# Flat timing with the clock cut to 600 ps, on the latest top
# The placed top has no hold repair yet, so the case has to show a setup
# miss and not only any miss.
FLAT_FAULT_ROUTED := $(and $(wildcard $(TOP_BUILD)/final.v),$(wildcard $(TOP_BUILD)/final.spef))
FLAT_FAULT_NETLIST := $(if $(FLAT_FAULT_ROUTED),$(TOP_BUILD)/final.v,$(TOP_BUILD)/place.v)
FLAT_FAULT_WIRES := $(if $(FLAT_FAULT_ROUTED),extracted,estimate)
check-faults: flat-timing-fault

flat-timing-fault:
	@mkdir -p $(FAULTS_BUILD)/flat_timing
	@failed=0; \
	$(call expect_miss,flat_timing_600ps,$(call flat_timing,func,ss,$(SLOW_LIBS),$(FLAT_FAULT_NETLIST),$(FLAT_FAULT_WIRES),tests/cases/flat_timing_600ps.sdc,$(FAULTS_BUILD)/flat_timing,$(FAULTS_BUILD)/flat_timing_600ps_run.log)); \
	if ! grep -q "^MISS  setup" $(FAULTS_BUILD)/flat_timing_600ps_run.log; then \
	  echo "NOT CAUGHT: flat_timing_600ps, no setup miss in $(FAULTS_BUILD)/flat_timing_600ps_run.log"; failed=1; \
	fi; \
	exit $$failed
