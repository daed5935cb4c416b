release-1.5: the top's second layout
====================================

Release 1.5 is the design that make-signoff-6 built from a clean checkout
of commit 2cf850e: the RTL frozen at 664571d with the SLIPS patches of
release 1.4, release 1.3's tile unchanged, and the top laid out again as
``dingo_cpr_rev2`` (rev2-3). It is signed off at the tile and not at the
top.

What changed
------------

- The function is release 1.4's: synthesis reads the ECO's patched copy
  with the same script and makes the ECO's netlist (``cmp``).
- The floorplan, grid and clock tree come from release 1.3's scripts, and
  every signal pin stays at release 1.3's place; the abstract LEF is the
  same file as release 1.3's (``make same-abstract``).
- Every repair times on the Liberty tables, with the layout tool's fitted
  and crosstalk terms off. Setup is repaired to 10 ps at global routing,
  from a correlation of its estimate with the routed extraction
  (rev2-correlation), and a routed stage moves every cell with setup to
  spare from SLVT to LVT, down to 5 ps on the flow's extraction, which
  covers what flat timing of both levels reads below the top alone
  (rev2-1). The hold margins come from the hold correlation on rev2-2.
- 512 spare cells in 32 groups of 16 stand along the spine and over the
  register file, status counters, unwrap and output stage, their flops on
  the scan chains (doc/integration.rst, Spare cells).

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (make-signoff-5)
     - release 1.5 (make-signoff-6)
   * - power on the workload at TT
     - 248.0 mW (the top's own cells 33.1 mW)
     - 246.7 mW (the top's own cells 31.9 mW; goal at most 247.5)
   * - SLVT share of the top's cell area
     - 14.3%
     - 0.8%
   * - setup buffers, hold buffers
     - 1,044, 480
     - 1,113, 562
   * - placement buffers
     - 14,646
     - 16,308
   * - cell area (spare cells included)
     - 7,564.5 um2
     - 7,563.7 um2
   * - setup at SS, top / flat
     - +67.8 / +39.6 ps
     - +10.0 / +5.1 ps
   * - hold at FF, top / flat
     - +4.4 / +4.4 ps
     - +2.9 / +4.4 ps
   * - skew across the hierarchy at SS, IR drop
     - 28.1 ps, 1.64% / 1.71%
     - 21.8 ps, 1.65% / 1.71%

Buffers are counted by the stage whose DEF first holds them
(``flow/checks/repair_cells.py``): setup buffers are the repair's after the
tree, placement buffers those of the timing-driven global placement.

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
     - 11 min into the 133 min below
   * - ``make signoff SIGNOFF_RECORD=1`` (whole)
     - dingo_cpr_slips (release 1.4)
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30)
     - about 54 min
   * - ``make signoff SIGNOFF_RECORD=1`` (whole)
     - dingo_cpr_rev2
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30)
     - about 50 min
   * - ``make start-digests``
     - dingo_cpr (release 1.3)
     - PASS, the start equals release 1.3
     - within the 133 min
   * - own checks, ``same-abstract``
     - all levels
     - all 20 pass; the abstract equals release 1.3's
     - with the hand-off views; 133 min for the whole make
   * - ``signoff run --release``
     - dingo_cpr_rev2
     - SIGNOFF FAIL, 29 passed, failed: mutants (record 16 of 16, levels and goals pass)
     - 51 min (eight threads, beside the own checks)

Open
----

- The top is not signed off: the mutation score is 25 of 30 against 26,
  with the ECO's five survivors, which the project's survivor proofs show
  equivalent; the command's own proofs stop at a CPU limit of 20 s that
  does not follow ``patience`` (signoff/pending).
- The setup margin at global routing rests on three layouts, and the
  top's least hold at FF (+2.9 ps) is below release 1.4's.
- The setup repair on the tables inserted no fewer buffers than release
  1.4's under the aim; the cause was not studied.
- Three chains end up to 1.2 um farther from their ``scan_out`` pin than
  another flop of their chain, since flops move after the stitch.
- The metal-only ECO that will use the spare cells (R37) is not part of
  this release.
