ECO round 1 at 1.25 ns
======================

Runs: round 1 of each level in the second closing run (``make signoff`` in a
fresh clone of commit 7833d7f, ``closing_run_2.rst``), on that run's routed
base and with the parasitics of its sign-off of each level, then the
revision's whole sign-off runs (``signoff/NAME_eco.toml``). The round loads
both corners, times both modes at 1.25 ns with setup uncertainty at 37.5 ps and
the port budgets at their shares of 1.25 ns, and repairs only what fails.

What failed at the start
------------------------

Nothing. The round's own timing on sign-off's parasitics:

=================== =============== =============== ================ ================
Level               func SS         func FF         shift SS         shift FF
                    setup / hold    setup / hold    setup / hold     setup / hold
=================== =============== =============== ================ ================
``fwd_engine``      +111.3 / +23.8  +473.5 / +13.7  +6094.2 / +23.8  +6374.3 / +13.7
``replica_arbiter`` +268.6 / +5.4   +604.1 / +6.1   +6218.3 / +5.4   +6466.6 / +6.1
``bier_replicator`` +45.6 / +41.9   +330.5 / +10.6  +4158.3 / +41.9  +4443.0 / +10.6
=================== =============== =============== ================ ================

All figures are in ps, and the top is timed on the revision's partition views.
Each round's log reads ``round 1: every mode meets the func period of 1250 ps
at both corners, so the layout is left as it is``. Each level of the revision
is therefore its base byte for byte, and takes the base's stream.

Edits
-----

=================== ===== ======= ======= ===== ================ =====
Level               Added Removed Resized Moved Share            Limit
=================== ===== ======= ======= ===== ================ =====
``fwd_engine``      0     0       0       0     0 of 34,354      4%
``replica_arbiter`` 0     0       0       0     0 of 33,614      4%
``bier_replicator`` 0     0       0       0     0 of 18,766      4%
=================== ===== ======= ======= ===== ================ =====

The own check ``eco_share`` counts the edits (``PASS fwd_engine 0 cells changed
of 34354, 0.00% (limit 4%, 1374 cells)``). The equivalence check proved each
level's netlist equal to the frozen netlist (``Verdict: EQUIVALENT (exit 0)``,
strict mode, register by register, and at the top with the partitions compared
at their pins). The own check ``eco_freeze`` found the macros and the supply
wiring of the base (``0 moved or removed, 0 added, of 12``; ``0 of 2 supply
nets wired differently``).

Sign-off of the revision
------------------------

The engine's first whole run, inside the closing run, failed three checks::

   FAIL  power        2 of 3 items passed, 923 s
           fail period/clk: the workload test=workload runs clk at 1.3 ns, and the mode func signs it off at 1.25 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 923 s
   ERROR goals        6 of 7 items passed, 0 s
           error eco_cells_changed: this run measured no figure cells_added; ...
   SIGNOFF FAIL fwd_engine_eco (not signed off): 24 passed; failed: power, ir, goals; open: frozen

The workload ran at the base's period, so power had no figure at 1.25 ns and
the drop none to start from. The goal ``eco_cells_changed`` reads the frozen
check's figures, and that check refuses a layout that is its base byte for
byte (the ``tool:`` row ``*_eco:frozen``), so the goal is open under a row of
its own. Commit 6e51d78 runs the workload at 1.25 ns (``+period_ns=1.25``),
points the revision top's partitions at the revision's runs, and lets
``eco_share`` read the frozen refusal when sign-off reports it as open. The
closing run was stopped after this run, and the later runs were made on commit
6e51d78 in the same clone and build folder (``make eco_signoff_level``):

=================== ================ ========= ========= ============= ========== ========
Level               Verdict          Setup SS  Hold      Drop VDD/VSS  Power (TT) Time
=================== ================ ========= ========= ============= ========== ========
``fwd_engine``      SIGNOFF OPEN     +114.7 ps +13.8 ps  0.30%, 0.37%  55.3 mW    22 min
``replica_arbiter`` SIGNOFF OPEN     +269.5 ps +5.9 ps   0.17%, 0.16%  7.6 mW     57 min
``bier_replicator`` SIGNOFF OPEN     +46.2 ps  +10.6 ps  4.89%, 4.72%  230.6 mW   60 min
=================== ================ ========= ========= ============= ========== ========

