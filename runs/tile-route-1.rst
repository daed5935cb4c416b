tile-route-1: the tile routed to GDS
====================================

``phase_tile`` from the placement of tile-place-1 (with the scan pins moved
to the ends of their chains) through the clock tree, repair after it,
global and detailed routing, fill, the GDS merge and the per-corner views
for the top. The layout picture is tile-route-1.png.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - setup (slow)
     - hold (fast)
   * - repair
     - 14,237
     - 1,909.5
     - +20.4
     - -0.9 (ideal clocks)
   * - repair after the tree
     - 15,027
     - 1,988.2
     - +11.9
     - +6.6
   * - global route
     - 15,027
     - 1,988.2
     - +13.6
     - +6.3
   * - detailed route
     - 15,027
     - 1,988.2
     - +13.6
     - +6.1

The tree uses clock wires estimated on M5 and LVT buffers, with a skew
bound of 20 ps; the eight gated branches and the free branch arrive within
9 ps of each other. The mean insertion delay at the registers is 142.9 ps
slow, 103.9 ps typical and 81.8 ps fast, which is how much earlier the top
must reach the tile's clock pin. Hold repair after the tree added about 600
buffers. Global routing had no overflow; detailed routing on M2 to M6 ended
with 0 violations and found no antenna violation. The die is 74.41 by
52.38 um, the core 72.25 by 50.22 um, and the final cell area 1,988.2 um2
(54.9% with taps).

An earlier routing of the same tile, before the scan pins were moved, went
through a whole sign-off run: timing (setup +17.9 ps, hold +6.3 ps, skew
8.6 ps, clock slew 26.7 ps), electrical, placement, routing, grid, power
(10.5 mW) and IR drop (0.39% against 0.8%), DRC and LVS passed. It failed
on ``structure`` (16 ``bc_phase`` bits unread, since listed with their
reason), ``mutants`` (control 6 of 9, since answered by the tile's own
bench) and ``record`` (no runs/signoff.csv yet). That run's figures stand
for the earlier layout only; the layout of this run has not yet been
through sign-off.

The first attempt at this run stopped in global routing (GRT-0080): moving
the scan pins had put four of them on other pins' places. The move now
steps along the edge to a free place.
