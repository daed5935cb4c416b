make-signoff-4: release 1.3 built from a clean checkout
=======================================================

``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit b1b73cd, with
an empty ``build/`` and an empty ``HOME``. It built both levels from the
RTL to GDS and views, ran the sign-off command on each level, the own
checks and the hand-off views, in 78 minutes on eight threads, of which
the top's sign-off took 57 (its design rule check ran to the end). ``signoff run --release``
then ran on each level in the same clone. Release 1.3 is declared at
commit b1b73cd on these runs.

The tile is tile-route-5 and the top top-route-9. Their final DEF,
netlist and SPEF equal those of the working build of the same commit
byte for byte (``cmp``). Before it, the tile's whole sign-off had run on
tile-route-2, tile-route-3 and tile-route-4, and the top's slack, clocks,
electrical and routing checks on top-route-6 to top-route-8; the last of
those found the missing port buffer on ``rst_n``, and earlier clean-clone
attempts were stopped when a layout changed (top-route-8, tile-route-5,
top-route-9). This is the first whole sign-off of the top's new layout.

.. image:: top-route-9.png
   :width: 640

The routed top of make-signoff-4 (top-route-9), drawn from its final DEF
by ``make image-final`` and scaled to 0.70 um a pixel.

Sign-off command
----------------

