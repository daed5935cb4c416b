make-signoff-5: release 1.4 built from a clean checkout
========================================================

``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit 06a4769, with
an empty ``build/`` and an empty ``HOME``, on eight threads. It built the
tile from the RTL to GDS and views, release 1.3's top on it, checked that
top against the digests of make-signoff-4's final files, built the SLIPS
ECO on it (``LEVEL=dingo_cpr_slips``), ran the sign-off command on the
tile and on ``dingo_cpr_slips``, the own checks and the hand-off views, in
92 minutes, of which the ECO's sign-off took 61 (its design rule check
ran to the end). ``signoff run --release`` then ran on both levels in the
same clone, side by side on four threads each. Release 1.4 is declared at
commit 06a4769 on these runs.

The tile is tile-route-5's and release 1.3's top top-route-9's. The
tile's, release 1.3's and the ECO's final DEF, netlist and SPEF equal
those of the working build (``cmp``), where eco-slips ran, and ``make
start-digests`` printed ``start digests: PASS, the start equals release
1.3``. This is the ECO's first whole sign-off from a clean checkout.

.. image:: make-signoff-5.png
   :width: 640

The routed top of release 1.4, drawn from the ECO's final DEF by ``make
image-final`` and scaled to 0.70 um a pixel; runs/eco-slips.rst has
zooms on the ECO's cells.

Sign-off command
----------------

::

   SIGNOFF PASS phase_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

   PASS  frozen       10 of 10 items passed, 463 s
           note: placement: frozen.except allows 376 changes
           note: clock_tree: frozen.except allows 42 changes
   PASS  slack        36 of 36 items passed, 702 s
   PASS  macros       11 of 11 items passed, 753 s
   PASS  gatesim      24 of 24 items passed, 757 s
   PASS  power        4 of 4 items passed, 999 s
   PASS  clocks       16 of 16 items passed, 1172 s
   PASS  lvs          7 of 7 items passed, 1193 s
   PASS  routing      6 of 6 items passed, 1586 s
   PASS  ir           2 of 2 items passed, 1593 s
   OPEN  mutants      1 of 2 items passed, 2149 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
           proved equivalent)
   PASS  drc          3 of 3 items passed, 3644 s
           note: the deck ran on 212 of the die's 1056 windows
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: cell_area_um2=7564.5 wire_length_um=7.596e+05 power_mw=248
   setup_slack_ns=0.067787 hold_slack_ns=0.004391
   SIGNOFF OPEN dingo_cpr_slips (not signed off): 29 passed; open:
   mutants; not applicable: antenna, rebuilt, faults, record

   make signoff: phase_tile PASS
   make signoff: dingo_cpr_slips OPEN
   make signoff: own checks pass
   make signoff: exit 1

Every other check of ``dingo_cpr_slips`` passed too (lock, size,
structure, bench 16 of 16, design, crossings, equiv, placement, rtl,
coverage, grid, parasitics, electrical, corners, exceptions,
constrained, sdc). The ``frozen`` check passed all ten items on its
first whole run (eco-slips had failed its ``listed`` item on fillers,
since taken out of the except list), and the goals all six: 1,290 cells
added (at most 1,365), 376 removed (at most 376), 0 moved, 0 resized,
2,849 nets rerouted (at most 3,450). The only open item is the mutation
score, 25 of 30 against 26, in the row ``dingo_cpr_slips:mutants:all`` of
signoff/pending. The survivors are release 1.3's five, numbered one
higher (16, 17, 18, 22 and 25), and the control survivor 108; the
command's proofs of them left empty logs at their CPU limit again, so the
row keeps its ``tool:`` reason. ``--record`` wrote the same
runs/signoff.csv as eco-slips', byte for byte.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-4 (release 1.3)
     - make-signoff-5 (release 1.4)
   * - tile verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (27 passed)
   * - top verdict
     - SIGNOFF OPEN, mutants 25 of 30
     - SIGNOFF OPEN, mutants 25 of 30 (29 passed)
   * - setup at SS, tile / top / flat
     - +47.6 / +67.7 / +39.7 ps
     - +47.6 / +67.8 / +39.6 ps
   * - hold at FF, tile / top / flat
     - +4.5 / +4.7 / +4.4 ps
     - +4.5 / +4.4 / +4.4 ps
   * - hold at SS, tile / top / flat
     - +3.6 / +19.4 / +12.2 ps
     - +3.6 / +19.4 / +12.2 ps
   * - least broadcast delivery at FF / SS (budget 25 ps, flat)
     - 46.4 / 82.9 ps
     - 46.4 / 82.9 ps
   * - skew across the hierarchy, SS / TT / FF
     - 28.0 / 23.7 / 22.2 ps
     - 28.1 / 23.8 / 22.2 ps
   * - skew across a tile boundary, SS / TT / FF
     - 24.0 / 21.9 / 20.3 ps
     - 24.1 / 22.0 / 20.4 ps
   * - port-register skew at SS, top
     - 13.0 ps
     - 12.8 ps
   * - static IR drop, tile / top ``VDD`` / top ``VSS``
     - 0.35% / 1.64% / 1.71%
     - 0.35% / 1.64% / 1.71%
   * - power on the workload, tile / top
     - 11.88 / 247.9 mW
     - 11.88 / 248.0 mW
   * - placed cells, tile / top
     - 14,318 / 51,537
     - 14,318 / 52,451
   * - standard-cell area, tile / top
     - 1,931.3 / 7,491.7 um2
     - 1,931.3 / 7,564.5 um2
   * - SLVT share, tile / top
     - 23.2% / 14.3%
     - 23.2% / 14.3%
   * - routed wire, tile / top
     - 54,565 / 746,519 um
     - 54,565 / 759,602 um
   * - scan flops on working chains, top
     - 33,006
     - 33,048
   * - DRC, router violations
     - 0, 0 at both levels
     - 0, 0 at both levels (121,479 stock markers at the top, not judged)
   * - coverage of the top's bench, lines / branches
     - 99.8% / 98.2%
     - 99.8% / 98.8%
   * - mutants, top, all / control
     - 83.3% / 95.0%
     - 83.3% / 95.0%

