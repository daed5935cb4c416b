tile-route-3: the tile of release 1.3
=====================================

``phase_tile`` of commit 832b29b, routed to GDS and put through the whole
sign-off. It is tile-route-2 with the hold margins raised to cover the
correlation of both layouts measured: 3.5 ps in the repair after the tree
(2 ps before) and 2 ps in the ECO stage (1 ps before). Budget, scan order,
timing aim and outline are tile-route-2's. The layout picture is
tile-route-3.png.

.. image:: tile-route-3.png
   :width: 560

The routed tile, 74.412 by 48.600 um, drawn from its final DEF by ``make
LEVEL=phase_tile image-final`` and scaled to 700 pixels.

Why the margins moved
---------------------

The tile's correlation (``make LEVEL=phase_tile hold-correlation``, stage
slack less sign-off slack at the endpoints under 20 ps, crosstalk terms
out) reads, in ps:

.. list-table::
   :header-rows: 1

   * - estimate, corner
     - make-signoff-3: 1% / most
     - tile-route-2: 1% / most
     - tile-route-3: 1% / most
   * - placement, FF
     - +1.7 / +2.3
     - +2.2 / +3.2
     - +3.5 / +3.9
   * - placement, SS
     - 0.0 / 0.0 (one endpoint)
     - +3.5 / +4.0
     - +3.5 / +3.9
   * - global routes, FF
     - +1.5 / +2.1
     - +1.8 / +2.9
     - +2.7 / +3.5
   * - routed extraction, FF
     - +0.8 / +1.0
     - +1.2 / +1.4
     - +1.9 / +2.0
   * - routed extraction, SS
     - +0.1 / +0.1
     - +1.5 / +1.6
     - +1.4 / +1.8

With the broadcast budget the input registers (``in_i``, ``in_q``,
``in_phase``) come under 20 ps, and their estimate reads about 1 ps higher
than sign-off because the flow picks the budget's reference register with
every corner loaded and sign-off picks it one corner at a time. The
margins were set to cover the most optimistic 1% of the first two layouts
(3.5 ps) and the most optimistic routed endpoint (1.6 ps, so 2 ps). On
this run's own layout the 1% is 3.5 ps and the routed endpoint 2.0 ps,
which the margins just cover. No further round was run, and sign-off
judges the result (hold +4.2 ps at FF).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-3
     - tile-route-2
     - tile-route-3
   * - hold buffers (after the tree + ECO)
     - 702 + 0
     - 16 + 0
     - 17 + 0
   * - by group: ports, scan, delay line, other
     - 443, 238, 21, 0
     - 8, 8, 0, 0
     - 8, 9, 0, 0
   * - hold buffer area
     - 62.02 um2
     - 1.22 um2
     - 1.30 um2
   * - standard-cell area without taps, placed cells
     - 1,989.4 um2, 15,035
     - 1,927.2 um2, 14,328
     - 1,927.3 um2, 14,329
   * - die, utilization with taps
     - 3,696.8 um2, 58.39%
     - 3,616.4 um2, 57.89%
     - 3,616.4 um2, 57.89%
   * - setup at SS, sign-off
     - +26.4 ps
     - +49.9 ps
     - +49.9 ps
   * - hold at FF, sign-off
     - +7.3 ps
     - +2.5 ps
     - +4.2 ps
   * - power on the workload
     - 12.11 mW
     - 11.83 mW
     - 11.83 mW

The eight port buffers sit on ``scan_in``, whose minimum input delay stays
0. Of the scan links, 1,405 lie within a leaf, 59 cross leaves of one
branch, 71 cross branches (9 padded, one buffer each) and 4 come from
``scan_in`` (8 buffers). No broadcast input and no delay-line path is
padded.

The whole sign-off (``make LEVEL=phase_tile signoff-level``) passed every
check but ``record``, which still holds make-signoff-3's figures::

   PASS  sdc          20 of 20 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 894 s
   FAIL  record       9 of 14 items passed, 0 s
           fail power_mw: 11.832, recorded as 12.112 (within 0.242)
           fail setup_slack_ns: 0.0499, recorded as 0.026433 (within 0.0178)
   figures: synth_cells=13396 die_area_um2=3616.4 core_area_um2=3355.4
   cell_area_um2=1927.3 wire_length_um=55399 power_mw=11.832
   setup_slack_ns=0.0499 hold_slack_ns=0.004249
   SIGNOFF FAIL phase_tile (not signed off): 27 passed; failed: record

The record is renewed by the clean-clone run (make-signoff-4).
