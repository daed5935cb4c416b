top-cts-3: the top on the resized tile, hold margin and SRAM gap
================================================================

``dingo_cpr`` of commit 664571d (a phase register for each symbol in the
phase accumulator) on the resized tile (die 74.412 x 49.680 um), through
the clock tree, repair after it and global routing. The top's die is now
651.996 x 157.680 um (4.13 to 1): the tiles are 2.7 um lower and the spine
stays at 58.32 um. Four layouts were compared at global routing, each
from the same netlist. The layout picture is top-cts-3.png, the second
layout after global routing.

.. list-table::
   :header-rows: 1

   * - layout
     - tree repaired, setup / hold
     - global route repaired, setup / hold
     - overflow (tracks)
     - own cells, area (um2)
     - hold buffers
   * - 1: hold margin 6 ps, SRAMs 20 um apart
     - +10.2 / +1.8
     - +24.0 / +6.1
     - 2
     - 64,662, 8,870.4
     - 11,327
   * - 2: hold margin 0
     - +8.9 / +0.3
     - +16.6 / +2.1
     - 4
     - 63,746, 8,990.0
     - 10,411
   * - 2, layer adjustment 0.15 in global routing
     - +8.9 / +0.3
     - +17.4 / +2.1
     - 3
     - 63,740, 8,991.1
     - not counted
   * - 3: hold margin 0, SRAMs 30 um apart
     - +6.2 / +1.9
     - +10.4 / +2.0
     - 161
     - 61,394, 8,232.8
     - 7,432

Setup is at the slow corner and hold at the fast corner, in ps, with
estimated wires.

The phase accumulator's change took its path to the broadcast register
off the list of worst paths (top-cts-2: +10.6 ps). The worst paths at
global routing in the second layout run from the tiles' result pins into
the selection's column registers and through the estimator's second-pass
rotation::

   16.6  g_tile[9].u_tile -> u_phase_select.column_q[63]
   17.7  g_tile[3].u_tile -> u_phase_select.column_i[169]
   18.5  u_freq_estimator.u_second.g_lane[2].u_rotate.ai_bq[0] -> product_q[19]

Hold buffers. After the tree the repair reported that 1,761 of the 3,087
endpoints that missed hold missed only the 6 ps margin, which its own
timing already takes for switching neighbours, so the top's margin was
set to 0: 6,738 hold buffers after the tree became 5,436. At global
routing the repair pads another 4,889 endpoints that meet hold "too
narrowly for coupling and variation" (no endpoint misses hold there).
The 10,411 buffers of the second layout feed (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - pin fed
     - buffers
   * - data input of a register
     - 5,671
   * - scan input of a register
     - 3,834
   * - logic
     - 573
   * - SRAM pin
     - 197
   * - output port
     - 130
   * - other (scan enable, tile pins)
     - 6

All stand in the spine, most in its west half (x = 0 to 328 um: 7,120),
where the SRAMs, the input stage and the estimator are. Neither class
dominates. The scan share comes from stitched neighbours on different
leaves of the tree, with a scan input fed straight from the neighbour's
output; the data share from short register-to-register paths against
the tree's skew inside the spine, which the tree builder bounds at 20 ps.

Overflow. In the second layout the four edges over capacity lie at the
lower west corner of the fourth SRAM (x = 135.7 to 136.8 um, y = 50.2 to
57.0 um), between its pin edge and the south tiles' pin edge, and they
are over the adjusted capacity only. A smaller layer adjustment (0.15)
moved them to the upper west corner of the third SRAM (3 tracks). Wider
gaps between the SRAMs (30 um) moved the row's east end under the middle
of tile 1's pin edge and gave 161 tracks over the third SRAM. The second
layout was taken on to detailed routing with its 4 tracks (top-route-1).

Not run here: detailed routing, extraction and any sign-off step.
