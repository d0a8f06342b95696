Engine mutant survivor
======================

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
mutant settings are unchanged. The proof and its case are run by hand and are
not yet part of ``scripts/own_checks.sh`` and ``scripts/own_checks_negative.sh``.
The proof covers the RTL with ``scan_en`` free, not the scan chains of the
netlist.
