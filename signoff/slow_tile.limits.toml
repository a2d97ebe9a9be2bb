# Akita-IQ slow tile, hardened once and placed eight times: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the tile's estimate of 22,000

[limits]
ir_drop_pct = 0.4              # tile pins to cells, at the virus power; 0.48% at 1.2 times it

[routing]
top_layer = "M5"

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

# Outline at RTL freeze: 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5209.0
