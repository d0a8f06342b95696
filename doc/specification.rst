Specification
=============

The BIER replication engine takes one 288-bit header beat per cycle at most,
looks up each set bit of its BitString in a forwarding table, and sends one
replica for each neighbor that the BitString reaches. It is built in ASAP7 for a
1.30 ns clock at SS (0.63 V, 100 C), and is then taken to 1.25 ns by timing ECO
rounds on the routed database. The router carries two of these blocks, one per
pair of ingress pipelines. Everything seen at the ports and in the readback
registers is given in the Interface.

Block diagram
-------------

The block has two levels. The top logic receives the link and steers work to
four forwarding engines, which are one partition placed four times. The engines
send their replicas to the replica arbiter, the second partition, which drives
the four lanes.

::

   hdr_*  --> link register --> skid buffer --> steering and configuration
                                                      |
                                        dispatch register (header bus)
                                                      |
                     +-------------+-------------+----+--------+
                     |             |             |             |
                 u_engine0     u_engine1     u_engine2     u_engine3
                 8 contexts, 7-stage loop, 12 SRAMs, replica queue
                     |             |             |             |
                  2 slots       2 slots       2 slots       2 slots
                     |             |             |             |
                     +-------------+------+------+-------------+
                                          |
                                      u_arbiter
                          slot buffers, lane grant, lane credits
                                          |
                          rep0_* .. rep3_* (4 lanes, 290 bits)

Units
-----

=================== =================== ============== ============ ======
Unit                Module              Instances      Cells        SRAMs
=================== =================== ============== ============ ======
Top logic           ``bier_replicator`` (top)          about 9,000  0
Forwarding engine   ``fwd_engine``      ``u_engine0``  about 23,000 12
                                        to             each         each
                                        ``u_engine3``
Replica arbiter     ``replica_arbiter`` ``u_arbiter``  about 22,000 0
Block                                                  about        48
                                                       123,000
=================== =================== ============== ============ ======

Cell counts are estimates until the first synthesis. All sizes are constants
of the package ``bier_pkg``, and no parameter is overridden at any instance.

=================== ======= ==================================================
Constant            Value   Meaning
=================== ======= ==================================================
``PICKS``           2       Picks per iteration (2 to 4 accepted, section Sizing)
``CONTEXTS``        8       Header contexts per engine
``BANKS``           4       Table banks per engine
``QUEUE_DEPTH``     8       Replica queue entries per engine
``SLOT_DEPTH``      4       Credits per slot, and arbiter buffer depth per slot
``LANE_CREDITS``    8       Credits per lane after reset
``SCAN_CHAINS``     4       Scan chains per level
``TOP_SCAN_CHAINS`` 24      Scan chains at the top ports
=================== ======= ==================================================

Memories, clock gates and the reset synchronizer are reached only through
wrapper modules. The SRAM wrappers are ``mask_ram`` (around
``fakeram_256x128``) and ``word_ram`` (around ``fakeram7_256x32``), each with
the macro instance ``u_macro``. A ``table_bank`` holds ``u_mask_lo`` (mask bits
127:0), ``u_mask_hi`` (mask bits 255:128) and ``u_word``, and the engine holds
``u_bank0`` to ``u_bank3``. Clock gates go through ``clock_gate`` and the reset
synchronizer through ``reset_synchronizer``.

Every partition port is driven by a flip-flop and captured by a flip-flop, apart
from clock, reset and scan, so a boundary path contains only wire and buffers.

=============== ===== ========= ==============================================
Engine port     Dir   Width     Function
=============== ===== ========= ==============================================
``in_valid``    in    1         One operation from the top this cycle
``in_cfg``      in    1         1 for a configuration operation, 0 for a header
``in_data``     in    288       Header beat, or configuration beat as prepared
                                by the top
``ctx_free``    out   1         Pulse, one context released or announced
``cfg_done``    out   1         Pulse, the configuration operation is
                                acknowledged
``rep_valid``   out   2         Bit ``s`` high when slot ``s`` carries a beat
``rep_data0``   out   290       Slot 0 beat (lane beat format)
``rep_data1``   out   290       Slot 1 beat
``rep_credit``  in    2         Bit ``s`` high returns one credit of slot ``s``
=============== ===== ========= ==============================================

The arbiter has the same replica ports for each engine, prefixed ``eng0_`` to
``eng3_`` (for example ``eng2_rep_data1``), and the ports ``lane0_valid``,
``lane0_data`` and ``lane0_credit`` to ``lane3_*``. The top connects each
``laneN_*`` port straight to the top port ``repN_*``. Both partitions also have
``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

