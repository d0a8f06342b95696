Interface
=========

The block ``bier_replicator`` takes BIER headers and configuration operations as
288-bit beats on one valid/ready link, and sends replicas and readbacks as
290-bit beats on four credit-based lanes. All ports except ``rst_n`` are
synchronous to ``clk`` and are sampled on its rising edge.
Bit position ``p`` of a BitString is bit ``p`` of the beat (0 to 255).

Ports
-----

=================================== ===== ====== ===== ==============================================
Port                                Dir   Width  Edge  Function
=================================== ===== ====== ===== ==============================================
``clk``                             in    1      south Core clock, or scan clock in shift mode
``rst_n``                           in    1      west  Block reset, active low, asynchronous
``hdr_valid``                       in    1      west  Beat valid
``hdr_ready``                       out   1      west  Beat taken when both are high (flip-flop output)
``hdr_cfg``                         in    1      west  1 for a configuration beat, 0 for a header
``hdr_data``                        in    288    west  Header or configuration beat
``rep0_valid`` to ``rep3_valid``    out   1      east  Lane beat valid (flip-flop output)
``rep0_data`` to ``rep3_data``      out   290    east  Lane beat (flip-flop output)
``rep0_credit`` to ``rep3_credit``  in    1      east  One lane credit returned per cycle high
``scan_en``                         in    1      west  Scan enable, low in functional operation
``scan_in``                         in    24     west  Scan chain inputs
``scan_out``                        out   24     east  Scan chain outputs
=================================== ===== ====== ===== ==============================================

The east pins stand in lane order with lane 0 northmost, and each lane's credit
pin is placed beside its data pins.

Header link
-----------

A beat is transferred at each rising edge at which ``hdr_valid`` and
``hdr_ready`` are both high. ``hdr_ready`` comes straight from a flip-flop and
does not depend on ``hdr_valid`` in the same cycle. While ``hdr_ready`` is low no
beat is taken, and ``hdr_valid`` and ``hdr_data`` may change freely.

Header beat
~~~~~~~~~~~

========= ===========================================
Bits      Field
========= ===========================================
255:0     BitString
263:256   Set identifier (SI)
271:264   Sub-domain
287:272   Packet handle
========= ===========================================

A header is looked up in the lowest table set whose tag is valid and equals its
sub-domain and SI (section Table sets). A header that matches no set is dropped
and counted. Otherwise a header whose BitString is zero is dropped and counted. A dropped header takes no context and
makes no replica. Any other header is steered to an engine whose count of free
contexts is nonzero, round robin starting after the engine chosen last (engine
3 after reset, so the first header goes to engine 0). A header
waits at the head of the link while no engine has a free context.

Configuration beat
~~~~~~~~~~~~~~~~~~

========= ================ =============================================
Bits      Field            Used by
========= ================ =============================================
255:0     Mask             write, error-injection write
263:256   Neighbor index   write, error-injection write
264       Valid            write, error-injection write
266:265   Operation        all
276:267   Entry address    all (a status read copies it into the tag)
278:277   Engine number    read entry, read status
287:279   Parity           error-injection write
========= ================ =============================================

The entry address is ``{set[1:0], bit position[7:0]}``, so each engine holds
1,024 entries in four sets of 256. Fields that an operation does not use are
ignored. In a write entry (operation 0), bit 277 selects a tag write
(section Table sets), and bit 278 is reserved, written as 0 and ignored.

==== ===================== =============== ================================================== ==================
Op   Operation             Sent to         Effect                                             Lane 0 beat
==== ===================== =============== ================================================== ==================
0    Write entry           all engines     Stores mask, neighbor, valid and the parity        none
                                           computed by the block
0    Tag write (bit 277)   no engine       Stores the tag of set 276:275                      none
1    Read entry            engine 278:277  None                                               table readback
2    Read status           engine 278:277  None                                               status readback
3    Error-injection write all engines     Stores mask, neighbor, valid, and bits 287:279     none
                                           as the parity, unchecked
