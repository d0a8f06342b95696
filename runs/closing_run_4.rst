Closing run 4 (the base whole, the 1.15 ns revision by its own steps)
=====================================================================

Run: ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
eb7e997 with an empty build folder, started at 16:31 UTC on 2026-12-22, on a
machine of 15 cores and 47 GB with nothing else running. The machine was new,
so every stage was built from the committed files. This machine runs the
sign-off command 2.3 to 2.7 times slower than the one on which the review timed
commit 53c20be (below), and the three revisions' ``make signoff`` takes about
8 hours here, longer than the session in which it was started. The run was
therefore stopped at 19:11, once the base's three sign-off runs and the rounds
of both revisions had ended. The 1.15 ns revision's sign-off runs, round share,
freeze and own checks were then run with the same commands as
``scripts/signoff_all.sh`` runs them (``ECO_LEVEL=NAME eco_signoff_level`` and
``eco_own_checks`` with the settings of the 1.15 ns revision, each sign-off run
with ``--record``), and the base's own checks beside the first of them. Left
out: the 1.25 ns revision's sign-off runs and own checks, whose layouts are the
base's byte for byte (round 1 changed nothing at any level again, each
level was proved EQUIVALENT, and ``cmp`` found each revision DEF equal to
the base's), and which were last run whole on commit 6e51d78
(``eco_round_1.rst``). ``make release`` was not run.

Steps, with the script's clock:

