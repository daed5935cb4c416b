top-place-2: the top after the read-response reset
==================================================

The top of commit d7dd9c6, placed and repaired as in top-place-1, after the
register file's read response code gained a reset (the four-state check of
top-place-1's netlist had found ``axi_rresp`` unknown for the first AXI
cycle after reset; on this run's netlist the check passes). Clocks are
ideal. The layout picture is top-place-2.png.

.. list-table::
   :header-rows: 1

   * - stage
     - own cells
     - area (um2)
     - setup (slow)
     - hold (fast)
   * - repair, top-place-1
     - 46,886
     - 6,804.3
     - +16.7
     - -5.3
   * - repair, this run
     - 47,212
     - 6,839.0
     - -38.1 (TNS -234.8, 13 endpoints)
     - -1.3

The change is two registers' worth of logic, so the difference is the
placement's own spread rather than the RTL: the same paths of the
estimator's multipliers lead both runs, and here they miss::

   -38.1  u_freq_estimator.u_first.current_q_high[3] -> u_first.u_lag.aq_bq[16]
   -24.3  u_freq_estimator.u_first.current_q_high[3] -> u_first.u_lag.aq_bq[17]
   -23.0  u_freq_estimator.u_second.g_lane[1].u_rotate.product_i[17] -> u_second.sum_i[22]

The worst slack is within 5% of the period (-44 ps), the bound for this
stage, but the clock tree will need margin. The estimator has time to
spare (results at k_s + 210 against k_s + 240), so its multiply stages are
to be split by another register.
