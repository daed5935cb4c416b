tile-place-1: the tile through global placement and repair
==========================================================

The first run of ``phase_tile`` at 888.9 ps, from the trial synthesis
through floorplan, grid, scan swap, global placement, scan stitching and
repair, with scan flops, clock gates, 5% derates and the uncertainty in.
Clocks are ideal. The layout picture is tile-place-1.png.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - setup (slow)
     - hold (fast)
   * - synthesis
     - 13,396 (1,539 flops)
     - 1,712.2
     - +2 (synthesis estimate)
     -
   * - global placement
     - 13,903
     - 1,872.0
     - +26.8
     - -7.2 (TNS -624.6)
   * - repair
     - 14,217
     - 1,897.2
     - +1.2 (TNS 0)
     - +0.8 (TNS 0)

The core was sized from the projected final area: 1,712.2 um2 after
synthesis, 0.073 um2 for each of the 1,539 flops swapped to scan flops, and
15% for clock tree and repair give 2,098.3 um2, so a core of 3,617.7 um2 at
58%. It came out at 72.25 by 50.22 um in 186 rows, with all 410 signal pins
on M5 along the spine-facing edge. After repair the utilization is 52.7%
with taps; the clock tree and its repair are still to come.

The flavour shares after repair are 34.9% LVT, 43.5% RVT and 21.6% SLVT by
cells (20.6% SLVT by area), under the cap of 28%.

The worst path runs from the saturated symbols of stage 3 through the
distance and the eight-term prefix sums into ``s6_prefix``::

   Startpoint: s3_q[26]$_DFF_P_
   Endpoint: s6_prefix[50]$_DFF_P_
                                822.0   data arrival time
                                823.2   data required time
                                  1.2   slack (MET)

The window stage (distance plus running sums in one cycle) and the rotation
stage (multiply and add, 27 to 35 ps before repair used the slack for area)
are the tight ones. Repair leaves many paths within 15 ps, so the clock
tree's skew may take the margin; registering the distances before the sums
is the RTL change held in reserve for that.

The placed netlist was proved equal to the RTL with scan_en held at 0 and
the scan outputs removed. The floorplan check passed on the placed tile, and
was seen to fail on a DEF with one output pin moved to the top edge and on
the DEF from before the scan swap.

Not run: clock tree, routing, sign-off timing with extracted parasitics.
