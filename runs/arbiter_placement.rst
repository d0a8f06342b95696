Arbiter placement
=================

Run: the arbiter flow through placement at 1.30 ns SS (commit 115ea35).

The arbiter was placed on its own floorplan, a die of 196.7 by 64.3 um at
52.15% utilization, with its clock pin at the middle of its south edge. Flow
synthesis counts 26,567 cells, 12,895 of them registers.

================ =========== ======= ========= ==============================
Stage            Setup WNS   TNS     Hold WNS  Note
================ =========== ======= ========= ==============================
Synthesis        -55.3 ps    n/a     n/a       wire-load estimate
Placement        +340.0 ps   0       -8.8 ps   ideal clocks, hold not repaired
================ =========== ======= ========= ==============================

The worst setup path runs from a slot buffer's read pointer
(``g_buffer[7].read_ptr_q[0]``) to that buffer's credit return flip-flop
(``credit_return_q[7]``). The worst hold path runs from an engine input port
(``eng1_rep_data1[50]``) straight into its capture register, which the input
budget leaves with no delay at ideal clocks. Hold is repaired with the clock
tree, not at placement, so the -8.8 ps was expected at this stage and was not
acted on.
