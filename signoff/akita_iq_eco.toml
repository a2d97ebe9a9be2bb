# Akita-IQ top level after the tile-enables ECO (release 1.2)
# The same locked limits as the top; the ECO starts from release 1.1's routed
# top of the grade and the hardened tile of release 1.1.
include = ["signoff/akita_iq.limits.toml", "signoff/akita_iq_bumps.toml", "signoff/akita_iq_eco_frozen_$grade.toml"]
design = "eco/design.json"
name = "akita_iq_eco-$grade"
patience = 4

[files]
synth = "build/$grade/akita_iq_eco/synth.v"
def = "build/$grade/akita_iq_eco/final.def"
gds = "build/$grade/akita_iq_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/akita_iq.sdc"]
vars = { AKITA_PERIOD_NS = "$period_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/shift/akita_iq.sdc"]
vars = { AKITA_PERIOD_NS = "$period_ns" }

[vars]
grade = "800"
period_ns = "1.25"
tile_views = "build/$grade/slow_tile"

[[macro]]
name = "slow_tile"
lef = "$tile_views/slow_tile.lef"
gds = "$tile_views/final.gds"
report = "build/signoff/slow_tile-$grade/report.json"
lib = { slow = "$tile_views/slow_tile_ss.lib", typical = "$tile_views/slow_tile_tt.lib", fast = "$tile_views/slow_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement, and the ECO's flip-flops into them"

# The bench runs of the tile enables, on a patched copy of the locked bench
[[extra_bench]]
top = "akita_iq_tb"
files = ["build/eco/tb/akita_tb_pkg.sv", "build/eco/tb/akita_iq_tb.sv"]
inc = ["build/eco/tb"]
plusargs = [
  "+test=tile_write +seed=21",
  "+test=tile_illegal +seed=22",
  "+test=tile_disabled +seed=23",
  "+test=tile_flush_reset +seed=24",
  "+test=tile_after_reset +seed=25",
  "+test=tile_workload +seed=26",
  "+test=tile_random +seed=27",
]

[[goal]]
figure = "bench_occupancy_pct"
min = 80

# Frozen figures of the ECO, derived in the plan (Goals of the ECO)
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

[frozen]
start = "build/$grade/akita_iq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is an ECO of release 1.1's routed top: only the new cells are placed, on free sites"

[power]
workload = "+test=workload +seed=12 +period_ns=$period_ns"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