Forwarding engine
-----------------

Contexts and issue
~~~~~~~~~~~~~~~~~~

An engine holds eight header contexts. A header is loaded into the lowest free
context, which then holds the residual BitString (initially the BitString),
the table set chosen by the top, the 8-bit SI and the handle. One context issues per cycle into a seven-stage
loop. A context is ready from the cycle after it is loaded or after its S6, and
S0 chooses among the ready contexts round robin.

========= =============================================================================
Stage     Work
========= =============================================================================
S0 issue  Choose a ready context and read its residual
S1 pick   Find the lowest set bit of each quarter of the residual and select the picks
S2 grant  Grant one pick per bank, drive the SRAM addresses, carry a granted flag per
          bank
S3 read   Read the SRAMs and register the four returns (mask, neighbor word, granted
          flag, pick)
S4 merge  Check the returns, choose a leader per neighbor and merge its masks
S5 clear  Form the replicas in pick order and the next residual
S6 retire Queue the replicas and write the residual back, or repeat the iteration
========= =============================================================================

There is no bypass from S6 to S0, so a context issues again seven cycles after
its previous issue at the earliest, and at most one iteration of a context is in
the loop. An assertion in the RTL checks that S6 of an issue comes exactly six
cycles after its S0, that a context never issues while it is in flight, and that
a released context never issues. A bypass would let picks recur every six
cycles and let a context whose residual has just become zero issue once more.

Iteration rule
~~~~~~~~~~~~~~

The residual ``R`` is split into four quarters, quarter ``q`` holding bits
``64q+63`` to ``64q``. The candidate of a non-empty quarter is its lowest set
bit. The picks are the candidates of the first ``PICKS`` non-empty quarters in
quarter order, so at ``PICKS`` = 4 each non-empty quarter gives one pick.

Pick ``p`` belongs to bank ``p[1:0]`` and reads SRAM row ``{set, p[7:2]}``.
In each bank a configuration access wins first, and then the pick of the lowest
quarter. A context whose pick lost its bank to a configuration access is
favored at its next S2. In that cycle no configuration access takes a bank, and
an access that meets it waits one cycle, so no context loses a bank to
configuration in two iterations in a row. A granted flag per bank travels with the return. A return whose pick was
not granted is ignored, whether the bank was idle or taken by a configuration
access, because an idle bank returns unknown data and a configuration return
belongs only to the readback register. A pick that is not granted stays in the
residual.

A return counts when its pick was granted, the entry is valid, its parity is
good and its mask holds bit ``p``. A granted return that fails is classified
once, in the order parity fault, invalid entry, mask without its own bit. Among
the counting returns, the first pick in quarter order for each neighbor is the
leader, and its merged mask ``M`` is the OR of the masks of all counting returns
with that neighbor.

For leaders ``1`` to ``k`` in pick order, replica ``i`` carries

``R AND M(i) AND NOT (M(1) OR ... OR M(i-1))``

and the next residual is ``R`` with all counting masks and the bits of all
granted picks cleared. A later leader therefore never carries a bit that an
earlier leader carries, which is the sequential rule of BIER even when the masks
of two neighbors overlap (for example during a table move). A failed return
takes part in no merge and clears only its own bit, so an unconfigured entry
(valid 0, neighbor 0) can never lead the merge for neighbor 0.

At S6 the iteration's non-zero replicas are queued in pick order if the replica
queue has room for all of them. The next residual is then written, the failed
lookups are counted, and the context is released with a ``ctx_free`` pulse when
the next residual is zero. If the queue has no room, nothing is written and the
old residual stays, so the iteration repeats with the same picks. A repeated
iteration counts nothing.

Room is not shared fairly by this rule alone. Under egress congestion a context
whose iteration needs more entries than the others' can find the queue short at
every S6, while other contexts take each entry as it frees. The first context
refused for room is therefore recorded. While a context is recorded, a readback
and the iteration of any other context enter the queue only if at least
``PICKS`` entries stay free after they enter, and otherwise the readback waits
and the iteration repeats. The recorded context's own iteration enters as soon
as its replicas fit, which is at its first S6 after ``PICKS`` entries have
drained, and the record is then cleared. Only one context is recorded at a time,
and reset clears the record.

An iteration that is not repeated clears at least one bit unless a
configuration access took the one bank of all its picks, and the next iteration
of that context is favored and loses no bank. A context that is not held back
for queue room therefore clears at least one bit in every two iterations,
whatever the rate and phase of the configuration operations, so each context
ends once its replicas can drain. A waiting access waits only while favored
contexts reach S2, and each of the eight contexts is favored at most once for
each access that took a bank from it, so an access waits at most eight cycles.

