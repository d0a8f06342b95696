ECO Rounds
==========

Two revisions are made by timing ECO rounds on a copy of each level's routed base: 1.25 ns in
``build/eco`` and 1.15 ns in ``build/eco1150``. Both start from the same base, and neither reads the
other. The partitions are taken first, and the top then reads the partitions' views of the same
revision. A level's revision folder is ``build/eco/LEVEL`` or ``build/eco1150/LEVEL``, and it holds
``6_final.{odb,def,v,gds}``, the parasitics of each corner and the ``abstract/`` and ``views/``
folders, named as in the base's folder. The base's own build is never written.

``make signoff``, ``make views`` and ``make release`` take the 1.25 ns revision alone. The 1.15 ns
revision was built and signed off on the base of commit eb7e997, before the engine's RTL changed,
and its targets below were not run again on the later base.

A Round
-------

Round 1 starts from the base's ``6_final.odb`` and reads the parasitics of the base's sign-off run
(``build/signoff/LEVEL/parasitics``), which must have read the base's ``6_final.def``. Every later
round starts from the round before and reads the parasitics of the revision's own sign-off run, so
the revision is signed off between rounds. The round times both modes at the slow and the fast
corner with ``core_clk`` at the revision's period. Where every mode and corner meets, it changes
nothing and the revision's layout, netlist, parasitics and stream are the base's.

At its start, and again after the repair, the round lists the endpoints of each mode, corner and
check by class of path (``path_classes.tcl``): SRAM reads, the engine's pick loop and other logic
inside a partition, top logic, partition ports, top wiring between partitions and block ports. For
each class it gives the number of failing endpoints among the worst 2,000 and the worst path, with
its startpoint, endpoint, cells and the routed wire of its nets. Flat timing gives the same lines.

Otherwise the round resizes cells, swaps them to another threshold voltage and adds buffers, in
that order of preference. The repair runs first with SLVT cells barred, and admits them only if
setup still fails. The clock tree's nets and cells, sinks and clock gates included, are held out of
the repair. Port buffers keep their place beside their pins but may be resized or swapped, because
a block output that its partition drives late has no other cell at the top. Unchanged cells are
locked while the new and resized ones are legalized. The nets of
every changed or moved cell are routed again, and the layout is filled, written and extracted as
the flow's final stage does. The round stops on a change of more than 4% of the cells, an SLVT
share over 35%, or any routing or antenna violation left. Its netlist is then proved equal to the
base's routed netlist (``run_eco_equivalence`` in ``tools/``).

Each round leaves ``build/eco/LEVEL/roundN/logs/round.log`` with the timing at its start, the
timing after the repair and the edits by kind.

Targets
-------

========================== ================================================================
Target                     Result
========================== ================================================================
``make eco``               Rounds of every level, then the revision's views at 1.25 ns
                           through the flow's ``views`` and ``final`` rules
``make eco_signoff``       Sign-off of every ``signoff/LEVEL_eco.toml``, the 4% rule
                           (``scripts/checks/eco_share.py``), the freeze of macros and supply
                           wiring (``scripts/checks/eco_freeze.py``) and the own checks on the
                           revision, where the base's starting utilization is left out
``make eco_cases``         The cases in which the share and freeze checks must fail
``make eco1150``           Rounds and views of the 1.15 ns revision
``make eco1150_signoff``   Sign-off of every ``signoff/LEVEL_1150.toml`` with the same share
                           and freeze checks, then the own checks on the 1.15 ns revision
========================== ================================================================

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
``ECO_CONFIG``                   ``eco``                      Sign-off configuration
                                                              ``signoff/LEVEL_ECO_CONFIG.toml``
================================ ============================ =========================================

``make eco1150`` and its companions set ``ECO_BUILD=build/eco1150``,
``ECO_SIGNOFF=build/signoff/eco1150``, ``ECO_PERIOD=1150`` and ``ECO_CONFIG=1150``.

A trial round at a tighter period goes into a folder of its own, for example
``make eco_level ECO_LEVEL=fwd_engine ECO_BUILD=build/trial ECO_PERIOD=1050``, and is judged with
``signoff run ... -D revision=build/trial``. It is a test of the round, not a revision.

Sign-off's frozen check refuses to compare a layout with itself, so on a level whose rounds changed
nothing it ends in an error, listed in ``signoff/pending`` as the tool's. The revision's DEF is then
the base's byte for byte, which ``eco_freeze.py`` reports, and ``eco_share.py`` counts no change only
when it is given both DEFs and finds them equal.
