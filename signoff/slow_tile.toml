# Slow tile sign-off
include = "signoff/slow_tile.limits.toml"
design = "designs/slow_tile.json"
name = "slow_tile-$grade"

# Speed grade: its clock in MHz names the build folder, and the constraints
# take its period (make signoff GRADE=900 gives -D grade=900 -D period_ns=1.111)
[vars]
grade = "800"
period_ns = "1.25"

[files]
synth = "build/$grade/slow_tile/synth.v"
def = "build/$grade/slow_tile/final.def"
gds = "build/$grade/slow_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/slow_tile.sdc"]
vars = { AKITA_PERIOD_NS = "$period_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/shift/slow_tile.sdc"]
vars = { AKITA_PERIOD_NS = "$period_ns" }

# Scan flops are swapped in and stitched after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Port budgets of the tile, derived from the top's paths in the plan
# The tile's registers drive its candidates and free counts, and the top
# keeps 40% of the period for the wire back and its candidate stage
[[timing.port]]
name = "cd_*"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "cr_free*"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The power virus keeps at least 80% of the entries valid during its burst
[[goal]]
figure = "bench_occupancy_pct"
min = 80

# Power and IR take the activity of the virus burst of the workload run
# at the grade's period
[power]
workload = "+test=workload +seed=12 +period_ns=$period_ns"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
