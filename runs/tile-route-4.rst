tile-route-4: release 1.2's pin edge kept
=========================================

``phase_tile`` of commit dcb09ae. It is tile-route-3 with the pin edge of
release 1.2 kept pin for pin. Its SLVT share missed the limit, which
tile-route-5, the tile of release 1.3, mends. The layout picture is
tile-route-4.png.

.. image:: tile-route-4.png
   :width: 560

The routed tile, 74.412 by 48.600 um, drawn from its final DEF by ``make
LEVEL=phase_tile image-final`` and scaled to 700 pixels.

The pin edge
------------

On 172 rows the pin placer had put the tile's pins in another order than
on 176: in tile-route-2 and tile-route-3, 402 of the 410 signal pins moved,
some by up to 71 um along the edge (``bc_i[0]`` from x = 11.436 to
62.892 um), although width, layers and pins were unchanged. The top
followed them by query, but the order is part of the tile's interface. The
floorplan now places every pin from ``flow/phase_tile/pin_edge.txt``,
which ``flow/phase_tile/pin_edge.py`` wrote from make-signoff-3's tile
floorplan DEF, and fails if the file names a pin that the design lacks or
leaves one out (seen to fail on a copy without ``bc_q[5]``: "leaves out 1
pins"). All 410 pins of this run's floorplan equal make-signoff-3's in
place and layer. In the abstract only the eight scan ports differ, moved
by the stitch to the ends of their new chains:

.. list-table::
   :header-rows: 1

   * - port
     - make-signoff-3 (x, um)
     - tile-route-4 (x, um)
   * - ``scan_in[0]`` to ``scan_in[3]``
     - 0.636, 23.964, 35.436, 48.300
     - 16.716, 30.828, 35.484, 9.468
   * - ``scan_out[0]`` to ``scan_out[3]``
     - 9.612, 31.356, 47.388, 48.204
     - 27.804, 35.004, 9.564, 21.996

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-3
     - tile-route-3
     - tile-route-4
   * - hold buffers: ports, scan, delay line, other
     - 443, 238, 21, 0 (702)
     - 8, 9, 0, 0 (17)
     - 8, 5, 1, 0 (14)
   * - standard-cell area without taps
     - 1,989.4 um2
     - 1,927.3 um2
     - 1,939.0 um2
   * - utilization with taps, 172 rows (176 before)
     - 58.39%
     - 57.89%
     - 58.24%
   * - setup at SS / hold at FF, flow's extraction
     - +21.8 / +6.4 ps
     - +21.3 / +4.3 ps
     - +22.3 / +4.8 ps
   * - insertion delay, flow's report, SS / TT / FF
     - 164.4 / 119.9 / 94.7 ps
     - 159.9 / 116.7 / 92.2 ps
     - 142.7 / 104.1 / 82.1 ps

Scan links at the ECO stage: 1,421 within a leaf, 68 across leaves of one
branch, 46 across branches (5 padded) and 4 from ``scan_in`` (8 buffers).
Its own area (1,939.0 um2) would round to 173 rows; the outline stays at
172, within the utilization check.

A clean-clone sign-off of this tile (commit cc4464b) gave SIGNOFF PASS
with setup +51.4 ps at SS, hold +4.9 ps at FF, an IR drop of 0.36% and
12.08 mW on the workload, 0.03 mW below make-signoff-3's; tile-route-3 had
11.83 mW. The combinational power, which the placement sets, is back near
make-signoff-3's (6.68 against 6.71 mW; 6.33 in tile-route-3), so most of
tile-route-3's saving came with its other pin order rather than with the
buffers. The own check of the SLVT share failed on this tile: 31.6% of
the cell area against at most 28% (23.0% in tile-route-2). The
timing-driven placement had already left 31.2% in SLVT, against 25.9% on
make-signoff-3's tile, with +50 ps of setup slack at the slow corner, and
the repair's own power recovery (``repair_timing -recover_power``) moved
no cell. CI's floorplan check failed on the same share at the placed
stage (32.4%). tile-route-5 moves the cells with most slack back to LVT.
