top-route-7: the top on the tile of release 1.3
===============================================

``dingo_cpr`` of commit 832b29b, built around the tile of tile-route-3
and routed to GDS. It is the second top on the new tile. The first,
top-route-6 (commit c2651b1, on the tile of tile-route-2), decided the
``axi_clk`` chain's lead and the ECO stage's margin; its picture was not
kept. The layout picture of this run is top-route-7.png.

.. image:: top-route-7.png
   :width: 640

The routed top, drawn from its final DEF by ``make image-final`` and
scaled to 0.70 um a pixel.

Outline
-------

The top floorplan reads the tile's abstract, so the tile rows moved onto
the new outline by themselves. The die is 651.996 by 155.520 um (4.19 to
1, 101,398 um2), against 651.996 by 157.680 um: each tile is 1.080 um
lower. The spine keeps its 58.320 um (y = 48.600 to 106.920 um) and its
200 rows, the SRAMs their row 24 um from the core's west edge (now at y =
56.784 um), the channels 8.100 um with no cells in them, and the north
row its pins facing the spine. The bump array keeps 16 by 4 bumps at
40 um, centred on the die: ``make bumps`` wrote the sign-off supply points
again from the routed DEF, and the grid's straps follow the die by query.

Hold margins
------------

The top's margins were set before the run on make-signoff-3's
correlation (5.5 ps after the tree and at global routing, against the
most optimistic 1% of +5.4 and +5.3 ps) and then measured on each new
layout (``make LEVEL=dingo_cpr hold-correlation`` with the partial
sign-off's extraction, stage slack less sign-off slack under 20 ps at FF,
ps):

.. list-table::
   :header-rows: 1

   * - estimate
     - make-signoff-3: 1% / most
     - top-route-6: 1% / most
     - top-route-7: 1% / most
     - margin
   * - placement
     - +5.4 / +7.8
     - +3.3 / +11.1
     - +7.9 / +10.0
     - 5.5 ps after the tree
   * - global routes
     - +5.3 / +6.5
     - +3.5 / +9.9
     - +3.8 / +8.6
     - 5.5 ps at global routing
   * - routed extraction
     - +3.0 / +3.8
     - +3.0 / +4.8
     - +2.2 / +3.2
     - 5 ps in the ECO stage

The ECO margin went from 2 to 4 ps on make-signoff-3's figure and to
5 ps after top-route-6, and it covers the most optimistic routed endpoint
of all three layouts. The margin at global routing covers the 1% of all
three. The placement estimate's 1% on this layout (+7.9 ps, at
``u_input_stage.word_q[1]``) is above the margin after the tree. That
margin was not raised again, because the repair at global routing and the
ECO stage time the same endpoints later on closer wires and cover their
own tails, and the placement tail moved from layout to layout (+5.4,
+3.3, +7.9 ps). At the slow corner at most two endpoints are under 20 ps
on any estimate.

The ``axi_clk`` chain
---------------------

At 5.5 ps the repair after the tree padded the register file's paths into
``u_parameter_latch.burst_pattern`` that the chain left near 0 ps: 844
hold buffers in top-route-6's first build, 208 of them on those inputs.
The chain now grows until the ``axi_clk`` registers launch the hold
margin later than the core registers they feed, on the early arrivals of
the fast corner. top-route-6 then took 13 buffers (9.7 ps) and 642 hold
buffers, and this run 12 buffers (14.6 ps) and 566.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-3 (top-route-5)
     - top-route-6
     - top-route-7
   * - hold buffers: after the tree, global routing, ECO
     - 590: 2 + 577, 11, 0
     - 642: 3 + 630, 9, 0
     - 566: 8 + 524, 32, 2
   * - of them on the tiles' pins (broadcast nets)
     - 0
     - 0
     - 0
   * - setup at SS / hold at FF, flow's extraction
     - +3.1 / +2.7 ps
     - +1.6 / +4.4 ps
     - +27.2 / +5.2 ps
   * - setup at SS / hold at FF, sign-off by the tile's views
     - +48.9 / +2.3 ps
     - +44.4 / +4.9 ps
     - +64.5 / +4.6 ps
   * - flat timing, setup at SS / hold at FF
     - +21.8 / +3.6 ps
     - +29.9 / +2.8 ps
     - +45.5 / +4.3 ps
   * - least broadcast delivery at FF / SS (budget 25 ps)
     - 37.6 / 71.2 ps
     - 38.1 / 62.7 ps
     - 32.9 / 59.6 ps
   * - skew over every ``core_clk`` sink, SS / TT / FF
     - 17.8 / 21.1 / 26.0 ps
     - 19.6 / 18.4 / 20.6 ps
     - 29.9 / 23.4 / 22.6 ps
   * - skew across the tile boundary, SS / TT / FF
     - 14.2 / 18.0 / 22.1 ps
     - 18.2 / 17.4 / 18.3 ps
     - 19.6 / 15.4 / 18.8 ps
   * - placed cells without fill, standard-cell area
     - 51,144, 7,310.5 um2
     - 52,022, 7,560.4 um2
     - 51,524, 7,431.6 um2
   * - SLVT share
     - 10.0%
     - 13.8%
     - 12.0%
   * - routed wire, router violations
     - 738,977 um, 0
     - 746,709 um, 0
     - 733,219 um, 0

The sign-off figures come from runs of the command's parasitics, slack,
clocks, electrical and routing checks alone (all passed on both layouts);
the whole sign-off of top-route-7 is make-signoff-4. The standard-cell
area is the flow's count after the ECO stage. Through the tile's new fast
view on the sign-off extraction (the sign-off side of the correlation
run), the top's hold at the tile pins is at least +25.1 ps on the
broadcast inputs (``g_tile[9].u_tile/bc_i[44]``) and +12.4 ps on
``scan_in``, where the top pads the links from its scan inputs.

Flat timing reports the delivery at every tile input: the least
broadcast delivery is 32.9 ps at FF (``g_tile[9].u_tile/bc_i[44]``, both
modes), 7.9 ps above the tile's budget, and 59.6 ps at SS. With the
budget set to 40 ps (``BROADCAST_HOLD_CHECK=40``) the check fails at FF in
both modes, on 4 ``bc_i`` and 3 ``bc_q`` pins, as it should::

   FAIL  delivery of bc_i: 4 pins below the budget of 40.0 ps, least 32.9 ps at g_tile[9].u_tile/bc_i[44]
   FAIL  delivery of bc_q: 3 pins below the budget of 40.0 ps, least 34.2 ps at g_tile[9].u_tile/bc_q[14]
   FLAT TIMING FAIL

The skew over every sink at SS rose from 17.8 to 29.9 ps. It stays under
the design target of 40 ps and the limit of 100 ps; its cause was not
studied. Setup rose by 15.6 ps at sign-off against make-signoff-3, which
was not split by cause either.