The figures equal eco-slips', as the layouts are the same files. The
tile's least hold is +3.6 ps, at SS; earlier records gave it as the tile's
hold at FF, which is +4.5 ps. The top's setup of +67.8 ps is the command's
reading; the flow's reports now read +39.7 ps on its own extraction, and
the cause of the difference is in runs/setup-correlation.rst.

Own checks
----------

``make own-checks`` passed every check::

   phase_tile       survivor-proof    pass
   phase_tile       slvt-share        pass    SLVT 23.2% of the cell area
   phase_tile       tile-utilization  pass    58.01% (57.56% with the taps aside)
   phase_tile       scan-shift        pass    4 chains, 1,539 flops
   phase_tile       four-state        pass
   dingo_cpr_slips  flat-timing       pass    setup +39.6 (SS), hold +4.4 ps (FF);
                                              least broadcast delivery 46.4 ps (FF)
   dingo_cpr_slips  hierarchy-skew    pass    28.1, 23.8 and 22.2 ps
   dingo_cpr_slips  slvt-share        pass    SLVT 14.3% of the cell area
   dingo_cpr_slips  tile-channels     pass    14 channels of 8.100 um, no cells
   dingo_cpr_slips  scan-shift        pass    16 chains, 33,048 flops
   dingo_cpr_slips  four-state        pass    24 burst words of 24 on dm_*
   dingo_cpr_slips  latency           pass    FIGURE tile_to_port_cycles 6
   dingo_cpr_slips  survivor-proofs   pass    survivors 15, 16, 17 and 24 of
                                              release 1.3 on the patched copy

Release runs
------------

``signoff run --release`` on each level, in the same clone and on the same
layouts, side by side on four threads each:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - phase_tile
     - SIGNOFF PASS, 28 passed (record 14 of 14)
     - 21 min
   * - dingo_cpr_slips
     - SIGNOFF FAIL, 30 passed, failed: mutants (record 16 of 16, levels
       and goals pass)
     - 100 min

::

   SIGNOFF PASS phase_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 4582 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
           proved equivalent)
   PASS  drc          3 of 3 items passed, 5975 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL dingo_cpr_slips (not signed off): 30 passed; failed:
   mutants; not applicable: antenna, rebuilt, faults

A release takes no pending row, so the top fails on its one open item, the
mutation score of 83.3% against 85%, with the same survivors as in the
whole run. Every figure of both levels lies within the record's bounds of
runs/signoff.csv. Four threads a run made the top's mutants and design
rule check slower than in the whole run (76 and 100 minutes).

Hand-off views
--------------

``make handoff`` wrote both levels' views under ``build/LEVEL/handoff``
(the top's GDS 144 MB). The ECO's abstract LEF is the same file as
make-signoff-4's (``cmp``). They are not committed.

Not checked here
----------------

- Release 1.3's top (``LEVEL=dingo_cpr``) got no whole sign-off run of its
  own; it is checked against make-signoff-4's digests.
- The setup correlation ran on this run's sign-off folders, in the working
  build (runs/setup-correlation.rst).