::

   OPEN  frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN fwd_engine_eco (not signed off): 26 passed; open: frozen, goals

The top's run, with the partitions' revision runs as its macros' reports,
left open only what follows from the command's faults::

   OPEN  ir           0 of 2 items passed, 2784 s
           fail drop/VDD: 4.891 % (at most 1.8), 34.2 mV at u_engine0 (141.504, 246.597) [open: tool: ...]
           fail drop/VSS: 4.7243 % (at most 1.8), 33.1 mV at u_engine1 (433.152, 246.213) [open: tool: ...]
   OPEN  levels       0 of 2 items passed, 0 s
           fail fwd_engine: build/signoff/eco/fwd_engine/report.json says OPEN [open: listed at the block's level]
           fail replica_arbiter: build/signoff/eco/replica_arbiter/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN bier_replicator_eco (not signed off): 25 passed; open: frozen, ir, levels, goals

The drop is higher than the base's 4.77% and 4.61% because the partitions draw
their power at 1.25 ns. Excerpts are in ``signoff/fwd_engine_eco_1.txt``,
``fwd_engine_eco_2.txt``, ``replica_arbiter_eco_1.txt`` and
``bier_replicator_eco_1.txt``.

Timing before and after
-----------------------

=================== ========== ================= ================= ==================
Level               Revision   func SS           func FF           shift SS / FF
                               setup / hold      setup / hold      setup / hold
=================== ========== ================= ================= ==================
``fwd_engine``      1.30 ns    +163.2 / +23.0    +522.2 / +13.8    +6124.0 / +13.8
``fwd_engine``      1.25 ns    +114.7 / +23.0    +473.7 / +13.8    +6124.0 / +13.8
``replica_arbiter`` 1.30 ns    +318.0 / +5.9     +650.6 / +6.0     +6247.2 / +5.9
``replica_arbiter`` 1.25 ns    +269.5 / +5.9     +617.1 / +6.0     +6247.2 / +5.9
``bier_replicator`` 1.30 ns    +94.7 / +41.4     +391.8 / +10.6    +4224.6 / +10.6
``bier_replicator`` 1.25 ns    +46.2 / +41.4     +368.3 / +10.6    +4224.6 / +10.6
=================== ========== ================= ================= ==================

Figures in ps from sign-off's ``slack`` check. Shift hold is the worse of SS
and FF. The layouts are the same, so only the func mode's setup
moves.

SLVT share, insertion and skew
------------------------------

The revision has no SLVT cell at any level (0 of 189,796 placed cells). Its
clock tree is the base's, so insertion and skew are the base's from the clock
insertion check, 479.5 ps and 34.2 ps against 600 ps and 100 ps.
The revision's own checks (``make eco_own_checks``, after the top's run) gave
20 passed, 0 failed and 1 skipped (utilization, a check of the base's
floorplan). On the revision's sign-off parasitics, flat setup at 1.25 ns is
+44.6 ps at SS and flat hold +6.1 ps at FF (func), insertion 479.5 ps and skew
34.2 ps, the SLVT share 0 of 189,796 cells, and the top grid's drop 1.481% and
1.640% (1.785% and 2.007% in all against 2.5%).

Verdict
-------

Every level of the revision gives SIGNOFF OPEN with only the 'tool:' rows open
(``*_eco:frozen``, ``*_eco:goals:eco_cells_changed`` and, at the top,
``bier_replicator_eco:ir``), and the top's ``levels`` check, which follows the
partitions' open rows. The own checks ``eco_share`` (0 cells changed) and
``eco_freeze`` pass at every level, and so do the revision's own checks. Release 1.0 is not
made yet (``signoff run --release`` has not been run).

A trial round on an earlier base at 1.05 ns exercised the edit path: 140
cells resized (125 of them to LVT) and 2 moved, 0.36% of the engine, 428 nets
rerouted with no routing or antenna violation, setup from -53.3 ps in the
round's timing to +7.7 ps at sign-off, hold +13.1 ps, and the equivalence check
passed. That round was a test of the scripts and is not part of a revision.
