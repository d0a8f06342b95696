First sign-off pass
===================

Runs: whole sign-off runs of every level at 1.30 ns, partitions first, on the
RTL of commit 5f6f142 and the bench of commit 3799aa7. The engine's runs are
recorded in ``engine_signoff.rst``. Excerpts of all runs are in ``signoff/``.

=============================== =============== ================= ==================
Figure                          fwd_engine      replica_arbiter   bier_replicator
=============================== =============== ================= ==================
Flow commit                     0e396d5         0d211d8           3c1b1da
Verdict                         FAIL (record)   SIGNOFF PASS      FAIL (ir, levels)
Checks passed                   27              26                27
Setup slack, SS                 +184.0 ps       +333.2 ps         +128.7 ps
Hold slack                      +13.0 ps        +13.7 ps          +16.1 ps
Static drop VDD / VSS           0.29% / 0.39%   0.14% / 0.17%     2.71% / 2.10%
Drop limit                      0.7%            0.7%              1.8%
Power, workload at TT           53.9 mW         7.3 mW            225.2 mW
Synthesized cells               28,093          26,762            3,422
Cell area                       6,511 um2       8,194 um2         2,574 um2
=============================== =============== ================= ==================

The arbiter passed every check. The engine passed every check that judges the
design, and failed only ``record`` because ``runs/signoff.csv`` had no row for
it. A partial run with ``--record`` wrote the row afterwards, and the arbiter's
and the top's whole runs wrote theirs.

The top failed two checks:

::

   FAIL  ir      fail drop/VDD: 2.7141 % (at most 1.8), 19 mV at u_engine0 (141.504, 246.597)
                 fail drop/VSS: 2.0969 % (at most 1.8), 14.7 mV at u_engine2 (141.504, 48.087)
   FAIL  levels  fail fwd_engine: build/signoff/fwd_engine/report.json says FAIL

The drop is read with the supplies fed over the 53 and 54 M9 strap pins, and
its worst points lie over the two west engines. Each engine draws about 54 mW
through its M6 supply pins, which the top reaches only from its M7 straps
(0.544 um wide at a 10.8 um pitch) through M6 to M7 via arrays. The M7 straps and
those vias are the narrowest part of the path, so they are the first to widen.
M7 is also the only layer on which top signals cross the partitions, and it is
about 7% used by them, which leaves room. This was not yet tried. The
``levels`` failure follows from the engine's verdict and needs one more whole
engine run.

The project's own checks ran after these runs. The IR split fails with the
top's figures above (VDD totals 3.01% against 2.5%). The 1.25 ns endpoint count
finds no failing endpoint in either partition (engine worst slack +135.2 ps at
1.25 ns, arbiter +283.5 ps, bounds 454 and 542). Flat timing and flat clock
insertion cannot run, because read flat the arbiter's extracted parasitics
leave four of its nets unjoined to their loads. Scan shift through all 24
chains, the four-state reset run, SLVT share (0%), utilization (52.76% and
51.96%) and channels (at most 10.85 um) pass.
