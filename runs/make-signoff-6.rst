make-signoff-6: release 1.5 built from a clean checkout
========================================================

``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit 2cf850e, with
an empty ``build/`` and an empty ``HOME``, on eight threads. It built the
tile from the RTL to GDS and views, release 1.3's top on it, checked that
top against the digests of make-signoff-4's final files, built the SLIPS
ECO on it and the top's second layout (``LEVEL=dingo_cpr_rev2``, rev2-3),
ran the sign-off command on the tile, on ``dingo_cpr_slips`` and on
``dingo_cpr_rev2``, the own checks, the hand-off views and the comparison
of the second layout's abstract with release 1.3's, in 133 minutes: the
tile's sign-off ended 11 minutes in, the ECO's took about 54 minutes and
the second layout's about 50. ``signoff run --release`` then ran on
``dingo_cpr_rev2`` in the same clone, from the end of its whole run, beside
the own checks and hand-off views. Release 1.5 is declared at commit
2cf850e on these runs.

Every final DEF, netlist and SPEF of the four levels equals the working
tree's (``cmp``), where rev2-3 was built.

.. image:: make-signoff-6.png
   :width: 640

The routed top of release 1.5, drawn from the second layout's final DEF by
``make image-final`` at 0.7 um a pixel.

Sign-off command
----------------

::

   SIGNOFF PASS phase_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

   SIGNOFF OPEN dingo_cpr_slips (not signed off): 29 passed; open:
   mutants; not applicable: antenna, rebuilt, faults, record

   PASS  slack        36 of 36 items passed, 627 s
   PASS  power        4 of 4 items passed, 699 s
   PASS  lvs          7 of 7 items passed, 727 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  routing      6 of 6 items passed, 1156 s
   OPEN  mutants      1 of 2 items passed, 2019 s
   PASS  drc          3 of 3 items passed, 2915 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=7563.7 wire_length_um=7.5027e+05 power_mw=246.71
   setup_slack_ns=0.009969 hold_slack_ns=0.002919
   SIGNOFF OPEN dingo_cpr_rev2 (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, faults, record

   start digests: PASS, the start equals release 1.3
   same-abstract: the second layout's abstract equals release 1.3's
   make signoff: phase_tile PASS
   make signoff: dingo_cpr_slips OPEN
   make signoff: dingo_cpr_rev2 OPEN
   make signoff: own checks pass
   make signoff: exit 1

Every other check of ``dingo_cpr_rev2`` passed too (lock, size, structure,
design, equiv, bench 16 of 16, crossings, rtl, coverage, grid, placement,
gatesim, macros, parasitics, electrical, corners, exceptions, clocks,
constrained, sdc). The goals are the bench's 8 symbols a cycle and the
power goal, 246.71 mW against at most 247.5 mW. The only open item is the
mutation score, 25 of 30 against 26, in the row
``dingo_cpr_rev2:mutants:all`` of signoff/pending: the draw and the
survivors (16, 17, 18, 22 and 25, and control 108) are the ECO's, and the
command's proofs of them left empty logs at their CPU limit of 20 s again.
A run with ``--only mutants`` at ``patience = 12`` in this configuration
(``build/rev2_mutants``, in the working tree) gave the proofs the same
``prlimit --cpu=20`` as ``patience = 3`` and the spread checks 70 s at
both, so the limit does not follow ``patience``, and the row keeps its
``tool:`` reason with that fact. The ECO's run equals make-signoff-5's (29
passed, frozen 10 of 10, goals 6 of 6). ``--record`` added the 14 figures of
``dingo_cpr_rev2`` to runs/signoff.csv and left the other rows as they
were.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-5 (release 1.4)
     - make-signoff-6 (release 1.5)
   * - top verdict
     - SIGNOFF OPEN, mutants 25 of 30 (29 passed)
     - SIGNOFF OPEN, mutants 25 of 30 (28 passed, no ``frozen``)
   * - setup at SS, tile / top / flat
     - +47.6 / +67.8 / +39.6 ps
     - +47.6 / +10.0 / +5.1 ps
   * - hold at FF, tile / top / flat
     - +4.5 / +4.4 / +4.4 ps
     - +4.5 / +2.9 / +4.4 ps
   * - least broadcast delivery at FF / SS (budget 25 ps, flat)
     - 46.4 / 82.9 ps
     - 38.2 / 66.1 ps
   * - skew across the hierarchy, SS / TT / FF
     - 28.1 / 23.8 / 22.2 ps
     - 21.8 / 20.0 / 21.0 ps
   * - port-register skew at SS, top
     - 12.8 ps
     - 7.9 ps
   * - static IR drop, top ``VDD`` / ``VSS``
     - 1.64% / 1.71%
     - 1.65% / 1.71%
   * - power on the workload, top
     - 248.0 mW
     - 246.7 mW
   * - placed cells, standard-cell area, top
     - 52,451, 7,564.5 um2
     - 52,800, 7,563.7 um2
   * - SLVT share, top
     - 14.3%
     - 0.8%
   * - routed wire, top
     - 759,602 um
     - 750,266 um
   * - scan flops on working chains, top
     - 33,048
     - 33,112
   * - DRC, router violations
     - 0, 0
     - 0, 0 (116,965 stock markers, not judged)
   * - coverage of the top's bench, lines / branches
     - 99.8% / 98.8%
     - 99.8% / 98.8%

rev2-3.rst gives the buffers by cause and the power by group.

Own checks
----------

``make own-checks`` passed every check::

   phase_tile       survivor-proof    pass
   phase_tile       slvt-share        pass    SLVT 23.2% of the cell area
   phase_tile       tile-utilization  pass
   phase_tile       scan-shift        pass
   phase_tile       four-state        pass
   dingo_cpr_slips  flat-timing ... survivor-proofs   pass, as make-signoff-5
   dingo_cpr_rev2   flat-timing       pass    setup +5.1 (SS), hold +4.4 ps (FF);
                                              least broadcast delivery 38.2 ps (FF)
   dingo_cpr_rev2   hierarchy-skew    pass    21.8, 20.0 and 21.0 ps
   dingo_cpr_rev2   slvt-share        pass    SLVT 0.8% of the cell area
   dingo_cpr_rev2   tile-channels     pass    14 channels of 8.100 um, no cells
   dingo_cpr_rev2   scan-shift        pass    16 chains, 33,112 flops
   dingo_cpr_rev2   four-state        pass
   dingo_cpr_rev2   latency           pass    FIGURE tile_to_port_cycles 6

The second layout's survivors are the ECO's, from the same patched copy,
so ``survivor-proofs`` ran once, on ``dingo_cpr_slips``.

Abstract and pins
-----------------

``make same-abstract`` wrote release 1.3's abstract from its final
database and the second layout's from its own, and ``cmp`` found them
equal. The comparison was seen to fail in the working tree on a copy of
the second layout's LEF with ``clk`` moved by 64 nm (``differ: byte
16115, line 818``). ``flow/checks/chain_ends.py`` on the same layout: at
the stitch all 16 chains end on the flop nearest their ``scan_out`` pin,
and on the final layout chains 3, 5 and 14 end 0.1, 0.2 and 1.2 um farther
than another flop of their chain, which legalization and the repairs moved
after the stitch.

