Sizing: picks per iteration
===========================

Run: first synthesis of ``fwd_engine`` at 1.30 ns SS, once for each ``PICKS``
value, before commit 167ea79, which sets the chosen value.

The plan puts an engine at about 23,000 cells with four picks per iteration and
accepts two to four. The engine was synthesized once for each value with the
same constraints and libraries:

======= ======== ==========================
PICKS   Cells    Against 23,000
======= ======== ==========================
2       27,287   +19%
3       31,946   +39%
4       34,423   +50%
======= ======== ==========================

``PICKS`` is set to 2, the count nearest the estimate. The engine is still
about a fifth larger than planned at that value, so the estimate was low. No
function was cut or padded to approach it. The larger part of the excess lies in
the contexts, the replica queue and the clear stage, which do not shrink with
fewer picks. The same netlist through the flow's synthesis script, with the
register names kept for the equivalence check, counts 27,991 cells, 9,012 of
them registers (run of commit 4512749).

Fewer picks raise the iterations per header. The reference model gives 4.05
iterations for a header of 16 set bits over 6 neighbors at two picks, and the
workload run measured 1.50 cycles per header against the limit of 2.0 (commit
532b406), so the throughput holds.

The other levels, counted at their first synthesis (commit 0d2ad04): the
arbiter 30,120 cells against about 22,000, and the top logic 2,944 cells
against about 9,000. The arbiter's slot buffers, capture and lane registers
alone hold about 12,800 flip-flops, which the estimate did not allow for. The
top logic is smaller than planned because its parity, steering and skid buffer
need little logic, and it was not padded.
