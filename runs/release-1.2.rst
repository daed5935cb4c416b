release-1.2: the top's hold buffers recovered at their causes
=============================================================

Release 1.2 is the design that make-signoff-3 built from a clean checkout
of commit 2e4b2c3: the RTL frozen at 664571d, the benches those of
release 1.1 (now locked), the tile the same files as in release 1.1, and the top
rebuilt (top-route-5). It is signed off at the tile and not at the top.

What changed at the top
-----------------------

- The repairs time hold without the crosstalk terms, which sign-off does
  not count, aim at margins that cover the most optimistic endpoint of
  their estimates against the sign-off extraction (4 ps after the tree,
  5 ps at global routing), and pad no endpoint that meets its margin.
- A new ECO stage mends on the routed layout's extraction what detailed
  routing moved below 2 ps.
- Scan chains are stitched by clock gate and reordered by leaf after the
  tree, with R11's rules kept.
- The ``axi_clk`` delay chain is tuned on the fast corner's early
  arrivals.
- M8 runs at a 5.4 um pitch over the tiles and the M9 straps are 3.6 um
  wide.

The hold buffers fell from 10,853 to 590 (922.9 to 48.7 um2, 2.69 to
0.22 mW on the workload), the top's placed cells from 63,386 to 51,144,
its power from 257.8 to 249.8 mW, and the static drop from 2.12% and 2.17%
to 1.69% and 1.78%. Setup at SS fell from +99.4 to +48.9 ps and hold at FF
from +7.5 to +2.3 ps, both met (runs/hold-buffers.rst, runs/top-route-5.rst).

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
     - 14 min
   * - ``make signoff SIGNOFF_RECORD=1`` (whole)
     - dingo_cpr
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30)
     - 70 min
   * - own checks
     - both
     - all 13 pass
     - 6 min, with the hand-off views
   * - ``signoff run --release``
     - phase_tile
     - SIGNOFF PASS, 28 passed
     - 14 min
   * - ``signoff run --release``
     - dingo_cpr
     - SIGNOFF FAIL, 29 passed, failed: mutants (83.3% against 85%)
     - 66 min

The hand-off views are those that ``make handoff`` builds from commit
2e4b2c3; make-signoff-3 built them and they are not committed.

Not signed off
--------------

The top, on one item: the mutation score, 25 of 30 caught (83.3% against
85% at a release), in the row ``dingo_cpr:mutants:all`` of
signoff/pending. The five survivors are those of release 1.1, and the
own checks ``survivor-proof`` and ``survivor-proofs`` prove them
equivalent from an all-zero start (runs/survivor-proofs.rst), which the
command does not read.

Weak points
-----------

- Hold at the top is +2.3 ps at FF at sign-off (+3.6 ps flat), close to
  the margins by design. Measured on this layout, the repairs' estimates
  read up to 7.8 ps (placement), 6.5 ps (global routes) and 3.8 ps (the
  routed extraction) above sign-off at endpoints with 8 to 19 ps of slack,
  more than the margins; wider margins were not tried.
- The remaining padding is on the equalizer inputs (489 buffers), whose
  minimum input delay the locked budgets hold at 0. The port registers
  were not moved (R22).
- The top's IR margin is 0.42% on ``VSS``; the worst points remain the
  tile centres, where part of the figure is the IR check's model of each
  tile's load on its M6 pins.
