top-cts-1: the top's clock tree and global routing
==================================================

``dingo_cpr`` from the repair of top-place-1 (commit 9f41a94's flow, the
netlist before the read-response reset of top-place-2) through the clock
tree, repair after it and global routing. Detailed routing was not started,
because global routing left overflow and setup 235 ps short at the slow
corner. The layout picture is top-cts-1.png.

.. list-table::
   :header-rows: 1

   * - stage
     - own cells
     - area (um2)
     - setup (slow)
     - hold (fast)
     - overflow
   * - repair (top-place-1)
     - 46,886
     - 6,804.3
     - +16.7
     - -5.3 (ideal clocks)
     -
   * - clock tree
     - 47,874
     - 6,955.3
     - -476.3
     - -41.8
     -
   * - repair after the tree
     - 53,136
     - 7,319.2
     - +7.5 (TNS 0)
     - -1.6 (one port)
     -
   * - global route
     - 53,136
     - 7,319.2
     - -307.7
     - -10.8
     - 12,616 tracks on 11,432 edges
   * - global route, repaired
     - 56,137
     - 7,687.3
     - -235.1 (TNS -27,664.8)
     - +4.8
     - 5,888 congested areas left

Clock tree
----------

The tree builder built both trees. The tiles' clock pins were given their
insertion delay by the tile's timing views, and the SRAMs' clock pins came
out on the register tree without being told. Ten ``BUFx2`` cells at the root
of ``axi_clk`` brought its registers to 6.8 ps of the 515 core registers
that exchange data with the register file. A trunk with a tap per column
was not tried. The arrivals below are from ``make LEVEL=dingo_cpr
clock-skew`` after repair, one corner a session, without derates, with the
tile's registers at its clock pin plus 142.9, 103.9 and 81.8 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, min / mean / max (ps)
     - ``axi_clk`` registers, mean
     - SRAM clock pins, mean
     - tile clock pins, mean
     - largest skew across the tile boundary
   * - slow
     - 377.5 / 390.2 / 396.5
     - 383.5
     - 391.6
     - 238.0
     - 22.1
   * - typical
     - 278.2 / 287.8 / 295.1
     - 279.3
     - 291.3
     - 177.9
     - 14.4
   * - fast
     - 218.2 / 230.0 / 238.2
     - 218.5
     - 234.1
     - 144.0
     - 15.1

The largest clock slew at a register is 37.9 ps. The insertion delay is
high (390 ps slow) because the tiles' pins lie up to 300 um from the root
and are reached 143 ps early, and the registers are balanced to them.

The tree alone left setup at -476 ps on the enables of the estimator's
capture gates, whose clock gates the builder had moved far from their
enable logic (550 ps of slew on one net). Repair behind the tree mended
these. It added 5,895 hold buffers, four fifths of them on scan shift
paths (2,812 of the 3,424 endpoints within the margin were ``SI`` pins).
The SRAM inputs (22 within the margin after the tree) met hold after
repair. The one miss left, -1.6 ps into ``scan_out[13]``, was mended at
global routing.

Global routing
--------------

Setup fell from +7.5 to -307.7 ps when the wires were estimated from their
global routes, on the selection nets and the tiles' outputs, which span the die::

   -307.7  u_phase_select.pair_metric[53] -> u_phase_select.quad_i[30]
   -277.5  g_tile[3].u_tile -> u_phase_select.column_metric[271]

One round of repair on the routed estimates reached -235.1 ps, with 2,768
more hold buffers. A second round, tried on the side, gained 10 ps more,
so the stage stops after one. The worst paths are now from the broadcast
register to the outer tiles::

   -235.1  u_broadcast.bc_i[16] -> g_tile[0].u_tile
   -231.9  u_broadcast.bc_i[16] -> g_tile[8].u_tile
   -179.8  u_broadcast.bc_i[16] -> g_tile[1].u_tile

The overflow is horizontal (7,571 of 7,582 congested areas) and lies
between x = 200 and 350 um, over the whole height of the spine. That is the
SRAM row (x = 189 to 316 um, y = 60.5 to 102.5 um), which blocks M1 to M4,
so that the traffic through the die's middle, where the broadcast root
and the last selection level sit, has M6 alone over the SRAMs and the strips
of 8 um above and below them. The segments of the slowest nets leave the
spine on M5 and M7 (one has 104 um of M5). Keeping the nets over 40 um on
M4 to M7 made it worse (-423 ps), and over 80 um on M6 and M7 changed
little (-300 ps). A layer adjustment of 0.05 left 134 tracks of overflow
and did not help timing.

The cure lies in the floorplan: the SRAM row must leave the middle of the
spine to the broadcast and selection logic, for example by moving west
toward the input stage that writes it, and the placement repair should see
wires at their routed layers. The constraints need no change for this.

Not run: detailed routing, fill, final database and GDS, extraction, and
any sign-off step. The skew figures are from placement estimates, and the
tile's insertion delay is the figure measured in the tile, not the one its
timing view gives (137 to 167 ps slow, which the tree builder used).
