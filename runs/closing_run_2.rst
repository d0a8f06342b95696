Second closing run
==================

Run: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` in a fresh clone of
commit 7833d7f with an empty ``build/``, started at 13:55 on 2026-12-21. It
rebuilt every level to GDS, ran one whole sign-off run on each level of the
base, one at a time, and the own checks, and went on with the 1.25 ns revision
(``eco_round_1.rst``). Layout work ran beside the sign-off runs
(``scripts/signoff_all.sh``): the engine's views took 254 s, and the arbiter's
views and the top's final stage ran beside the engine's sign-off. Excerpts are
in ``signoff/fwd_engine_7.txt``, ``signoff/replica_arbiter_4.txt`` and
``signoff/bier_replicator_4.txt``, and the figures in ``signoff.csv``.

This is the closing run of the base. Commit 7833d7f holds the output-pin
buffering of commit ef9cb64, which the first closing run (``closing_run.rst``)
lacked, and differs from commit b054de0 only in the README. The same run
started earlier on b054de0 was stopped by a shutdown of the machine during the
top's sign-off. Its engine and arbiter runs gave the same figures, and the
layout pictures of both starts are identical.

Verdicts
--------

=================== =============== ========= ========= ============= =========== =========
Level               Verdict         Setup SS  Hold      Drop VDD/VSS  Power (TT)  Time
=================== =============== ========= ========= ============= =========== =========
``fwd_engine``      SIGNOFF PASS    +163.2 ps +13.8 ps  0.29%, 0.35%  53.9 mW     26 min
``replica_arbiter`` SIGNOFF PASS    +318.0 ps +5.9 ps   0.17%, 0.16%  7.3 mW      56 min
``bier_replicator`` SIGNOFF OPEN    +94.7 ps  +10.6 ps  see below     224.9 mW    80 min
=================== =============== ========= ========= ============= =========== =========

The engine passed 27 checks and the arbiter 26. The top passed 27, its
``levels`` and ``goals`` among them, and left only ``ir`` open, which is the
sign-off command's listed fault (``signoff/pending``). All three met their
die-area goals (25,777, 12,591 and 170,555 um2). The top's setup and hold are
timed on the partitions' views. Flat figures are given under the own checks.

The arbiter's run spends most of its time in one single-threaded timing
session, the audit of the func mode at SS, which the ``clocks``,
``constrained`` and ``sdc`` checks wait for (they ended at 3,333 s and
3,349 s). The top's run spends most of its time in DRC (4,766 s) and LVS.

Output slew at the top
----------------------

The first closing run failed ``electrical`` at the top on eight pins at 343 ps
against 320 ps. With the partitions' far outputs buffered at their pins
(commit ef9cb64), the top passes it::

   PASS  electrical   13 of 13 items passed, 1476 s
   PASS  slack        36 of 36 items passed, 1478 s

Drop at the top
---------------

The retry of the ``tool:`` row reads the same figures as the first closing
run::

   OPEN  ir           0 of 2 items passed, 3143 s
           fail drop/VDD: 4.7721 % (at most 1.8), 33.4 mV at u_engine0 (141.504, 246.597)
           fail drop/VSS: 4.6094 % (at most 1.8), 32.3 mV at u_engine1 (433.152, 246.213)

Both worst points lie on an engine's supply pins, where the command draws the
engine's whole current. The own check ``top_grid_ir`` stands in.

Cell counts
-----------

=================== ========= =========== ======== ====================
Level               Estimate  Synthesized Placed   Instances
=================== ========= =========== ======== ====================
``fwd_engine``      23,000    28,093      34,354   4
``replica_arbiter`` 22,000    26,762      33,614   1
top logic           9,000     3,422       18,766   1
Block               123,000   142,556     189,796
=================== ========= =========== ======== ====================

Placed counts are sign-off's ``placed_cells`` of each level, the routed
netlist's standard cells with the clock tree and the repair cells, and without
taps and fillers.

Own checks
----------

All 12 own checks passed, and all 9 cases that run beside them saw their
checks fail (21 passed, 0 failed), on sign-off's extraction of each level. The
checks ran in the background beside the revision's first sign-off run.

============================ ================================================================
Check                        Result
============================ ================================================================
scan shift                   24 of 24 chains, 0 wrong bits, 3,289 shift cycles
mutant survivor's proof      with the engine's ``after_last_q`` reset to ``~CONTEXTS'(1)`` the
                             outputs are the same (k-induction)
four-state                   every engine announced its 8 contexts, ``hdr_ready`` high after
                             400 cycles
flat timing                  setup +68.1 ps at SS, hold +6.1 ps at FF (func); shift +4,157.1
                             and +6.1 ps
clock insertion              479.5 ps, skew 34.2 ps over 50,613 sinks; sinks 445.2 to
                             479.5 ps, partition sinks 257.2 to 289.7 ps after their pin,
                             partition pins 186.6 to 191.5 ps (4.9 ps apart)
SLVT share                   0% at every level
utilization                  52.78% and 51.98%
channels                     10.85, 3.67 and 3.89 um
top grid drop                1.444% VDD, 1.600% VSS against 1.8%
drop split                   1.737% VDD, 1.953% VSS in all against 2.5%
hold cells                   engine 1,810 of 34,366 (5.3%), arbiter 3,156 of 33,614 (9.4%),
                             top 1,578 of 18,771 (8.4%)
1.25 ns endpoints            none failing (worst +111.3 ps and +268.6 ps; bounds 392 and 384)
============================ ================================================================

The clock insertion check was run again by hand on this run's views, at SS
and at FF, with a line added for the mean sink arrival, to which the
neighbors' trees are balanced. The mean is 459.0 ps at SS and 281.4 ps at FF
(insertion 301.1 ps and skew 36.0 ps at FF).

The hold cells' own count includes the SRAMs and the partition instances among
the placed cells, so it is 12 and 5 above sign-off's ``placed_cells``. The
arbiter's hold cells are limited by its 2,862 padded inputs from the engines.

What this run did not settle
----------------------------

The top's mutant draw left one survivor, where the first closing run's draw
left none::

   note: survivor 26 (all): rtl/fwd_engine/replica_queue.sv:128: u_engine1.u_contexts.retire_commit stuck at 0 in '!retire_commit', in the logic of u_engine1.u_queue.record_q

The check passed (29 of 30 against 85%), but the survivor needs a better test
(``mutant_survivor.rst``). The revision's sign-off runs that followed are in
``eco_round_1.rst``.
