# Equivalence of the placed tile to its RTL

EQUIVALENCE_BUDGET := 600
EQUIVALENCE_DIR := $(TILE_BUILD)/equivalence
EQUIVALENCE_INPUTS := $(EQUIVALENCE_DIR)/in
TILE_SCAN_ENABLE := scan_en
TILE_SCAN_OUTPUTS := scan_out

# The gate that the fault case swaps, and what takes its place
# The case is kept as a patch of the placed netlist, which make fault-cases
# writes again after the tile is rebuilt.
FAULT_CELL := AND2x2_ASAP7_75t_R
FAULT_SWAP := OR2x2_ASAP7_75t_R
FAULT_PATCH := tests/cases/$(TILE)_swapped_gate.patch

# Reference in word cells from the RTL
# The RTL ties the scan outputs to 0 and the netlist drives them from the
# stitched chains, so both sides are compared without them.
$(EQUIVALENCE_INPUTS)/ref.v $(EQUIVALENCE_INPUTS)/ref.v.boxes &: $(TILE_RTL) tools/equivalence.mk flow/common/kit.mk
	@mkdir -p $(EQUIVALENCE_INPUTS)
	@echo "equivalence reference: $(TILE)"
	@$(SYNTH) ref --top $(TILE) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port $(TILE_SCAN_OUTPUTS) --threads $(THREADS) \
	  --findings $(EQUIVALENCE_INPUTS)/ref.findings -o $(EQUIVALENCE_INPUTS)/ref.v $(TILE_RTL) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIVALENCE_DIR)/ref.log; false; }

# Placed netlist without the scan outputs
$(EQUIVALENCE_INPUTS)/net.v: $(TILE_BUILD)/place.odb tools/remove_ports.py
	@mkdir -p $(EQUIVALENCE_INPUTS)
	@$(PYTHON) tools/remove_ports.py $(TILE_BUILD)/place.v --top $(TILE) --port $(TILE_SCAN_OUTPUTS) -o $@

# Stages of the synthesis run that wrote the netlist, as hints
$(EQUIVALENCE_INPUTS)/stages/hints.lec: $(TILE_BUILD)/synth.v
	@mkdir -p $(EQUIVALENCE_INPUTS)
	@rm -rf $(EQUIVALENCE_INPUTS)/stages
	@cp -r $(TILE_BUILD)/stages $(EQUIVALENCE_INPUTS)/stages

# Netlist with one gate swapped, which the check has to reject
$(EQUIVALENCE_INPUTS)/net_fault.v: $(EQUIVALENCE_INPUTS)/net.v $(FAULT_PATCH) tools/equivalence.mk
	@patch --fuzz=0 --silent --reject-file=- -o - $< $(FAULT_PATCH) > $@ \
	  || { echo "$(FAULT_PATCH) does not apply to $<: make fault-cases writes it again"; false; }
	@echo "swapped gate: $(FAULT_PATCH) applied to $<"

# Job files
# Paths in a job count from the folder of the run, and every input lies one
# folder below it, since the checker refuses inputs in its own folder.
# $(call equivalence_job,NAME,NETLIST)
equivalence_job = $(PYTHON) tools/equivalence_job.py --top $(TILE) \
  --golden in/ref.v in/ref.v.boxes --candidate $(2) in/ref.v.boxes \
  $(addprefix --lib ,$(SLOW_LIBS)) --sdc $(TILE_FUNC_SDC) --constant $(TILE_SCAN_ENABLE)=0 --hints in/stages \
  --budget $(EQUIVALENCE_BUDGET) --threads $(THREADS) --report $(1).json --log $(1).log -o $(EQUIVALENCE_DIR)/$(1).yaml

# Write them at every run, so that a budget or thread count given to make holds
EQUIVALENCE_JOB_INPUTS := tools/equivalence_job.py tools/equivalence.mk flow/common/kit.mk $(TILE_FUNC_SDC) FORCE

$(EQUIVALENCE_DIR)/check.yaml: $(EQUIVALENCE_JOB_INPUTS)
	@mkdir -p $(EQUIVALENCE_DIR)
	@$(call equivalence_job,check,in/net.v)

$(EQUIVALENCE_DIR)/fault.yaml: $(EQUIVALENCE_JOB_INPUTS)
	@mkdir -p $(EQUIVALENCE_DIR)
	@$(call equivalence_job,fault,in/net_fault.v)

EQUIVALENCE_COMMON := $(EQUIVALENCE_INPUTS)/ref.v $(EQUIVALENCE_INPUTS)/ref.v.boxes $(EQUIVALENCE_INPUTS)/stages/hints.lec
EQUIVALENCE_CHECK_INPUTS := $(EQUIVALENCE_COMMON) $(EQUIVALENCE_INPUTS)/net.v $(EQUIVALENCE_DIR)/check.yaml
EQUIVALENCE_FAULT_INPUTS := $(EQUIVALENCE_COMMON) $(EQUIVALENCE_INPUTS)/net_fault.v $(EQUIVALENCE_DIR)/fault.yaml

# Run one job in the real folder
# The checker refuses a path through a symbolic link, and build is one.
# Exit 0 is a proof, 1 a difference, 2 no answer within the budget, and 3 to
# 5 a refused input or a run that failed.
# $(call equivalence_run,NAME)
equivalence_run = cd "$$(realpath $(EQUIVALENCE_DIR))" || exit 1; \
  rm -f $(1).json $(1).log $(1).out; \
  start=$$(date +%s); \
  $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1; \
  status=$$?; \
  echo "equivalence $(1): exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQUIVALENCE_DIR)/$(1).out"; \
  grep -h -E "Verdict:|Found difference for" $(1).out | sed -E 's/^.*(Verdict: *|\[eqcheck\] )//' | cut -c1-300

# Pass only on a proof, as no answer is no pass
equivalence_check = $(call equivalence_run,check); \
  test $$status -eq 0

# Pass only on a difference found, as no answer shows nothing
equivalence_fault_check = $(call equivalence_run,fault); \
  test $$status -eq 1
