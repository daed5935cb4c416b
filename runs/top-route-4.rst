top-route-4: scan by clock gate and leaf, and an ECO stage for hold
===================================================================

``dingo_cpr`` of commit 3806733, built in the working build on
make-signoff-2's tile. Against top-route-3 it stitches the top's scan
chains by clock gate and reorders them by leaf after the tree, and adds
the ECO stage ``5_2_eco``, which mends on the routed layout's extraction
what detailed routing moved below a hold margin (1 ps in this run, 2 ps
from the next), then routes and extracts again. The grid is still
make-signoff-2's. The layout picture is top-route-4.png.

Scan
----

Each top chain is cut from one list of flops: the flops behind each clock
gate (the ungated ones of a clock form one more group) in the band walk
of the location stitch, the groups in order of mean x. After the tree
``scan_reorder.tcl`` regroups each chain's members by leaf, nearest leaf
first, keeping its members, its first and last units and the
synchronizers' pairs, so the chain lengths and the R11 rules stand. The
tile's stitch is untouched (its own order setting stays ``location``, and
its 3_2_stitch output is byte for byte as before). Links by the clocking
of their two ends (``make scan-links``):

.. list-table::
   :header-rows: 1

   * - class
     - make-signoff-2, global routing: links, padded, buffers
     - top-route-4, after the reorder
     - top-route-4, global routing
   * - same leaf
     - 4,149, 6, 6
     - 7,615
     - 7,615, 0, 0
   * - other leaf, same clock gate
     - 1,204, 171, 246
     - 422
     - 422, 5, 6
   * - other clock gate, same clock
     - 3,028, 2,717, 4,795
     - 344
     - 344, 15, 16
   * - from a scan input port
     - 1, 1, 3
     - 1
     - 1, 1, 2
   * - all
     - 8,382, 2,895, 5,050
     - 8,382
     - 8,382, 21, 24

The chains hold 364 registers (``axi_clk``), 535 on chains 1 to 9 and 11
to 14, 536 on chain 10 and 527 on chain 15, each after its tiles' chains.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3
     - top-route-4
   * - hold buffers after the tree, at global routing
     - 21 + 962, 191
     - 7 + 626, 1 + 25
   * - hold buffers in all
     - 1,174
     - 659
   * - ``axi_clk`` delay chain
     - 12 buffers
     - 13 buffers, early arrivals 6.3 ps after the core registers it feeds
   * - setup / hold at global routing, SS / FF
     - +16.7 / +5.2 ps
     - +18.7 / +5.3 ps
   * - global route, edges over the adjusted capacity
     - 2
     - 7, all with free tracks
   * - detailed route violations
     - 0
     - 0
   * - ECO stage
     - none
     - 63 buffers for slew and capacitance on the extraction, no hold buffer
   * - setup, SS, sign-off
     - +65.5 ps
     - +49.1 ps
   * - hold, FF / TT / SS, sign-off
     - -2.6 ps / not read / not read
     - +3.3 / +10.2 / +19.5 ps
   * - clocks, electrical, routing checks
     - clocks pass
     - all pass

The sign-off figures come from ``signoff run --only
slack,clocks,electrical,routing`` on this layout (36 of 36 slack items
pass). The worst paths::

   setup/func/SS  +49.1  u_broadcast.bc_q[44] -> g_tile[7].u_tile/bc_q[44]
   hold/func/FF   +3.3   g_tile[13].u_tile/tr_q[26] -> u_phase_select.column_q[266]/D
   hold/func/SS   +19.5  u_estimate_registers.seed_remainder[1] -> seed_remainder[4]/SI
   port_skew/func/FF/core_clk  7.7 ps of 44.4 ps, 0 of 245 port registers over

Setup at the slow corner fell from +99.4 ps to +49.1 ps: without the
crosstalk terms the repairs spend less on the broadcast nets, whose
sign-off slack is now the worst. The next run adds the grid change of
the IR study and aims the ECO at 2 ps.
