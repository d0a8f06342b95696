Design Review
=============

The architecture was reviewed before design work by engineers who had no part
in writing it. They worked concrete cases through it step by step and reported
only faults that they could show with a failing case. Every finding below was
fixed in the architecture, and the fixes are part of the Specification.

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
     - Flat insertion and skew script on the routed top, base and ECO. Not yet
       run.
   * - R9
     - An ECO round may touch about 920 instances of an engine, and one SLVT
       swap gains 7 to 18 ps at SS. A base repaired to zero slack at 1.30 ns
       could leave thousands of endpoints more than 48.5 ps short of 1.25 ns.
     - medium
     - The base is repaired with about 50 ps of setup margin and SLVT up to
       about 25%, and is signed off at 1.30 ns.
     - Base sign-off record with the count of 1.25 ns failing endpoints per
       partition. Not yet run.
