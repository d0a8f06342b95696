Runs
====

Each row is one run of the flow at 1.30 ns SS with 5% derate, unless its name
or stage gives 1.25 ns. Setup and hold
figures are the worst slack, TNS is the total negative setup slack, and
overflow is the global placement overflow until a level is routed, after which
it is the global routing overflow in tracks. The DRC count is the router's own
count after detailed routing, or sign-off's routing check where two figures are
given (router / sign-off). Area is the design area with the macros for the
placement rows and the standard-cell area from routing on. Route rows give the
flow's final reports (setup at SS, hold at FF), sign-off rows the sign-off
command's. A dash means that the stage does not give the figure.

========================= ========== ================ ========= ======= ========= ========== ===== ========= ==========================
Run                       Commit     Level            Stage     WNS ps  TNS ps    Hold ps    Ovfl  DRC       Area um2 / record
========================= ========== ================ ========= ======= ========= ========== ===== ========= ==========================
picks 2, 3, 4             167ea79    fwd_engine       synthesis -       -         -          -     -         sizing.rst
engine first placement    before     fwd_engine       placement -98.5   -         -          -     -         engine_placement.rst
                          4512749
engine placement          4512749    fwd_engine       placement +65.0   0         -          0.098 -         18,483
engine clock tree         115ea35    fwd_engine       cts       +278.2  0         +15.0      0.098 -         18,611
arbiter placement         115ea35    replica_arbiter  placement +340.0  0         -8.8       0.098 -         6,578
engine routed             8503a60    fwd_engine       route     +244.5  0         +13.2      0     14 / 2    6,464      engine_signoff.rst
engine sign-off 1         8503a60    fwd_engine       sign-off  +260.2  0         +13.9      -     2         6,464      engine_signoff.rst
arbiter routed            8503a60    replica_arbiter  route     +294.7  0         +15.1      0     0         -
top first global route    before     bier_replicator  grt       -100.6  -         -          100k  -         -          top_routing.rst
                          0d211d8
engine routed             0e396d5    fwd_engine       route     +170.4  0         +17.1      0     0         6,511
engine sign-off 2         0e396d5    fwd_engine       sign-off  +184.0  0         +13.0      -     0         6,511      engine_signoff.rst
arbiter routed            0d211d8    replica_arbiter  route     +326.8  0         +15.1      0     0         -
top routed                3c1b1da    bier_replicator  route     +121.5  0         +16.5      0     0         -          top_routing.rst
engine placement          0e396d5    fwd_engine       placement +51.8   0         -8.7       -     -         -
arbiter placement         0d211d8    replica_arbiter  placement +338.9  0         -8.7       -     -         -
top placement             3c1b1da    bier_replicator  placement +91.7   0         +2.6       -     -         -
arbiter sign-off 1        0d211d8    replica_arbiter  sign-off  +333.2  0         +13.7      -     0         8,194      signoff_first_pass.rst
top sign-off 1            3c1b1da    bier_replicator  sign-off  +128.7  0         +16.1      -     0         2,574      signoff_first_pass.rst
engine sign-off 3         0e396d5    fwd_engine       sign-off  +184.0  0         +13.0      -     0         6,511      signoff_second_pass.rst
engine routed             579f5b2    fwd_engine       route     +171.6  0         +17.0      0     0         6,511      signoff_second_pass.rst
arbiter routed            579f5b2    replica_arbiter  route     +317.6  0         +15.1      0     0         -          signoff_second_pass.rst
top routed                579f5b2    bier_replicator  route     +138.9  0         +15.3      0     0         -          signoff_second_pass.rst
engine sign-off 4         579f5b2    fwd_engine       sign-off  +191.3  0         +13.0      -     0         6,511      signoff_second_pass.rst
arbiter sign-off 2        579f5b2    replica_arbiter  sign-off  +326.5  0         +13.0      -     0         8,211      signoff_second_pass.rst
top sign-off 2            579f5b2    bier_replicator  sign-off  +152.8  0         +15.2      -     0         2,584      signoff_second_pass.rst
engine routed             10cad7b    fwd_engine       route     +185.4  0         +13.7      0     0         -          hold_and_clock_closure.rst
arbiter routed            10cad7b    replica_arbiter  route     +310.2  0         +6.7       0     0         -          hold_and_clock_closure.rst
top, pin aim 218 ps       136aea9    bier_replicator  route     +86.0   0         +9.9       0     0         -          hold_and_clock_closure.rst
top routed                10cad7b    bier_replicator  route     +79.4   0         +8.8       0     0         -          hold_and_clock_closure.rst
engine sign-off 5         724e88e    fwd_engine       sign-off  +199.1  0         +11.8      -     0         5,988      closing_run.rst
arbiter sign-off 3        724e88e    replica_arbiter  sign-off  +316.6  0         +4.9       -     0         6,989      closing_run.rst
top sign-off 3            724e88e    bier_replicator  sign-off  +153.8  0         +7.9       -     0         2,324      closing_run.rst
engine routed             ef9cb64    fwd_engine       route     +143.3  0         +13.3      0     0         -          closing_run.rst
arbiter routed            ef9cb64    replica_arbiter  route     +311.7  0         +7.0       0     0         -          closing_run.rst
top routed                ef9cb64    bier_replicator  route     +62.2   0         +11.1      0     0         -          closing_run.rst
top timing, --only        ef9cb64    bier_replicator  sign-off  +94.7   0         +10.6      -     -         -          closing_run.rst
engine ECO round 1        724e88e    fwd_engine       eco 1.25  +150.6  0         +11.8      -     -         -          eco_round_1.rst
arbiter ECO round 1       724e88e    replica_arbiter  eco 1.25  +268.2  0         +4.9       -     -         -          eco_round_1.rst
engine sign-off 6         ef9cb64    fwd_engine       sign-off  +163.2  0         +13.8      -     0         6,014      closing_run.rst
engine sign-off 7         7833d7f    fwd_engine       sign-off  +163.2  0         +13.8      -     0         6,014      closing_run_2.rst
arbiter sign-off 4        7833d7f    replica_arbiter  sign-off  +318.0  0         +5.9       -     0         7,040      closing_run_2.rst
top sign-off 4            7833d7f    bier_replicator  sign-off  +94.7   0         +10.6      -     0         2,017      closing_run_2.rst
ECO round 1, every level  7833d7f    all three        eco 1.25  +45.6   0         +5.4       -     -         -          eco_round_1.rst
engine 1.25 ns sign-off 1 7833d7f    fwd_engine       sign-off  +114.7  0         +13.8      -     0         6,014      eco_round_1.rst
engine 1.25 ns sign-off 2 6e51d78    fwd_engine       sign-off  +114.7  0         +13.8      -     0         6,014      eco_round_1.rst
arbiter 1.25 ns sign-off  6e51d78    replica_arbiter  sign-off  +269.5  0         +5.9       -     0         7,040      eco_round_1.rst
top 1.25 ns sign-off      6e51d78    bier_replicator  sign-off  +46.2   0         +10.6      -     0         2,017      eco_round_1.rst
engine release            7ae09a7    fwd_engine       sign-off  +163.2  0         +13.8      -     0         6,014      release_1_0.rst
arbiter release           7ae09a7    replica_arbiter  sign-off  +318.0  0         +5.9       -     0         7,040      release_1_0.rst
top release               7ae09a7    bier_replicator  sign-off  +94.7   0         +10.6      -     0         2,017      release_1_0.rst
engine 1.25 ns release    7ae09a7    fwd_engine       sign-off  +114.7  0         +13.8      -     0         6,014      release_1_0.rst
arbiter 1.25 ns release   7ae09a7    replica_arbiter  sign-off  +269.5  0         +5.9       -     0         7,040      release_1_0.rst
top 1.25 ns release       7ae09a7    bier_replicator  sign-off  +46.2   0         +10.6      -     0         2,017      release_1_0.rst
engine 1.15 ns sign-off 1 732217b    fwd_engine       sign-off  +17.7   0         +13.8      -     0         6,014      eco_1150_round_1.rst
arbiter 1.15 sign-off 1   732217b    replica_arbiter  sign-off  +172.5  0         +5.9       -     0         7,040      eco_1150_round_1.rst
top 1.15 ns sign-off 1    732217b    bier_replicator  sign-off  +6.7    0         +10.6      -     0         -          eco_1150_round_1.rst
engine sign-off 8         eb7e997    fwd_engine       sign-off  +163.2  0         +13.8      -     0         6,014      closing_run_4.rst
arbiter sign-off 5        eb7e997    replica_arbiter  sign-off  +318.0  0         +5.9       -     0         7,040      closing_run_4.rst
top sign-off 5            eb7e997    bier_replicator  sign-off  +94.7   0         +10.6      -     0         2,017      closing_run_4.rst
ECO 1.15 round 1, top     eb7e997    bier_replicator  eco 1.15  -51.4   -195.2    +10.6      -     -         -          closing_run_4.rst
                                                                (start)
