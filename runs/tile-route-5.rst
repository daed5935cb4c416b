tile-route-5: the tile of release 1.3
=====================================

``phase_tile`` of commit 088ae42, the tile that make-signoff-4 signs off.
It is tile-route-4 with the SLVT share brought back under its limit. The
layout picture is tile-route-5.png.

.. image:: tile-route-5.png
   :width: 560

The routed tile, 74.412 by 48.600 um, drawn from its final DEF by ``make
LEVEL=phase_tile image-final`` and scaled to 700 pixels.

Threshold recovery
------------------

On release 1.2's pin edge and 172 rows, tile-route-4 left 31.6% of its
cell area in SLVT, against at most 28%, with 51 ps of setup slack at
sign-off. The repairs before and after the tree now end their setup repair
with ``flow/scripts/vt_recover.tcl``: the SLVT cells with the most setup
slack go to the LVT cell of the same function, 200 at a time, and a batch
that takes the worst setup slack under ``VT_RECOVER_MARGIN`` (10 ps) is
taken back and tried in smaller batches, until SLVT holds
``VT_SHARE_TARGET`` (24%) of the cell area. The top sets no target and is
unchanged by it. In this run the repair before the tree moved 1,400 cells
(32.4% to 23.9%, worst setup 27.5 ps on the placement estimate), and the
one after the tree found nothing to move (23.2%).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-3
     - tile-route-4
     - tile-route-5
   * - SLVT share of the cell area
     - 21.9%
     - 31.6%
     - 23.2%
   * - hold buffers: ports, scan, delay line, other
     - 443, 238, 21, 0 (702)
     - 8, 5, 1, 0 (14)
     - 8, 6, 0, 0 (14)
   * - utilization with taps, 172 rows (176 before)
     - 58.39%
     - 58.24%
     - 58.01%
   * - setup at SS / hold at FF, flow's extraction
     - +21.8 / +6.4 ps
     - +22.3 / +4.8 ps
     - +21.7 / +4.4 ps

The pin edge is tile-route-4's, and so is the floorplan. The sign-off of
this tile, its power and its own checks are make-signoff-4's.
