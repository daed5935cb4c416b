Cell count and the number of tiles
==================================

``NUM_TILES`` is set to 12, 14 or 16, whichever brings N tiles and the
top's own cells nearest 403,000 placed cells. The counts are from the runs
tile-place-1 and top-place-1 (standard cells with buffers, taps and fill
aside; the top's count leaves out its 20 macros).

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - global placement
     - repair
   * - phase_tile
     - 13,396
     - 13,903
     - 14,237
   * - dingo_cpr, own cells
     - 29,300
     - 46,109
     - 46,886
   * - dingo_cpr, own cells, after the estimator split (top-place-3)
     - 31,783
     - 50,538
     - 51,448

.. list-table::
   :header-rows: 1

   * - N
     - N tiles and the top, after repair
     - distance from 403,000
   * - 12
     - about 217,700
     - 185,300
   * - 14
     - about 246,200
     - 156,800
   * - 16
     - 274,678
     - 128,322

With the estimator split the total for N = 16 is 279,240 (top-place-3).
The top's own count was taken with 16 tiles; with fewer, the selection tree
and the broadcast buffers shrink, so the totals for 12 and 14 are upper
estimates. N = 16 is nearest and is kept, as the specification plans. The
design is smaller than the planned 403,000 cells because the tile came out
at about 14,000 cells against an estimate of 24,000: its window reuses the
rotated-symbol delay line instead of a second line of distances. No logic
was added to reach a size. After the clock tree and routing the tile has
15,027 cells (tile-route-1).
