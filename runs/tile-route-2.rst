tile-route-2: the tile's hold buffers recovered at their causes
================================================================

``phase_tile`` of commit bf8e77b, routed to GDS and put through the whole
sign-off. Against make-signoff-3's tile it changes four things at once,
each at a cause named in runs/hold-buffers.rst ("The tile's hold
buffers"), and brings the outline back to 58%. The RTL, the testbench and
the bench runs are unchanged. The layout picture is tile-route-2.png.

.. image:: tile-route-2.png
   :width: 560

The routed tile, 74.412 by 48.600 um, drawn from its final DEF by ``make
LEVEL=phase_tile image-final`` and scaled to 700 pixels. The pins lie on
the bottom edge.

Changes
-------

.. list-table::
   :header-rows: 1

   * - cause
     - make-signoff-3
     - tile-route-2
   * - broadcast budget (``bc_*``, ``tile_index``)
     - minimum input delay 0
     - 25 ps in both modes, from the least delivery that flat timing
       measures on make-signoff-3 (37.6 ps at FF, 71.2 ps at SS)
   * - hold margin after the tree
     - 6 ps, with padding of ends that meet it, crosstalk terms in
     - 2 ps, no padding of ends that meet it, crosstalk terms out
   * - routed ECO stage
     - none
     - ``5_2_eco`` at 1 ps on the routed extraction
   * - scan
     - stitched by place
     - stitched by clock branch, then by place; reordered by leaf after
       the tree
   * - outline
     - 176 rows, cells without taps aimed at 58%
     - 172 rows, cells and taps aimed at 58%

The margins came from the tile's correlation on make-signoff-3
(``make LEVEL=phase_tile hold-correlation``): with the crosstalk terms out
the placement estimate reads a median 0.1 ps and in its most optimistic 1%
1.7 ps above sign-off at FF. The outline rows come from
``ROUTED_CELL_AREA`` and the taps a row, ``ROUTED_TAP_AREA`` over
``ROUTED_ROWS``: a first run on 177 rows gave 1,934.6 um2, whose rows (172)
this run took, and this run's own 1,927.2 um2 and 15.1 um2 of taps give 172
rows again, so the committed settings rebuild the same layout byte for byte.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-3
     - tile-route-2
   * - hold buffers (after the tree / ECO)
     - 702 / none
     - 16 / 0
   * - by group: ports, scan, delay line, other
     - 443, 238, 21, 0
     - 8 (all on ``scan_in``), 8, 0, 0
   * - standard-cell area without taps
     - 1,989.4 um2
     - 1,927.2 um2
   * - placed cells
     - 15,035
     - 14,328
   * - core, die
     - 72.252 x 47.520, 74.412 x 49.680 um (3,696.8 um2)
     - 72.252 x 46.440, 74.412 x 48.600 um (3,616.4 um2)
   * - utilization with taps (``make tile-utilization``)
     - 58.39%
     - 57.89%
   * - setup at SS, sign-off
     - +26.4 ps
     - +49.9 ps
   * - hold at FF / SS, sign-off
     - +7.3 / +19.8 ps
     - +2.5 / +5.8 ps
   * - power on the workload
     - 12.11 mW
     - 11.83 mW
   * - static IR drop
     - 0.45%
     - 0.40%
   * - clock skew, insertion at SS / FF
     - 7.5 ps, 163.7 / 94.4 ps
     - 5.9 ps, 159.1 / 92.0 ps
   * - SLVT share
     - 21.9%
     - 23.0%
   * - DRC, router violations, overflow
     - 0, 0, 0
     - 0, 0, 0

The whole sign-off (``make LEVEL=phase_tile signoff-level``) passed every
check but ``record``, which compares the figures with runs/signoff.csv of
make-signoff-3 and fails on the changed area, power and setup::

   FAIL  record       9 of 14 items passed, 0 s
           fail cell_area_um2: 1927.2, recorded as 1989.4 (within 39.8)
           fail die_area_um2: 3616.4, recorded as 3696.8 (within 73.9)
           fail power_mw: 11.831, recorded as 12.112 (within 0.242)
   SIGNOFF FAIL phase_tile (not signed off): 27 passed; failed: record

The ``sdc`` item passes with the new budget entries (20 of 20 items), and
the scan shift, four-state and SLVT checks pass. Scan links at the ECO
stage: 1,405 within a leaf, 59 across leaves of one branch, 71 across
branches (8 of them padded, one buffer each) and 4 from ``scan_in`` (8
buffers).

Correlation on this layout
--------------------------

Measured again on this layout, the estimates' tails are wider than on
make-signoff-3 (stage slack less sign-off slack under 20 ps, ps):

.. list-table::
   :header-rows: 1

   * - estimate
     - corner
     - endpoints
     - median
     - most optimistic 1%
     - most optimistic
   * - placement
     - FF
     - 730
     - +0.2
     - +2.2
     - +3.2 (``in_i[37]``)
   * - placement
     - SS
     - 108
     - +1.1
     - +3.5
     - +4.0 (``in_i[4]``)
   * - global routes
     - FF
     - 768
     - +0.2
     - +1.8
     - +2.9
   * - routed extraction
     - FF
     - 736
     - +0.2
     - +1.2
     - +1.4
   * - routed extraction
     - SS
     - 105
     - +0.8
     - +1.5
     - +1.6

The widest gaps lie at the input registers behind the broadcast budget
(``in_i``, ``in_q``, ``in_phase``), whose placement estimate reads a median
0.9 ps (FF) and 1.2 ps (SS) above sign-off, against 0.1 and 0.2 ps at the
other endpoints. Their slack counts from the budget's reference register,
which the flow picks with every corner loaded and sign-off one corner at a
time. Since 2 ps no longer covers the most optimistic 1% of this layout,
the margins were raised to cover both layouts (tile-route-3).
