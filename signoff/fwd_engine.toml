include = "signoff/fwd_engine.limits.toml"
design = "designs/fwd_engine.json"

[files]
synth = "build/fwd_engine/1_synth.v"
def = "build/fwd_engine/6_final.def"
gds = "build/fwd_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fwd_engine_func.sdc"]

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

[power]
mode = "func"
workload = "test=workload"
