kind = "block"
kit = "asap7"
cells = 44000

[timing]

[[timing.clock]]
name = "fclk*"
modes = ["func", "load"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfgclk*"
modes = ["func", "load"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

# outline at RTL freeze: a 78.30 x 78.30 um square, from the synthesised cell area at 50% starting
# utilization with the 12 x 12 um monitor hole, rounded to rows (specification, section Outline)
[[goal]]
figure = "die_area_um2"
max = 6131.0
