top-place-3: the top after splitting the estimator's multiply stages
====================================================================

The top of commit 3009a8a, placed and repaired as in top-place-2, after
the estimator's products were registered in carry-save form and its
four-lane sum registered before the accumulate (top-place-2 had missed by
38.1 ps in those stages). Clocks are ideal. The layout picture is
top-place-3.png.

.. list-table::
   :header-rows: 1

   * - run
     - own cells after repair
     - flops
     - area (um2)
     - setup (slow)
     - hold (fast)
   * - top-place-2
     - 47,212
     - 7,881
     - 6,839.0
     - -38.1 (TNS -234.8)
     - -1.3
   * - top-place-3
     - 51,448
     - 8,329
     - 7,365.9
     - +20.4 (TNS 0)
     - -9.2 (before hold repair)

Synthesis gave 31,783 own cells and placement 50,538. The worst paths are
now the estimator's serial CORDIC and the second pass's multiply::

   20.4  u_freq_estimator.u_cordic.iteration[2] -> u_cordic.angle[13]
   21.8  u_freq_estimator.u_cordic.iteration[2] -> u_cordic.angle[12]
   33.5  u_second.g_lane[1].u_rotate.ai_bq[0] -> product_q[18]

The split costs 448 flops and about 8% of the top's cell area, and moves
the estimator's results one cycle later (k_s + 211, against 240). The
floorplan check passed (18.9% SLVT cells). This run placed the same
floorplan as top-place-2; the clock tree and global route (top-cts-1) have
not been repeated on it.
