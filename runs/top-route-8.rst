top-route-8: the top of release 1.3
===================================

``dingo_cpr`` of commit 165e016 (flow of cc4464b), built around the tile
of tile-route-4 and routed to GDS. Against top-route-7 it carries the tile
with release 1.2's pin edge, and it restores the port buffer of ``rst_n``.
top-route-9, on the tile of tile-route-5, is the top of release 1.3. The
layout picture is top-route-8.png.

.. image:: top-route-8.png
   :width: 640

The routed top, drawn from its final DEF by ``make image-final`` and
scaled to 0.70 um a pixel.

The port buffer of ``rst_n``
----------------------------

A first build of this top, at commit dcb09ae, passed the sign-off
command's parasitics, slack, clocks and routing checks but failed one
electrical item::

   FAIL  electrical   12 of 13 items passed, 623 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

``buffer_ports`` had put a buffer on ``rst_n`` before placement, and the
repair behind the tree removed it with 3,700 others, so that the port met
the synchronizer's first stage. Earlier builds kept theirs by chance. The
repairs behind the tree and at global routing now end by giving every port
that switches its buffer back where a repair took it
(``flow/scripts/port_buffers.tcl``); here that is ``rst_n`` alone, and the
tile restores none, so its layout is unchanged byte for byte.

Shared changes against release 1.2
----------------------------------

The changes of this release in shared scripts and Makefile defaults (the
moves of the scan reorder, the ECO stage and the scan-links report, the
tile's tree and floorplan scripts, the port buffers, ``PIN_EDGE`` and the
tile-utilization step; at b1b73cd also the threshold recovery and the
synchronizer stitch of top-route-9) were built into the top on release
1.2's tile, at 165e016 and again at b1b73cd, with
the top's own settings of release 1.2 (margins 4, 5 and 2 ps, no chain
lead), and compared stage by stage with make-signoff-3: at both commits every one
of the 14 DEFs, the 3 netlists and the 3 SPEFs equals make-signoff-3's (``cmp``),
and the GDS has the same digest (2cd180ac48bfe05b, ``flow/gds_digest.py``).
The ports lose no buffer there. With the top's own settings of this
release the same build differs from ``4_1_cts`` on, where the ``axi_clk``
chain's lead first acts.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-3 (top-route-5)
     - top-route-7
     - top-route-8
   * - hold buffers: after the tree, global routing, ECO
     - 590: 2 + 577, 11, 0
     - 566: 8 + 524, 32, 2
     - 582: 6 + 554, 2 + 17, 2 + 1
   * - by the pin fed: data, scan, SRAM, tile, other
     - 511, 37, 38, 0, 4
     - 404, 130, 32, 0, 0
     - 514, 47, 21, 0, 0
   * - setup at SS / hold at FF, flow's extraction
     - +3.1 / +2.7 ps
     - +27.2 / +5.2 ps
     - +3.5 / +5.0 ps
   * - flat timing, setup at SS / hold at FF
     - +21.8 / +3.6 ps
     - +45.5 / +4.3 ps
     - +31.4 / +4.8 ps
   * - least broadcast delivery at FF / SS (budget 25 ps)
     - 37.6 / 71.2 ps
     - 32.9 / 59.6 ps
     - 42.4 / 76.1 ps
   * - ``axi_clk`` chain
     - 14 buffers, 4.9 ps after
     - 12 buffers, 14.6 ps after
     - 12 buffers, 9.5 ps after
   * - placed cells without fill, standard-cell area
     - 51,144, 7,310.5 um2
     - 51,524, 7,431.6 um2
     - 50,575, 7,387.1 um2
   * - scan links across gates, padded
     - 343, 35
     - 351, 118
     - 323, 37

Hold margins on this layout (``make LEVEL=dingo_cpr hold-correlation`` on
the extraction of a run of the command's parasitics and slack checks on
its first build at dcb09ae, stage slack less sign-off slack under 20 ps at
FF): placement +4.7 ps in the most optimistic 1% (margin 5.5), global
routes +4.4 ps (5.5), and the routed extraction at most +3.2 ps (ECO
margin 5). Every margin covers this layout. The clock tree has 936 buffers
in 13 levels for ``clk`` and 38 in 6 for ``axi_clk`` besides its chain,
with mean insertion delays of 386.1, 286.5 and 230.3 ps (SS, TT, FF) to
the ``core_clk`` registers by the flow's report.

With the budget set to 50 ps (``BROADCAST_HOLD_CHECK=50``), flat timing
fails at FF in both modes on 7 ``bc_i`` and 5 ``bc_q`` pins, as it
should, and passes at 25 ps. No hold buffer feeds a tile pin.
