# Simulation commands of the project's own checks

# The check scripts fill in {top}, {files} and {seed}, and add plusargs at
# the end. Kit cell models run without their timing blocks, with every
# register starting unknown.
SIMULATION_THREADS ?= $(THREADS)
export SIMULATE_NETLIST = $(SIMULATOR) sim --threads $(SIMULATION_THREADS) -nospecify --top {top} -f {files}
export SIMULATE_FOUR_STATE = $(SIMULATOR) sim --threads $(SIMULATION_THREADS) -nospecify --seed {seed} --top {top} -f {files}

# The activity script fills in {top}, {window}, {files} and {seed}. Its
# window module is a second top beside the bench.
export SIMULATE_ACTIVITY = $(SIMULATOR) sim --threads $(SIMULATION_THREADS) -nospecify --seed {seed} --top {top} --top {window} -f {files}
