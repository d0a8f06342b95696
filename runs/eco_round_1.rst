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
``bier_replicator`` not finished     -         -         -             -          -
=================== ================ ========= ========= ============= ========== ========

::

   OPEN  frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN fwd_engine_eco (not signed off): 26 passed; open: frozen, goals

Excerpts are in ``signoff/fwd_engine_eco_1.txt`` and ``fwd_engine_eco_2.txt``
and the arbiter's and top's files beside them.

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
``bier_replicator`` 1.25 ns    +45.6 / +41.9     +330.5 / +10.6    +4158.3 / +10.6
=================== ========== ================= ================= ==================

Figures in ps from sign-off's ``slack`` check, except the top's row at
1.25 ns, which is the round's own timing on the same parasitics. Shift hold is
the worse of SS and FF. The layouts are the same, so only the func mode's setup
moves.

SLVT share, insertion and skew
------------------------------

The revision has no SLVT cell at any level (0 of 189,796 placed cells). Its
clock tree is the base's, so insertion and skew are the base's from the clock
insertion check, 479.5 ps and 34.2 ps against 600 ps and 100 ps.
The revision's own checks (``make eco_own_checks``) have not been run, because
they read the top's revision run.

Verdict
-------

The engine and the arbiter of the revision give SIGNOFF OPEN, with only the
'tool:' rows ``*_eco:frozen`` and ``*_eco:goals:eco_cells_changed`` open, and
the own checks ``eco_share`` and ``eco_freeze`` pass at both. The top's
revision run was started on commit 6e51d78 at 18:24 and did not finish before
the work had to be handed in, so the top and the revision as a whole are not
signed off, and the revision's own checks remain to be run.

A trial round on an earlier base at 1.05 ns exercised the edit path: 140
cells resized (125 of them to LVT) and 2 moved, 0.36% of the engine, 428 nets
rerouted with no routing or antenna violation, setup from -53.3 ps in the
round's timing to +7.7 ps at sign-off, hold +13.1 ps, and the equivalence check
passed. That round was a test of the scripts and is not part of a revision.