Replica queue and credit link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The replica queue holds ``QUEUE_DEPTH`` (8) beats of 290 bits. It takes up to
``PICKS`` replicas and one readback per cycle and sends up to two beats per
cycle, oldest first. No queue entries are reserved at issue. A waiting readback
takes its entry before S6 checks for room, under the same recorded-context rule
as an iteration (section Iteration rule).

The credit link to the arbiter has two independent slots. The engine keeps one
credit counter per slot, set to ``SLOT_DEPTH`` (4) at reset. Each cycle the
oldest beat leaves on a slot that has credit, slot 0 first, and the next oldest
leaves on the other slot if it has credit. A readback leaves only on slot 0 and
waits for its credit, and replicas behind it wait too, because the queue sends
in order. The arbiter keeps each slot's beats in order, so the readbacks of
one engine leave lane 0 in the order of its reads. ``rep_credit[s]`` high returns one
credit of slot ``s``. The arbiter buffer of each slot holds ``SLOT_DEPTH`` beats,
so it never overflows.

Configuration path
~~~~~~~~~~~~~~~~~~

An engine takes one configuration operation at a time, and the top never sends a
second before the first is acknowledged. A write or error-injection write takes
its bank ``address[1:0]`` in the cycle after its beat is captured, ahead of the
picks of the context at S2, unless that context is favored (section Iteration
rule). The access then waits one cycle, and the capture register holds the beat
until the access is made. The write row
``{address[9:8], address[7:2]}`` of all three macros of that bank in one cycle.
The word written is ``{14'b0, parity, valid, neighbor}``, with the parity that
the top placed in bits 287:279 of the beat. ``cfg_done`` is pulsed after the
write.

A read takes its bank in the same way, and its return goes only to the
readback register, where bits 31:18 of the word are replaced by the tag. A
status read builds the status readback from its counters and the top's fields
in ``in_data[35:0]``. Either readback then enters the replica queue, and
``cfg_done`` is pulsed only once it is there. A read can therefore wait for
queue room while the lanes are stalled, but its readback is never lost.

Table and memories
~~~~~~~~~~~~~~~~~~

The table of an engine holds 1,024 entries, four sets of 256 bit positions,
spread over four banks by ``bit position[1:0]``.

============== ======================= ============ ==========================
Macro          Model                   Rows x bits  Content
============== ======================= ============ ==========================
``u_mask_lo``  ``fakeram_256x128``     256 x 128    Mask bits 127:0
``u_mask_hi``  ``fakeram_256x128``     256 x 128    Mask bits 255:128
``u_word``     ``fakeram7_256x32``     256 x 32     Neighbor word
============== ======================= ============ ==========================

====== ====================================================
Bits   Neighbor word field
====== ====================================================
7:0    Neighbor index
8      Valid
17:9   Parity 8:0 (rule in the Interface, section Parity)
31:18  Zero when stored
====== ====================================================

A write stores all three macros of a bank in one cycle, so a lookup sees either
the whole old entry or the whole new one. Each engine holds twelve macros, and
the block 48. The macro model returns unknown data when ``ce_in`` is low, which
is why no result of an idle bank is used.

Initialization
~~~~~~~~~~~~~~

The SRAMs hold random data at power-up. When reset ends, each engine writes
all rows of its twelve macros with zero (entry invalid, mask zero) in 256
cycles, all four banks at once. It then pulses ``ctx_free`` in eight
consecutive cycles to announce its eight contexts. No header or configuration
operation reaches an engine before then, because the top holds ``hdr_ready``
low.

Throughput
----------

The required rate is one header every two cycles on headers of 16 set bits
across 6 neighbors. At ``PICKS`` = 2 such a header needs 4.05 iterations on
average in the reference model, more or fewer depending on bank conflicts and
same-neighbor picks. The workload run measures the rate itself.

========================================= ========================================
Quantity                                  Derivation
========================================= ========================================
Headers per engine                        0.5 / 4 = one header every 8 cycles
Time in an engine                         4.05 x 7 = about 28 cycles
Issue slots used                          4.05 / 8 = 0.51 of one per cycle
Busy contexts                             28 / 8 = about 3.5 of 8
Replicas per cycle                        0.5 x 6 = 3 over 4 lanes, 0.75 per lane
Replicas per engine                       6 / 8 = 0.75 per cycle over two slots
========================================= ========================================

At saturation the slowest of four resources sets the rate. The link and the top
take one beat per cycle, which is 1.0 cycle per header. The lanes carry four
beats per cycle, which is 1.5 cycles per header at six replicas. The issue slots
give four iterations per cycle, which is 1.01 cycles per header, and the 32
contexts, each held for 28 cycles, give 0.89. The lanes therefore set the limit
at 1.5 cycles per header, 25% inside the requirement, and the workload run
measures 1.50.

The replica queue must never hold back issue. Reserving ``PICKS`` queue entries
at S0 would allow only 8 / ``PICKS`` iterations per engine in the loop. At the
planned ``PICKS`` = 4 that is 2/7 = 0.29 iterations per cycle against the 0.41
needed, about 2.9 cycles per header, and at ``PICKS`` = 2 it is 4/7 = 0.57
against 0.51, with no room for bursts. Without a reservation the queue fills at 0.75 beats per cycle on average
and drains at up to two, and an iteration repeats only while the arbiter or the
lanes hold back credit.

With ``LANE_CREDITS`` = 8 and 0.75 beats per cycle on each lane, the loop from a
lane beat to its returned credit may take up to 8 / 0.75 = 10.7 cycles before it
lowers the rate. The same bound applies to each engine, which has 8 slot
credits against 0.75 beats per cycle.

The figure that decides is ``cycles_per_header`` from the workload run, which
must be 2.0 or less.

Top logic
---------

The link register captures ``hdr_cfg`` and ``hdr_data`` when a beat is
transferred. Because ``hdr_ready`` comes from a flip-flop, it can fall only one
cycle after the top decides to stop the link, so a two-entry skid buffer holds
the beats that arrive in the meantime. ``hdr_ready`` is high for the next cycle
only while the skid buffer, counting the beat just transferred, will hold fewer
than two beats, and only once all engines have pulsed ``ctx_free`` at least once.

Beats are handled in order from the head of the skid buffer, or straight from
the link register when the skid buffer is empty, one per cycle at most. The top
keeps the tags of the four table sets (Interface, section Table sets). A header
takes the lowest set whose valid tag equals its sub-domain and SI. It is dropped
and counted if no set matches, or else if its BitString is zero. Otherwise it is
steered to an engine whose free-context count is nonzero, round
robin starting after the engine chosen last, and that count is decremented. If
no engine has a free context the header waits.

A tag write updates the tag of its set and is complete at once. A write or
error-injection write is sent to all four engines, and a read to the engine
named in bits 278:277. A header is sent with its set number in
``in_data[265:264]``, in place of the sub-domain, which the engine does not need. For a plain write the top computes the parity and
places it in bits 287:279. For a status read it places the free-context count of
that engine and both drop counters in ``in_data[35:0]``, and the four tags in
``in_data[103:36]``. The next beat waits
until all engines that received the operation have pulsed ``cfg_done``.

The free-context counts start at zero after reset, and each ``ctx_free`` pulse
adds one. A dropped header never takes a context, so all releases come from
S6, at most one per cycle, and a one-bit pulse cannot lose a release.
One dispatch register set drives the header bus to all engines, with
``in_data`` shared and ``in_valid`` and ``in_cfg`` per engine.

Replica arbiter
---------------

The arbiter captures each engine slot in a register and keeps a
``SLOT_DEPTH`` (4) buffer per engine and slot. Each buffer offers its head, so
each engine can offer two beats per cycle. Up to four beats per cycle are placed
on the lanes that hold credit. Replicas are granted round robin over the eight
buffers, in the order engine 0 slot 0, engine 0 slot 1, engine 1 slot 0 and so
on, starting after the buffer granted last. A replica at the head of a buffer is
therefore granted before eight replica grants to other buffers have been made.
A rotation over engines alone would let an engine's slot 0, which the engine
refills whenever it has credit, hold back its slot 1 for as long as traffic
lasts. A readback may leave only on lane 0 and takes lane 0 ahead
of replicas. While a readback waits at the head of any buffer, replicas use
lanes 1 to 3 only, so the readback leaves with the next lane 0 credit. Waiting
readbacks of several engines take lane 0 in turn, starting after the engine
whose readback left last. Within an engine the slot 0 head goes first. An engine
sends readbacks on slot 0 alone, so they leave in the order of its reads. A rule that only let a readback win lane 0 when
offered in the same cycle could leave it waiting forever, because round robin
gives lane 0 to another engine each time it frees.

When a beat leaves the buffer of engine ``e`` slot ``s``,
``eng{e}_rep_credit[s]`` pulses from a flip-flop.

Each lane keeps a credit counter, set to ``LANE_CREDITS`` (8) at reset. A beat
costs one credit, and ``laneN_credit`` returns one after it is captured in a
flip-flop. ``laneN_valid`` and ``laneN_data`` come from the lane registers,
which drive the top ports directly.

Clocks and reset
----------------

The block has one clock domain. In functional mode ``clk`` carries ``core_clk``
(1.30 ns, then 1.25 ns after the ECO), and in shift mode it carries ``scan_clk``
(10 ns) with ``scan_en`` high. The two are never active together.

``rst_n`` passes a two-flop synchronizer in the top logic. Its output goes to
the top logic and to the ``rst_n`` of each partition, and each level registers it
once more and uses that register as its synchronous reset. All levels therefore
leave reset in the same cycle, as given in the Interface, section Reset. Resets
are synchronous because the ASAP7 scan flip-flops have no asynchronous reset.
Valid bits, counters, pointers and state registers are reset, and data
registers are not. Neither synchronizer stage is placed in a scan chain.

Scan and clock gating
---------------------

All flip-flops are scan flip-flops. Each level has ``SCAN_CHAINS`` (4) chains
of its own, stitched by location after placement, and the top ports carry all
24 (map in the Interface, section Scan). Once the clock tree is built, each
chain keeps its flip-flops but takes them leaf by leaf, in the order in which
the first stitch reached each leaf, and within a leaf from the latest-clocked
flip-flop to the earliest. A link inside a leaf then launches no earlier than
it captures and needs no hold cell, and only the links between leaves are
padded. In the RTL each level ties its own
``scan_out`` to zero and leaves ``scan_in`` unread, and the top wires the
partition scan ports through to its ports.

Clock gates are ``ICGx2`` cells inside ``clock_gate``, with their test enable on
``scan_en`` so that all registers shift. A register behind a gate that also
has a synchronous reset is enabled by its enable or the reset, to avoid missing
a reset while the gate is closed. ``scan_en`` must get a buffer tree of its own.

Modes and constraints
---------------------

======== ============ ======== =========== ======================== ==============
Mode     Clock        Period   ``scan_en`` Setup uncertainty        Hold
                                                                    uncertainty
======== ============ ======== =========== ======================== ==============
func     ``core_clk`` 1.30 ns  0           39 ps (3%)               10 ps
func     ``core_clk`` 1.25 ns  0           37.5 ps (3%)             10 ps
shift    ``scan_clk`` 10 ns    1           300 ps                   10 ps
======== ============ ======== =========== ======================== ==============

Setup is checked at SS and hold at SS and FF, each with 5%
derate early and late and with extracted parasitics. The SRAMs have a typical
view only, and are given a 10% derate at sign-off. Their clock-to-output time is
about 240 ps derated, and their setup and hold times about 50 ps, so all SRAM
path figures are estimates. Constraints are kept per mode and level, with times
in ps and capacitances in fF.

Timing budgets
--------------

Top ports
~~~~~~~~~

Top port budgets are counted from the mean clock arrival at the block's sinks,
so they do not depend on the block's own insertion delay. What is left inside
the block is the period less the budget and the setup uncertainty, before the
register's own setup or clock-to-output time.

================================================= ====== ======= ====== ======= ======
Interface                                         Budget 1.30 ns Inside 1.25 ns Inside
================================================= ====== ======= ====== ======= ======
``hdr_valid``, ``hdr_cfg``, ``hdr_data`` inputs   45%    585 ps  676 ps 563 ps  650 ps
``rep*_credit`` inputs                            40%    520 ps  741 ps 500 ps  713 ps
``rep*_valid``, ``rep*_data`` outputs             50%    650 ps  611 ps 625 ps  588 ps
``hdr_ready`` output                              50%    650 ps  611 ps 625 ps  588 ps
================================================= ====== ======= ====== ======= ======

``hdr_ready`` takes the share of the lane outputs, because it too comes straight
from a flip-flop beside its pin.

The scan ports have 30% of the period in both modes, except ``scan_out`` in
functional mode. The tester reads it only in shift mode, and in functional mode
the chains of ``u_engine0`` and ``u_engine2`` would need the engine's own 70% and
then the whole width of the top, so it keeps a token output delay of 1% there and
is timed only to stay constrained.

Each of these paths starts or ends at a register beside its pin
(``hdr_ready``, the link register, the lane registers and the credit capture
flip-flops). A register whose clock arrives away from the mean gains or loses up
to 28 ps of these figures, half the width of the clock window.

Partition ports
~~~~~~~~~~~~~~~

Every partition port has a 30% budget, as input delay and as output delay (390
ps at 1.30 ns, 375 ps at 1.25 ns). A boundary path runs from a register in one
partition through its port, the top wiring and the other partition's port to a
register, and is closed when all of it fits within 30% of the period. Both
partitions' assumptions then hold, and each partition keeps 70% of the period
less uncertainty for its own part, which a registered port needs only for a
clock-to-output or setup time and a few buffers. The longest boundary routes
run along the band, from the replica ports of ``u_engine0`` to the west edge of
the arbiter and from the dispatch register to the header ports of
``u_engine1``. They are estimated at up to half the width of the top (about
250 um), and are buffered to fit.
The flat timing run across the hierarchy checks these paths as a whole.

Internal paths
~~~~~~~~~~~~~~

The expected long paths are in the engine loop: the S2 address path (grant
logic and up to 120 um of wire to the farthest bank) and the S5 fan-out of the
merge selects to the 1,024 mask bits of the four returns. The loop cannot be
pipelined further, because a context's picks must recur within seven cycles,
bank read included.

Hold
~~~~

Hold is closed at FF with the 10 ps hold uncertainty and a repair margin of
4 ps. Timing a partition inside the top cost its hold nothing on the base of
commit 579f5b2: flat hold and each partition's own sign-off hold read +13.0
ps alike. The routed repair's own estimate came out 2 ps above sign-off's
extraction there (15 ps aimed, 13.0 ps signed off), and the margin is twice
that difference.

A partition's data input (``in_valid``, ``in_cfg``, ``in_data`` and
``rep_credit`` of the engine, the ``eng*_rep_valid`` and ``eng*_rep_data*``
inputs of the arbiter) is driven by a register of the top or of another
partition through the inverter or buffer at that side's port, so it cannot
change right at the clock edge. Its minimum input delay, from the mean clock
arrival of the capturing partition at FF, is derived from that driver:

