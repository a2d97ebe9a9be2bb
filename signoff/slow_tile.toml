# Slow tile sign-off
include = "signoff/slow_tile.limits.toml"
design = "designs/slow_tile.json"

[files]
synth = "build/slow_tile/synth.v"
def = "build/slow_tile/final.def"
gds = "build/slow_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/slow_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/slow_tile.sdc"]

# Scan flops are swapped in and stitched after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Port budgets of the tile, derived from the top's paths in the plan
[[timing.port]]
name = "cd_*"
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "cr_free*"
modes = ["func"]
output_ns = [0.0, 0.750]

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
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
