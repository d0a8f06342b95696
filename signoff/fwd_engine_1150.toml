include = "signoff/fwd_engine_1150.limits.toml"
design = "designs/fwd_engine.json"

# the revision's build folder; a trial round elsewhere is judged with -D revision=FOLDER
[vars]
revision = "build/eco1150"

[files]
synth = "build/fwd_engine/1_synth.v"
def = "$revision/fwd_engine/6_final.def"
gds = "$revision/fwd_engine/6_final.gds"

[frozen]
start = "build/fwd_engine/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 1.15 ns revision only resizes, swaps, buffers and moves standard cells of the routed base"

[[mode]]
name = "func"
sdc = ["constraints/fwd_engine_func.sdc"]
vars = { CORE_PERIOD = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/fwd_engine_shift.sdc"]

# partition ports are registered on both sides, so the top's wiring has 30% of the period each way
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [1.6, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# reset and scan inputs may change right at the clock edge
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [1.6, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# reset and scan inputs may change right at the clock edge
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["shift"]
input_pct = [0, 30]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# the workload runs at the revision's period
[power]
mode = "func"
workload = "test=workload +period_ns=1.15"


# the revision's own targets
[[goal]]
figure = "period_ns"
max = 1.15

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_latency_ns"
max = 0.600

[[goal]]
figure = "clock_skew_ns"
max = 0.100

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