.. list-table::
   :header-rows: 1

   * - Term
     - FF
   * - Clock to ``QN`` of the fastest scan flip-flop (``SDFHx1``, LVT, lightest load)
     - +26.8 ps
   * - Fastest port inverter (``INVx2``, LVT)
     - +3.8 ps
   * - Lead of the driving register's clock over the capturing partition's
       mean arrival (measured flat on the routed base)
     - -11.3 ps
   * - Minimum input delay
     - 19 ps

The reset, ``scan_en``, ``scan_in`` and the arbiter's ``lane*_credit`` inputs,
which come from the top's pins through a buffer alone, keep a minimum input
delay of 0. Flat hold at FF in both modes holds the derivation: the earliest
data input measured there arrived 50.1 ps after the mean at the arbiter and
65.9 ps at the engines.

Clock tree
----------

Insertion delay is at most 600 ps and skew at most 100 ps over every flip-flop
and SRAM clock pin, measured flat from the top ``clk`` pin at SS. The tree is
built to a window of 430 to 485 ps for all sinks, which keeps 115 ps of
insertion and 45 ps of skew in reserve.

=================================== ============== ===========================
Segment                             Latency at SS  Spread
=================================== ============== ===========================
Top pin to each partition clock pin 180 to 195 ps  15 ps between partitions
Partition clock pin to its sinks    250 to 290 ps  40 ps within a partition
Top pin to top-logic flip-flops     430 to 485 ps  balanced to the partitions
=================================== ============== ===========================

