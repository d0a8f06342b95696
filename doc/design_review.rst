Design Review
=============

The architecture was reviewed before design work. Concrete cases were worked
through it step by step, and only faults that could be shown with a failing
case were reported. Findings R10 to R12 came from a second reading of the
architecture against the requirements, R13 from the testbench's fairness
run after the R10 fix, and R14 and R15 from directed cases worked through the
RTL after the base was signed off. Every finding below was
fixed, and the fixes are part of the Specification. Where a row says that a
test failed before its fix, the test was run on the RTL as it stood before the
change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With an 8-entry replica queue and ``PICKS`` = 4, reserving four queue
       entries per iteration at issue allowed only two iterations in the loop,
       which gave about 2.9 cycles per header against the required 2.0.
     - high
     - No reservation at issue. S6 queues an iteration's replicas only when
       they fit and otherwise writes the old residual back, so the iteration
       repeats.
     - ``+test=workload`` (``cycles_per_header`` at most 2.0) and
       ``+test=stalls`` (lane credits withheld, every replica checked to
       arrive once).
   * - R2
     - A header with an SI above 3 was released at once in the same cycle as
       an S6 release of another context. The one-bit release pulse counted one,
       so the top lost a free context for good, and after eight such cycles an
       engine looked full and the block hung.
     - high
     - The top drops and counts headers with an SI above 3 or a zero
       BitString. Contexts are released only from S6, at most one per cycle.
     - ``+test=drops`` (full-rate traffic mixed with out-of-range and empty
       headers, then a check that all contexts are free and that throughput
       has not fallen).
   * - R3
     - An unconfigured entry (valid 0, neighbor 0) led the merge for neighbor 0
       and suppressed the replica of a valid neighbor-0 entry in the same
       iteration. An invalid entry with a stale mask cleared bits of other
       neighbors without a replica.
     - high
     - A return counts only when its pick was granted, the entry is valid, its
       parity is good and its mask holds its own bit. Otherwise only the
       picked bit is cleared and an error is counted.
     - ``+test=errors`` (invalid entries, parity faults written by the
       error-injection write, and masks without their own bit, each mixed
       with valid entries of the same neighbor).
   * - R4
     - Entries of neighbors A and B both held bit 70 during a table move. Both
       were looked up in one iteration, and both replicas carried bit 70.
     - medium
     - In pick order, each leader's replica excludes the bits of the earlier
       leaders' merged masks (the sequential rule of BIER).
     - ``+test=overlap``, checked against the sequential result of the
       reference model.
   * - R5
     - A configuration read pushed its readback into a full replica queue and
       lost it. Readbacks of reads to two engines could leave lane 0 in either
       order with nothing to tell them apart.
     - medium
     - A read is acknowledged only once its readback is in the queue. The
       readback carries the engine number and entry address in bits 31:18 of
       its word.
     - ``+test=reads`` (reads to all four engines while the lanes are
       stalled, checking the tag and content of each readback).
   * - R6
     - With S0 reading the residual written by S6 in the same cycle, picks
       recurred every six cycles, and a context whose residual had just become
       zero could issue once more and later overwrite a newly loaded header.
     - medium
     - No bypass from S6 to S0. A context is ready from the cycle after its S6
       write.
     - RTL assertion on the loop (S6 six cycles after S0, no issue of a
       context in flight or released), active in all runs, and the reuse of
       released contexts in ``+test=drops``.
   * - R7
     - A configuration write took bank 1 while a pick lost it. The bank still
       returned the old entry of another set, whose mask cleared bits of the
       context with no replica. Idle banks return unknown data in the
       memory model.
     - medium
     - A granted flag per bank travels from S2 with the return. A
       configuration return goes only to the readback register.
     - ``+test=config`` (writes and reads during full traffic, checked
       against the reference model), and the gate-level runs from random
       memory contents.
   * - R8
     - A sink window of 400 to 510 ps, with SRAM clock pins allowed 30 ps early,
       let a tree meet every segment budget and still reach 110 ps of skew.
     - medium
     - Top pin to partition pins 180 to 195 ps, partition pin to sinks 250 to
       290 ps, every sink within 430 to 485 ps, and SRAM offsets kept within
       the 40 ps of their partition.
     - The flat insertion and skew check of the project's own scripts, which
       ``make signoff`` runs on the routed top of each revision and which fails
       on a clock made 400 ps late. In the closing run of commit 7833d7f every
       sink lies at 445.2 to 479.5 ps (34.2 ps of skew) and the partition pins
       at 186.6 to 191.5 ps.
   * - R9
     - An ECO round may touch about 920 instances of an engine, and one SLVT
       swap gains 7 to 18 ps at SS. A base repaired to zero slack at 1.30 ns
       could leave thousands of endpoints more than 48.5 ps short of 1.25 ns.
     - medium
     - The base is repaired with about 50 ps of setup margin and SLVT up to
       about 25%, and is signed off at 1.30 ns.
     - The 1.25 ns failing-endpoint count of the project's own scripts, per
       partition on its routed database with its sign-off parasitics, which
       fails on a design slowed by a 1.5 times cell derate. In the closing run
       of commit 7833d7f no endpoint fails in either partition (worst slack at
       1.25 ns +111.3 ps in the engine and +268.6 ps in the arbiter), and the
       first ECO round changed nothing at any level.
   * - R10
     - Egress congestion let each engine send about one replica every two
       cycles, with its queue full and all eight contexts busy. A context
       whose iteration needed two queue entries found at most one free at
       every S6, while the other contexts, needing one each, took every entry
       as it freed. It repeated for as long as the load lasted, while later
       headers completed. The throughput runs could not show it, because the
       total output was unchanged.
     - high
     - The first context refused for room is recorded. Until its iteration is
       queued, readbacks and the iterations of other contexts enter the queue
       only if ``PICKS`` entries stay free afterwards.
     - ``+test=fairness`` (every header's completion against a bound of
       1,248 cycles; before the fix the worst header took 2,951), and RTL
       assertions on the reserve and on a record that lasts at most 14 cycles
       once ``PICKS`` entries are free.
   * - R11
     - In sub-domain 0, SI 0, bit 5 was reached through neighbor 1, and in
       sub-domain 1 the same SI and bit meant a router behind neighbor 2. The
       table address held only ``{SI[1:0], bit position}``, so a header of
       sub-domain 1 went to neighbor 1, and loading sub-domain 1's entry
       misrouted sub-domain 0 instead. A model written from the same rule
       made the same error.
     - high
     - Each table set has a ``{valid, sub-domain, SI}`` tag, written by a tag
       write (write entry with bit 277 set) and readable in the status
       readback. The top chooses the lowest matching set and drops and counts
       a header that matches none.
     - ``+test=config`` (seven directed cases: both sub-domains of one SI
       reaching their own neighbors, lowest matching set, no match counted
       before an empty BitString, headers either side of a tag write, a tag
       write in the first cycle after initialization, tag writes taking one
       cycle each, and the error-injection write ignoring bits 278:277; all
       seven failed before the fix).
   * - R12
     - Lane 3 had no credit and lanes 0 to 2 each received one credit every
       three cycles in turn, with engines 1 to 3 backlogged and a readback at
       the head of engine 0. Round robin from the engine served last gave
       lane 0 to another engine each time it freed, so the readback, and the
       eight contexts behind it, could wait forever.
     - medium
     - While a readback waits at a buffer head, replicas use lanes 1 to 3 only.
       This was already so in the RTL. Waiting readbacks of several engines
       now rotate on a pointer of their own, because the shared pointer could
       return to the same engine at every lane 0 credit (found by reading the
       RTL, not by a failing run).
     - ``+test=fairness``: four directed readback cases, which passed before
       and after the change, and a fifth with unequal readback counts per
       engine that expects the exact lane 0 order. In these cases the
       testbench fails any readback that takes lane 0 while an engine between
       it and the engine served last still has a readback waiting.
   * - R13
     - With one lane open per cycle, an engine's slot 0 buffer always ranked
       ahead of its slot 1, and the engine refilled slot 0 whenever it had
       credit. Replicas in slot 1 waited as long as traffic lasted, and headers
       took up to 4,444 cycles to complete against 165 for the rest.
     - high
     - Replicas are granted round robin over the eight buffers, starting after
       the buffer granted last.
     - ``+test=fairness`` (completion bound on every header), and an RTL
       assertion that a replica at a buffer head is granted before eight grants
       to other buffers.
   * - R14
     - Lane 0 stalled with four readbacks of engine 0 in its slot 0 buffer.
       The fifth read's readback left the engine on slot 1, the first left
       lane 0 and slot 0 reopened, and a sixth read of the same entry, after a
       write, went on slot 0. The arbiter takes an engine's slot 0 head first,
       so the sixth readback (new entry) left before the fifth (old entry)
       under the same tag.
     - high
     - An engine sends readbacks on slot 0 alone, so one engine's readbacks
       stay in one ordered buffer.
     - ``+test=reads``, whose last two cases (table and status reads) failed
       before the fix, as did ``+test=random +seed=1``, and a lane 0 monitor in
       the testbench that fails any readback of an engine that leaves ahead of
       an earlier read's.
   * - R15
     - A lone header with 16 bits in one bank made one pick per iteration, and
       a write to another row of that bank every 7 cycles landed on its S2 at
       every iteration. The write won the bank each time, and the header made
       no iteration until the writes stopped.
     - high
     - A context whose pick lost its bank to a configuration access is
       favored at its next S2, where an access waits one cycle, so no context
       loses to configuration twice in a row.
     - ``+test=conflicts``, whose last cases sweep write periods 7 and 8 over
       every phase with a completion bound of 256 cycles (period 7 at phase 0
       failed before the fix) and load every context of every engine against
       writes whose phase moves.
