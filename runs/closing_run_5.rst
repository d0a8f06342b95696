Closing run 5 (the base and the 1.25 ns revision on the mended RTL)
===================================================================

Two ordering faults of the RTL were mended: readbacks of one engine could pass
each other on lane 0, and a stream of configuration writes at the period of a
context's issue could take its bank at every iteration. Both mends sit in the
engine, so every level was laid out again from the frozen scripts and signed
off again, the base and the 1.25 ns revision. The 1.15 ns revision was not
rebuilt on the mended RTL. Its targets stay outside ``make signoff``, and its
last runs are those of commit eb7e997 (``closing_run_4.rst``).

Faults and mends
----------------

Readback order. Lane 0 held back by a receiver that returns no credit, eight
reads of engine 1 spending its credits, then five reads of entry 0x0a5 of
engine 0, a write of that entry, one credit and a sixth read. The engine's
credit link sent the oldest beat on slot 1 whenever slot 0 had no credit, so
the fifth readback waited in the slot 1 buffer of the arbiter while the sixth
went to slot 0, and the arbiter takes an engine's slot 0 head first. The
readbacks left in the order 1, 2, 3, 4, 6, 5 under one tag, the sixth with the
new entry ahead of the fifth with the old one. The credit link now sends a
readback on slot 0 alone, so one engine's readbacks stay in one ordered
buffer.

Configuration writes against picks. A lone header with 16 bits in one bank
makes one pick per iteration, every 7 cycles. Writes to other rows of that
bank every 7 cycles, landing on the header's S2, took the bank at every
iteration, and the header made no iteration until the writes stopped. The grant
now records per context that a pick lost its bank to an access. At that
context's next S2 no access takes a bank, and the access waits one cycle while
the capture register holds its beat. The wait reads only registers, so the S2
address path is as deep as before.

Testbench results on the RTL before the mends (commit 2ec1c34) and after them,
in Verilator:

=================================================== ============================== ==========
Case                                                Before                         After
=================================================== ============================== ==========
``reads``: table readbacks of one entry             order 1 2 3 4 6 5              PASS
``reads``: status readbacks of one engine           order 1 2 3 4 6 5              PASS
``random +seed=1`` (lane 0 order monitor)           read 6 of engine 3 ahead of 5  PASS
``conflicts``: lone context, writes every 7 or 8    0 of 16 replicas in 256 cycles PASS, at
cycles at every phase, in every engine              at period 7, phase 0, in each  most 232
                                                    of the four engines            cycles
``conflicts``: busy contexts, phase moved every 64  replicas of one header 72      gaps of at
and every 16 cycles                                 and 24 cycles apart (bound 18) most 16
``conflicts``: writes to a bank that no pick uses   PASS                           PASS
=================================================== ============================== ==========

The last case guards the mend itself: no context loses a bank to those
writes, so none is favored and every write is taken 5 cycles after the one
before, as on an idle block.

The outline and the pins
------------------------

The first clean run, of commit ed9c73e, was stopped after the engine's
sign-off, which failed on its die-area goal: 25,802 um2 against 25,800. The
engine's floorplan derived its width from the cell area, so the new cells of
the grant rule widened it from 280.80 to 281.07 um, and the arbiter and the
top, whose widths follow the engine's, came out at 124.956 and 580.068 um,
over their goals too. Commit d47544c holds the engine's core at 5,160 sites and
the arbiter's at 366 rows, and the floorplan reports the utilization that
follows (53.11% in the engine, sized at 53%).