The sinks of a partition include its SRAM clock pins.

The two segments add up to the window (180 + 250 = 430 and 195 + 290 = 485 ps),
so a tree that meets each segment cannot exceed 55 ps of skew. SRAM clock pins
may be placed early, within their partition's 40 ps, to ease their 50 ps input
hold. The clock enters at the middle of the south edge, between ``u_engine2`` and
``u_engine3``, climbs the channel to a trunk in the middle band, and runs on M5
and M6 with large buffers. Neither window may widen in the ECO rounds, because
the header parser and the egress queue are balanced to the same insertion
figure.

Floorplan
---------

Top
~~~

The top outline is 579.528 by 294.300 um (1.97 to 1), long along the replica
path. The engines stand in two rows, and a middle band runs between the rows
from the west edge to the east edge.

::

   +---------------------------+  +---------------------------+
   |       u_engine0 (N)       |  |       u_engine1 (N)       |
   +---------------------------+  +-----+---------------------+
   | top logic: link, skid, steering, header bus | u_arbiter  |=> lanes
   +---------------------------+  +-----+---------------------+
   |       u_engine2 (MX)      |  |       u_engine3 (MX)      |
   +---------------------------+  +---------------------------+
                           clk (south, middle)

The outline follows from the partitions, which the first synthesis sized at
their starting utilization:

