Second sign-off pass
====================

Runs: the engine's third whole run on its unchanged first-pass layout, the
diagnosis of the open items of the first pass on those layouts, and then
``make signoff`` from a clean checkout of commit 71f8225, which rebuilt every
level to GDS and ran the three whole runs and the own checks. Excerpts are in
``signoff/``.

Engine, third whole run
-----------------------

The engine's layout of flow commit 0e396d5 was run whole once more, now with its
row in ``runs/signoff.csv``. It gave SIGNOFF PASS with 28 checks passed (setup
+184.0 ps at SS, hold +13.0 ps, drop 0.29% and 0.39%, 53.9 mW), which cleared
the top's ``levels`` failure of the first pass
(``signoff/fwd_engine_3.txt``).

Flat timing could not run
-------------------------

Read flat, four loads were left unjoined to their drivers (STA-3192). They sat
on nets that the flow's own extraction had written, not sign-off's, and two
faults in that extraction were found:

- The technology LEF gives the cut layers no resistance. The extraction then
  dropped the last via onto a pin, and the top's net from the arbiter's last
  scan output (``partition_scan_out_23``) ended one node short of the buffer's
  input. Given the platform's via resistances, the net reads
  ``*7384:3 *30166:A 17.2``.
- The extraction of the open database leaves out the router's patches, so the
  arbiter's four nets into its scan output buffers had no load at all. Read
  back from the DEF, where a patch is plain wire, each has its load.

The final parasitics are now extracted in a session that reads the DEF, with
the cut resistances set. The flat checks take each level's sign-off extraction
where a run has made one, as the sign-off command's own notes on flat timing
describe, and the flow's where not. On the first-pass layouts they then ran and
passed:

============== ============ =========== ============ ==========
Mode, corner   Setup WNS    Setup TNS   Hold WNS     Hold TNS
============== ============ =========== ============ ==========
func, SS       +134.0 ps    0           +40.6 ps     0
func, FF       +372.1 ps    0           +13.0 ps     0
shift, SS      +4225.5 ps   0           +40.6 ps     0
shift, FF      +4461.1 ps   0           +13.0 ps     0
============== ============ =========== ============ ==========

Clock windows
-------------

Timed flat on sign-off's extraction, the first-pass trees met the insertion and
skew limits (434.4 ps and 30.6 ps) but not the budget's windows. Each tree had
been aimed on the estimate at the clock tree stage, and routing took 18 to 25
ps off each:

=================================== ============== ================= ================
Segment                             Window         First pass        Aims raised
=================================== ============== ================= ================
Top pin to partition pins           180 to 195 ps  157.7 to 165.9    178.6 to 195.1
Engine pin to its sinks             250 to 290 ps  246.0 to 276.0    258.2 to 287.1
Arbiter pin to its sinks            250 to 290 ps  241.4 to 257.6    257.7 to 275.0
Top flip-flops                      430 to 485 ps  422.8 to 434.4    458.9 to 470.8
Every sink                          430 to 485 ps  403.8 to 434.4    438.4 to 470.8
Skew over every sink                100 ps         30.6              32.5
=================================== ============== ================= ================

The aims went from 278 to 288 ps in the engine, 268 to 288 ps in the arbiter and
187 to 212 ps for the partition pins at the top. The right column is timed flat
on the flow's extraction of the rebuilt layouts, before the top was placed afresh (see below). Every sink now lies inside its
window, but the partition pins spread over 16.5 ps against 15 ps, and the
engines' pins stand 1.4 ps early: the branch to the arbiter comes out 15 ps
after the engines' where the estimate had 6 to 8 ps. This is a listed miss.

Drop at the top
---------------

The first pass fed the top's drop analysis over every M9 strap, where the
specification feeds the block at its bumps: 16 um pads on M9, each rail on a
50 um pitch, the rails half a pitch apart. ``scripts/bump_sources.py`` now
writes the feed points from the routed DEF into
``signoff/bier_replicator.bumps.toml``: each crossing of a rail's M9 and M8
straps under one of its pads (66 VDD bumps with 144 points, 55 VSS bumps with
112 points).

The first pass's worst drop lay at the middle of each engine. The analysis'
wire currents showed why. Sign-off draws a hardened partition's whole current
at the middle of each of its supply-pin shapes: an engine's 77 mA leaves its 17
M6 straps at x = 141.5 um, 4.5 mA a strap, and flows 3 to 8 um along the
0.288 um strap to the two nearest M7 straps of the top. The engine itself draws
that current over all of its 280 um width. Sign-off's own drop analysis was rerun by hand, outside the project, on the
first-pass top on VDD, with the same powers and resistances and only the feed or
the partitions' supply shapes changed; cut into 5.4 um pieces, each shape takes
its share at its own middle:

===================================== ================== ==================
Feed                                  Whole shapes       Shapes in pieces
===================================== ================== ==================
Every M9 strap (first pass)           2.71%              0.26%
Bumps, strips of strap under each pad 4.46%              0.43%
Bumps, strap crossings under each pad not run            0.45%
===================================== ================== ==================

