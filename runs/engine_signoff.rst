Engine sign-off
===============

Runs: two whole sign-off runs of ``fwd_engine`` at 1.30 ns, the first on the
flow of commit 8503a60 and the second on the flow of commit 0e396d5, both with
the RTL of commit 5f6f142. Excerpts are in ``signoff/fwd_engine_1.txt`` and
``signoff/fwd_engine_2.txt``.

First run
---------

The first run passed 21 checks and failed seven:

::

   FAIL  equiv    fail macros: 3 of 1284 macro inputs differ from the synthesised netlist:
                  u_bank3.u_word.u_macro/clk, u_bank1.u_word.u_macro/clk, u_bank0.u_mask_hi.u_macro/clk
   FAIL  rtl      16 of 9087 registers' next states are undecided ... u_check.counting_q[0] ...
   ERROR power    the workload test=workload fails on the final netlist: BENCH FAIL: 1654 errors
   FAIL  routing  fail rules/Metal_Spacing/M4: 2 ... u_bank1.u_word.u_macro at 122.828 48.744 um
   FAIL  gatesim  fails from ones: replica_arbiter.sv:320: Assertion failed ... replica_bound

Three causes lay behind them:

- The clock script hangs each SRAM on the register tree by a buffer of its own,
  fed from above the nearest leaf buffer. Its walk of the tree went through the
  clock gates, so three SRAMs were fed from gated branches and would have been
  clocked only while an unrelated enable was on. The equivalence, RTL and power
  failures all follow from this. The walk now stops at every clock gate.
- The two stacked neighbor-word macros touched, and four back-to-back pairs of
  macros stood 10 to 20 nm apart. Their M4 supply pins end 48 nm from the macro
  edge, which left them 68 nm from the neighbor's obstruction against a rule of
  72 nm. The router's own check counted 1,770 such markers, of which sign-off's
  routing check judged the two at the word macros. The floorplan now keeps
  0.192 um between stacked macros and at least 72 nm between back-to-back ones.
- The gate-level runs start from all ones or random state, and the design's
  assertions judged that state before the first reset. The testbench now
  switches them on when the first reset takes effect.

Second run
----------

The second run passed all 27 checks that judge the design. Only ``record``
failed, because ``runs/signoff.csv`` held no row for the engine yet.

=========================== ================ ================
Figure                      First run        Second run
=========================== ================ ================
Setup slack, SS             +260.2 ps        +184.0 ps
Hold slack                  +13.9 ps         +13.0 ps
Cell area                   6,464.4 um2      6,511.4 um2
Wire length                 547,890 um       553,570 um
Static drop, VDD and VSS    not run          0.29% and 0.39% (limit 0.7%)
Power, workload at TT       not run          53.9 mW (45.5 mW in the SRAMs)
Failed checks               7                1 (record)
=========================== ================ ================

The setup slack fell by 76 ps because the tree was aimed at a later insertion
(257.6 to 286.0 ps at SS after routing, against 246.9 to 279.6 ps before), and it
is still far above the 50 ps margin that the 1.25 ns revision needs. The clock
check found the port registers within 17 ps of their mean arrival at every
corner (limit 65 ps), and the clock pin slew at most 35 ps at TT (limit 60 ps).