=============================== ========================= =========================
Item                            Derivation                Size
=============================== ========================= =========================
Engine                          core at 53%, one macro    280.80 x 91.80 um
                                row
Arbiter                         core at 52%, west edge    124.69 x 100.98 um
                                at the engines' replica
                                pins
Width                           two engines, one channel, 2 x 280.80 + 10.85 + 4.32
                                the east port strip and   + 2.76 = 579.53 um
                                the core margin
Height                          two engine rows and the   2 x 91.80 + 110.70
                                band                      = 294.30 um
Channels                        engine to engine, arbiter 10.85, 3.67 and 3.89 um
                                to the engine rows
=============================== ========================= =========================

An outline of 505 by 255 um was first estimated for engines of about 245 um.
The engines came out about a fifth larger than estimated (section Sizing), so
at 53% each is 280.80 um wide, and two of them with their channel set the width. The band is
then made tall enough for the arbiter at 52% with its north and south edges
under the engines' replica pins, which brings the outline to about 2 to 1.

Channels between partitions are at most 12 um. The arbiter's channels to the
engine rows hold six rows of cells, so that buffers on the replica wires stand
beside their pins. A strip of 4.32 um along the east edge holds the lane port
buffers. The pin edges are given in the Interface, section Ports: the header,
configuration, reset and scan input pins lie on the west edge within the band,
the lanes lie on the east edge level with the arbiter's lane pins, lane 0
northmost with each credit beside its data, and ``clk`` is at the middle of the
south edge on M5. The outline is fixed at RTL freeze.

