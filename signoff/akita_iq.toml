# Akita-IQ top-level sign-off
# The bump feed points are written with the floorplan (make bump-sources)
include = ["signoff/akita_iq.limits.toml", "signoff/akita_iq_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/akita_iq/synth.v"
def = "$top_layout"
gds = "build/akita_iq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/akita_iq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/akita_iq.sdc"]

# The hardened tile's views; an early run may point at views of the placed tile
[vars]
tile_views = "build/slow_tile"
top_layout = "build/akita_iq/final.def"

# With its GDS the tile is a hardened block: the top's power and IR count each
# copy with the tile's own run, and that run must pass for the top to pass.
[[macro]]
name = "slow_tile"
lef = "$tile_views/slow_tile.lef"
gds = "$tile_views/final.gds"
lib = { slow = "$tile_views/slow_tile_ss.lib", typical = "$tile_views/slow_tile_tt.lib", fast = "$tile_views/slow_tile_ff.lib" }

# Scan flops are swapped in and stitched after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The power virus keeps at least 80% of the entries valid during its burst
[[goal]]
figure = "bench_occupancy_pct"
min = 80

# Power and IR take the activity of the virus burst of the workload run
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
