Runs
====

Each row is one run of the flow at 1.30 ns SS with 5% derate. Setup and hold
figures are the worst slack, TNS is the total negative setup slack, and
overflow is the global placement overflow until a level is routed, after which
it is the global routing overflow. Area is the standard-cell area reported by
the flow. A dash means that the stage does not give the figure.

========================= ========== ================ ========= ======= ========= ========== ===== ========= ==========================
Run                       Commit     Level            Stage     WNS ps  TNS ps    Hold ps    Ovfl  DRC       Area um2 / record
========================= ========== ================ ========= ======= ========= ========== ===== ========= ==========================
picks 2, 3, 4             167ea79    fwd_engine       synthesis -       -         -          -     -         sizing.rst
engine first placement    before     fwd_engine       placement -98.5   -         -          -     -         engine_placement.rst
                          4512749
engine placement          4512749    fwd_engine       placement +65.0   0         -          0.098 -         18,483
engine clock tree         115ea35    fwd_engine       cts       +278.2  0         +15.0      0.098 -         18,611
arbiter placement         115ea35    replica_arbiter  placement +340.0  0         -8.8       0.098 -         6,578
========================= ========== ================ ========= ======= ========= ========== ===== ========= ==========================