::

   SIGNOFF PASS phase_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 626 s
   PASS  power        4 of 4 items passed, 804 s
   PASS  lvs          7 of 7 items passed, 943 s
   PASS  clocks       16 of 16 items passed, 1029 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  routing      6 of 6 items passed, 1541 s
   OPEN  mutants      1 of 2 items passed, 2008 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
           proved equivalent)
   PASS  drc          3 of 3 items passed, 3394 s
           note: the deck ran on 212 of the die's 1056 windows
   PASS  levels       1 of 1 items passed, 0 s
   figures: cell_area_um2=7491.7 wire_length_um=7.4652e+05 power_mw=247.89
   setup_slack_ns=0.067698 hold_slack_ns=0.004653
   SIGNOFF OPEN dingo_cpr (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, faults, record

   make signoff: phase_tile PASS
   make signoff: dingo_cpr OPEN
   make signoff: own checks pass
   make signoff: exit 1

The top's only open item is the mutation score, 25 of 30 against 26, in
the row ``dingo_cpr:mutants:all`` of signoff/pending. The RTL, the bench
and the draw did not change, and the survivors are the same five (15, 16,
17, 21 and 24; control 108). The command's own proofs of them ran again
and left empty logs at their 20 s CPU limit, so the row keeps its
``tool:`` reason. The tile's ``sdc`` item passed with the broadcast hold
budget in both modes (20 of 20 items), and the top's ``electrical`` item
with every port buffered (13 of 13).

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-3
     - make-signoff-4
   * - tile verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - top verdict
     - SIGNOFF OPEN, mutants 25 of 30
     - SIGNOFF OPEN, mutants 25 of 30
   * - setup slack at SS, tile / top / flat
     - +26.4 / +48.9 / +21.8 ps
     - +47.6 / +67.7 / +39.7 ps
   * - hold slack at FF, tile / top / flat
     - +7.3 / +2.3 / +3.6 ps
     - +3.6 / +4.7 / +4.4 ps
   * - hold slack at SS, tile / top
     - +19.8 / +18.7 ps
     - +3.6 / +19.4 ps
   * - least broadcast delivery at FF / SS (budget 25 ps, flat)
     - 37.6 / 71.2 ps (budget 0)
     - 46.4 / 82.9 ps
   * - skew across the hierarchy, SS / TT / FF
     - 17.8 / 21.1 / 26.0 ps
     - 28.0 / 23.7 / 22.2 ps
   * - skew across a tile boundary, SS / TT / FF
     - 14.2 / 18.0 / 22.1 ps
     - 24.0 / 21.9 / 20.3 ps
   * - static IR drop, tile / top ``VDD`` / top ``VSS``
     - 0.45% / 1.69% / 1.78%
     - 0.35% / 1.64% / 1.71%
   * - power on the workload, tile / top
     - 12.11 / 249.8 mW
     - 11.88 / 247.9 mW
   * - tile outline, utilization with taps
     - 74.412 x 49.680 um (3,696.8 um2), 58.39%
     - 74.412 x 48.600 um (3,616.4 um2), 58.01%
   * - top outline
     - 651.996 x 157.680 um (4.13:1)
     - 651.996 x 155.520 um (4.19:1)
   * - placed cells, tile / top
     - 15,035 / 51,144
     - 14,318 / 51,537
   * - standard-cell area, tile / top
     - 1,989.4 / 7,310.5 um2
     - 1,931.3 / 7,491.7 um2
   * - hold buffers, tile (16 copies) / top
     - 702 (11,232) / 590
     - 14 (224) / 480
   * - SLVT share, tile / top
     - 21.9% / 10.0%
     - 23.2% / 14.3%
   * - routed wire, tile / top
     - 54,297 / 738,977 um
     - 54,565 / 746,519 um
   * - DRC, router violations
     - 0, 0 at both levels
     - 0, 0 at both levels
   * - mutants, top, all / control
     - 83.3% / 95.0%
     - 83.3% / 95.0%

Hold at FF inside the tile is +3.6 ps at sign-off, against +7.3 ps in
release 1.2, since the tile's margin went from 6 ps with padding to
3.5 ps without it; the top's hold rose to +4.7 ps. The tile's power fell by
0.24 mW (2.0%), less than tile-route-3's 0.28 mW on another pin order
(runs/hold-buffers.rst). Skew at SS rose by 10 ps across the hierarchy and
stays under the design target of 40 ps; its cause was not studied.

Own checks
----------

``make own-checks`` passed every check of that commit::

   phase_tile  survivor-proof    pass
   phase_tile  slvt-share        pass    SLVT 23.2% of the cell area
   phase_tile  tile-utilization  pass    58.01% (57.56% with the taps aside)
   phase_tile  scan-shift        pass    4 chains, 1,539 flops
   phase_tile  four-state        pass
   dingo_cpr   flat-timing       pass    setup +39.7 (SS), hold +4.4 ps (FF);
                                         least broadcast delivery 46.4 ps (FF)
   dingo_cpr   hierarchy-skew    pass    28.0, 23.7 and 22.2 ps
   dingo_cpr   slvt-share        pass    SLVT 14.3% of the cell area
   dingo_cpr   tile-channels     pass    14 channels of 8.100 um, no cells
   dingo_cpr   scan-shift        pass    16 chains, 33,006 flops
   dingo_cpr   four-state        pass    24 burst words of 24 on dm_*
   dingo_cpr   latency           pass    FIGURE tile_to_port_cycles 6
   dingo_cpr   survivor-proofs   pass

Release runs
------------

``signoff run --release`` on each level, in the same clone and on the same
layouts:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - phase_tile
     - SIGNOFF PASS, 28 passed (record 14 of 14)
     - 12 min
   * - dingo_cpr
     - SIGNOFF FAIL, 29 passed, failed: mutants (record 16 of 16, levels
       pass on the tile's release run)
     - 67 min

::

   SIGNOFF PASS phase_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 2141 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL dingo_cpr (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, antenna, rebuilt, faults

A release takes no pending row, so the top fails on its one open item, the
mutation score of 83.3% against 85%, with the same five survivors as in
the whole run. Every figure of both levels lies within the record's bounds
of runs/signoff.csv.

Hand-off views
--------------

``make handoff`` wrote both levels' views under ``build/LEVEL/handoff``
(the top's GDS 149 MB). They are not committed. runs/signoff.csv is the
file that this run's ``--record`` wrote.
