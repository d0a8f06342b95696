ECO round 1 at 1.15 ns
======================

Runs: round 1 of each level of the 1.15 ns revision (``make eco1150``), made
in the build folder of the second closing run (``closing_run_2.rst``) on the
routed base of commit 7833d7f and the parasitics of that run's sign-off of
each level, then the revision's whole sign-off runs
(``signoff/NAME_1150.toml``) and own checks. The round loads both corners and
times both modes with ``core_clk`` at 1.15 ns, setup uncertainty at 34.5 ps and
the port budgets at their shares of 1.15 ns. The base's worst setup paths at
1.30 ns (release runs, ``release_1_0.rst``) were expected to leave the top
about 50 ps short and the engine about 15 ps over.

What failed at the start
------------------------

The round's own timing on sign-off's parasitics, in ps, the top on its
partitions' views as commit 438dd4d writes them (see A first sign-off of the
top, below):

=================== =============== =============== ================ ================
Level               func SS         func FF         shift SS         shift FF
                    setup / hold    setup / hold    setup / hold     setup / hold
=================== =============== =============== ================ ================
``fwd_engine``      +14.3 / +23.8   +376.5 / +13.7  +6094.2 / +23.8  +6374.3 / +13.7
``replica_arbiter`` +171.6 / +5.4   +537.1 / +6.1   +6218.3 / +5.4   +6466.6 / +6.1
``bier_replicator`` -51.4 / +41.9   +281.6 / +10.6  +4156.6 / +41.9  +4441.1 / +10.6
=================== =============== =============== ================ ================

Only setup in functional mode at SS fails, at the top alone. Hold is the
base's, since hold uncertainty stays at 10 ps. By class, from the round's
log (``round 1 start, func_slow setup, CLASS``), each class with its worst
path:

=================== ============================= ======= ========= ============================================== ===== ======
Level               Class                         Failing Worst     Startpoint to endpoint                         Cells Wire
=================== ============================= ======= ========= ============================================== ===== ======
``fwd_engine``      SRAM reads                    0       +58.6 ps  ``u_bank0.u_mask_hi.u_macro/rd_out[100]`` to   11    487 um
                                                                    ``u_check.parity_fault_q[0]``
``fwd_engine``      pick loop                     0       +14.3 ps  ``u_check.return_word_q[4]`` to                18    387 um
                                                                    ``u_merge.merged_q[202]``
``fwd_engine``      other logic                   0       +22.3 ps  ``u_queue.record_q[7]`` to                     16    496 um
                                                                    ``u_queue.g_entry[2].entry_q[97]``
``fwd_engine``      partition ports               0       +164.7 ps ``u_link.rep_data1_q[25]`` to ``rep_data1[25]`` 5     289 um
``replica_arbiter`` other logic                   0       +171.6 ps ``g_buffer[1].read_ptr_q[1]`` to               26    37 um
                                                                    ``replica_ptr_q[1]``
``replica_arbiter`` partition ports               0       +288.8 ps ``g_lane[3].data_q[110]`` to                   4     146 um
                                                                    ``lane3_data[110]``
``bier_replicator`` top logic                     5       -51.4 ps  ``head_link_q`` to ``free_count_q[0][3]``      23    81 um
``bier_replicator`` partition ports               0       +110.4 ps ``in_data_q[160]`` to ``u_engine3/in_data[160]`` 13    488 um
``bier_replicator`` top wiring between partitions 0       +96.7 ps  ``u_engine0/rep_data1[4]`` to                  11    287 um
                                                                    ``u_arbiter/eng0_rep_data1[4]``
``bier_replicator`` block ports                   1       -2.9 ps   ``u_arbiter/lane3_data[110]`` to               2     8 um
                                                                    ``rep3_data[110]``
=================== ============================= ======= ========= ============================================== ===== ======

Cells are counted after the launching register, and wire is the routed length
of the nets on the path, fanout branches included. The arbiter has no SRAM and
no pick loop. Flat timing of the base at 1.15 ns (the own check's script with
``CORE_PERIOD=1150`` on the closing run's views and sign-off's parasitics)
found the same six endpoints and nothing else: ``FAIL setup func SS WNS -51.4
ps TNS -194.7 ps 6 failing endpoints``, five in the top logic (the
``free_count_q`` bits, worst -51.4 ps) and one block port (``rep3_data[110]``
from ``u_arbiter/g_lane[3].data_q[110]``, -2.4 ps). Flat hold at FF was +6.1
ps, and both modes passed at FF and in shift mode.

Causes
------

The top's path runs from ``head_link_q`` through the free-context count's
select logic and an add chain of four ``FAx1`` cells to the count's top bit,
23 cells in 81 um, nearly all RVT and of size x1 or x2. Its launching register
is clocked 67 ps after the capturing one (511.7 ps against 444.1 ps of clock
network delay), and the clock tree is frozen. RVT to LVT swaps along the chain
take about a fifth off each cell's delay, which covers the 51 ps without
buffers or SLVT.

