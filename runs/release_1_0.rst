Release 1.0
===========

Run: ``make release SIGNOFF_JOBS=10`` in the clone of the second closing run
(``closing_run_2.rst``), brought to commit 7ae09a7, started at 20:08 on
2026-12-21. It runs the sign-off command with ``--release`` on every level of
both revisions, one run at a time, each in a folder of its own under
``build/signoff/release/``. At a release nothing may be open: a row of
``signoff/pending`` still prints its reason, but the check fails. The runs
judge the layouts that the closing run built, the base's of commit 7833d7f and
the revision's of commit 6e51d78, whose layout inputs commit 7ae09a7 leaves
unchanged (it adds the testbench's fairness case of ``mutant_survivor.rst``,
a line of the clock insertion check's output, the ``release`` target and
records). The locked limits were compared (``lock`` passed at every level).
Excerpts are in ``signoff/*_release.txt``.

Verdicts
--------

=================== ============= ============= ========= ========= ========== ======= =================================
Level               Revision      Verdict       Setup SS  Hold      Power (TT) Time    Failed
=================== ============= ============= ========= ========= ========== ======= =================================
``fwd_engine``      base, 1.30 ns SIGNOFF PASS  +163.2 ps +13.8 ps  53.9 mW    22 min  none (29 passed)
``replica_arbiter`` base, 1.30 ns SIGNOFF PASS  +318.0 ps +5.9 ps   7.3 mW     51 min  none (28 passed)
``bier_replicator`` base, 1.30 ns SIGNOFF FAIL  +94.7 ps  +10.6 ps  224.9 mW   59 min  ``ir`` (29 passed)
``fwd_engine``      1.25 ns       SIGNOFF FAIL  +114.7 ps +13.8 ps  55.3 mW    20 min  ``frozen``, ``goals`` (28 passed)
``replica_arbiter`` 1.25 ns       SIGNOFF FAIL  +269.5 ps +5.9 ps   7.6 mW     48 min  ``frozen``, ``goals`` (27 passed)
``bier_replicator`` 1.25 ns       SIGNOFF FAIL  +46.2 ps  +10.6 ps  230.6 mW   56 min  ``frozen``, ``ir``, ``levels``, ``goals`` (27 passed)
=================== ============= ============= ========= ========= ========== ======= =================================

Every failed check but one is a 'tool:' row of ``signoff/pending``, the
sign-off command's fault, with an own check standing in. The one is the
revision top's ``levels``, which fails because its partitions' runs fail on
those rows (below).

- ``ir`` at the top reads the same figures as in the closing run, 4.7721% on
  VDD and 4.6094% on VSS at the base, because the command draws each
  partition's whole current at the middle of each of its supply-pin shapes.
  The own check ``top_grid_ir`` stands in (1.444% and 1.600% against 1.8%,
  closing run). A run of ``ir`` alone on the same top, made before the
  release as a retry of the row, read the same figures.
- ``frozen`` refuses a revision that is its base byte for byte::

     ERROR frozen       0 of 1 items passed, 15 s
             error run: frozen.start is the final layout itself

  and the goal ``eco_cells_changed`` reads that check's figures::

     ERROR goals        6 of 7 items passed, 0 s
             error eco_cells_changed: this run measured no figure cells_added

  The own checks ``eco_freeze`` and ``eco_share`` stand in (macros and both
  supply nets unchanged, 0 cells changed, revision runs of commit 6e51d78).
  A run of ``frozen`` alone on the engine's revision, made before the release
  as a retry of the row, stopped the same way. The OpenROAD inside sign-off
  cannot read the routed database itself as the start (``incompatible
  database schema revision 0.139 > 0.129``), so the start stays the base's
  DEF.

The base's partitions pass at the release bars, and the top's ``levels``
check read their release runs (``fwd_engine`` and ``replica_arbiter`` say
PASS). The revision's top read its partitions' release runs, which fail, so
its ``levels`` check fails with them::

   FAIL  levels       0 of 2 items passed, 0 s
           fail fwd_engine: build/signoff/release/eco/fwd_engine/report.json says FAIL
           fail replica_arbiter: build/signoff/release/eco/replica_arbiter/report.json says FAIL

Its ``ir`` reads 4.891% and 4.7243% at 1.25 ns, as in the revision run of
commit 6e51d78. The whole release took 258 minutes.

The top's release run was the first whole run with the testbench of commit
b5b2db6. Its mutant draw held the closing run's survivor 26 again, and the
fairness run caught it: 30 of 30 caught and 20 of 20 in control
(``mutant_survivor.rst``).

Outcome
-------

The release runs do not give SIGNOFF PASS at every level: the base's top
and every level of the 1.25 ns revision fail on the sign-off command's
faults alone (with the revision top's ``levels``, which follows them). Such
faults stay listed with their figures and the own checks that stand in, and
the release goes on from the routed layouts. The block is therefore released as 1.0 unsigned, with those items
open, as the README says. Release 1.0 is commit 53c20be, the commit that adds
this record, which differs from commit 7ae09a7 only in ``runs/``, ``doc/``,
the README and the wording of a row of ``signoff/pending``. A tag ``v1.0``
was made on it in the working repository but did not travel with the landing,
so releases are named by their commits.

Worst paths
-----------

The worst setup path at SS and hold path at FF in functional mode of each
release run, from its ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``. Cells are counted from the launching register's
output to the capturing pin, and a partition counts as one cell at the top.

=================== ======== ====== ========= ================================================ ========
Level               Revision Check  Slack     Startpoint to endpoint                           Cells
=================== ======== ====== ========= ================================================ ========
``fwd_engine``      1.30 ns  setup  +163.2 ps ``u_contexts.issue_residual_q[184]`` to          14
                                              ``u_encoder.pick_position_q[2]``
``fwd_engine``      1.30 ns  hold   +13.8 ps  ``u_contexts.g_context[2].handle_q[7]`` to       1
                                              ``u_contexts.g_context[3].si_q[7]`` (scan)
``replica_arbiter`` 1.30 ns  setup  +318.0 ps ``g_buffer[1].read_ptr_q[1]`` to                 27
                                              ``replica_ptr_q[1]``
``replica_arbiter`` 1.30 ns  hold   +6.0 ps   ``g_buffer[1].g_entry[1].data_q[115]`` to        1
                                              ``g_buffer[1].g_entry[0].data_q[33]`` (scan)
``bier_replicator`` 1.30 ns  setup  +94.7 ps  ``head_link_q`` to ``free_count_q[0][3]``,       24
                                              through four ``FAx1`` cells
``bier_replicator`` 1.30 ns  hold   +10.6 ps  ``g_skid[0].data_q[64]`` to                      1
                                              ``g_skid[1].data_q[64]`` (scan)
``fwd_engine``      1.25 ns  setup  +114.7 ps the base's path above                            14
``replica_arbiter`` 1.25 ns  setup  +269.5 ps the base's path above                            27
``bier_replicator`` 1.25 ns  setup  +46.2 ps  the base's path above                            24
=================== ======== ====== ========= ================================================ ========

The hold paths of the 1.25 ns revision are the base's, with the same slack,
since the layouts are the base's and hold uncertainty is 10 ps in both.
