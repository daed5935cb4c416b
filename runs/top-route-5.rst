top-route-5: the top of release 1.2
===================================

``dingo_cpr`` of commit 2e4b2c3, the layout that make-signoff-3 built
from a clean checkout and signed off; the working build of the same
commit gave the same DEF byte for byte. Against top-route-4 it has a
denser grid over the tiles for IR margin (M8 at a 5.4 um pitch over the
tiles, M9 straps 3.6 um wide) and aims the ECO stage at 2 ps of hold.
The tile is make-signoff-2's, byte for byte. The layout picture is
top-route-5.png.

Power grid
----------

Where the drop accrued
~~~~~~~~~~~~~~~~~~~~~~

Every tile is worse than every spine cell on VSS, and on VDD all but one
spine column. The worst points are the tile centres, g_tile[1] for VDD
and g_tile[8] for VSS, and each of them lies about 30 um west of the
nearest bump of its rail at nearly the same height. Tables by tile, by
spine column and as a 24 x 6 map come from
``flow/dingo_cpr/ir_map.py`` on the make-signoff-2 CSVs.

.. list-table:: worst drop by region, make-signoff-2
   :header-rows: 1

   * - net
     - worst tiles (mV)
     - best tile (mV)
     - worst spine column (mV)
     - SRAMs (mV)
   * - VDD
     - g_tile[1] 14.85, g_tile[14] 13.58, g_tile[9] 12.60
     - g_tile[8] 9.79
     - column 1 (82 to 163 um) 13.13, at (112.0, 55.4)
     - 7.5 to 12.4
   * - VSS
     - g_tile[8] 15.18, g_tile[9] 14.04, g_tile[5] 13.56
     - g_tile[15] 10.05
     - column 0 (0 to 81 um) 10.70, at (22.4, 99.4)
     - 8.4 to 11.0

The CSVs give the current in every resistor, but not the voltage of the
nodes above M1. The drop down the stack was therefore read in a diagnostic
run of the IR solver outside the project, on make-signoff-2's database,
with 2,070 zero-power probe cells on the M6 to M9 stripes over the worst
tile of each net (their worst points came out at 14.77 and 15.14 mV, against 14.85 and
15.18 mV in the sign-off run).

.. list-table:: drop from the bump to the worst tile centre, make-signoff-2 (mV)
   :header-rows: 1

   * - step
     - VDD, g_tile[1]
     - VSS, g_tile[8]
   * - bump to the M8 stripe over the nearest M7 strap (M9 and M8 mesh, about 30 um west)
     - 9.50 (64%)
     - 9.03 (60%)
   * - M8 to M7 via and M7 down to the pin row
     - 1.60 (11%)
     - 1.50 (10%)
   * - M7 to M6 via
     - 0.30 (2%)
     - 0.25 (2%)
   * - tile's M6 pin, from that via to the pin's middle (2.0 and 2.8 um)
     - 3.37 (23%)
     - 4.35 (29%)
   * - total
     - 14.77
     - 15.14

Most of the drop is lateral. The bump lies east of the tile centre at
the same height, so the current runs west along M8, the only horizontal
layer of the mesh, whose stripes were 1.6 um wide on a 10.8 um pitch for
each net (2.7 ohm a square for the net). M9 carries the current north and
south only. Along M8 at the height of g_tile[1]'s centre the drop grows
from 0 at the bump's stripe (x = 148.7) to 2.5, 4.4, 6.6, 7.8 and 9.2 mV
at 143, 137, 131, 125 and 119 um. The busiest M9 segment, 7.65 mA, sits
next to a source point, and the busiest M8 segment carries 3.5 mA.

The last 2 to 3 um of M6 are the model's share rather than the grid's. A
ninth of the tile's 17.3 mA is drawn at the middle of each pin stripe,
which lies between the M7 straps at 117.7 and 128.5 um (g_tile[1]), and
the 0.288 um stripe carries 1.3 mA over those 2 um. The tile's own
analysis (0.45%) covers its internal grid.

The source points are ideal and the drop at each is zero. What the bump
pattern sets is the 30 um lateral run from a bump to the farthest tile
centre, and its resistance belongs to the grid, so the bump file is
unchanged.

The change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - grid, layer
     - top-route-4 and before
     - top-route-5
   * - tiles, M8
     - 1.6 um, pitch 10.8
     - 1.6 um, pitch 5.4
   * - spine, M9 (over the whole die)
     - 3.2 um, spacing 2.0
     - 3.6 um, spacing 1.6, same centres
   * - spine, M8
     - 1.6 um, pitch 10.8
     - unchanged

M8 is the only horizontal layer of the mesh, and at a 5.4 um pitch over
the tiles it halves the lateral resistance where most of the drop
accrued. The wider M9 keeps its centres, so the bump array's source
points stay on their stripes. The tile's abstract leaves M7 open and the
top routes scan nets on M7 over the tiles, so M7 there is unchanged. The
spine's M8 stays at 10.8 um: at 5.4 um the grid lengthened 55 of the
spine's M7 straps into signal tracks (2,839 M7 tracks). With it at 10.8,
every M1 to M7 shape of the grid equals make-signoff-2's.

.. list-table::
   :header-rows: 1

   * - static drop (sign-off, fed at the bump array)
     - make-signoff-2
     - make-signoff-3
   * - ``VDD``
     - 2.1209% (14.8 mV) at g_tile[1]
     - 1.6884% (11.8 mV) at g_tile[1]
   * - ``VSS``
     - 2.1687% (15.2 mV) at g_tile[8]
     - 1.7777% (12.4 mV) at g_tile[8]
   * - power on the workload
     - 257.8 mW
     - 249.8 mW

Both rails are under the aim of 2.0% and leave 0.51% and 0.42% to the
2.2% share. The worst points stay at the same tile centres. About 0.15 mV
of the gain comes from the lower power of the top's own cells; the rest is
the grid. A trial layout with the grid alone (on top-route-2's flow) read
1.6941% and 1.7814% in the sign-off command's ir check.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-route-5
   * - hold buffers after the tree, at global routing, ECO
     - 7 + 626, 1 + 25, 0
     - 2 + 577, 11, 0
   * - hold buffers in all
     - 659
     - 590
   * - ``axi_clk`` delay chain
     - 13 buffers
     - 14 buffers, early arrivals 4.9 ps after the core registers it feeds
   * - scan links in one leaf, of 8,382
     - 7,615
     - 7,600
   * - setup / hold at global routing, SS / FF
     - +18.7 / +5.3 ps
     - +23.7 / +5.2 ps
   * - global route, edges over the adjusted capacity
     - 7
     - 9, all with free tracks
   * - detailed route violations
     - 0
     - 0
   * - ECO stage
     - 63 buffers for slew and capacitance
     - 145 buffers for slew and capacitance on 141 nets, no hold buffer
   * - setup / hold, flow's final timing, SS / FF
     - +15.1 / +4.5 ps
     - +3.1 / +2.7 ps
   * - setup at SS, sign-off
     - +49.1 ps
     - +48.9 ps
   * - hold at FF / SS, sign-off
     - +3.3 / +19.5 ps
     - +2.3 / +18.7 ps (worst at FF u_parameter_latch.burst_pattern[238])
   * - placed cells, cell area (sign-off)
     - not run
     - 51,144, 7,310.5 um2

The flow's final setup of +3.1 ps at SS comes from the ECO stage, whose
slew and capacitance repair on the extraction (119 pins at or over a
limit) cost setup that the same round won back; sign-off reads +48.9 ps.
The correlation of make-signoff-3's own layout with sign-off, and the hold
buffers by group, are in hold-buffers.rst (Release 1.2).
