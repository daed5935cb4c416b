make-signoff-1: both levels built from a clean checkout and signed off
======================================================================

``make signoff SIGNOFF_RECORD=1`` in a fresh clone of the repository, with
an empty ``build/`` and an empty ``HOME``. It took the tile from the RTL to
GDS and views at commit 4955930 and ran the sign-off command on it. The
top's steps of the same target (its layout, its sign-off, the own checks
and the hand-off views of both levels) were then run in the same clone at
commit 9ffb052, which changes only the top's M9 straps and the bump feed
(see top-signoff-1 and top-route-2); the tile's files are the same in both
commits, so its results stood. The tile's part took 24 minutes, the top's
76 minutes on eight threads; the top's design rule check alone took 35 of
them. The layout of the top is top-route-2 (picture top-route-2.png).

Sign-off command
----------------

::

   SIGNOFF PASS phase_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

   OPEN  mutants      1 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN dingo_cpr (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, faults, record

The design rule check of the top ran the deck on 212 of the die's 1,056
windows, which the command draws, and left 112,985 markers in 14 rules that
stock blocks break too unjudged, as it says in its notes; the tile's ran
whole. The top's only open item is the row ``dingo_cpr:mutants:all`` of
signoff/pending: 25 of 30 mutants caught against 26, with five survivors
that no specified input reaches (reasons in the row) and the control
survivor, bit 24 of a 32-bit counter. The run wrote the top's figures to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - phase_tile
     - dingo_cpr
   * - setup slack, SS (the top by the tile's views)
     - +26.4 ps
     - +99.4 ps
   * - hold slack, FF
     - +7.3 ps
     - +7.5 ps
   * - clock skew, port skew
     - 7.5 ps, 4.2 ps
     - 24.7 ps, 7.7 ps
   * - clock slew at typical (limit 60 ps)
     - 22.6 ps
     - 27.9 ps
   * - mean clock arrival, SS / TT / FF
     - 163.7 / 119.5 / 94.4 ps
     - 400.4 / 297.5 / 239.0 ps
   * - static IR drop (limit 0.8% tile, 2.2% top)
     - 0.40%
     - 1.89% on VDD, 1.93% (13.5 mV) on VSS, fed at the bump array, 3 mW for
       each SRAM
   * - power on the workload
     - 10.65 mW
     - 234.5 mW, the tiles' 170.4 mW included
   * - placed cells, cell area
     - 15,035, 1,989.4 um2
     - 63,366, 8,860.9 um2 (246,681 logic cells over all levels)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines / branches
     - 99.7% / 99.6%
     - 99.8% / 98.0%
   * - mutants, all / control
     - 100% / 77.8% (66.7% by the top's bench alone)
     - 83.3% / 95.0%

Own checks
----------

``make own-checks`` passed every check::

   phase_tile  slvt-share        pass    SLVT 21.9% of the cell area
   phase_tile  tile-utilization  pass    58.39% (57.94% with the taps aside)
   phase_tile  scan-shift        pass    4 chains
   phase_tile  four-state        pass
   dingo_cpr   flat-timing       pass    see below
   dingo_cpr   hierarchy-skew    pass    see below
   dingo_cpr   slvt-share        pass    SLVT 22.3% of the cell area
   dingo_cpr   tile-channels     pass    14 channels of 8.100 um, no cells
   dingo_cpr   scan-shift        pass    16 chains, 33,006 flops
   dingo_cpr   four-state        pass    24 burst words of 24 on dm_*
   dingo_cpr   latency           pass    FIGURE tile_to_port_cycles 6

Flat timing of both levels, every tile's SPEF read by path, in ps:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup
     - hold
     - top to tile, setup / hold
     - tile to top, setup / hold
   * - slow, func
     - +21.8
     - +19.9
     - +229.4 / +96.2
     - +141.0 / +77.6
   * - fast, func
     - +160.0
     - +7.3
     - +453.2 / +40.8
     - +491.4 / +31.5
   * - slow and fast, shift
     - +725.4, +809.8
     - +19.9, +7.3
     -
     -

Every net with a load was annotated in every session (197 drivers without
a load, the unused outputs of adder cells, have none). The worst setup and
hold paths of the flat runs lie inside the tiles.

Clock arrivals on extracted parasitics, without derates, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers
     - tile registers
     - SRAM clock pins
     - ``axi_clk`` registers
     - spread, all ``core_clk`` sinks
     - worst across a tile boundary
   * - SS
     - 400.9 to 418.2
     - 400.9 to 412.5
     - 409.5 to 414.6
     - 413.5 to 417.8
     - 17.3
     - 14.2
   * - TT
     - 294.3 to 309.5
     - 292.0 to 308.5
     - 304.9 to 308.1
     - 298.3 to 303.3
     - 17.5
     - 16.1
   * - FF
     - 233.0 to 251.2
     - 230.3 to 249.3
     - 243.7 to 246.9
     - 230.7 to 236.0
     - 20.9
     - 18.9

The limit is 100 ps and the design target 40 ps.

Hand-off views
--------------

``make handoff`` wrote both levels' views under ``build/LEVEL/handoff``:
the GDS (the top's with the tile merged and the SRAM cells empty, 151 MB),
the LEF abstract, Liberty at the slow, typical and fast corners, the final
netlist without and with the physical cells, the SPEF for each corner (one
extraction, since the kit has one set of rules) and the SDC of ``func`` and
``shift`` as read. They are not committed.

Not checked here: a ``--release`` run of the top, the top's power at the
slow corner, and any timing of the SRAMs beyond their typical view, which
the sign-off command times with a 10% derate and calls estimates.