The second clean run, of commit d47544c, went through the base and the first
1.25 ns run before it was stopped. Its base passed as below (engine and arbiter
SIGNOFF PASS, top OPEN on ``ir`` alone, setup +203.5, +296.1 and +104.5 ps),
but the base's own checks failed ``hold_cells``: the arbiter carried 4,085 hold
cells, 11.8% of its 34,554 placed cells against 10% (3,655 of them on its
inputs from the engines). The engine's pins were placed by region at every
run, and the placer's choice followed the netlist, so 689 of the 887 signal
pins had moved along the south edge, and the arbiter's facing pins with them.
Commit ed8558f places every engine pin where the signed-off base of commit
eb7e997 had it (``flow/fwd_engine/frozen_pins.txt``, written by
``scripts/freeze_pins.py`` from that base's abstract). With it, the engine's
abstract has all 887 pins in their old places, and the arbiter, whose RTL did
not change, is laid out again to the DEF of commit eb7e997 byte for byte.

Run
---

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 THREADS=4`` from a fresh
clone of commit ed8558f with an empty build folder, started at 09:25 UTC on
2026-12-23, on a machine of 15 cores and 47 GB. An integration run of the same
commit (four threads, ``nice 10``) shared the machine for its first 25
minutes. The sign-off runs took 12 jobs, against 8 in the earlier closing
runs.

================ ============================================================
Seconds          Step
================ ============================================================
0 to 108         the engine from the RTL to its views
108 to 1,298     ``signoff:fwd_engine``; beside it, the arbiter and the top
                 from the RTL to GDS, and the integration run
1,298 to 3,326   ``signoff:replica_arbiter``; beside it, the engine's round
3,326 to 5,477   ``signoff:bier_replicator``; beside it, the arbiter's round
5,477 to 6,440   ``signoff_1250:fwd_engine``; beside it, the top's round
6,440 to 7,742   ``signoff_1250:replica_arbiter``; beside it, the base's own
                 checks
7,742 to 9,929    ``signoff_1250:bier_replicator``
9,929 to 10,474     the revision's own checks
================ ============================================================

Sign-off runs
-------------

Wall time and peak memory of each run's process tree; hold is the worst of
both corners.

=============================== ================================== ========== ========== ======== =========
Run                             Verdict                            Setup SS   Hold       Time     Peak
=============================== ================================== ========== ========== ======== =========
``fwd_engine``                  SIGNOFF PASS, 27 passed            +151.8 ps  +11.8 ps   1,190 s  14.0 GB
``replica_arbiter``             SIGNOFF PASS, 26 passed            +318.0 ps  +5.9 ps    2,028 s  20.3 GB
``bier_replicator``             SIGNOFF OPEN, 27 passed; open:     +121.2 ps  +8.6 ps    2,151 s  21.4 GB
                                ``ir``
``fwd_engine_eco``              SIGNOFF OPEN, 26 passed; open:     +103.3 ps  +11.8 ps   963 s    14.8 GB
                                ``frozen``, ``goals``
``replica_arbiter_eco``         SIGNOFF OPEN, 25 passed; open:     +269.5 ps  +5.9 ps    1,299 s  19.5 GB
                                ``frozen``, ``goals``
``bier_replicator_eco``         SIGNOFF OPEN, 25 passed; open:     +72.7 ps   +8.6 ps    2,181 s  21.4 GB
                                ``frozen``, ``ir``, ``levels``,
                                ``goals``
=============================== ================================== ========== ========== ======== =========

In the fresh clone the ``lock`` check finds no locked copy and is not
applicable. The 'tool:' rows were read again: the top's ``ir``
reads 4.78% on VDD and 4.61% on VSS at the partitions' pin shapes, as before
(4.77% and 4.61% at commit eb7e997), and the revision's ``frozen`` check again
stops with 'frozen.start is the final layout itself' at every level, so the
goal ``eco_cells_changed`` has nothing to read. The runs at 12 jobs took 0.7
to 0.6 times as long as those of commit eb7e997 at 8 jobs (1,610, 3,207 and
4,195 s), and the engine's and arbiter's shared the machine with the
integration run for their first 40 and 10 minutes.

Base figures against those of commit eb7e997 (``closing_run_4.rst``):

======================== ======================== ========================
Figure                   eb7e997                  ed8558f
======================== ======================== ========================
Engine setup, hold       +163.2 ps, +13.8 ps      +151.8 ps, +11.8 ps
Arbiter setup, hold      +318.0 ps, +5.9 ps       +318.0 ps, +5.9 ps
Top setup, hold          +94.7 ps, +10.6 ps       +121.2 ps, +8.6 ps
Power at the workload    53.9, 7.3, 224.9 mW      54.0, 7.3, 225.1 mW
Partition drop           engine 0.29% and 0.35%,  engine 0.26% and 0.26%,
(VDD, VSS)               arbiter 0.17% and 0.16%  arbiter 0.17% and 0.16%
Clock latency, skew      278.0, 285.7, 477.4 ps;  278.7, 285.7, 483.3 ps;
(sign-off)               32.9, 20.2, 7.0 ps       34.6, 20.2, 6.1 ps
Placed cells             34,354, 33,614, 18,766   34,389, 33,614, 19,008
Synthesized cells        28,093 in the engine     28,184 in the engine
======================== ======================== ========================

The arbiter's DEF is that of commit eb7e997 byte for byte, so its figures
repeat. The throughput figure is 1.50 cycles per header in every run.

Rounds at 1.25 ns
-----------------

Round 1 at 1.25 ns, on the parasitics of each base sign-off run, started at
+103.3 ps (engine, pick loop), +268.6 ps (arbiter) and +61.2 ps (top, the lane
output ``u_arbiter/lane3_data[110]`` to ``rep3_data[110]``) of setup in the
functional mode at SS, with 0 failing endpoints in every mode, corner and
check, and changed nothing. Every level's round gave ``Verdict:
EQUIVALENT``, and each revision DEF is the base's byte for byte. Beside the
partitions' runs, ``eco_share`` counted 0 of 34,389 and 0 of 33,614 cells
changed (limits 1,375 and 1,344), and ``eco_freeze`` 0 of 12 and 0 of 0 macros
moved and 0 of 2 supply nets wired differently. At the top ``eco_share`` counted 0 of 19,008 cells changed (limit 760) and ``eco_freeze`` 0 of 5 partition instances moved. At 1.25 ns the block takes 230.8 mW (engine 55.3 mW, arbiter 7.6 mW), and sign-off's ``ir`` at the revision's top reads 4.90% and 4.73%, the command's fault of row ``bier_replicator_eco:ir``.

Own checks
----------

The base's own checks (``scripts/own_checks.sh``) ran beside the 1.25 ns
arbiter's run and passed whole: 21 passed, 0 failed, 0 skipped.

=============================== ===============================================
Check                           Base, ed8558f
=============================== ===============================================
``flat_timing``                 func SS setup +78.9, hold +22.0; func FF setup
                                +366.0, hold +6.0; shift SS +4,167.9 and
                                +22.0; shift FF +4,455.0 and +6.0 (ps); 0
                                failing endpoints
``clock_insertion``             486.6 ps insertion, 47.0 ps skew over 50,649
                                sinks (limits 600 and 100)
clock windows (data of          all sinks 439.6 to 486.6 ps, 135 top sinks over
``clock_insertion``)            485; engine sinks 261.0 to 296.7 ps after their
                                pin, 447 to 527 of 9,105 per engine over 290;
                                arbiter 258.0 to 274.6 ps; partition pins 181.6
                                to 190.0 ps
``slvt_share``                  0 SLVT cells at every level
``utilization``                 52.89% and 51.98% (targets 53% and 52%, 1 point)
``channels``                    10.848, 10.848, 3.672 and 3.888 um (limit 12)
``top_grid_ir``                 VDD 1.445%, VSS 1.602% against 1.8%
``ir_split``                    1.703% and 1.860% in all against 2.5%
``hold_cells``                  engine 5.3%, arbiter 9.4%, top 9.9% (limit 10%)
``eco_endpoints``               0 endpoints fail at 1.25 ns in either partition
                                (worst +103.3 and +268.6 ps; bounds 392 and 384)
``scan_shift``                  24 of 24 chains
``four_state``                  no control output unknown after reset
=============================== ===============================================

The check ``clock_insertion`` judges the limits of 600 and 100 ps and prints
the windows of the Specification, section Clock tree. Those windows were met
at commit eb7e997 (sinks 445.2 to 479.5 ps, partition sinks 257.2 to 289.7 ps
after their pin) and are missed now: the engine's tree, rebuilt for the grant
rule's registers by the same scripts, reaches its latest sinks 296.7 ps after
the pin. The miss stands in ``signoff/pending`` under ``clock_insertion``.

The 1.25 ns revision's own checks (``make eco_own_checks``) ran after the
revision's top run, whose power they read, and passed: 20 passed, 0 failed, 1
skipped (the utilization check, which is the base's alone). Flat timing at
1.25 ns gave +55.4 ps of setup at SS and +6.0 ps of hold at FF, the top grid
1.482% and 1.642% against 1.8%, and the drop in all 1.750% and 1.910%
against 2.5%. The other figures repeat the base's, whose layout the revision
is.

Left out
--------

``make release`` was not run on the mended RTL. The 1.15 ns revision was not
rebuilt. The integration run of commit ed8558f passed (16 passed, 0 failed in
1,967 s, at four threads and ``nice 10`` beside the engine's and arbiter's
sign-off runs).

Mutants
-------

The draws of the run of commit d47544c left survivors in the grant rule's
record, which the testbench then caught by new cases (commits 9fb1886 and
3a0e4c6, ``mutant_survivor.rst``). The run of commit ed8558f, with that
testbench, left:

================ ========================================= ===================================
Level            All (bar 85%)                             Control (bar 70%)
================ ========================================= ===================================
engine           29 of 30; survivor 29, the issue          20 of 20
                 pointer's reset value, proved
                 unobservable
arbiter          28 of 30; survivors 22 and 23 in the      20 of 20
                 slot 1 readback path, open
top              30 of 30                                  20 of 20
================ ========================================= ===================================

Coverage is 100% of lines and branches at every level.
