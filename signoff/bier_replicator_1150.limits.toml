kind = "block"
kit = "asap7"
cells = 18000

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

[[timing.port]]
name = ["hdr_valid", "hdr_cfg", "hdr_data"]
modes = ["func"]
input_pct = [0, 45]
against = "mean"

[[timing.port]]
name = ["rep*_credit"]
modes = ["func"]
input_pct = [0, 40]
against = "mean"

[[timing.port]]
name = ["rep*_valid", "rep*_data"]
modes = ["func"]
output_pct = [0, 50]
against = "mean"

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_cycles_per_header"
max = 2.0

[[goal]]
figure = "die_area_um2"
max = 170600