==== ===================== =============== ================================================== ==================

An operation is complete when all engines that received it have acknowledged
it. A write is acknowledged once its entry is stored. A read is acknowledged once
its readback has entered the engine's replica queue, which can take any time
while the lanes are stalled. No beat behind an operation is handled before the
operation is complete.

Table sets
~~~~~~~~~~

Each engine's table holds four sets of 256 entries. BIER selects a forwarding
table by sub-domain and SI together, so the top logic keeps a tag for each set
and chooses the set of a header when it steers the header.

======== ========================= ================================
Set      Tag after reset           Tag write field
======== ========================= ================================
0        valid, sub-domain 0, SI 0 SI from beat bits 7:0
1        valid, sub-domain 0, SI 1 Sub-domain from beat bits 15:8
2        valid, sub-domain 0, SI 2 Valid from beat bit 264
3        valid, sub-domain 0, SI 3 Set number from beat bits 276:275
======== ========================= ================================

A header uses the lowest set whose tag is valid and whose sub-domain and SI
equal the header's. With the tags left as after reset, a header of sub-domain 0
uses the set given by its SI, and any other header is dropped. A tag write
reaches no engine, stores no entry and is complete in the cycle in which it is
handled. Two valid tags may be equal, in which case the higher set is never
used.

Parity
~~~~~~

Parity is even. For ``k`` from 0 to 7, ``parity[k]`` is the XOR of
``mask[32k+31:32k]``, and ``parity[8]`` is the XOR of ``{valid, neighbor[7:0]}``.
A stored entry's parity is good when recomputing these nine bits from the stored
mask, valid and neighbor gives the stored parity.

Lookup and replicas
-------------------

An engine processes a header in iterations. Each iteration picks up to four set
bits of the residual BitString and looks up the entry ``{set, p}`` of every
pick ``p`` that wins its table bank. A pick that loses its bank stays in the
residual for a later iteration and has no other effect. A granted lookup has
exactly one of the outcomes below, tested in this order.

============================ ======================================= ======================
Condition                    Outcome                                 Counter (status bits)
============================ ======================================= ======================
Parity is not good           Bit ``p`` cleared, no replica           63:48
Entry is not valid           Bit ``p`` cleared, no replica           79:64
Mask does not hold bit ``p`` Bit ``p`` cleared, no replica           95:80
Otherwise                    The lookup counts                       none
============================ ======================================= ======================

Counting lookups of one iteration with the same neighbor merge into one replica.
Replicas of an iteration are formed in pick order, and each replica excludes the
bits of the masks of the neighbors formed before it, which is the sequential rule
of BIER. All counting masks are then cleared from the residual. A replica whose
BitString is zero is not sent. The header is complete when its residual is zero.
The exact picks, grants and merge are given in the Specification, section
Iteration rule.

The replicas of a header depend only on its BitString, its set and the table,
unless a configuration operation reaches its engine while the header is in
flight. For any header the following hold:

- each replica carries the header's handle and SI, and the neighbor index of a
  counting entry whose bit was set in the header's BitString,
- each replica's BitString is a nonzero subset of the header's BitString,
- the BitStrings of the replicas of one header are pairwise disjoint.

Where the table is consistent, the outcome is fully defined. A table is
consistent when every valid entry with good parity that names neighbor ``n``
holds one mask ``F(n)``, and ``F(n)`` holds bit ``p`` exactly when entry ``p`` is
such an entry. A header with BitString ``B`` then gives exactly one
replica with BitString ``B AND F(n)`` for each neighbor ``n`` where that is
nonzero, and one failed lookup for each set bit of ``B`` that lies in no
``F(n)``.

Replica lanes
-------------

