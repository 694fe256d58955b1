# Garfish-BPI tile partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 58000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline frozen at RTL freeze: 49.68 x 115.02 um at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 5714.2
