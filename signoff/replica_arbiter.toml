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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

[power]
mode = "func"
workload = "test=workload"
