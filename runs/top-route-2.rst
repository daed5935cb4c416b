top-route-2: the top with the denser M9 mesh, routed
====================================================

``dingo_cpr`` of commit 9ffb052, built from a clean checkout by the top's
steps of ``make signoff`` (make-signoff-1), the layout that was signed off
there. Against top-route-1 it has the scan stitch's net rename and a denser
M9 mesh: straps of 3.2 um at a 10.8 um pitch for each rail, in place of
1.6 um at 21.6 um, so that every 16 um bump of the array in the sign-off
configuration lands on at least one strap of its rail. The layout picture
is top-route-2.png.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1 (6ee8d88)
     - top-route-2 (9ffb052)
   * - clock tree buffers and levels, ``clk``
     - 969, 13
     - 980, 15
   * - ``axi_clk`` delay chain
     - 15 buffers, 7.9 ps from the core registers
     - 14 buffers, 6.0 ps after them
   * - mean insertion delay at the top's registers, SS / TT / FF
     - 430.9 / 317.0 / 253.0 ps
     - 400.7 / 296.5 / 237.6 ps
   * - hold buffers after the tree, at global routing
     - 5,436, 4,889
     - 6,024, 4,745
   * - global route overflow (tracks)
     - 3
     - 19
   * - detailed route violations at the end
     - 0
     - 0
   * - setup, SS, extracted
     - +20.0 ps
     - +25.8 ps
   * - hold, FF, extracted
     - +1.7 ps
     - +3.3 ps
   * - own cells without fill and taps, area
     - 63,790, 8,992 um2
     - 63,386, 8,861 um2
   * - routed wire, M2 to M7
     - 766,567 um
     - 764,194 um
   * - static drop with the bump array, VDD / VSS
     - 3.93% / not run
     - 1.49% / 1.35%

Setup at the slow and hold at the fast corner, from the flow's own
extraction. The drop figures come from the sign-off command's power and
ir checks alone (runs of ``--only power,ir``); the whole run is
make-signoff-1.

The overflow at global routing rose from 3 to 19 tracks, all at the lower
west corners of the third and fourth SRAMs (x = 114 to 139 um, y = 49 to
57 um) and one at the upper west corner of the second; the detailed router
cleared them, as it did in top-route-1. The worst setup paths are now in
the estimator's first-pass and second-pass products and at the ``dm_*``
outputs::

   25.8  u_freq_estimator.u_first.u_lag.ai_bi[0] -> product_i[19]
   27.1  u_freq_estimator.u_second.g_lane[2].u_rotate.product_q[1] -> partial_q[21]
   27.1  u_output_stage.dm_q[5] -> dm_q[5]
