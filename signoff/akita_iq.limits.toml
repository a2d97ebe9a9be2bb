# Akita-IQ scheduler, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 2.1              # bumps to tile pins and top cells, at the virus power; 2.52% at 1.2 times it

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.685]

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.440]
load_ff = 10.0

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

[[goal]]
figure = "bench_uops_per_cycle"
min = 4.0

# Outline at RTL freeze: 52% starting utilization in the tiles, 9.9 um channels
[[goal]]
figure = "die_area_um2"
max = 88381.0
