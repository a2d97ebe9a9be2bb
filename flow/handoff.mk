# Hand-off views of both levels

# Virus activity
# The workload run on the final netlists, with the tile's netlist in every
# copy, gives the activity of the virus burst: a SAIF of the whole block and
# one of a single tile copy, by default the copy with the most toggles. The
# final netlists are built first where they are missing or out of date.
ACTIVITY_BUILD := build/activity
ACTIVITY_TOP_NETLIST ?= $(TOP_BUILD)/final.v
ACTIVITY_TILE_NETLIST ?= $(TILE_BUILD)/final.v
ACTIVITY_TILE_COPY ?= busiest
ACTIVITY_REPORT := $(ACTIVITY_BUILD)/virus_activity.txt
ACTIVITY_BENCH := design.json $(wildcard tb/*.sv tb/*.svh)
ACTIVITY_SCRIPTS := flow/checks/virus_activity.py flow/checks/saif_window.py flow/checks/kit_models.py tools/simulation.mk
# $(call activity,ACTION,FOLDER)
activity = $(PYTHON) flow/checks/virus_activity.py $(1) --top $(TOP) --tile $(TILE) \
  --top-netlist $(ACTIVITY_TOP_NETLIST) --tile-netlist $(ACTIVITY_TILE_NETLIST) --out $(2)

$(ACTIVITY_REPORT): $(ACTIVITY_TOP_NETLIST) $(ACTIVITY_TILE_NETLIST) $(ACTIVITY_BENCH) $(ACTIVITY_SCRIPTS)
	@$(call activity,run,$(ACTIVITY_BUILD)) --tile-copy $(ACTIVITY_TILE_COPY)

.PHONY: virus-activity
virus-activity: $(ACTIVITY_REPORT)