engine 1.15 ns sign-off 2 eb7e997    fwd_engine       sign-off  +17.7   0         +13.8      -     0         6,014      closing_run_4.rst
arbiter 1.15 sign-off 2   eb7e997    replica_arbiter  sign-off  +172.5  0         +5.9       -     0         7,040      closing_run_4.rst
top 1.15 ns sign-off 2    eb7e997    bier_replicator  sign-off  +6.7    0         +10.6      -     0         2,017      closing_run_4.rst
engine sign-off 9         ed9c73e    fwd_engine       sign-off  +194.3  0         +12.2      -     0         6,052      closing_run_5.rst
engine sign-off 10        d47544c    fwd_engine       sign-off  +203.5  0         +4.7       -     0         6,078      closing_run_5.rst
arbiter sign-off 6        d47544c    replica_arbiter  sign-off  +296.1  0         +8.6       -     0         7,104      closing_run_5.rst
top sign-off 6            d47544c    bier_replicator  sign-off  +104.5  0         +7.2       -     0         1,994      closing_run_5.rst
engine sign-off 11        ed8558f    fwd_engine       sign-off  +151.8  0         +11.8      -     0         6,042      closing_run_5.rst
arbiter sign-off 7        ed8558f    replica_arbiter  sign-off  +318.0  0         +5.9       -     0         7,040      closing_run_5.rst
top sign-off 7            ed8558f    bier_replicator  sign-off  +121.2  0         +8.6       -     0         2,025      closing_run_5.rst
ECO round 1, every level  ed8558f    all three        eco 1.25  +61.2   0         +5.4       -     -         -          closing_run_5.rst
engine 1.25 ns sign-off 3 ed8558f    fwd_engine       sign-off  +103.3  0         +11.8      -     0         6,042      closing_run_5.rst
arbiter 1.25 sign-off 2   ed8558f    replica_arbiter  sign-off  +269.5  0         +5.9       -     0         7,040      closing_run_5.rst
top 1.25 ns sign-off 2    ed8558f    bier_replicator  sign-off  +72.7   0         +8.6       -     0         2,025      closing_run_5.rst
========================= ========== ================ ========= ======= ========= ========== ===== ========= ==========================
