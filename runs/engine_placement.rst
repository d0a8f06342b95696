Engine placement
================

Runs: the engine flow through placement and clock tree at 1.30 ns SS, with
scan flip-flops, clock gates, 5% derate and 39 ps of setup uncertainty
(commit 4512749 for placement, repeated unchanged at commit 115ea35 with the
clock tree).

First placement
---------------

An earlier placement of the same netlist, with the engine's clock pin at
another position on its edge, read a worst setup slack of -98.5 ps. The failing
paths ran from the SRAM read outputs through the parity tree of the return
check, which synthesis had built from full-adder cells used as XOR gates
(``FAx1``, 170 to 190 ps each):

::

   u_bank3.u_mask_lo.u_macro/rd_out[92] (fakeram_256x128)   239.8  239.8
   _45649_/SN (FAx1_ASAP7_75t_R)                             180.3  420.1
   _45650_/SN (FAx1_ASAP7_75t_R)                             192.3  612.4
   _45651_/SN (FAx1_ASAP7_75t_R)                             167.3  779.7

With the clock pin at its committed position on the band edge the same
netlist placed at +65.0 ps, and the parity path is no longer the worst. The
full-adder chain is still in the netlist and is listed as a weakness: it is the
path most likely to come back after routing.

Figures
-------

======================= =========== ========= ============ ==========================
Stage                   Setup WNS   TNS       Hold WNS     Note
======================= =========== ========= ============ ==========================
Global placement        -116.4 ps   n/a       n/a          before repair
Placement               +65.0 ps    0         n/a          ideal clocks
Clock tree              +278.2 ps   0         +15.0 ps     575 hold buffers
======================= =========== ========= ============ ==========================

The worst placed path now runs from the merge's granted flags to the residual
done flag through an OR tree of 1,024 bits:

::

   u_merge.own_granted_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   133.2  133.2
   _47879_/Y (OR5x1_ASAP7_75t_L)                              117.1  828.0
   _47905_/Y (OR5x2_ASAP7_75t_L)                              156.7  984.7
   u_clear.residual_done_q$_DFF_P_/D                                 1155.3
   slack (MET)                                                         65.0

The clock tree reaches the flops at 245 to 294 ps from the engine's clock pin,
which exceeds the 290 ps end of the budget at the latest sinks, and its spread
with derates is 43 ps against 40. The tree is not yet within its budget.

Utilization at the floorplan is 53.07% (the specification's definition). The
die is 279.8 by 91.8 um, and the four scan chains hold 2,253 flip-flops each.
The placed netlist was proved equal to the RTL with scan held off.
