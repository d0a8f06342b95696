ECO round 1 at 1.25 ns
======================

Runs: round 1 of ``make eco`` on the routed base of commit 724e88e (the base of
the closing run), with the parasitics of that run's sign-off of each level, and
sign-off runs of the revision's configurations with ``--only`` (timing groups
only, not whole runs). The round loads both corners, times both modes at 1.25
ns and repairs only what fails.

What failed at the start
------------------------

Nothing. The round's own timing on sign-off's parasitics, with setup
uncertainty at 37.5 ps and the port budgets at their shares of 1.25 ns:

=================== =============== =============== ================ ================
Level               func SS         func FF         shift SS         shift FF
                    setup / hold    setup / hold    setup / hold     setup / hold
=================== =============== =============== ================ ================
``fwd_engine``      +150.6 / +19.3  +486.4 / +11.5  +6093.9 / +19.3  +6399.2 / +11.5
``replica_arbiter`` +267.2 / +10.6  +609.0 / +4.8   +6237.3 / +10.6  +6471.5 / +4.8
=================== =============== =============== ================ ================

All figures are in ps. The round's log then reads ``round 1: every mode meets
the func period of 1250 ps at both corners, so the layout is left as it is``,
and the revision's layout is the base's byte for byte. Sign-off's lines on the
revision of the engine (``signoff/fwd_engine_eco.toml``):

::

   PASS  electrical   13 of 13 items passed, 522 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  clocks       10 of 10 items passed, 1175 s
   figures: period_ns=1.25 setup_slack_ns=0.15057 hold_slack_ns=0.011777

and of the arbiter (``signoff/replica_arbiter_eco.toml``):

::

   PASS  electrical   13 of 13 items passed, 552 s
   PASS  slack        30 of 30 items passed, 554 s
   PASS  clocks       10 of 10 items passed, 3323 s
   figures: period_ns=1.25 setup_slack_ns=0.26815 hold_slack_ns=0.004853

Edits
-----

=================== ===== ======= ======= ===== ============ =============
Level               Added Removed Resized Moved Share        Limit
=================== ===== ======= ======= ===== ============ =============
``fwd_engine``      0     0       0       0     0 of 34,089  4% (1,363)
``replica_arbiter`` 0     0       0       0     0 of 33,110  4% (1,324)
=================== ===== ======= ======= ===== ============ =============

The SLVT share, insertion and skew are the base's (0%, 476.4 ps and 28.8 ps
flat on the flow's extraction). The equivalence check proved each level's
netlist equal to the frozen netlist (``Verdict: EQUIVALENT (exit 0)``, strict
mode, register by register). Sign-off's frozen check cannot judge these
revisions: it stops with ``frozen.start is the final layout itself`` where the
layout is its base's, and that row stands in ``signoff/pending`` as the tool's.

Verdict
-------

Both partitions meet 1.25 ns on the base of commit 724e88e without an edit.
The whole sign-off runs of the revision, the top's round and the own checks
on the revision were not run in this pass, and the closing base is being
changed for an output slew miss at the top (see the closing record), so the
round is to be repeated on the next base.

A trial round on an earlier base at 1.05 ns exercised the edit path: 140
cells resized (125 of them to LVT) and 2 moved, 0.36% of the engine, 428 nets
rerouted with no routing or antenna violation, setup from -53.3 ps in the
round's timing to +7.7 ps at sign-off, hold +13.1 ps, and the equivalence check
passed. That round was a
test of the scripts and is not part of a revision.
