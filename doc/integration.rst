Integration Notes
=================

``bier_replicator`` is a hardened block of 579.528 by 294.300 um with 48 SRAMs.
The router carries two instances, one per pair of ingress pipelines. Each sits
between a header parser on its west edge and an egress queue on its east edge,
and talks to both without retiming. Its function, ports and beat formats are
given in the Interface.

Revisions
---------

Three revisions are delivered. The 1.25 ns and 1.15 ns revisions are made by
timing ECO rounds on a routed base, each on its own copy, so their outline,
pins, macro placement, power grid, clock-tree structure and netlist function
are those of their base. Only standard cells are resized, swapped in Vt,
buffered or moved. The base and the 1.25 ns revision carry the present RTL.
The 1.15 ns revision was made on the base of commit eb7e997, whose engines
still had the two ordering faults of findings R14 and R15 (Design Review), and
was not rebuilt since: its readbacks of one engine can leave lane 0 out of
order, and writes at the period of a context's issue can hold that context
back.

=========== ========= ========== ======= ==================================================
Revision    Period    Frequency  Release Database
=========== ========= ========== ======= ==================================================
Base        1.30 ns   770 MHz    1.0     Routed base, for the first line-card release
ECO         1.25 ns   800 MHz    1.0     Base with the ECO rounds at 1.25 ns, for the
                                         second stepping
ECO 1.15    1.15 ns   870 MHz    1.1     Base of commit eb7e997 with the ECO rounds at
                                         1.15 ns
=========== ========= ========== ======= ==================================================

The outline and pins are the same for every revision. The
timing views, netlist, parasitics and GDS differ, and the views of one revision
must not be mixed with those of another.

The 1.25 ns revision is the base at every level, because the base already
meets 1.25 ns. In the 1.15 ns revision the partitions are the base's, and the
top differs from the base in 16 resized standard cells (11 swapped from RVT
to LVT, 2 swapped and enlarged, 3 enlarged, a port buffer among them) and the
wires of their 51 nets. Its partitions' timing views are written on the
sign-off extraction of their layouts, where those of the other revisions are
written on the flow's own extraction, which times the engine's internal paths
about 16 ps slower.

Views
-----

=============== ===========================================================
View            Content
=============== ===========================================================
GDS             Merged layout of the level, with its cells, SRAMs and
                partition instances
LEF             Abstract: outline, signal and supply pins, blockages
Liberty         Timing view per corner: slow (SS), fast (FF) and typical
                (TT)
Netlist         Routed netlist of the level
SPEF            Extracted parasitics of the level, per corner
SDC             Constraints per mode: ``func`` and ``shift``
=============== ===========================================================

``make LEVEL=NAME views`` writes the views of the base into
``build/NAME/views/`` for each level (``fwd_engine``, ``replica_arbiter`` and
``bier_replicator``), and ``make views`` with no level writes those of every
level and then the revision's. The top's GDS holds the partitions' layouts, and its
netlist and SPEF are those of the top alone, so a flat analysis reads the
partitions' netlists and SPEF beside them (five instances: ``u_engine0`` to
``u_engine3`` of ``fwd_engine`` and ``u_arbiter`` of ``replica_arbiter``). The
1.25 ns revision's views are written by ``make eco`` into ``build/eco/NAME/``
and the 1.15 ns revision's by ``make eco1150`` into ``build/eco1150/NAME/``,
with the same names. Each Liberty view is written in a session of its own
corner, from constraints without driving cells, so that the chip's own cells
drive the pins and the fast view carries the fast corner's delays.

Instantiation
-------------

