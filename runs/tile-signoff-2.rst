tile-signoff-2: the resized tile signed off
===========================================

``phase_tile`` with its core resized from the routed cell area of
tile-signoff-1 (commit b5927e9): the core keeps its 1,338 sites, so the
pins keep their pitch, and takes 176 rows for 57.9% of 1,988.2 um2. The
tile's RTL, constraints and flow settings are otherwise those of
tile-signoff-1. It was routed from the floorplan to GDS and views (two and
a half minutes on four threads), then signed off whole. The layout picture
is tile-signoff-2.png.

The first whole run failed only the check ``record``, because the outline
had moved more than 2% from runs/signoff.csv::

   FAIL  record       13 of 15 items passed
           fail core_area_um2: 3433.4, recorded as 3628.5 (within 72.6)
           fail die_area_um2: 3696.8, recorded as 3897.7 (within 78)

The second run, with ``--record``, rewrote runs/signoff.csv::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS phase_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-signoff-1
     - tile-signoff-2
   * - die, core (um)
     - 74.412 x 52.380, 72.252 x 50.220
     - 74.412 x 49.680, 72.252 x 47.520
   * - die area (goal at most 3,700 um2)
     - 3,897.7 um2
     - 3,696.8 um2
   * - cell area, placed cells
     - 1,988.2 um2, 15,027
     - 1,989.4 um2, 15,035
   * - utilization, cells without taps and fill over the core
     - 54.8%
     - 57.9%
   * - setup slack, func, SS
     - +33.2 ps
     - +26.4 ps
   * - hold slack, FF
     - +6.7 ps
     - +7.3 ps
   * - clock skew, port skew
     - 6.6 ps, 3.5 ps
     - 7.5 ps, 4.2 ps
   * - clock slew at typical (limit 60 ps)
     - 26.3 ps
     - 22.6 ps
   * - mean clock arrival at SS, TT, FF
     - 158.5 ps at SS
     - 163.7, 119.5, 94.4 ps
   * - static IR drop (limit 0.8%)
     - 0.39%
     - 0.40%
   * - power on the workload
     - 10.64 mW
     - 10.65 mW
   * - coverage, mutants
     - 99.7% lines, 99.6% branches; 30 of 30, control 7 of 9
     - 99.7% lines, 99.6% branches; 30 of 30, control 7 of 9

The sign-off command's own utilization figure (58.4%) counts the taps as
cells. The control mutants count the tile's own bench (tb/tile_bench); at a
release only the top's bench counts.