The top grid (M7 straps 0.544 um at 10.8 um, M8 and M9 1.6 um at 10.8 um) is
therefore not what limits the drop, and it was left as it is. The fault is
listed with the reason 'tool:' in ``signoff/pending``, and the own check
``top_grid_ir`` stands in: it reads the routed DEF with the partitions' M6
pins cut into 5.4 um pieces, the top cells' powers from sign-off's power report
and each partition at its own run's power, sets the layers' resistances from the
platform's RC settings (M8 and M9 take M7's), and feeds the bumps' points. Its
analyzer models a feed point more sparsely than sign-off does, and on the
first-pass top it read 1.45% on VDD and 1.60% on VSS against the top grid's
1.8%, three times the figure above, so it is the more cautious of the two. A
copy with a single VDD feed point in the south-west corner must make it fail
(``tests/cases/top_grid_ir_one_bump.sh``).

Whole runs from a clean checkout
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone, with ``build/`` in
a folder of its own. Its first start, at commit 71f8225, was stopped during the
arbiter's run: the Makefile exports the layout flow's free scan enable, and the
sign-off runs inherited it, so the engine's functional mode was timed without
``scan_en`` held at 0 (58,224 timed endpoints against 40,000, no case
analysis). Commit 579f5b2 runs sign-off and the own checks without it, and the
second start rebuilt nothing and ran every check.

The clean build also showed that the top's placement in the working tree was
stale. The stamps of the top's stages named the partitions' timing views only
at the floorplan, whose database does not change with them, so after the
partitions' extraction was redone the working tree kept its old global
placement (routed setup +93.4 ps), where the clean build placed afresh (+138.9
ps). Commit 3f405dd makes every stage of the top follow those views, and the
working tree's top then came out equal to the clean build's, DEF for DEF.

The three whole runs of the second start:

=============================== =============== ================= ==================
Figure                          fwd_engine      replica_arbiter   bier_replicator
=============================== =============== ================= ==================
Verdict                         SIGNOFF PASS    SIGNOFF PASS      SIGNOFF OPEN (ir)
Checks passed                   26              25                27
Setup slack, SS                 +191.3 ps       +326.5 ps         +152.8 ps
Hold slack                      +13.0 ps        +13.0 ps          +15.2 ps
Static drop VDD / VSS           0.32% / 0.36%   0.14% / 0.15%     4.77% / 4.61%
Drop limit                      0.7%            0.7%              1.8%
Power, workload at TT           53.9 mW         7.3 mW            225.2 mW
Cell area                       6,511 um2       8,211 um2         2,584 um2
=============================== =============== ================= ==================

``lock`` is not applicable in a clone outside the project's own tree, and
``record`` wrote the figures instead of comparing them. The top's only open
item is its drop, read with the bumps and the partitions' current drawn at one
point of each supply strap:

::

   fail drop/VDD: 4.7741 % (at most 1.8), 33.4 mV at u_engine0 (141.504, 246.597)
   fail drop/VSS: 4.6113 % (at most 1.8), 32.3 mV at u_engine1 (433.152, 246.213)
   note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 112 points of power.sources

The own checks then ran on the routed levels and the runs' extraction. Nine
passed, and the drop split stopped because it took only a passed or failed drop
from the top's report, not an open one. It was corrected, and run by hand on the
reports of the same run it passed:

====================== ==========================================================
Check                  Result
====================== ==========================================================
scan_shift             24 of 24 chains shift through, none inverted wrongly
four_state             no control output unknown after reset
flat_timing            func SS setup +156.5 ps, hold +32.3 ps; FF hold +13.0 ps;
                       shift SS setup +4246.7 ps, FF hold +13.0 ps
clock_insertion        476.5 ps insertion, 39.4 ps skew over 50,613 sinks
slvt_share             0% at every level
utilization            engine 52.78%, arbiter 51.98%
channels               10.85, 3.67 and 3.89 um
top_grid_ir            VDD 1.445%, VSS 1.600% (top grid share 1.8%)
ir_split               VDD 1.445% + 0.319% = 1.765%, VSS 1.600% + 0.356% = 1.956%
                       (limit 2.5%), after the correction
eco_endpoints          no endpoint fails at 1.25 ns (engine WNS +140.7 ps,
                       arbiter +275.9 ps)
====================== ==========================================================

In the flat clock check every sink lies at 437.1 to 476.5 ps, the top
flip-flops at 470.3 to 476.5 ps, and each partition's sinks 256.1 to 286.4 ps
after its pin. The partition pins are reached at 179.6 to 196.0 ps, 16.4 ps
apart, so the miss noted above stands.

Not run in this pass: the negative cases other than the new top grid drop case,
which were seen to fail on their broken inputs in the first pass and whose
checks did not change here apart from the drop split.