The band carries about 1,500 east-going wires west of the arbiter: the replica
ports of ``u_engine0`` and ``u_engine2`` (2 x 584) and the header bus (288 data
bits and the per-engine controls). On M2, M4 and M6 at half their tracks
(pitches 36, 48 and 64 nm, so 32 usable tracks per um) that takes about 47 um
of the band's 110.70 um. The partitions block M1 to M6 over their whole area,
so every top wire that crosses a partition runs on M7.

The arbiter sits at the east end of the band, under ``u_engine1`` and over
``u_engine3``, and the lanes leave its east edge. ``u_engine1`` and
``u_engine3`` reach it through its north and south edges, and ``u_engine0`` and
``u_engine2`` through its west edge along the band. Its north and south pins
stand at the x of the engine pins that they meet, read from the engine's
abstract, because the narrow channels leave no room for the wires to turn. A
first top with the arbiter's pins in two blocks 25 to 120 um east of the engine
pins sent about 900 replica wires back along the channels to its west edge and
overflowed global routing. The arbiter's west pins are ordered by the x of the
engine pins, so the band's wires do not cross.

Engine
~~~~~~

An engine is 280.80 by 91.80 um, with one row of macros about 84 um high. The
macro pins are on one vertical edge, so the macros stand in facing pairs
(orientations N and FN, never rotated) with a logic stripe between the two
macros of each pair. The low-half mask macros of the four banks stand in the
west half and the high-half mask macros in the east half, so the clear and merge
logic of bit ``i`` sits beside the macros that return bit ``i``. The neighbor
word macros (42 um high, two to a column) and the control (issue, encoder,
grant, compare) are in the middle. The macros take 8 x 16.72 + 2 x 8.36 =
150.5 um of the width, which leaves about 130 um for the stripes. The two word
macros of a column stand 0.192 um apart, and macros standing back to back at
least 72 nm apart, because their M4 supply pins end 48 nm from their edge and
M4 needs 72 nm of spacing to the neighbor's obstruction.

All engine ports are on the edge that faces the band, with the replica ports
at the east end and the header ports at the west end. The southern engines are
mirrored about X, so their ports face the band too. The macros block M1 to M4
only, and M5 and M6 cross them.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area after scan insertion over the core area
less the macros and their halos, measured at the floorplan. It starts at 53% in
the engine and 52% in the arbiter. The partition outlines follow from the first
synthesis at these figures, and the top outline follows from the partitions and
the band.

Power grid
----------

The partitions use M1 and M2 rails and M5 and M6 straps, and reach the SRAMs'
M4 supply pins from M5. Their supply pins are on M6. The top has an M8 and M9
mesh over everything, with M7 straps down to the partition pins and the top
logic. M8 and M9 need their resistance and capacitance set for extraction, and
the M6 to M7 and M8 to M9 vias need a cut pitch. The feed points for analysis
are the chip's bumps, modeled as 16 um pads on M9 with each rail's bumps on a
50 um pitch. The VDD bumps start half a pitch from the die's lower left corner
and the VSS bumps a whole pitch from it, so the two rails are interleaved. A pad
feeds its rail's grid at each crossing of that rail's M9 and M8 straps under it.

