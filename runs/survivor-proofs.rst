survivor-proofs: the top's four remaining survivors proved equivalent
=====================================================================

The mutation check of the top leaves five survivors, and its own proof of
each stops at a CPU limit of 20 s with an empty log, so it decides nothing.
Survivor 21 was already shown equivalent by ``survivor-proof``. The other
four (15, 16, 17 and 24) had only a reading of the RTL and runs of the tests
written for them. The own check ``survivor-proofs`` (``make LEVEL=dingo_cpr
survivor-proofs``, flow/checks/README.rst) now proves each of them in
SymbiYosys, against the original, in the smallest block that holds both the
mutated logic and the logic that masks it.

Each mutant is written as a renamed copy of its module by one exact text
edit that reproduces the command's mutant (checked against the command's
``mutated.v``). The miter shares every input between the two copies and
asserts every output of the block equal in every cycle. Every register
starts at 0, as in the command's proof (``setundef -init -zero``, and the
model is refused if any free initial value, latch, asynchronous flop or
memory is left). Clock gates become enables of the registers behind them.
Inputs are free except for rules that the dingo-cpr specification states.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - block proved
     - rules assumed (specification section)
     - engine
     - time
     - result
   * - 15
     - ``seed_ready`` held at 1 in the enable of the phase accumulator's
       multiples gate
     - ``u_estimate_registers``, ``u_phase_accumulator``
     - ``scan_en`` low (Scan and clock gating); core resets of two edges or
       more (Resets)
     - ABC PDR, unbounded
     - 10 s
     - PASS
   * - 16
     - the CORDIC's ``busy`` set, not cleared, by reset or abort
     - ``freq_estimator``, with the preamble capture and both passes cut
       (their outputs shared inputs, their inputs compared outputs)
     - none
     - smtbmc with Z3, induction over 3 cycles, two proved lemmas
     - 51 s
     - PASS
   * - 17
     - slot 0's start time written at every burst that opens
     - ``u_input_stage``, ``u_burst_descriptors``, ``u_output_sequencer``
     - the buffer's free-running 9-bit word counter, cleared by core reset
       (Burst buffer)
     - smtbmc with Z3, induction over 3 cycles, nine proved lemmas
     - 12 s
     - PASS
   * - 24
     - bit 6 of ``stage_first`` set by reset in the framing line
     - ``u_framing_line``, ``u_unwrap``, ``u_output_stage``
     - none
     - ABC PDR, unbounded
     - 2 s
     - PASS

The four ran side by side on one thread each, with a limit of 30 minutes
each; a time-out or an undecided result fails the check. Yices is not used.
The lemmas of 16 and 17 are asserted and proved with the outputs, never
assumed. They describe how the two copies may differ: for 16, the mutant's
CORDIC counting on its own from a reset or abort until the next load while
the estimator waits in neither wait state; for 17, slot 0's start time
differing only while slot 0 is free or being sent.

Each proof fails on a bad input (``SURVIVOR_OPTIONS=--bad``): 15 with the
seed gate's ``burst_first`` held at 1 fails on ``burst_quadrant`` at step 2;
16 with the CORDIC's last iteration one early fails induction on a lemma
(and, without the lemmas, PDR gives ``done`` one cycle early with another
angle after 58 cycles); 17 with the start time written one word late fails
a lemma at step 2 (and the outputs alone differ after 257 cycles); 24 with
bit 6 of ``stage_valid`` set by reset fails at step 1. With Yosys off the
path the check prints FAIL.

No counterexample came from the real mutants, so no test was added to the
top's cases. Survivor 15 fails when either of its two rules is dropped. With
``scan_en`` high for one cycle, ``LAST_FREQ`` loads without ``done`` and the
original keeps its old multiples; with a core reset of one edge just after
``done``, ``LAST_FREQ`` is cleared after the multiples were loaded. Both
traces break a rule of the specification, and the bench keeps to both.

The mutation check of the top was run again alone with signoff 1.6d
(``--only mutants``, 1,186 s): 25 of 30 caught, the same five survivors and
the control survivor 108, and the proof logs of 15, 16, 17 and 24 empty
under the same 20 s limit. The row ``dingo_cpr:mutants:all`` in
signoff/pending keeps its ``tool:`` reason and now names these proofs. With
the five set aside, the benches catch 25 of 25; the command would draw five
replacements, which were not run, so the score at the release bar stays
83.3% against 85%.

The team's equivalence checker was tried first and does not serve here: it
offers a free power-up state or a start after a reset, not an all-zero
start (tools/README.rst).

Weak points: the proofs are on blocks of the RTL, not on the flattened top
that the command reads, and the blocks' signal names and widths are taken
from the top's RTL by pattern. The reset rule of 15 may be stronger than
needed, which was not checked. The miter of 17 copies the word counter's
three lines from the burst buffer in place of the buffer, which holds the
SRAMs. The lemmas of 16 and 17 follow the present RTL, the estimator's state
encoding included, so an RTL change will make those proofs fail until they
are revised. Clock gates are modelled as enables, so the latch and any
glitch are not covered.
