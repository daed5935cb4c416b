top-route-3: the top with hold repair from measured correlation
================================================================

``dingo_cpr`` of commit 5d7b66e, built in the working build from synthesis
to GDS on make-signoff-2's tile, which the shared script changes left byte
for byte as it was. Against top-route-2 (make-signoff-2) it changes the
timing of the repairs alone:

- the timing aim leaves out the crosstalk terms (``AIM_CROSSTALK = off``),
  which sign-off does not count;
- the repair after the tree aims at 4 ps of hold and the one at global
  routing at 5 ps, and neither pads ends that already meet its margin
  (``HOLD_PADDING = off``);
- the ``axi_clk`` delay chain is tuned on the fast corner's early arrivals.

The scan order, the grid and the rest of the flow are those of
top-route-2. The layout picture is top-route-3.png; it comes from a second
build of the same commit, which gave the same stage figures and hold
buffer counts, since the first build was overwritten before its picture
was drawn.

In this run the top's exported ``AIM_CROSSTALK`` reached the make call that
brings the tile's views up to date, so the tile's timing views were written
without the crosstalk terms, while its layout stayed make-signoff-2's. The
second build showed the same leak rebuilding the tile's layout where its
stamps were stale. The next commit sets these settings for every level
before the level's own (top-route-4), and the tile's views equal
make-signoff-2's again.

Why these settings
------------------

``make hold-correlation`` times every endpoint under 40 ps twice on the same
netlist, make-signoff-2's routed top: on a stage's estimates in the layout
tool, and on the sign-off command's extraction with plain tables as sign-off
times it. Over the endpoints under 20 ps at the stage, stage slack less
sign-off slack, in ps:

.. list-table::
   :header-rows: 1

   * - estimate
     - corner
     - endpoints
     - median
     - most optimistic 1%
     - most optimistic
   * - placement, with the crosstalk terms
     - FF
     - 4,952
     - -5.8
     - -3.5
     - -0.1
   * - global routes, with the crosstalk terms
     - FF
     - 4,830
     - -5.8
     - -3.5
     - -0.2
   * - placement, without them
     - FF
     - 1,201
     - +0.2
     - +1.6
     - +3.6
   * - global routes, without them
     - FF
     - 1,192
     - +0.2
     - +1.8
     - +4.8
   * - routed, the flow's own extraction
     - FF
     - 1,190
     - +0.2
     - +0.9
     - +1.7

At the slow corner no endpoint is under 20 ps without the crosstalk terms
(17 and 19 with them, a median 6.0 ps low). The wire estimates match the
extraction once the crosstalk terms are out, so the layer resistance and
capacitance were left as they are. The margins cover the most optimistic
endpoint of each estimate: an endpoint that a repair leaves at 4 ps after
the tree or 5 ps at global routing still meets hold at sign-off.

The repair after the tree was run again from make-signoff-2's tree
(``make hold-replay``). At its default it padded the endpoints that met hold
narrowly: 2,668 of the 2,764 endpoints under 4 ps. With the padding off it
added 3,431 buffers in place of 6,024 at the same margin, and 2,116 once the
crosstalk terms were out and the margin was 4 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2 (make-signoff-2)
     - top-route-3
   * - hold buffers after the tree, at global routing
     - 84 + 6,024, 4,745
     - 21 + 962, 191
   * - hold buffers in all
     - 10,853
     - 1,174
   * - ``axi_clk`` delay chain
     - 14 buffers
     - 12 buffers, early arrivals 3.9 ps after the core registers it feeds
   * - setup, SS, at global routing
     - +22.9 ps
     - +16.7 ps
   * - hold, FF, at global routing
     - +3.2 ps
     - +5.2 ps
   * - global route, edges over the adjusted capacity
     - 19
     - 2, all with free tracks
   * - setup, SS, sign-off
     - +99.4 ps
     - +65.5 ps
   * - hold, FF, sign-off
     - +7.5 ps
     - -2.6 ps, 26 of 20,463 endpoints
   * - clocks check
     - pass
     - pass

The sign-off figures come from ``signoff run --only slack,clocks`` on this
layout. The worst hold path is a scan link from one clock gate's leaf into
another's, which met hold at global routing and lost it in detailed
routing (from the sign-off command's report)::

   Startpoint: u_phase_select.pair_metric[186]$_DFF_P_ (core_clk, behind g_gate[1])
   Endpoint:   u_phase_select.quad_metric[112]$_DFF_P_/SI (core_clk, behind g_gate[2])
   -2.6 ps at FF: launch clock 200.2 ps, data 37.6 ps, capture clock 231.4 ps, CRPR 4.7 ps

Two fixes followed in top-route-4: scan stitched by clock gate and
reordered by leaf, so that such links share their clock path, and an ECO
stage that mends what detailed routing moves below the margin.