The block port's time goes mostly inside the arbiter, whose timing view gives
735 ps from its clock pin to ``lane3_data[110]`` (an ``HB1xp67`` and an
inverter behind a register whose clock comes 44 ps after the mean). The
arbiter meets its own 30% output budget on that pin by 288.8 ps, so its round
has nothing to repair, and at the top the only cell on the path is the port
buffer, a ``BUFx4`` that the flow holds with dont_touch. The round now lifts
that hold for the repair and restores it afterwards, so the buffer can be
resized or swapped in place.

Edits
-----

The engine and the arbiter meet 1.15 ns as they stand. Their round logs read
``round 1: every mode meets the func period of 1150 ps at both corners, so the
layout is left as it is``, their revision layouts are the base's byte for
byte, and they take the base's streams.

At the top, the repair without SLVT reached +10.3 ps (its margin is 10 ps),
so SLVT was never admitted:

=================== ===== ======= ======= ===== ================ ===== =======
Level               Added Removed Resized Moved Share            Limit SLVT
=================== ===== ======= ======= ===== ================ ===== =======
``fwd_engine``      0     0       0       0     0 of 34,354      4%    0%
``replica_arbiter`` 0     0       0       0     0 of 33,614      4%    0%
``bier_replicator`` 0     0       16      0     16 of 18,766     4%    0%
                                                (0.09%)
=================== ===== ======= ======= ===== ================ ===== =======

The 16 resized cells are 11 RVT to LVT swaps, 2 swaps to a larger LVT cell
and 3 resizes, the port buffer of ``rep3_data[110]`` among them. The 51 nets
of those cells were routed again with no routing or antenna violation. After
the repair the round's worst top logic path is +10.3 ps and the worst block
port +13.0 ps (``rep2_data[47]``), and no endpoint fails in any mode or
corner. The
equivalence check proved each level's netlist equal to the frozen netlist
(``Verdict: EQUIVALENT (exit 0)``, strict mode, register by register, and at
the top with the partitions compared at their pins).

A first sign-off of the top
---------------------------

The first round of the top was made on the partitions' timing views as the
flow writes them, where it resized 17 cells and reached +9.9 ps. That top was
timed with ``--only slack``::

   FAIL  slack        35 of 36 items passed, 1162 s
           fail min_period/func/SS: -0.002166 ns (at least 0), u_engine0/clk; 4 of 4 endpoints miss, by 0.008664 ns in all
   figures: period_ns=1.15 setup_slack_ns=0.01261 hold_slack_ns=0.010617

Setup was met (+12.6 ps), but the engine's view gave a minimum period of
1,152.2 ps. The views are written on the flow's own extraction, on which the
engine's final report reads -2.2 ps at 1.15 ns, against +17.7 ps in the
engine's sign-off run on sign-off's extraction. The view then held the engine
to a figure that sign-off of the engine itself does not give. Commit 438dd4d
writes the 1.15 ns revision's partition views from the parasitics of the
sign-off run that read the partition's DEF (checked by the DEF's hash in its
report), and the engine's view now gives 1,135.7 ps. The base and the 1.25 ns
revision keep their views as released. The top's round was made again on the
new views, with the figures above.

Sign-off of the revision
------------------------

Whole sign-off runs with ``--record`` on commit 732217b, in a clean clone,
each level on ``signoff/NAME_1150.toml``. Other work ran on the machine beside
them, so their times are not idle figures. Excerpts are in
``runs/signoff/fwd_engine_1150_1.txt`` and ``runs/signoff/replica_arbiter_1150_1.txt``.

=================== ============== ============ ========== ========= ========== =========== =========================================
Level               Verdict        Setup SS     Hold       Power     Drop       Time, peak  Open
=================== ============== ============ ========== ========= ========== =========== =========================================
``fwd_engine``      SIGNOFF OPEN   +17.7 ps     +13.8 ps   58.3 mW   0.331% /   1,554 s,    ``frozen``, ``goals`` ('tool:' rows)
                    (27 passed)                                      0.399%     13.0 GB
``replica_arbiter`` SIGNOFF OPEN   +172.5 ps    +5.9 ps    8.24 mW   0.188% /   3,581 s,    ``frozen``, ``goals`` ('tool:' rows)
                    (26 passed)                                      0.178%     16.2 GB
``bier_replicator`` SIGNOFF OPEN   +6.69 ps     +10.6 ps   243.6 mW  see below  about      ``ir`` ('tool:' row), ``levels``
                    (28 passed)                                                 4,400 s
=================== ============== ============ ========== ========= ========== =========== =========================================

At the top, where the round edited cells, ``frozen`` passed 8 of 8 items and
the goals 7 of 7, with ``eco_cells_changed`` at 16. ``levels`` is open because
the partitions' runs are open on their 'tool:' rows. Clock latency at the
engine was 278 ps with 32.9 ps of skew (engine run).

The revision's own checks of this commit were not read: their log was lost
with the build folder when the machine was replaced. They were read on commit
eb7e997, whose rounds and sign-off runs gave the same figures as those above
(``closing_run_4.rst``): flat setup +6.3 ps and hold +6.1 ps, insertion
479.5 ps and skew 34.2 ps, 0% SLVT, 16 cells changed at the top (0.09%), no
macro or supply net changed, and the top grid's drop at 1.563% on VDD and
1.730% on VSS against 1.8%, 1.894% and 2.129% in all against 2.5%.