A lane carries one beat in each cycle in which its ``repN_valid`` is high. The
block sends a beat on a lane only while it holds a credit for that lane, and
every beat costs one credit. Each cycle in which ``repN_credit`` is high returns
one credit. The count of each lane is ``LANE_CREDITS`` (8) after reset, so the
receiver must have room for eight beats per lane, and it must never return more
credits than the beats it has taken since its own reset.

Lane beat
~~~~~~~~~

The kind field (bits 289:288) is 0 for a replica, 1 for a table readback and 2
for a status readback. Kind 3 is never sent. Readbacks leave only on lane 0.

========= =============================================
Bits      Replica field
========= =============================================
255:0     BitString
263:256   Neighbor index
279:264   Packet handle
287:280   SI of the header
289:288   Kind (0)
========= =============================================

A readback carries a 32-bit word in bits 287:256. In a table readback the word
is the stored neighbor word with its bits 31:18 replaced by a tag. In a status
readback it holds the tag and zeros.

========= ========== ============================ ============================
Bits      Word bits  Table readback               Status readback
========= ========== ============================ ============================
255:0     none       Stored mask                  Status (below)
263:256   7:0        Stored neighbor index        zero
264       8          Stored valid                 zero
273:265   17:9       Stored parity 8:0            zero
275:274   19:18      zero                         zero
285:276   29:20      Entry address of the read    Entry address of the read
                     beat (tag)                   beat (tag)
287:286   31:30      Engine number (tag)          Engine number (tag)
289:288   none       Kind (1)                     Kind (2)
========= ========== ============================ ============================

Status readback
~~~~~~~~~~~~~~~

Counters are 16 bits wide, wrap, and are cleared only by reset. The first three
fields and the tags are kept by the top logic and are the same in each engine's readback,
except the free-context count, which is that of the engine read.

========= ===============================================================
Bits      Content
========= ===============================================================
15:0      Headers dropped with no matching table set
31:16     Headers dropped with a zero BitString
35:32     Free contexts of this engine as counted by the top (0 to 8)
47:36     zero
63:48     Lookups failed on parity
79:64     Lookups failed on an invalid entry
95:80     Lookups failed on a mask without its own bit
111:96    Headers completed
127:112   Replicas queued (readbacks are not counted)
135:128   Busy contexts, bit 128 + k for context k. A header takes the free context of lowest k.
152:136   Tag of set 0 as {valid, sub-domain[7:0], SI[7:0]}
169:153   Tag of set 1
186:170   Tag of set 2
203:187   Tag of set 3
255:204   zero
========= ===============================================================

A failed lookup is counted once, when its iteration is retired. An iteration
that is repeated because the replica queue was full counts nothing. The fields
are sampled when the read is handled, so headers still in flight may or
may not be counted. A readback that shows eight free contexts counts every
earlier header of its engine exactly.

Ordering
--------

Link beats are handled strictly in arrival order, one per cycle at most. A
header behind a configuration operation waits until the operation is complete,
and a configuration operation behind a header waits until that header has been
steered to an engine. Replicas of one header may leave in any order and on any
lanes, and replicas of different headers may pass each other. Where requests
meet on one resource, the outcome is as follows.

================================= ==============================================================
Case                              Outcome
================================= ==============================================================
Write and lookup of one entry     Every lookup of a header that arrives after the write's beat
                                  sees the written entry. A header already in flight sees the
                                  old or the new entry, lookup by lookup, and always a whole
                                  entry, because mask, neighbor, valid and parity are stored in
                                  one cycle.
Configuration access and a pick   A write or table read takes bank address[1:0] for one cycle. A
                                  status read takes no bank. In the same bank the configuration
                                  access wins, and the pick stays in the residual and is looked
                                  up in a later iteration. A context that lost a bank in this way
                                  wins at its next iteration: an access that meets that
                                  iteration's grant waits one cycle. No context therefore loses a
                                  bank to configuration in two iterations in a row, whatever the
                                  rate and phase of the operations. A configuration return never
                                  enters a lookup.
