kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.15
uncertainty_ns = [0.010, 0.0345]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 12600
