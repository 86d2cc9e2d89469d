kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[timing]
max_delay_ns = 0.909

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 2.0
fakeram7_128x64 = 1.0

# outline at 52% utilization of the routed standard cells
[[goal]]
figure = "die_area_um2"
max = 24500.0
