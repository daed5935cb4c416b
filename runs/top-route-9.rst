top-route-9: the top of release 1.3
===================================

``dingo_cpr`` of commit b1b73cd, built around the tile of tile-route-5 and
routed to GDS, the layout that make-signoff-4 signs off. Its settings are
top-route-8's. Two shared scripts changed under it: the threshold recovery
that the tile now runs (the top sets no target, so it skips it), and the
scan stitch, which now finds a synchronizer's second stage through up to
eight cells. On this tile's views the timing-driven placement put a
buffer, an inverter and two buffers between the stages of
``u_reset_control.u_core_sync``, and the stitch, which looked through four,
stopped with "no second stage". The layout picture is top-route-9.png.

.. image:: top-route-9.png
   :width: 640

The routed top, drawn from its final DEF by ``make image-final`` and
scaled to 0.70 um a pixel.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-3 (top-route-5)
     - top-route-8
     - top-route-9
   * - hold buffers: after the tree, global routing, ECO
     - 590: 2 + 577, 11, 0
     - 582: 6 + 554, 2 + 17, 2 + 1
     - 480: 9 + 456, 6 + 7, 2
   * - by the pin fed: data, scan, SRAM, tile, other
     - 511, 37, 38, 0, 4
     - 514, 47, 21, 0, 0
     - 411, 29, 39, 0, 1
   * - setup at SS / hold at FF, flow's extraction
     - +3.1 / +2.7 ps
     - +3.5 / +5.0 ps
     - +11.9 / +5.1 ps
   * - flat timing, setup at SS / hold at FF
     - +21.8 / +3.6 ps
     - +31.4 / +4.8 ps
     - +39.7 / +4.4 ps
   * - least broadcast delivery at FF / SS (budget 25 ps)
     - 37.6 / 71.2 ps
     - 42.4 / 76.1 ps
     - 46.4 / 82.9 ps
   * - ``axi_clk`` chain
     - 14 buffers, 4.9 ps after
     - 12 buffers, 9.5 ps after
     - 13 buffers, 11.6 ps after
   * - placed cells without fill, standard-cell area
     - 51,144, 7,310.5 um2
     - 50,575, 7,387.1 um2
     - 51,537, 7,491.7 um2
   * - scan links across gates, padded
     - 343, 35
     - 323, 37
     - 369, 20
   * - clock tree, ``clk`` and ``axi_clk``
     - 896 buffers in 12 levels, 36 in 5
     - 936 in 13, 38 in 6
     - 1,026 in 13, 44 in 6

The die, the spine, the SRAM row and the bump array are top-route-8's
(651.996 by 155.520 um), and no port lost its buffer. The least broadcast
delivery lies at ``g_tile[11].u_tile/bc_phase[3]`` at FF; with the budget
set to 50 ps flat timing fails at FF in both modes on 7 pins (``bc_i``,
``bc_q`` and ``bc_phase``), and passes at 25 ps. The flow's mean insertion
delay to the ``core_clk`` registers is 371.2, 273.5 and 218.3 ps (SS, TT,
FF). The whole sign-off of this layout, with its own checks, is
make-signoff-4.
