ECO Rounds
==========

The 1.25 ns revision is made by timing ECO rounds on a copy of each level's routed base. The
partitions are taken first, and the top then reads the partitions' revision views. A level's
revision folder is ``build/eco/LEVEL``, and it holds ``6_final.{odb,def,v,gds}``, the parasitics of
each corner and the ``abstract/`` and ``views/`` folders, named as in the base's folder. The base's
own build is never written.

A Round
-------

Round 1 starts from the base's ``6_final.odb`` and reads the parasitics of the base's sign-off run
(``build/signoff/LEVEL/parasitics``), which must have read the base's ``6_final.def``. Every later
round starts from the round before and reads the parasitics of the revision's own sign-off run, so
the revision is signed off between rounds. The round times both modes at the slow and the fast
corner with ``core_clk`` at 1.25 ns. Where every mode and corner meets, it changes nothing and the
revision's layout, netlist, parasitics and stream are the base's.

Otherwise the round resizes cells, swaps them to another threshold voltage (SLVT may be brought in)
and adds buffers. The clock tree's nets and cells, sinks and clock gates included, are held out of
the repair. Unchanged cells are locked while the new and resized ones are legalized. The nets of
every changed or moved cell are routed again, and the layout is filled, written and extracted as
the flow's final stage does. The round stops on a change of more than 4% of the cells, an SLVT
share over 35%, or any routing or antenna violation left. Its netlist is then proved equal to the
base's routed netlist (``run_eco_equivalence`` in ``tools/``).

Each round leaves ``build/eco/LEVEL/roundN/logs/round.log`` with the timing at its start, the
timing after the repair and the edits by kind.

Targets
-------

====================== ================================================================
Target                 Result
====================== ================================================================
``make eco``           Rounds of every level, then the revision's views at 1.25 ns
                       through the flow's ``views`` and ``final`` rules
``make eco_signoff``   Sign-off of every ``signoff/LEVEL_eco.toml``, the 4% rule
                       (``scripts/checks/eco_share.py``), the freeze of macros and supply
                       wiring (``scripts/checks/eco_freeze.py``) and the own checks on the
                       revision, where the base's starting utilization is left out
``make eco_cases``     The cases in which the share and freeze checks must fail
====================== ================================================================

Settings
--------

================================ ============================ =========================================
Variable                         Default                      Use
================================ ============================ =========================================
``ECO_ROUNDS_LEVEL``             1                            Rounds of a level
``ECO_PERIOD``                   1250                         ``CORE_PERIOD`` of the rounds and views
``ECO_BUILD``                    ``build/eco``                Revision folders
``ECO_BASE``                     ``build``                    Routed base of every level
``ECO_BASE_SIGNOFF``             ``build/signoff``            Sign-off runs of the base
``ECO_SIGNOFF``                  ``build/signoff/eco``        Sign-off runs of the revision
================================ ============================ =========================================

A trial round at a tighter period goes into a folder of its own, for example
``make eco_level ECO_LEVEL=fwd_engine ECO_BUILD=build/trial ECO_PERIOD=1050``, and is judged with
``signoff run ... -D revision=build/trial``. It is a test of the round, not a revision.

Sign-off's frozen check refuses to compare a layout with itself, so on a level whose rounds changed
nothing it ends in an error, listed in ``signoff/pending`` as the tool's. The revision's DEF is then
the base's byte for byte, which ``eco_freeze.py`` reports, and ``eco_share.py`` counts no change only
when it is given both DEFs and finds them equal.
