top-cts-2: the top with its SRAM row at the west end of the spine
=================================================================

``dingo_cpr`` of commit 3009a8a (the estimator split, top-place-3's
netlist) through the clock tree, repair after it and global routing, with
the four SRAMs moved from the middle of the spine to its west end. The
first SRAM stands 24 um east of the core's west edge, so the row runs from
x = 25.1 to 151.9 um at y = 60.5 um, pins west toward the input stage,
with the gaps, die, tiles, channels, pins and spine of top-cts-1. The
floorplan check passed. The same netlist was also taken through the same
stages with the row in the middle, so that the netlist's part in the
change can be told from the floorplan's. The layout picture is
top-cts-2.png: above the new floorplan, below the middle row, each after
global routing, with the edges over capacity in red.

.. list-table::
   :header-rows: 1

   * - stage
     - top-cts-1 (old netlist, middle)
     - middle, this netlist
     - west, this netlist
   * - repair, setup / hold
     - +16.7 / -5.3
     - +20.4 / -9.2
     - +5.0 / -23.8
   * - clock tree, setup / hold
     - -476.3 / -41.8
     - -172.1 / -35.4
     - -160.0 / -36.9
   * - repair after the tree, setup / hold
     - +7.5 / -1.6
     - +5.5 / +6.1
     - +5.7 / +6.0
   * - global route, setup / hold
     - -307.7 / -10.8
     - -119.9 / +2.2
     - -49.1 / +3.6
   * - global route repaired, setup / hold
     - -235.1 / +4.8
     - -2.3 / +6.0
     - +10.1 / +6.1
   * - overflow, first / after repair (tracks)
     - 12,616 / 10,608
     - 479 / 474
     - 2 / 6
   * - where
     - x = 200 to 350 um, the whole spine
     - x = 220 to 280 um, over the second and third SRAM
     - six edges at x = 98 to 142 um
   * - global route wire length (um)
     - 989,600
     - 892,661
     - 864,140
   * - own cells, area (um2) at global route
     - 56,117, 7,687.3
     - 61,521, 8,223.0
     - 62,206, 8,341.3

Setup is at the slow corner and hold at the fast corner, in ps. The tree
leaves setup short on the enables of the clock gates in every run, and
repair mends them. All edges over capacity are over the adjusted capacity
only and have free tracks, as the router reports.

The control shows that most of top-cts-1's overflow went with the old
netlist: the same floorplan and flow on the split estimator left 479
tracks and -2.3 ps. The rest is the floorplan's. In the middle the SRAMs
block M1 to M4 where the broadcast, the phase accumulator and the
selection levels meet, and the remaining overflow lies over the second and
third SRAM, most of it by the second one's pins. At the west end the row
is passed only by the two outer columns' nets, the input stage's data and
the read data, and the router finds room for them on M6 and in the strips.
The worst paths after repair are in the estimator and from the phase
accumulator to the broadcast register, with nothing through the SRAMs::

   10.1  u_freq_estimator.u_second.g_lane[2].u_rotate.ai_bq[0] -> product_q[19]
   10.6  u_phase_accumulator.base[0] -> u_broadcast.bc_phase[23]
   10.6  u_phase_accumulator.freq_1[2] -> u_broadcast.bc_phase[35]

The west row costs hold buffers: 7,027 after the tree and 4,933 at global
routing, against 5,160 and 5,871 in the middle, and 118 um2 of area.

A second seed (``OR_SEED=2``) gave the same picture: 84 tracks and
+10.4 ps in the west against 605 tracks and +8.6 ps in the middle.

Soft placement blockages over the gaps and over the strips above and
below the SRAMs were tried in both places and made things worse. In the
west they left 4,469 tracks at the row's east end (x = 100 to 155 um,
under tiles 1 and 9) at +10.8 ps. In the middle global routing stopped
with 22,354 tracks (GRT-0116). A blockage with a density limit of 30%
failed the placement check, because the taps stand under it. The
floorplan keeps no blockage around the SRAMs.

.. list-table::
   :header-rows: 1

   * - floorplan
     - seed
     - overflow, first (tracks)
     - setup, global route repaired
     - wire (um)
   * - middle
     - 1
     - 479
     - -2.3
     - 892,661
   * - middle
     - 2
     - 605
     - +8.6
     - 921,942
   * - middle, soft blockages
     - 1
     - 22,354, stopped
     -
     - 1,070,237
   * - west
     - 1
     - 2
     - +10.1
     - 864,140
   * - west
     - 2
     - 84
     - +10.4
     - 873,728
   * - west, soft blockages
     - 1
     - 4,469
     - +10.8
     - 914,459

Not run: detailed routing, fill, final database and GDS, extraction, the
clock-skew report and any sign-off step. The design description still
draws the SRAMs at the centre of the spine.