Static IR drop is at most 2.5% per rail in all. The drops of the two levels add,
so the limit is shared as 1.8% for the top grid and 0.7% inside a partition.
For analysis each ``fakeram_256x128`` takes 2.0 mW and each ``fakeram7_256x32``
0.7 mW at full read rate, 8 x 2.0 + 4 x 0.7 = 18.8 mW per engine. The standard
cells take the activity of the workload run.

Layers
------

========================= ==================================================
Level                     Layers
========================= ==================================================
Partitions                M1 to M6 for signals and power
Top                       M1 to M7 for signals, M7 straps
Top power                 M8 and M9
========================= ==================================================

Cell mix
--------

SLVT cells may be at most 35% of the cells at each level, and LVT is
unrestricted. Hold repair may use the library's hold delay cells (``HB1xp67``
to ``HB4xp67``), which no other step may use. The base is closed with SLVT up to about 25%, which leaves 10
points for the ECO rounds. One round can raise the share by 4 points at most,
so the reserve covers two full rounds of SLVT swaps and part of a third.

ECO rounds
----------

The 1.25 ns revision is reached by ECO rounds on the routed base. The RTL,
netlist function, outlines, pins, macro placement, power grid and clock-tree
structure are frozen. A round may resize, swap Vt, buffer and move standard
cells, touching at most 4% of the instances of any partition (about 920 in an
engine). Each round is proved equivalent to the frozen netlist and signed off
again at 1.25 ns with the same limits. The result must show zero or positive
setup and hold slack in every mode and corner, with the SLVT share, insertion
delay and skew within their limits.

Going from 1.30 to 1.25 ns removes 50 ps of period, and the setup uncertainty
falls from 39 to 37.5 ps, so each path loses 48.5 ps of slack. One SLVT swap
gains only 7 to 18 ps at SS, so a round of 920 changes cannot mend thousands of
endpoints that are each 48.5 ps short. The base is therefore repaired with about
50 ps of setup margin over 1.30 ns and SLVT up to about 25%, and is signed off at
1.30 ns. At base sign-off the endpoints that fail at 1.25 ns are counted in each
partition, and that count must be small enough for the planned rounds.

A round (``eco/round.tcl``) works on a copy of a level's routed base, the
partitions first and then the top on the partitions' revision views. It reads
the parasitics of the base's sign-off run for the slow and the fast corner,
times both modes at 1.25 ns with every port budget at its share of the new
period, and repairs only what fails, with sizing, Vt swaps and buffers. The
cells that it does not change are locked where they stand. It then reroutes
incrementally, fills, extracts and writes the stream. A level that meets 1.25
ns in every mode and corner is left as it is, and its revision is its base byte
for byte. The share of changed cells is counted against the base's placed
cells from sign-off's frozen check, and the macros and supply wiring are
compared with the base's DEF.

Sizing
------

``PICKS`` moves the design's size the most. Four are planned, and two to four
are accepted. Fewer picks shorten the encoder, the grant and the merge, and
raise the iterations per header. An engine receives one header every 8 cycles
and keeps it 7 cycles per iteration, so its eight contexts suffice up to
8 x 8 / 7 = 9.1 iterations per header, and its one issue per cycle up to 8.
``PICKS`` is chosen at the first synthesis from the loop's timing and cell
count. The first synthesis counted 27,287 cells per engine at ``PICKS`` = 2,
31,946 at 3 and 34,423 at 4, so ``PICKS`` is 2, the count nearest the estimate.
The reference model gives 4.05 iterations for the workload header at two picks,
within the 8 that one issue per cycle allows.

The synthesized counts of the current RTL are below. The engine and the arbiter
are about a fifth above their estimates, and the top logic is well below its
estimate, because its steering, parity and skid buffer need little logic. No
logic was added or removed to approach an estimate.

=================== =========== =========== ====================================
Level               Estimate    Synthesized Routed (without fill and taps)
=================== =========== =========== ====================================
``fwd_engine``      23,000      28,105      39,872 (7,737 hold buffers)
``replica_arbiter`` 22,000      26,762      about 45,000 (18,198 hold buffers)
Top logic           9,000       3,427       see the run records
=================== =========== =========== ====================================

Most of the growth from synthesis to routing is hold buffers. Every partition
input has a minimum input delay of zero against the mean clock arrival, and
every scan input of a flip-flop is driven by the previous flip-flop of its
chain, so hold is repaired on both with buffers.
