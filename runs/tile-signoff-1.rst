tile-signoff-1: the tile signed off
===================================

A whole sign-off run of ``phase_tile`` on the layout of tile-route-1
(the checkout at commit 3e6111b, whose flow is that of 9f41a94;
the tile's RTL and constraints are unchanged since), with ``--record``,
which wrote runs/signoff.csv. The layout picture is tile-signoff-1.png.

::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS phase_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +33.2 ps
   * - hold slack, FF
     - +6.7 ps
   * - clock skew, port skew
     - 6.6 ps, 3.5 ps
   * - clock slew at typical
     - 26.3 ps (limit 60)
   * - clock latency (mean, SS)
     - 158.5 ps
   * - static IR drop
     - 0.39% (limit 0.8%)
   * - power on the workload
     - 10.64 mW
   * - placed cells, cell area
     - 15,027, 1,988.2 um2
   * - utilization
     - 55.2% of a 72.25 x 50.22 um core; die 74.41 x 52.38 um
   * - coverage
     - 99.7% of lines, 99.6% of branches
   * - mutants
     - 30 of 30; control 7 of 9

What the run noted and left out:

- The DRC deck ran on 36 of the die's 48 windows, and 11,010 markers of
  the 11 rules that stock blocks also break were not judged.
- ASAP7 has no LVS deck: metal and vias were traced to the cells' pins, and
  no device was extracted.
- 133 of 4,785 compare points of the RTL check rest on 20,000 random
  cycles rather than on proof.
- The control mutants reach 7 of 9 only with the tile's own bench, which
  does not count at a release; by the top's bench alone they are 6 of 9.
- Flat timing with the top is not part of this run.

The sign-off slack (+33.2 ps) is better than the flow's estimate
(+13.6 ps), which reads timing more pessimistically. The tile's die and
core size and its final cell area (74.41 x 52.38 um, 72.25 x 50.22 um,
1,988.2 um2) are the figures for its outline.