The block is placed unrotated (R0). Its pins are on M4, M5 and M6 at the
outline. The header, configuration, reset, ``scan_en`` and ``scan_in`` pins are
on the west edge, the replica lanes, credits and ``scan_out`` on the east edge
in lane order (lane 0 northmost, each lane's credit beside its data), and
``clk`` at the middle of the south edge. The pin order is the Interface's and
is frozen for both revisions.

Clock
-----

The block has one clock pin, ``clk``, at the middle of the south edge. It
carries ``core_clk`` in functional mode and ``scan_clk`` (10 ns) in shift mode,
never both. The block has no other clock and no crossing.

The insertion delay from ``clk`` to every flip-flop and SRAM clock pin is at
most 600 ps with at most 100 ps of skew at SS. Timed flat on the base of the
present RTL at SS (closing run 5, commit ed8558f), the sinks lie at 439.6 to
486.6 ps (47.0 ps of skew), and their mean clock arrival, on the sign-off
extraction, is 461.1 ps. The FF mean, 281.4 ps on the base of commit eb7e997,
was not measured again. The 1.25 ns revision has the base's tree and figures,
since no round touches a clock net or a clock cell, and the 1.15 ns revision
has the tree of commit eb7e997 (445.2 to 479.5 ps, 34.2 ps of skew). The header parser and the
egress queue must be balanced to that mean, because the port budgets below
count from it and are met without retiming.

Reset
-----

``rst_n`` is active low and asynchronous at the pin, and is not timed to
``clk``. The block synchronizes it, and its timing and effects are given in the
Interface, section Reset.

The egress queue receives the same ``rst_n``. Its reset must take effect no
later than the block's, at the fourth rising edge after ``rst_n`` is sampled
low. It must return credits only for beats taken after its own reset ends, and
must then have room for ``LANE_CREDITS`` (8) beats on each lane, which is the
count at which the block's lane credits restart.

The header parser must wait for ``hdr_ready`` after each reset, while the
engines initialize their tables, and must then write the table again.

Port timing
-----------

Budgets are fractions of the period, counted from the mean clock arrival at the
block's sinks, which the neighbors share because they are balanced to the same
figure. The share given is the neighbor's. The block's inside figures are
derived in the Specification, section Timing budgets.

================================================= ==== ===== ======== ======== ========
Ports                                             Dir  Share 1.30 ns  1.25 ns  1.15 ns
================================================= ==== ===== ======== ======== ========
``hdr_valid``, ``hdr_cfg``, ``hdr_data``          in   45%   585 ps   563 ps   517.5 ps
``hdr_ready``                                     out  50%   650 ps   625 ps   575 ps
``rep0_credit`` to ``rep3_credit``                in   40%   520 ps   500 ps   460 ps
``rep0_valid`` to ``rep3_valid``                  out  50%   650 ps   625 ps   575 ps
``rep0_data`` to ``rep3_data``                    out  50%   650 ps   625 ps   575 ps
================================================= ==== ===== ======== ======== ========

For an input, the share is the latest arrival at the block pin after the mean
clock arrival. For an output, it is what the receiver needs after the pin,
wire and setup included. Minimum delays are zero at the block's pins, and hold is met inside the block
against them. ``scan_en``, ``scan_in`` and ``scan_out`` are timed in shift
mode only, and ``scan_en`` must be low and steady in functional mode.

Egress queue
------------

Each lane has its own credits. The block sends a beat on a lane only with a
credit in hand, and the egress queue returns one credit per cycle at most per
lane, for each beat it has taken. To sustain the rate in the Interface, section
Throughput, the loop from a lane beat to its returned credit must stay within
the bound derived in the Specification, section Throughput, block registers
included. The block takes four cycles of that loop, from the edge that samples
a credit to the edge at which the receiver samples the beat that it allows, so
the egress queue may take up to six cycles from a beat to its credit. Readbacks arrive only on lane 0 and are told apart from replicas
by the kind field.

Scan
----

The block has 24 scan chains, four for the top logic and four for each
partition instance, stitched by placement and ordered by clock leaf.
``scan_in[23:0]`` are on the west edge and ``scan_out[23:0]`` on the east edge,
and the chain map is given in the Interface, section Scan. Shift runs at 10 ns
(``scan_clk``) with ``scan_en`` high. The reset synchronizer is in no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flip-flops per chain
     - Inverting
   * - 3:0
     - top logic
     - 332 or 333
     - chain 3
   * - 7:4, 11:8, 15:12, 19:16
     - each engine
     - 2,271
     - all
   * - 23:20
     - ``u_arbiter``
     - 3,224 or 3,225
     - chains 21 and 23

An inverting chain returns the complement of the bit shifted in, and a tester
must compare its output with that polarity. The longest chain takes 3,225
shift cycles.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's own grid is an M8 and M9
mesh over the whole outline, with M7 straps down to the partitions, whose own
grids reach M6. The block is fed from the chip's bumps above it, 16 um pads on
M9 with each rail's bumps on a 50 um pitch, and the M9 mesh is its supply pins.

Static IR drop inside the block is at most 2.5% per rail, measured from the
bumps, and is shared between the levels because their drops add. The package
and bumps are outside that figure.

=================== ========== =============================================
Level               Share      Measured on the base (VDD, VSS)
=================== ========== =============================================
Top grid            1.8%       1.45%, 1.60% (own check ``top_grid_ir``, each
                               partition's current spread over its supply
                               pins; sign-off's own figure is not usable, see
                               below)
Each engine         0.7%       0.26%, 0.26% (sign-off)
Arbiter             0.7%       0.17%, 0.16% (sign-off)
=================== ========== =============================================

The figures come from closing run 5 (commit ed8558f). In all, the drop is
1.70% on VDD and 1.86% on VSS. At 1.25 ns the engine's own drop is 0.27% and
0.27% (closing run 5). At 1.15 ns (commit eb7e997, RTL before the mends), where the engines
draw more current and the grid is the same, the engine's own drop is 0.33%
and 0.40%, the arbiter's 0.19% and 0.18%, the top grid's 1.56% and 1.73%
against its 1.8% share, and the drop in all 1.89% and 2.13% (fourth closing run, commit
eb7e997). The top grid keeps less than 0.1% of its share at 1.15 ns. Sign-off draws each partition's whole
current at one point of each of its supply straps, and reads about 4.7% at the
top, which is listed as a fault of the sign-off command.

At the workload's activity an engine takes 54.0 mW, of which 45.6 mW are its
12 SRAMs, the arbiter 7.3 mW and the block 225.1 mW (sign-off at TT, closing
run 5). At 1.25 ns the engine takes 55.3 mW and the arbiter 7.6 mW, the block 230.8 mW, and at 1.15 ns 58.3 mW, with the arbiter at 8.24 mW
and the whole block at 243.6 mW. The SRAM
figures are estimates: the kit's SRAM models have a typical view only, their
power is taken as 2.0 mW per ``fakeram_256x128`` and 0.7 mW per
``fakeram7_256x32`` at full read rate, and their timing carries a 10% derate
in place of slow and fast views. Every path into or out of an SRAM is
therefore an estimate, at both corners.

Open items
----------

The block is not signed off. Each open item stands in ``signoff/pending`` and
in the README's status with its figure. Those that touch integration:

- Drop at the top. The sign-off command reads 4.78% and 4.61% on VDD and VSS
  at the base and 4.90% and 4.73% at 1.25 ns, against 2.5% in all. It draws
  each partition's whole current at the middle of each of its supply-pin
  shapes, so its figure is mostly the partition strap between that point and
  the nearest top via. The row is listed as the command's fault, and the
  project's own analysis of the top grid stands in: 1.45% and 1.60% for the
  top grid against its 1.8% share, and 1.70% and 1.86% in all, at the
  base (1.48%, 1.64%, 1.75% and 1.91% at 1.25 ns). The chip's grid must still
  feed the block through its M9 bumps as the Power section says.
- The 1.25 ns revision's layout is the base's, byte for byte, at every level,
  because the base already meets 1.25 ns. The sign-off command's ``frozen``
  check refuses to compare a layout with itself, and the goal on edited cells
  reads that check, so both are listed as the command's faults. The project's
  own checks of the freeze stand in (macros and both supply nets against the
  base, and 0 cells changed against the 4% rule).
- The clock budget windows of the Specification are missed on the present
  base (engine sinks up to 296.7 ps after their pin against 290 ps, 135 top
  sinks up to 486.6 ps against 485 ps), while insertion and skew keep their
  limits. The port budgets count from the mean arrival and are met.
- The 1.15 ns revision (release 1.1) was made on the base of commit eb7e997,
  with the RTL before the two ordering mends, and keeps that base's partitions byte for
  byte, so ``frozen`` and the goal on edited cells are the command's faults
  at its engine and arbiter, as at 1.25 ns. Its top, where the round resized
  16 cells, passed ``frozen``. The drop at the top is the tightest figure of
  the revision: 1.73% on VSS against the top grid's 1.8%, by the own check.
  ``make release`` has not been run for release 1.1, so its release bars
  have not been judged.
- Hold margins inside the block are small where the partitions meet: the
  arbiter signs off with +5.9 ps of hold at FF, and flat timing of the whole
  block gives +6.0 ps. At the block's own pins hold is met against minimum
  delays of zero (Port timing).
- The SRAM figures rest on the typical-only model (Power), so every path into
  or out of an SRAM, and the SRAM share of the power, is an estimate.

Layers
------

Signals use M1 to M7 in the top and M1 to M6 in the partitions, and M8 and M9
carry power. The block therefore blocks all layers over its outline, and no
chip signal may cross it. Pins are on the outline edges only.