================ ============================================================
Seconds          Step
================ ============================================================
0 to 207         the engine from the RTL to its views
207 to 1,817     ``signoff:fwd_engine``; beside it, the arbiter and the top
                 from the RTL to GDS (ended before the engine's sign-off did)
1,817 to 5,024   ``signoff:replica_arbiter``; beside it, the engine's rounds
                 of both revisions (about 2 minutes)
5,024 to 9,219   ``signoff:bier_replicator``; beside it, the arbiter's rounds
9,219 to 9,640   the top's rounds of both revisions, beside the 1.25 ns
                 engine's sign-off run, which was then stopped
================ ============================================================

Rounds
------

Each round repeats what ``eco_1150_round_1.rst`` and ``eco_round_1.rst``
record. At 1.25 ns every level starts at +111.3, +268.6 and +45.6 ps of
setup (engine, arbiter, top, functional mode at SS, on sign-off's parasitics)
and the round changes nothing. At 1.15 ns the engine starts at +14.3 ps and the
arbiter at +171.6 ps and neither is changed; the top starts at -51.4 ps
(TNS -195.2 ps) and its round resizes 16 of 18,766 cells (0.09%, limit 4%):
3 enlarged, 11 swapped from RVT to LVT and 2 both, none to SLVT. Every round of
every level gave ``Verdict: EQUIVALENT``.

Sign-off runs
-------------

Wall time and peak memory of each run's process tree
(``scripts/peak_memory.sh``); hold is the worst of both corners.

=============================== ================================== ========== ========== ======== =========
Run                             Verdict                            Setup SS   Hold       Time     Peak
=============================== ================================== ========== ========== ======== =========
``fwd_engine``                  SIGNOFF PASS, 27 passed            +163.2 ps  +13.8 ps   1,610 s  11.3 GB
``replica_arbiter``             SIGNOFF PASS, 26 passed            +318.0 ps  +5.9 ps    3,207 s  18.1 GB
``bier_replicator``             SIGNOFF OPEN, 27 passed; open:     +94.7 ps   +10.6 ps   4,195 s  18.8 GB
                                ``ir``
``fwd_engine_1150``             SIGNOFF OPEN, 26 passed; open:     +17.7 ps   +13.8 ps   1,688 s  12.5 GB
                                ``frozen``, ``goals``
``replica_arbiter_1150``        SIGNOFF OPEN, 25 passed; open:     +172.5 ps  +5.9 ps    3,225 s  16.5 GB
                                ``frozen``, ``goals``
``bier_replicator_1150``        SIGNOFF OPEN, 27 passed; open:     +6.7 ps    +10.6 ps   4,024 s  19.6 GB
                                ``ir``, ``levels``
=============================== ================================== ========== ========== ======== =========

In the fresh clone the ``lock`` check finds no locked copy to compare and is
not applicable, so the 1.15 ns runs count one check fewer than those of commit
732217b, which were made in the working tree (``eco_1150_round_1.rst``). The
base's figures equal those of the closing run of commit 7833d7f
(``closing_run_2.rst``): power 53.9, 7.3 and 224.9 mW, drop 0.35%, 0.17% and
4.77% (the top's is the command's fault, row ``bier_replicator:ir``), clock
latency 278.0, 285.7 and 477.4 ps with 32.9, 20.2 and 7.0 ps of skew.

The 1.15 ns partitions are open only on their 'tool:' rows: ``frozen`` stops
with 'frozen.start is the final layout itself', since their layouts are the
base's byte for byte, and the goal ``eco_cells_changed`` reads that check's
figures (rows ``fwd_engine_1150:frozen``, ``replica_arbiter_1150:frozen`` and
their ``goals:eco_cells_changed``). Their other goals passed: period 1.15 ns,
setup, hold, clock latency (278.0 and 285.7 ps) and skew (32.9 and 20.2 ps),
and die area. At the workload run at 1.15 ns the engine takes 58.3 mW and the
arbiter 8.24 mW, with drops of 0.33% and 0.40% (VDD, VSS) and 0.19% and 0.18%
against 0.7%. Beside each run, ``eco_share`` counted 0 of 34,354 and 0 of
33,614 cells changed (limits 1,374 and 1,344), and ``eco_freeze`` found 0 of
12 and 0 of 0 macros moved and 0 of 2 supply nets wired differently.

At the top, where the round resized 16 cells, ``frozen`` passed 8 of 8
items (logic, ports, pins, pin order, outline, clock tree, M8 and M9) and the
goals 7 of 7: period 1.15 ns, setup +6.69 ps, hold +10.6 ps, clock latency
477.5 ps with 7.0 ps of skew, 1.50 cycles per header, die area. The block
takes 243.6 mW at the workload run at 1.15 ns. ``ir`` reads 5.16% on VDD and
4.98% on VSS, the command's fault of row ``bier_replicator_1150:ir``, and
``levels`` follows the partitions' open rows. Mutants: 30 of 30 and 20 of 20
at the top, 29 of 30 and 20 of 20 at the engine (the survivor is the one
proved unobservable), 30 of 30 and 20 of 20 at the arbiter; coverage 100% of
lines and branches at every level. ``eco_share`` counted 16 of 18,766 cells
changed at the top (0.09%, limit 750) and ``eco_freeze`` 0 of 5 partition
instances moved and 0 of 2 supply nets wired differently.

Own checks
----------

The base's own checks (``scripts/own_checks.sh``) ran beside the 1.15 ns
engine's sign-off run and passed whole: 21 passed, 0 failed, 0 skipped, with
the figures of the closing run of commit 7833d7f (flat setup +68.1 ps, flat
hold +6.1 ps at FF, insertion 479.5 ps, skew 34.2 ps, top grid 1.444% and
1.600%, 1.737% and 1.953% in all).

The 1.15 ns revision's own checks (``eco_own_checks`` with
``CORE_PERIOD=1150``, the utilization check being the base's alone) were
first run beside the top's sign-off run, in a work folder of their own, once
that run had written its parasitics and power: 19 passed, 1 skipped and 1
failed, ``ir_split``, which could not run because the top's sign-off report
did not yet exist. The same check, run on that analysis once the report
stood, passed. The whole own checks of the revision, started after the top's run as
``scripts/signoff_all.sh`` orders them, then gave 18 passed, 2 failed and 1
skipped: ``top_grid_ir`` could not run (exit 135, SIGBUS), because its VSS
session crashed right after reading the technology LEF while its VDD session
passed at 1.563%, and ``ir_split`` could not run without it. Every other
check and case passed with the figures below. The crash was not explained; the
two sessions of the check, run once more with the own checks' commands on the
same files in a folder of their own, passed with the figures below (1.563%
and 1.730%, then 2.129% in all). The whole own checks of the revision, with
the crash understood, are open. Figures, in ps unless given otherwise:

=============================== ===============================================
Check                           1.15 ns revision
=============================== ===============================================
``flat_timing``                 func SS setup +6.3 (top logic, ``head_link_q``
                                to ``free_count_q[0][3]``), hold +25.2; func
                                FF setup +296.6, hold +6.1; shift SS +4,173.0
                                and +25.2; shift FF +4,456.1 and +6.1; 0
                                failing endpoints
``flat_timing`` by class        SRAM reads +58.6, pick loop +14.3, other
(func SS setup)                 partition logic +22.3, top logic +6.3,
                                partition ports +112.9, top wiring +102.7,
                                block ports +13.5
``clock_insertion``             479.5 insertion, 34.2 skew over 50,613 sinks;
                                partition pins 186.6 to 191.5, every window
                                met
``slvt_share``                  0 SLVT cells at every level and overall
``channels``                    10.848, 10.848, 3.672 and 3.888 um (limit 12)
``top_grid_ir``                 VDD 1.563% (10.94 mV), VSS 1.730% (12.11 mV)
                                against 1.8%, with 241.45 mW in the
                                partitions and 2.14 mW in the top's cells
``ir_split``                    1.894% on VDD and 2.129% on VSS in all
                                (limit 2.5%); partitions 0.331%, 0.399%,
                                0.188% and 0.178% (limit 0.7%)
``hold_cells``                  8.4%, 5.3% and 9.4% (limit 10%)
``eco_endpoints``               0 endpoints fail at 1.15 ns in either
                                partition (worst +14.3 and +171.6)
``scan_shift``                  24 of 24 chains on the revision's netlists
``context_store_reset``,        pass (the same RTL)
``four_state``
=============================== ===============================================

The top grid keeps 0.07% of its 1.8% share on VSS at 1.15 ns, and the grid
is frozen in this revision. The figures of ``top_grid_ir`` and ``ir_split``
above come from the earlier run and the rerun, both on the files of this run.

Time
----

The review's idle run of commit 53c20be took 10, 21 and 31 minutes for the
base's sign-off runs; here they took 27, 53 and 70 minutes, with the load
average between 6 and 9 on 15 cores and at most 19 GB in use by one run, so
the cores themselves are slower. The 1.15 ns revision's sign-off runs took
1,688, 3,225 and 4,024 s (peaks of 12.5, 16.5 and 19.6 GB), with the own
checks beside the first and the third. With the 1.25 ns revision's runs at
their times here in the third closing run (1,519 and 2,831 s for the
partitions) and its top as long as the base's, the three revisions' ``make
signoff`` comes to about 28,400 s, near 8 hours, on this machine, over the aim
of about four hours. Scaled to the review's machine by the base's times it
would take about 3.6 hours; that is an estimate, not a measurement.
