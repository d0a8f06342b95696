Closing run
===========

Run: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 724e88e
with an empty ``build/``. It rebuilt every level to GDS (16 minutes at 4
threads), ran one whole sign-off run on each level, one at a time, and then the
own checks. Excerpts are in ``signoff/fwd_engine_5.txt``,
``signoff/replica_arbiter_3.txt`` and ``signoff/bier_replicator_3.txt``, and
the figures in ``signoff.csv``. The rebuilt DEFs were identical to those of the
working tree, so the layouts of ``runs/hold_and_clock_closure.rst`` are the
ones signed off here.

Verdicts
--------

=================== =============== ========= ========= ========= =========== =========
Level               Verdict         Setup SS  Hold FF   Drop      Power (TT)  Time
=================== =============== ========= ========= ========= =========== =========
``fwd_engine``      SIGNOFF PASS    +199.1 ps +11.8 ps  0.35%     53.9 mW     30 min
``replica_arbiter`` SIGNOFF PASS    +316.6 ps +4.9 ps   0.17%     7.3 mW      46 min
``bier_replicator`` SIGNOFF FAIL    +153.8 ps +7.9 ps   4.77%     224.9 mW    120 min
=================== =============== ========= ========= ========= =========== =========

The engine passed 27 checks and the arbiter 26; both met their die-area goals
(25,777 and 12,591 um2). The top passed 26 checks, its goal among them
(170,555 um2), failed ``electrical`` and left ``ir`` open: its drop is the
sign-off command's listed fault (``signoff/pending``), read again by version
1.6d with the same 4.77% and 4.61%. The top's setup and hold are timed on the
partitions' views; flat, they are given under the own checks. The top's run
took two hours under the load of other runs, most of it in DRC.

Top output slew
---------------

::

   FAIL  electrical   11 of 13 items passed, 2267 s
           fail slew/func/SS: 8 pins over; worst u_engine1/rep_data1[89] 0.343 ns (at most 0.32), wire18507/A 0.343 ns (at most 0.32)
           fail slew/shift/SS: 8 pins over; worst u_engine1/rep_data1[89] 0.343 ns (at most 0.32), wire18507/A 0.343 ns (at most 0.32)

The eight pins are ``rep_data1[89]`` of each engine and the input of the
top's buffer that it drives, 2 um away. The top's net has 0.5 fF of wire, but
the engine's timing view gives the pin 35 fF: inside the engine the setup
repair had placed the output's inverter (``INVx3``) at x = 32.9 um, 161 um from
its pin at x = 193.9 um, and the view lumps that wire into the pin. The
engine's own sign-off, with a 4 fF load at the port, passed its slew limit.
The flow's own report of the top showed the same eight pins over.

The port buffers of the global routing stage were added only where an output
had no buffer or inverter as its driver. Commit ef9cb64 also buffers an output
at its pin where its driver stands over 20 um away (270 outputs of the engine,
569 of the arbiter). On that layout, sign-off with ``--only electrical,slack``
on the top passed both (13 of 13 and 36 of 36 items, setup +94.7 ps, hold
+10.6 ps), and the flow's figures were:

=================== ================ ================ ===============
Level               724e88e          ef9cb64          Hold cells
=================== ================ ================ ===============
``fwd_engine``      +185.4 / +13.7   +143.3 / +13.3   5.3%
``replica_arbiter`` +310.2 / +6.7    +311.7 / +7.0    9.4%
``bier_replicator`` +79.4 / +8.8     +62.2 / +11.1    8.4%
=================== ================ ================ ===============

(setup at SS / hold at FF in ps, the flow's final reports). Timed flat on the
flow's extraction of ef9cb64, setup is +76.1 ps at SS and hold +7.0 ps at FF,
every sink lies at 445.5 to 476.6 ps (31.1 ps of skew) and the partition pins
at 185.2 to 189.8 ps. The engine's setup fell by 42 ps in the flow, on output
paths that now pass a port buffer, and stays within the 30% budget.

A whole run of the engine of ef9cb64, in the project's tree, passed 28 checks
(setup +163.2 ps, hold +13.8 ps, drop 0.35%, 53.9 mW, 34,354 placed cells) and
failed only ``record``, which holds its figures to those recorded from the
closing run:

::

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.16319, recorded as 0.19907 (within 0.026)

The figures are to be recorded again by the next closing run. No whole run of
the arbiter or the top of ef9cb64 has been made.

Own checks
----------

All 12 own checks passed, and all 7 cases that run beside them saw their
checks fail (19 passed, 0 failed), on sign-off's extraction of each level:

============================ ================================================================
Check                        Result
============================ ================================================================
scan shift                   24 of 24 chains, 0 wrong bits
four-state                   every engine announced its contexts, ``hdr_ready`` high after 400
                             cycles
flat timing                  setup +89.9 ps at SS, hold +4.8 ps at FF, in both modes
clock insertion              478.1 ps, skew 32.0 ps; sinks 446.1 to 478.1 ps, partition pins
                             188.5 to 193.7 ps (5.2 ps apart)
SLVT share                   0% at every level
utilization                  52.78% and 51.98%
channels                     10.85, 3.67 and 3.89 um
top grid drop                1.444% VDD, 1.599% VSS against 1.8%
drop split                   1.737% VDD, 1.954% VSS in all against 2.5%
hold cells                   5.3%, 9.5% and 6.8% of the placed cells
1.25 ns endpoints            none failing (worst +150.6 ps and +267.2 ps)
============================ ================================================================

The proof of the engine's surviving mutant joined the own checks after this
run (``runs/mutant_survivor.rst``), so it did not run here.
