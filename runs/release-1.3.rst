release-1.3: the tile's hold buffers recovered at their causes
==============================================================

Release 1.3 is the design that make-signoff-4 built from a clean checkout
of commit b1b73cd: the RTL frozen at 664571d, the benches those of release
1.2, the tile rebuilt (tile-route-5) and the top rebuilt around it
(top-route-9). It is signed off at the tile and not at the top.

What changed
------------

In the tile:

- ``bc_*`` and ``tile_index`` have a minimum input delay of 25 ps, a hold
  budget that the top must deliver. Flat timing of release 1.2 measured
  the least delivery as 37.6 ps, and ``make flat-timing`` now reports it
  at every tile input and fails below the budget.
- The repair after the tree times hold without the crosstalk terms, aims
  at 3.5 ps and pads no endpoint that meets it; an ECO stage mends hold
  below 2 ps on the routed extraction. The margins cover the tile's
  measured correlation on two layouts.
- The four chains are stitched by clock branch and reordered by leaf
  after the tree; the scan ports moved along the pin edge to the chains'
  ends, and every other pin keeps release 1.2's place and layer.
- SLVT cells with spare setup slack move to LVT in both repairs, since
  the tile on release 1.2's pin edge had 31.6% of its area in SLVT.
- The rows are derived from cells and taps: 172 rows, 58.01%, 74.412 x
  48.600 um (3,616.4 um2 against 3,696.8 um2).

At the top: the hold margins cover the most optimistic 1% of the
measured estimates (5.5 ps) and the most optimistic routed endpoint
(ECO at 5 ps); the ``axi_clk`` chain ends once its registers launch the
hold margin after the core registers they feed; a port's buffer that a
repair removes is put back; the synchronizer stitch looks through eight
cells. The die follows the tile: 651.996 x 155.520 um.

The tile's hold buffers fell from 702 to 14 a copy (11,232 to 224 over
the 16 copies, 62.0 to 1.1 um2 a copy), its cell area from 1,989.4 to
1,931.3 um2 and its power from 12.11 to 11.88 mW. The top's hold buffers
went from 590 to 480, with none on the tiles' pins, and its power from
249.8 to 247.9 mW. Hold at FF is +3.6 ps in the tile (+7.3 ps before),
+4.7 ps at the top and +4.4 ps flat; setup at SS +47.6, +67.7 and
+39.7 ps (runs/make-signoff-4.rst, runs/hold-buffers.rst).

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
     - within the 78 min below
   * - ``make signoff SIGNOFF_RECORD=1`` (whole)
     - dingo_cpr
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30)
     - 57 min
   * - own checks
     - both
     - all 13 pass
     - with the hand-off views; 78 min for the whole make
   * - ``signoff run --release``
     - phase_tile
     - SIGNOFF PASS, 28 passed (record 14 of 14)
     - 12 min
   * - ``signoff run --release``
     - dingo_cpr
     - SIGNOFF FAIL, 29 passed, failed: mutants (83.3% against 85%);
       record 16 of 16, levels pass on the tile's release run
     - 67 min

The hand-off views are those that ``make handoff`` builds from commit
b1b73cd; make-signoff-4 built them and they are not committed.

Not signed off
--------------

The top, on one item: the mutation score, 25 of 30 caught (83.3% against
85% at a release), in the row ``dingo_cpr:mutants:all`` of
signoff/pending. The five survivors are those of release 1.1 and 1.2, and
the own checks ``survivor-proof`` and ``survivor-proofs`` prove them
equivalent from an all-zero start (runs/survivor-proofs.rst), which the
command does not read. The command's own proofs ran again and stopped at
their 20 s CPU limit with empty logs.

Weak points
-----------

- The broadcast budget rests on flat timing with the flow's extraction and
  the check's choice of reference register, which differs from sign-off's
  by up to about 3 ps; the least delivery keeps 21.4 ps over the budget.
- Hold inside the tile is +3.6 ps at FF, closer to its limit than the
  +7.3 ps of release 1.2, by design of the smaller margin.
- At the top the placement estimate's most optimistic 1% measured +7.9 ps
  on top-route-7, above the 5.5 ps margin after the tree, which was not
  raised again; the later repairs cover their own tails on every layout
  measured.
- The tile's power saving (0.24 mW, 2.0%) is smaller than the 0.32 mW of
  the removed buffers; a run on another pin order read 0.28 mW, so part of
  the figure is placement variation.
- Skew across the hierarchy at SS rose from 17.8 to 28.0 ps (target
  40 ps); its cause was not studied.
- The tile's outline uses the routed area of an earlier run of the same
  outline; the released tile's own area gives the same 172 rows.