Read after a write                Returns the written entry, in any engine.
Write after a read                The read returns the old entry.
Readback and replica on lane 0    While a readback waits at the head of an arbiter buffer, no
                                  replica takes lane 0, so the readback leaves with the next
                                  lane 0 credit that no other waiting readback takes. Readbacks
                                  of several engines take lane 0 in turn. A readback leaves its
                                  engine behind that engine's older replicas.
Reads to one engine               The readbacks leave lane 0 in the order of the reads.
Reads to two different engines    The readbacks may leave lane 0 in either order. The tag tells
                                  them apart.
Beat in the last ready cycle      Accepted like any other. A two-entry skid buffer holds it, so
                                  no beat transferred while ``hdr_ready`` is high is lost.
Header and configuration beats    Handled in strict link order. There is one link, so they never
                                  arrive together.
Tag write and a header            A header behind the tag write on the link uses the new tag,
                                  and a header ahead of it uses the old one for its whole
                                  lookup, because the set is chosen when the header is steered.
Replicas of many contexts         While the lanes keep returning credits, every accepted header
contending for queue room         completes. An iteration refused for lack of queue room is
                                  queued at the first S6 of its context after ``PICKS`` queue
                                  entries have drained (Specification, section Replica queue
                                  and credit link).
Credits at reset                  Each lane count restarts at ``LANE_CREDITS`` when reset ends.
                                  The receiver shares ``rst_n``, so its free space is full at
                                  that time, and it returns no credit for a beat taken before
                                  its own reset.
================================= ==============================================================

Reset
-----

``rst_n`` is asynchronous at the pin. It passes a two-flop synchronizer in the
top logic and is then registered once more in the top logic and in every
partition, so all registers of the block enter and leave reset in the same
cycle. ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for at
least two clock periods to be sure of being sampled.

Counting the first rising edge that samples ``rst_n`` low as the first edge, the
reset takes effect in all registers at the fourth edge. Counting likewise from
the first edge that samples ``rst_n`` high, the fourth edge is the first one at
which the registers leave reset. A beat or credit taken before the reset takes
effect is lost with it.

Reset clears all valid bits, counters, pointers and state registers, including
the status counters, and sets the lane credit counts to ``LANE_CREDITS``. It
empties the skid buffer, the contexts, the replica queues and the arbiter
buffers. Replicas and readbacks in
flight are lost, and no beat belonging to them is sent after the reset takes
effect. ``hdr_ready`` and all ``repN_valid`` are low from that edge on.

The table memories hold no defined data at power-up, and their contents are not
kept across a reset. When reset ends, each engine writes all entries invalid
(mask zero, neighbor word zero) in 256 cycles and then announces its eight
contexts. ``hdr_ready`` stays low until all engines have done so, and rises about
260 cycles after reset ends (the exact cycle is not part of the interface). The
table must be written again before headers can be replicated.

No port accepts a transfer while the logic behind it is in reset or initializing
its table. The link takes no beat and no lane beat is sent, and the lane credit
counts hold ``LANE_CREDITS`` until reset ends.

Throughput
----------

The block must sustain one header every two cycles on headers averaging 16 set
bits across 6 neighbors, with credits returned at full rate on all lanes. The
measured figure is ``cycles_per_header``. While the link offers headers back to
back, it is the number of cycles between the acceptance of the first and the
last header of a window, taken after a warm-up, divided by the number of headers
accepted after the first. It must be 2.0 or less.

Scan
----

Scan chains run in shift mode with ``scan_en`` high and ``clk`` at 10 ns.
``scan_en`` must be low in functional operation.

=========== ======================
Bits        Chains
=========== ======================
3:0         Top logic
7:4         ``u_engine0``
11:8        ``u_engine1``
15:12       ``u_engine2``
19:16       ``u_engine3``
23:20       ``u_arbiter``
=========== ======================
