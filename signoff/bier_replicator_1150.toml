# the bumps' feed points are generated from the routed top by scripts/bump_sources.py
include = ["signoff/bier_replicator_1150.limits.toml", "signoff/bier_replicator.bumps.toml"]
design = "designs/bier_replicator.json"
patience = 3

# the revision's build folder and its partitions' sign-off runs; a trial round elsewhere is judged
# with -D revision=FOLDER -D revision_runs=FOLDER
[vars]
revision = "build/eco1150"
revision_runs = "build/signoff/eco1150"

[files]
synth = "build/bier_replicator/1_synth.v"
def = "$revision/bier_replicator/6_final.def"
gds = "$revision/bier_replicator/6_final.gds"

# M8 and M9 carry only the top's supply grid
[frozen]
start = "build/bier_replicator/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "the 1.15 ns revision only resizes, swaps, buffers and moves standard cells of the routed base"

[[mode]]
name = "func"
sdc = ["constraints/bier_replicator_func.sdc"]
vars = { CORE_PERIOD = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/bier_replicator_shift.sdc"]

# the header parser and egress queue drive and load the pins through buffers of this size. The
# scan inputs get the 30% of a registered port; scan_out carries nothing in this mode and is
# held to a token 1% here, and to its 30% only in shift mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# hdr_ready comes from a flip-flop beside its pin and takes the lanes' output share
[[timing.port]]
name = ["hdr_ready"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fwd_engine"
lef = "$revision/fwd_engine/abstract/fwd_engine.lef"
gds = "$revision/fwd_engine/6_final.gds"
report = "$revision_runs/fwd_engine/report.json"
lib = { slow = "$revision/fwd_engine/abstract/fwd_engine_slow.lib", typical = "$revision/fwd_engine/abstract/fwd_engine_typical.lib", fast = "$revision/fwd_engine/abstract/fwd_engine_fast.lib" }

[[macro]]
name = "replica_arbiter"
lef = "$revision/replica_arbiter/abstract/replica_arbiter.lef"
gds = "$revision/replica_arbiter/6_final.gds"
report = "$revision_runs/replica_arbiter/report.json"
lib = { slow = "$revision/replica_arbiter/abstract/replica_arbiter_slow.lib", typical = "$revision/replica_arbiter/abstract/replica_arbiter_typical.lib", fast = "$revision/replica_arbiter/abstract/replica_arbiter_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset is asynchronous at the pin and passes the two-flop reset synchronizer"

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
