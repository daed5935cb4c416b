top-place-1: the top through global placement and repair
========================================================

The first run of ``dingo_cpr`` at 888.9 ps, with the sixteen tiles given by
the views of the routed tile (tile-route-1) and the four SRAMs by the kit's
views, through synthesis, floorplan, grid, scan swap, global placement,
scan stitching and repair. Clocks are ideal and wires estimated. The layout
picture is top-place-1.png.

.. list-table::
   :header-rows: 1

   * - stage
     - own cells
     - area (um2)
     - setup (slow)
     - hold (fast)
   * - synthesis
     - 29,300 (7,881 flops)
     - 4,557.6
     -
     -
   * - global placement
     - 46,109
     - 6,677.7
     -
     -
   * - repair
     - 46,886
     - 6,804.3
     - +16.7 (TNS 0)
     - -5.3 (TNS -17.8)

The die is 652.0 by 163.1 um (4.00 to 1): tiles at a pitch of 82.51 um with
8.1 um channels, free of cells, and a spine of 58.3 um set by the SRAMs
with their halos and row strips (the spine's own cells would need 21.5 um
at 58%). The spine's rows end up 21.4% full. The floorplan check passed:
tile orientations and places, 14 channels of 8.1 um, SRAMs inside the
spine, 366 pins on their sides, 16 chains (one on ``axi_clk``) holding all
7,881 flops and the 64 tile chains, both synchronizers stitched first stage
into second, and 23.9% SLVT cells.

The worst setup paths are in the estimator's second pass, the multiply of
the four rotations and the phase generator::

   16.7  u_freq_estimator.u_second.g_lane[2].u_rotate.ai_bi[0] -> product_i[19]
   20.3  u_freq_estimator.u_second.g_lane[1].u_rotate.aq_bi[0] -> product_q[19]
   21.6  u_freq_estimator.u_phase.phase[54] -> phase[70]

Paths across the tile boundary have 59 to 116 ps to spare before the clock
tree. Timing-driven placement and repair added about 17,000 buffers, most
of them on the broadcast and selection nets that span the die. The
``scan_en`` tree to 7,881 flops and 16 tiles was the worst path (-316 ps)
when timed at the core period; the flow's constraints give it a 6 ns bound,
since it only changes between shift and capture, and sign-off times it in
``shift``.

Hold at the fast corner is -5.3 ps with ideal clocks: hold repair waits for
the clock tree. Not run: clock tree, routing, IR drop, sign-off timing.
