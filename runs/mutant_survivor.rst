Mutant survivors
================

Sign-off's mutant check on ``fwd_engine`` caught 29 of the 30 mutants drawn
over all modules, against a bar of 26. The one survivor changes the reset
value of the round-robin pointer ``after_last_q`` of ``context_store`` from all
ones to ``8'b1111_1110``:

::

   25,all,survived,,"rtl/fwd_engine/context_store.sv:69: bit 0 of a constant inverted in
   'if (!rst_q) begin', in the logic of u_contexts.after_last_q (Yosys's $mux, pin A, bit 0 of 8)"

Sign-off's own equivalence attempt for this mutant ended without an answer
within its time limit, so the mutant was kept as a survivor and not replaced.

Cause
-----

The pointer only ranks the ready contexts at S0 (Specification, section
Contexts and issue). It is a mask of the contexts above the one that issued
last. S0 takes the lowest ready context inside the mask, or else the lowest
ready context, and the mask is written only in a cycle in which some context
is ready. A reset frees every context, and a header is loaded into the lowest
free context, one per cycle, so the first context to become ready after any
reset is context 0, alone, in the cycle after the first load. With a single
ready context both masks pick context 0, and the mask is then written with the
same value in both designs. Until that cycle the mask is not read. From then on
every register and output of the mutant equals that of the RTL, for any input
sequence, so the mutant cannot be seen at the engine's ports or at the top's,
and no test can catch it. The same argument holds for any reset value of the
pointer.

Proof
-----

``scripts/proofs/context_store_reset.sh`` writes a copy of ``context_store``
with one reset value replaced and proves it equal to the RTL with SymbiYosys
(k-induction, Yices, depth 2). The miter holds both copies with all inputs
shared and free in every cycle, which covers every sequence that the engine
can apply. Both copies power up in one arbitrary state, including the stored
words and the clock gate latches, and the first clock edge resets them. The
proof asserts that the eight outputs are equal, and that every register other
than the pointer agrees while the pointers differ only when no context is in
flight and none above context 0 is busy, which is the invariant that closes the
induction. Because the stored words sit behind clock gates, the proof runs over
both edges of a free clock with the project's clock gate model.

The case ``tests/cases/context_store_reset_busy.sh`` runs the same proof with
bit 0 of the reset value of ``busy_q`` inverted. Context 0 is then busy out of
reset and issues without a load, so the outputs must differ.

============================================ ================================ ========
Reset value replaced                         Result                           Time
============================================ ================================ ========
``after_last_q`` to ``~CONTEXTS'(1)``        PASS, outputs equal              7.6 min
``after_last_q`` to ``'0``                   PASS, outputs equal              8.0 min
``busy_q`` to ``CONTEXTS'(1)`` (the case)    FAIL, outputs differ at step 1   6 s
============================================ ================================ ========

The two proofs ran side by side, on two threads each.

::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:07:35 (455)
   PASS context_store_reset: with after_last_q reset to ~CONTEXTS'(1) the outputs are the same

   summary:   failed assertion context_store_proof.outputs_equal at context_store_proof.v:31.5-31.36 step 1
   FAIL context_store_reset: with busy_q reset to CONTEXTS'(1) the outputs differ

A mutant run with the current bench, ``signoff run signoff/fwd_engine.toml
--only mutants``, gave the same verdict: 29 of 30 caught over all modules, 20
of 20 in control logic, and the same survivor.

::

   PASS  mutants      2 of 2 items passed, 267 s
   note: survivor 25 (all): rtl/fwd_engine/context_store.sv:69: bit 0 of a constant inverted in ...

Open items
----------

Sign-off still counts the mutant as a survivor, which the bar allows, and its
mutant settings are unchanged. The proof and its case are part of
``scripts/own_checks.sh`` and passed in the second closing run. The proof
covers the RTL with ``scan_en`` free, not the scan chains of the netlist.

Top survivor 26
---------------

The top's draw in the second closing run (commit 7833d7f) left one survivor,
where the first closing run's draw had none::

   PASS  mutants      2 of 2 items passed, 618 s
           note: survivor 26 (all): rtl/fwd_engine/replica_queue.sv:128: u_engine1.u_contexts.retire_commit stuck at 0 in '!retire_commit', in the logic of u_engine1.u_queue.record_q

In ``u_engine1`` the record of a context refused for room then loads on any
retiring iteration while nothing is recorded, a committed one included. After
the engine's last header ends, the record stays on a context that was never
refused until that context is reused and commits again. While it stays, every
other iteration must leave ``PICKS`` entries free, and a context that is then
refused is not recorded. The fairness run missed it: its traffic is
continuous, so the stale record is cleared within a few iterations, and its
latency bound allows seven other contexts to hold the record first. A header
is loaded into the lowest free context, so a stale record on context 0 is
also harmless, because the next header takes that context and clears it.

The bench's fairness run now ends with a case from reset on the next engine to
be steered. All lanes are held while one header of 24 two-replica iterations
fills the lane credits, both slot buffers and the queue exactly. Eight
one-replica headers then occupy every context, and single credits let them end
one at a time, the last two on one cycle's credits, which leaves a stale record
on context 7 in the mutant and none in the RTL. A pair header and a paced
stream of one-replica headers follow, with one credit every 8 cycles. Under the
rule of the Specification, section Iteration rule, the pair is the first
iteration refused for room, is recorded, and must be queued at its first S6
after ``PICKS`` credits. Its last replica must therefore leave within

   (``PICKS`` + ``QUEUE_DEPTH`` + 2 ``SLOT_DEPTH``) x 8 + 2 x 14 + 3 x 16 = 220 cycles

of the credits' return (14 cycles for a context to reach S6 again, 16 each for
steering, the credit path and the lane registers).

