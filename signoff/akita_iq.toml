# Akita-IQ top-level sign-off
# The bump feed points are written with the floorplan (make bump-sources)
include = ["signoff/akita_iq.limits.toml", "signoff/akita_iq_bumps.toml"]
design = "design.json"
name = "akita_iq-$grade"
patience = 4

[files]
synth = "build/$grade/akita_iq/synth.v"
def = "$top_layout"
gds = "build/$grade/akita_iq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/akita_iq.sdc"]
vars = { AKITA_PERIOD_NS = "$period_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/shift/akita_iq.sdc"]
vars = { AKITA_PERIOD_NS = "$period_ns" }

# Speed grade: its clock in MHz names the build folder, and the constraints
# take its period (make signoff GRADE=900 gives -D grade=900 -D period_ns=1.111)
# The hardened tile's views; an early run may point at views of the placed tile
[vars]
grade = "800"
period_ns = "1.25"
tile_views = "build/$grade/slow_tile"
top_layout = "build/$grade/akita_iq/final.def"

# With its GDS the tile is a hardened block: the top's power and IR count each
# copy with the tile's own run, and that run must pass for the top to pass.
[[macro]]
name = "slow_tile"
lef = "$tile_views/slow_tile.lef"
gds = "$tile_views/final.gds"
report = "build/signoff/slow_tile-$grade/report.json"
lib = { slow = "$tile_views/slow_tile_ss.lib", typical = "$tile_views/slow_tile_tt.lib", fast = "$tile_views/slow_tile_ff.lib" }

# Scan flops are swapped in and stitched after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The bench runs of the tile enables and of the dispatch port in reset, on a
# patched copy of the locked bench (make bench-sources)
[[extra_bench]]
top = "akita_iq_tb"
files = ["build/bench/tb/akita_tb_pkg.sv", "build/bench/tb/akita_iq_tb.sv"]
inc = ["build/bench/tb"]
plusargs = [
  "+test=tile_write +seed=21",
  "+test=tile_illegal +seed=22",
  "+test=tile_disabled +seed=23",
  "+test=tile_flush_reset +seed=24",
  "+test=tile_after_reset +seed=25",
  "+test=tile_workload +seed=26",
  "+test=tile_random +seed=27",
  "+test=reset_offer +seed=28",
]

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
