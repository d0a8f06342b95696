include = "signoff/replica_arbiter.limits.toml"
design = "designs/replica_arbiter.json"

[files]
synth = "build/replica_arbiter/1_synth.v"
def = "build/replica_arbiter/6_final.def"
gds = "build/replica_arbiter/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/replica_arbiter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/replica_arbiter_shift.sdc"]

# partition ports are registered on both sides, so the top's wiring has 30% of the period each way
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [1.6, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# reset and scan inputs, and inputs from outside the block, may change right at the clock edge
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*", "lane*_credit"]
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [1.6, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# reset and scan inputs, and inputs from outside the block, may change right at the clock edge
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*", "lane*_credit"]
modes = ["shift"]
input_pct = [0, 30]

# the engines' SRAMs are not in the arbiter; the top's bench, which tests it in place, needs their models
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
