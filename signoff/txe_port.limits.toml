kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"
