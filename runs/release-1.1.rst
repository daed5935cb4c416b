release-1.1: the tile on its own bench, the top's survivors answered
======================================================================

Release 1.1 is the layout of make-signoff-1 (the tile at commit 4955930,
the top at 9ffb052, RTL frozen at 664571d) judged with the benches and
configurations of commit a2eda73 and later. It is signed off at the tile
and not at the top. The tile passes the release bars on its own bench. The
top's mutation score is still 25 of 30, which fails both the bar of 26 and
the release bar of 85%.

What was run, and what was not
------------------------------

No new ``make signoff`` from a clean clone was run for this release. The
RTL, constraints and flow settings are those of make-signoff-1, but the
tile's ``designs/phase_tile.json`` now names another bench. That file is
an input of synthesis, so make would rebuild both levels from synthesis,
and the time was not there. The sign-off command was therefore run on the
clean-clone layouts of make-signoff-1, from a clone of commit e147d41 with
the record and the pending rows of the commits after it, in this order (the
top's workload case, which gives its power, did not change after e147d41,
and its mutation run used the cases of commit 7792cfa):

.. list-table::
   :header-rows: 1

   * - run
     - level
     - result
     - time
   * - ``signoff run --record`` (whole)
     - phase_tile
     - SIGNOFF PASS, 27 passed
     - 15 min
   * - ``signoff run --release``
     - phase_tile
     - SIGNOFF PASS, 28 passed
     - 13 min
   * - ``--only power --record``
     - dingo_cpr
     - 257.8 mW, record renewed
     - 12 min
   * - ``--only levels``
     - dingo_cpr
     - PASS (reads the tile's whole run)
     - 1 min
   * - ``--only ir``
     - dingo_cpr
     - PASS, 2.12% on VDD, 2.17% on VSS
     - 23 min
   * - ``--only mutants``
     - dingo_cpr
     - 25 of 30, the same five survivors
     - 17 min

The top's whole run and its release run were not repeated. The top's
release run would fail on its mutation score in any case (83.3% against
85%), as release-1.0's did. ``make signoff`` now fails unless both levels
give SIGNOFF PASS, so on this design it exits non-zero at the top.

The tile's bench
----------------

The tile is now judged by its own bench at its ports
(``tb/tile_bench/phase_tile_tb.sv``), named in ``designs/phase_tile.json``.
Its reference comes from the specification (Sine table, Rotation, Test
phases, Distance and window, Tile framing and flush). It compares
``tr_metric``, ``tr_i`` and ``tr_q`` in every cycle where the
specification defines them, holds included, and applies the flush table
word by word. There are 12 runs: ``test=workload`` (full rate, bursts of a
16-word QPSK preamble and 240 words of 16-QAM at 22 dB Es/N0, carrier
offsets within +-0.05 of the symbol rate), flush tables at every length
from 1 to 13 and at 20 and 21, flushes one or two cycles apart, framing at
the ports, the input range and every tile index. They take 0.42 s of
simulation together.

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed        lines 99.7%, branches 99.6%
   PASS  mutants      2 of 2 items passed        all 30 of 30 (2 proved
                                                 equivalent), control 9 of 9
           note: control: the draw gave only 9 of 20 mutants that are not equivalent
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed        12.11 mW on test=workload, TT
   PASS  record       14 of 14 items passed
   SIGNOFF PASS phase_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

The three control survivors of release-1.0 (``in_flush`` held at 0 in the
input register, and as the condition that clears ``valid_pipe`` and
``link_pipe``) are caught. A copy of the tile whose ``link_pipe`` shifts
instead of clearing in a flush fails the ``flush_table`` run with 4,385
faults (the first: a metric of 380 against 105 for a word sampled 8 edges
before a flush).

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0 (top's bench)
     - release-1.1 (tile's bench)
   * - tile control mutants
     - 6 of 9
     - 9 of 9
   * - tile mutants, all
     - 30 of 30
     - 30 of 30
   * - tile power on the workload
     - 10.65 mW
     - 12.11 mW
   * - top power on the workload
     - 234.5 mW (tiles 170.4 mW)
     - 257.8 mW (tiles 193.8 mW)
   * - tile IR drop, VDD and VSS
     - 0.36%, 0.40%
     - 0.40%, 0.45%
   * - top IR drop at the bump array, VDD and VSS (limit 2.2%)
     - 1.89%, 1.93%
     - 2.12%, 2.17%

The tile's power rose because the new workload sends a word in every
cycle. The top's figure counts each copy with the tile's own run, and so
does its drop, which now lies 0.03% under its limit of 2.2%. That margin
is thin: a heavier tile workload or a denser top would break it, and the
straps or the bump pitch would then have to change.

The top's survivors
-------------------

New tests were added to the top's cases ``resets``, ``rules`` and
``axi_reset``. They cover core resets in each state of the estimator with
one burst leaving and the next open, and a second reset 7 edges later. They
also cover drops at age 255 and cuts followed by a burst at the earliest
legal edge, 17-word bursts at the minimum spacing, drops in bypass during
the CORDIC, and both resets released on different edges. The cases pass on
the design and fail on 20 of the other 30 drawn mutants. None of them
catches a survivor.

.. list-table::
   :header-rows: 1

   * - survivor
     - release-1.0
     - release-1.1
   * - 15, phase accumulator's multiple gate enabled
     - survived, reasoned
     - survived, reasoned again, near-miss resets run
   * - 16, CORDIC busy set by reset or abort
     - survived, reasoned
     - survived, reasoned again, drops and resets followed by bypass bursts
   * - 17, slot 0's start written as slot 1 opens
     - survived, reasoned
     - survived, reasoned again, 17-word chain run
   * - 21, bit 3 in the saturation's compare with -32
     - survived, reasoned
     - equivalent by the own check ``survivor-proof`` (256 of 256 values)
   * - 24, first flag set at framing stage 6 by reset
     - survived, reasoned
     - survived, reasoned again, double reset run

The command's proofs run under a CPU limit of 20 s each
(``prlimit --cpu=20`` in ``mutants/proofs/proof21.log.cmd``), and their
logs are empty on the flattened top. ``survivor-proof`` stands in for the
proof of survivor 21. With 21 set aside, the score is 25 of 29 (86.2%). The
row ``dingo_cpr:mutants:all`` in signoff/pending now starts with ``tool:``
and gives the cause of each survivor.

Found on the way: the specification said that a dropped burst's estimate
is discarded, while the RTL and the model write ``LAST_FREQ`` and
``LAST_PHASE`` once the estimator has finished, which is before a drop at
age 241 to 255. The specification now says that the estimate is used for
no output word and stays readable. The RTL was not changed.

Not checked here: the top's whole sign-off with the new benches (timing,
design rules and LVS are those of make-signoff-1, whose layout is
unchanged), the top's release run, and a clean-clone rebuild of both
levels.

These three were run later, from a clean clone of commit d7be37b, and are
recorded in make-signoff-2: the layouts came out the same files, the top's
whole run gave SIGNOFF OPEN on the mutation score alone, and its release
run SIGNOFF FAIL on that bar alone. Survivors 15, 16, 17 and 24 were then
proved equivalent by the own check ``survivor-proofs`` (run
survivor-proofs).
