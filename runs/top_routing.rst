Top routing
===========

Runs: the top flow from floorplan to GDS on the routed partitions' abstracts,
before and at commit 0d211d8.

First global route
------------------

The first top, 574.668 by 255.15 um with the arbiter 196.7 by 64.3 um at the
east end of the band, stopped in global routing:

::

   [ERROR GRT-0116] Global routing finished with congestion.
   about 100,000 tracks of overflow on M2, M4 and M6; M3 6.7%, M5 5.9%, M7 6.6% used
   worst 360% at (376, 96), at the arbiter's west edge
   [WARNING GRT-1285] 908 nets must cross ... (0,0)-(376.2,255.2); the router counts 312 tracks

The engines' replica pins lie interleaved along x = 157 to 256 um of each
engine, while the arbiter had its north and south replica pins in two blocks 25
to 120 um east of them. The partition abstracts block M1 to M6 over their whole
area, and the 2.5 um channels above and below the arbiter had no rows, so the
repair could place the buffers of those wires only west of the arbiter. About
900 wires therefore ran back along the channels to the arbiter's west edge. The
vertical layers were almost unused, so this was a placement of pins, not a
shortage of tracks. The -100.6 ps at the clock tree was a separate matter: the
flow times ``scan_en`` at the functional clock so that it gets buffered, and
the path into ``u_engine1`` did not fit one cycle.

Fixes
-----

- The arbiter takes its north and south pins at the x of the engine pins that
  they meet, read from the engine's abstract, and its west pins in the order of
  the engine pins. Its width runs from just west of those pins to the engine's
  east edge, and its height follows from 52% utilization (124.69 by 100.98 um).
- The band grows to the arbiter's height, which also brings the outline from
  2.25 to 1.97 to 1.
- The arbiter's channels hold six rows, so buffers stand beside their pins, and
  a 4.32 um strip along the east edge holds the lane port buffers.
- In the flow only, ``scan_en`` gets five cycles, because it switches only
  around a shift on the 10 ns clock. The sign-off constraints hold it at 0.

Results
-------

==== ====================================== ================ ================= ============= ========
Run  Change                                 Outline um       Global route      Setup WNS ps  Hold ps
==== ====================================== ================ ================= ============= ========
1    first top                              574.668 x 255.15 GRT-0116, 360%    -100.6 (cts)  n/a
2    arbiter reshaped, pins aligned         574.668 x 291.33 25,756 overflow   -125.9 (cts)  +15.3
3    scan_en five cycles in the flow        574.668 x 291.33 port buffers      +120.9 (cts)  n/a
                                                             overflow 1,400%
4    east port strip                        578.988 x 291.33 0                 +101.5 (grt)  +14.1
5    channels with rows, arbiter rebuilt    579.528 x 294.30 0                 +105.2 (SS)   +18.2 (FF)
     on the final engine abstract
==== ====================================== ================ ================= ============= ========

Run 5 routed with no violations and no antenna fault, and its final reports
show no slew, capacitance or fanout violation. The partition clock pins are
reached at 182.6 to 184.5 ps and the top flip-flops at 449.1 ps, inside their
windows. These figures are the flow's own. The sign-off figures of the top are
in the sign-off record.
