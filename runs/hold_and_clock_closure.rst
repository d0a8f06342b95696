Hold repair and clock branches
==============================

Runs: the routed base of commit 579f5b2 (the second sign-off pass), and the
layouts that the flow built at commit 10cad7b, read with the project's own
scripts (hold-cell count, clock insertion and flat timing on the flow's
extraction). Sign-off's figures for that layout are in the closing record.

Hold cells by class
-------------------

The routed base carried 7,693 hold cells in each engine and 17,662 in the
arbiter, more than the arbiter has flip-flops (12,898). The hold-cell check
counts them by what the padded connection joins:

=================================== ========= ========= ========= ========= ========= =========
Class                               Engine    Engine    Arbiter   Arbiter   Top       Top
                                    579f5b2   10cad7b   579f5b2   10cad7b   579f5b2   10cad7b
=================================== ========= ========= ========= ========= ========= =========
Scan link, ``QN`` to ``SI`` (shift) 5,808     411       9,554     215       742       3
Partition or top input (func)       1,069     560       8,004     2,863     1,544     736
Register to register (func)         816       827       104       73        970       725
All                                 7,693     1,798     17,662    3,151     3,256     1,464
Placed cells                        39,852    34,101    47,790    33,110    23,837    21,444
Share (limit 10%)                   19.3%     5.3%      37.0%     9.5%      13.7%     6.8%
=================================== ========= ========= ========= ========= ========= =========

Placed cells are every standard cell of the routed level except taps and
fillers. The top's input class is its own input pins (``hdr_*``, the credits
and scan), which keep a minimum input delay of 0.

Causes and fixes
----------------

Scan links. The chains were stitched by location at global placement, before
the tree existed, so a link could join flip-flops on two clock leaves, and at
FF nearly every such link needed padding. Once the tree stands, each chain now
takes its flip-flops leaf by leaf and, within a leaf, from the latest-clocked
to the earliest. The chains keep their members and lengths, and the scan shift
simulation passed on all 24 chains. Only the links between leaves are padded
now.

Delay cells. The platform's bar on every ``*xp*`` cell also barred the
library's hold delay cells, so a link took a string of ``BUFx2``. Hold repair
now lifts the bar for ``HB1xp67`` to ``HB4xp67`` alone. All but one of the
engine's 1,798 hold cells, and all of the arbiter's, are now delay cells.

Margin. The repair kept 15 ps of hold on top of the 10 ps uncertainty. Flat
hold and block hold both read +13.0 ps on the base, and the flow's routed
estimate read 2 ps above sign-off's. The margin is now 4 ps, as derived in the
specification (Timing budgets, Hold).

Partition inputs. Their minimum input delay was 0 at the mean clock arrival,
as if the driving side had no clock-to-output delay and no wire. Each data
input now has 19 ps, the fastest scan flip-flop's clock to ``QN`` and port
inverter at FF less the measured 11.3 ps lead of a driving register's clock
(specification, Timing budgets, Hold). Timed flat at FF, the earliest data
input arrived 50.1 ps after its partition's mean clock arrival in the arbiter
and 65.9 ps in the engines. The arbiter's remaining 2,857 padded inputs go
straight from the port buffer to a capture register whose clock arrives later
than the mean, and they are the class that limits its share.

Flat timing after the changes, on the flow's extraction:

============== ============ =========== ============ ==========
Mode, corner   Setup WNS    Setup TNS   Hold WNS     Hold TNS
============== ============ =========== ============ ==========
func, SS       +112.7 ps    0           +29.9 ps     0
func, FF       +366.6 ps    0           +6.7 ps      0
shift, SS      +4201.7 ps   0           +29.9 ps     0
shift, FF      +4455.6 ps   0           +6.7 ps      0
============== ============ =========== ============ ==========

Clock pin window
----------------

On the base the partition pins were 179.6 to 196.0 ps from the top pin (16.4
ps apart) against 180 to 195 ps and 15 ps: the arbiter's branch came out about
15 ps after the engines'. The top's clock script estimated the pins at 212.0 to
214.1 ps for the engines and 220.3 ps for the arbiter, and routing took 33 ps
off the engines' branches and 24 ps off the arbiter's.

The script now aims the arbiter's branch 9 ps ahead of the engines' on the
estimate (216.0 to 217.5 ps for the engines, 211.3 ps for the arbiter), and
the mean of the pins at 211 ps after a first try at 218 ps (on commit 136aea9,
with the partitions' inputs then at 20 ps), whose routed pins came out at 190.2
to 199.9 ps. Routed and timed flat:

=================================== ============== ================= =================
Segment                             Window         579f5b2           10cad7b
=================================== ============== ================= =================
Top pin to partition pins           180 to 195 ps  179.6 to 196.0    188.9 to 193.5
Spread between partition pins       15 ps          16.4              4.6
Engine pin to its sinks             250 to 290 ps  256.1 to 286.4    258.0 to 287.3
Arbiter pin to its sinks            250 to 290 ps  256.2 to 274.7    258.2 to 273.7
Top flip-flops                      430 to 485 ps  470.3 to 476.5    463.6 to 470.0
Insertion, every sink (limit 600)   430 to 485 ps  476.5             476.4
Skew (limit 100)                    45 ps          39.4              28.8
=================================== ============== ================= =================

The tree's structure is not changed by the scan order, which only reconnects
scan inputs.
