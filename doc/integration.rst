Integration Notes
=================

``bier_replicator`` is a hardened block of about 505 by 255 um with 48 SRAMs.
The router carries two instances, one per pair of ingress pipelines. Each sits
between a header parser on its west edge and an egress queue on its east edge,
and talks to both without retiming. Its function, ports and beat formats are
given in the Interface.

Revisions
---------

Two revisions are delivered from one routed base. The second is made by timing
ECO rounds on the first, so its outline, pins, macro placement, power grid,
clock-tree structure and netlist function are those of the base. Only standard
cells are resized, swapped in Vt, buffered or moved.

=========== ========= ========== ===============================================
Revision    Period    Frequency  Database
=========== ========= ========== ===============================================
Base        1.30 ns   770 MHz    Routed base, for the first line-card release
ECO         1.25 ns   800 MHz    Base with the ECO rounds, for the second stepping
=========== ========= ========== ===============================================

The abstract (outline, pins and blockages) is the same for both revisions. The
timing views, netlist, parasitics and GDS differ, and the views of one revision
must not be mixed with those of the other.

Views
-----

=============== ===========================================================
View            Content
=============== ===========================================================
GDS             Merged layout of the top and its five partition instances
LEF             Abstract: outline, signal and supply pins, blockages
Liberty         Timing view per corner: slow (SS), fast (FF) and typical
                (TT)
Netlist         Routed netlist of the top with the partitions
SPEF            Extracted parasitics of all levels, per corner
SDC             Constraints per mode: ``func`` and ``shift``
=============== ===========================================================

``make abstract LEVEL=bier_replicator`` writes the LEF and the three Liberty
views into ``build/bier_replicator/abstract/``. The Liberty views are written
without drivers on the inputs, so that the chip's own cells drive the pins. The
block's constraints are ``constraints/bier_replicator_func.sdc`` and
``constraints/bier_replicator_shift.sdc``. The GDS, netlist and SPEF of each
revision are written by the hand-off build of that revision.

Clock
-----

The block has one clock pin, ``clk``, at the middle of the south edge. It
carries ``core_clk`` in functional mode and ``scan_clk`` (10 ns) in shift mode,
never both. The block has no other clock and no crossing.

The insertion delay from ``clk`` to every flip-flop and SRAM clock pin lies in a
window of 430 to 485 ps at SS, within the limits of 600 ps insertion and 100 ps
skew, in both revisions. The header parser and the egress queue must be
balanced to the same insertion figure, because the port budgets below count
from the mean clock arrival at the block's sinks and are met without retiming.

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

================================================= ==== ===== ======== ========
Ports                                             Dir  Share 1.30 ns  1.25 ns
================================================= ==== ===== ======== ========
``hdr_valid``, ``hdr_cfg``, ``hdr_data``          in   45%   585 ps   563 ps
``hdr_ready``                                     out  50%   650 ps   625 ps
``rep0_credit`` to ``rep3_credit``                in   40%   520 ps   500 ps
``rep0_valid`` to ``rep3_valid``                  out  50%   650 ps   625 ps
``rep0_data`` to ``rep3_data``                    out  50%   650 ps   625 ps
================================================= ==== ===== ======== ========

For an input, the share is the latest arrival at the block pin after the mean
clock arrival. For an output, it is what the receiver needs after the pin,
wire and setup included. Minimum delays are zero, and hold is met inside the
block against them. ``scan_en``, ``scan_in`` and ``scan_out`` are timed in shift
mode only, and ``scan_en`` must be low and steady in functional mode.

Egress queue
------------

Each lane has its own credits. The block sends a beat on a lane only with a
credit in hand, and the egress queue returns one credit per cycle at most per
lane, for each beat it has taken. To sustain the rate in the Interface, section
Throughput, the loop from a lane beat to its returned credit must stay within
the bound derived in the Specification, section Throughput, block registers
included. Readbacks arrive only on lane 0 and are told apart from replicas
by the kind field.

Scan
----

The block has 24 scan chains, four for the top logic and four for each
partition instance, stitched by placement. ``scan_in[23:0]`` are on the west
edge and ``scan_out[23:0]`` on the east edge, and the chain map is given in the
Interface, section Scan. Shift runs at 10 ns with ``scan_en`` high. The reset
synchronizer is in no chain.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's own grid is an M8 and M9
mesh over the whole outline, with M7 straps down to the partitions, whose own
grids reach M6. The block is fed from the chip's bumps above it, 16 um pads on
M9 with each rail's bumps on a 50 um pitch, and the M9 mesh is its supply pins.

Static IR drop inside the block is at most 2.5% per rail, measured from the
bumps (1.8% on the top grid and 0.7% inside a partition). The package and bumps
are outside that figure. The SRAMs take 2.0 mW per ``fakeram_256x128`` and 0.7
mW per ``fakeram7_256x32`` at full read rate, 75.2 mW for the 48 macros of one
block. Standard-cell power follows from the activity of the workload run, and is
not yet measured.

Layers
------

Signals use M1 to M7 in the top and M1 to M6 in the partitions, and M8 and M9
carry power. The block therefore blocks all layers over its outline, and no
chip signal may cross it. Pins are on the outline edges only.