Release run
-----------

``signoff run --release -j 8`` on ``dingo_cpr_rev2`` in the same clone, on
the same layout, in 51 minutes::

   FAIL  mutants      1 of 2 items passed, 1995 s
   PASS  drc          3 of 3 items passed, 3052 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL dingo_cpr_rev2 (not signed off): 29 passed; failed:
   mutants; not applicable: frozen, antenna, rebuilt, faults

A release takes no pending row, so the top fails on its one open item, the
mutation score of 83.3% against 85%, with the same survivors as in the
whole run. Every figure lies within the record's bounds of the
runs/signoff.csv that the whole run wrote. The tile's release run was not
repeated; make-signoff-5 passed it on the same tile layout.

Hand-off views
--------------

``make handoff`` wrote the views of the tile and both tops under
``build/LEVEL/handoff`` (the second layout's 467 MB). They are not
committed.

Not checked here
----------------

- Release 1.3's top (``LEVEL=dingo_cpr``) got no whole sign-off run of its
  own; it is checked against make-signoff-4's digests.
- At the end of the run, ``same-abstract`` brought the tile's views up to
  date from the second layout's make, whose exported ``FLOORPLAN_BASE``
  reached the tile's make and changed the stamp of its floorplan stage. The
  tile's floorplan ran again and wrote the same DEF, so no later stage ran
  and the tile's final files are unchanged; the Makefile now resets that
  setting for every level.
- The ECO's and the second layout's hold at FF rest on different paths; the
  second layout's least hold (+2.9 ps) was not studied further.
