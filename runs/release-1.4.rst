release-1.4: the SLIPS counter by a functional ECO
===================================================

Release 1.4 is the design that make-signoff-5 built from a clean checkout
of commit 06a4769: the RTL frozen at 664571d and release 1.3's tile and
top unchanged, with the SLIPS ECO on that top (``LEVEL=dingo_cpr_slips``).
It is signed off at the tile and not at the top.

What changed
------------

- The read-only counter ``SLIPS`` at 0x48 counts the unwrap's quarter-turn
  steps, and bit 4 of ``CLEAR`` clears it (dingo-cpr specification, Slip
  counter; dingo-cpr interface, Registers). Addresses from 0x4C on stay
  unmapped.
- The frozen RTL, model, bench and tests are unchanged; the change is a
  set of patches in ``eco/slips``, which make applies to a copy under
  ``build/eco_slips``.
- The layout is a chain of stages on release 1.3's final database: a
  functional patch of the changed registers' cones, placement with every
  start cell locked, scan (42 flops on the chains of their clocks), clock
  (existing leaves, no tree cell changed), incremental routing, repair
  with every start instance kept, fill. 1,290 cells were added, 376
  removed, none moved or resized, and 2,849 nets rerouted.
- The outline, pins, grid on M8 and M9 and the abstract LEF are release
  1.3's (``frozen`` 10 of 10, ``cmp`` of the LEF).
- Timing, drop and power stay within a few tenths of release 1.3's:
  setup +67.8 ps at SS and hold +4.4 ps at FF at the top, flat +39.6 and
  +4.4 ps, IR drop 1.64% and 1.71%, 248.0 mW (runs/make-signoff-5.rst).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - result
     - time
   * - ``make signoff SIGNOFF_RECORD=1`` (whole)
     - phase_tile
     - SIGNOFF PASS, 27 passed
     - within the 92 min below
   * - ``make signoff SIGNOFF_RECORD=1`` (whole)
     - dingo_cpr_slips
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30)
     - 61 min
   * - ``make start-digests``
     - dingo_cpr (release 1.3)
     - PASS, the start equals release 1.3
     - within the 92 min
   * - own checks
     - both
     - all 13 pass
     - with the hand-off views; 92 min for the whole make
   * - ``signoff run --release``
     - phase_tile
     - SIGNOFF PASS, 28 passed (record 14 of 14)
     - 21 min (four threads)
   * - ``signoff run --release``
     - dingo_cpr_slips
     - SIGNOFF FAIL, 30 passed, failed: mutants (83.3% against 85%);
       record 16 of 16, levels and goals pass
     - 100 min (four threads)

The hand-off views are those that ``make handoff`` builds from commit
06a4769; make-signoff-5 built them and they are not committed.

Not signed off
--------------

The top, on one item: the mutation score, 25 of 30 caught (83.3% against
85% at a release), in the row ``dingo_cpr_slips:mutants:all`` of
signoff/pending. The survivors are release 1.3's five, numbered one higher
in the ECO's draw, and the own checks ``survivor-proof`` and
``survivor-proofs`` (on the patched copy) prove them equivalent from an
all-zero start, which the command does not read. The command's own
proofs ran again and stopped at their 20 s CPU limit with empty logs.
Release 1.3's top is the ECO's start; it is checked by digest against
make-signoff-4's files and got no sign-off run of its own in this
release.

Weak points
-----------

- The new logic, like the rest of the top, was repaired against the
  layout tool's sign-off aim on the flow's extraction, a bar 47 to 116 ps
  above the command's at the worst endpoints (runs/setup-correlation.rst);
  the area and power that this cost were not measured.
- The counter's region is hand-set, chain 10 holds 29 top registers more
  than most chains, and the copied read multiplexer duplicates start logic
  (runs/eco-slips.rst).
- ``SLIPS`` bits from 14 up are reached by no bench, and the release-1.3
  model reads the other counters at the first core-reset edge as their
  value before it (runs/eco-slips.rst).