========================================== ========================================= ========
Run                                        Result                                    Time
========================================== ========================================= ========
bench on the RTL, ``--only bench``         15 of 15 items; the pair ends 148 cycles  188 s
                                           after credits resume
bench on a copy with the mutant in         fails: pair 06a3 of engine 1 not complete 2 min
``u_engine1``                              220 cycles after credits resumed
``--only mutants`` at the top              30 of 30 caught, 20 of 20 in control      587 s
========================================== ========================================= ========

The copy with the mutant was built outside the repository and thrown away. The
case adds about 2,260 cycles to the fairness run (8,553 cycles in all). No
whole sign-off run had been made with the new bench then. The top's release
run (``release_1_0.rst``), the first whole run with it, drew the same mutant 26
and caught it in the fairness run. The run's ``mutants.csv`` reads::

   26,all,caught,test=fairness,"rtl/fwd_engine/replica_queue.sv:128: u_engine1.u_contexts.retire_commit stuck at 0 in '!retire_commit', in the logic of u_engine1.u_queue.record_q"

and its report::

   PASS  mutants      2 of 2 items passed, 789 s
   all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Survivors after the ordering mends
----------------------------------

The draws of the clean run of commit d47544c (``closing_run_5.rst``), the first
on the mended RTL, left survivors in the two mends. All of them passed the bars.

==================== =========================================================== ===============
Draw                 Survivor                                                    Now
==================== =========================================================== ===============
engine, all, 27      context 6's loss test with one bit inverted, so context 6   caught
                     is favored at every S2
engine, control, 95  context 7's record never written                            caught
top, control, 93     ``grant_valid_q`` inverted in the record's write condition  caught
                     (``u_engine1``)
top, control, 94     context 6's record written at every S2 (``u_engine2``)      caught
top, control, 98     the records written in every cycle (``u_engine2``)          caught
arbiter, all, 22     buffer 7 reads the kind of the other entry of its pair      open
arbiter, all, 23     rotated readback request 7 stuck at 0                       open
==================== =========================================================== ===============

Yosys unrolls the record's loop, so each mutant of the grant rule touches one
context of one engine. The engine's mutants sit in ``u_engine0`` alone, and
the lone header of the configuration sweep went to whichever engine the round
robin chose and used context 0. The testbench now runs the sweep once in every
engine, checks that writes to a bank that no pick uses are taken every 5
cycles while every context is busy, and bounds the gap between two replicas of
a one-pick header at 18 cycles while writes meet every context for two turns
in a row. RTL copies built outside the repository, with any one of the eight
contexts of ``u_engine0`` never favored, with context 6 favored at every S2,
and with context 6's record written at every S2, each fail the conflicts run.
``signoff run --only mutants`` with the testbench of commit 3a0e4c6 then left
the engine only its survivor 29 (the issue pointer above), and the top none.

The arbiter's survivors 22 and 23 sit in the readback path of the slot 1
buffers (buffers 1, 3, 5 and 7). Since the mend an engine sends readbacks on
slot 0 alone, so no readback reaches those buffers. Rotated request 7 always
names an odd buffer, because the readback rotation starts at even buffers, and
is 0 in the RTL too, so mutant 23 changes nothing. Mutant 22 reads the kind of
the other entry of buffer 7's pair, which holds a replica once written. Before
that entry is first written it holds its power-up data, and the mutant can
then take a replica at the head for a readback and send it on lane 0, which a
replica may use. No rule of the Interface tells that apart, so no test can
fail on it.
The arbiter's RTL is unchanged, so its readback logic for slot 1 stays, unused
at this block. No proof of this was written; the two survivors are listed as
open.
