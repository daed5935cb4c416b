make-signoff-2: release 1.1 built from a clean checkout
=======================================================

``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit d7be37b, with
an empty ``build/`` and an empty ``HOME``. It built both levels from the
RTL to GDS and views, ran the sign-off command on each level with the
tile's own bench and the top's new cases (``resets``, ``rules``,
``axi_reset``), the own checks and the hand-off views, in 99 minutes on
eight threads: the tile's synthesis and layout took 3 minutes and its
sign-off 15, the top's synthesis and layout 5 and its sign-off 69 (the
design rule check ran to the end), the own checks and the hand-off views
the last 7.
``signoff run --release`` then ran on each level in the same clone.
Release 1.1 is declared at commit d7be37b on these runs: the tile signed
off, the top not, with one failing item (the mutation score, 83.3% against
85%).

The layouts equal make-signoff-1's. All 42 DEF, netlist, LEF, Liberty
and SPEF files of both levels' builds, every stage database from synthesis
to the final one included, are the same files byte for byte (compared with
``cmp``); the GDS files differ only in the dates of
their library and cell records (compared record by record with
``flow/gds_digest.py``). Cell counts, slack and design rule counts are
therefore those of make-signoff-1, and the sign-off command wrote the same
figures to runs/signoff.csv, which is unchanged.

.. image:: make-signoff-2.png
   :width: 640

The routed top of make-signoff-2, drawn from that run's final DEF by
``make image-final`` at 0.72 um a pixel (the same layout as top-route-2).

Sign-off command
----------------

::

   SIGNOFF PASS phase_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 960 s
   PASS  power        4 of 4 items passed, 1106 s
           note: each phase_tile counts with the 12.11 mW of its own run
   PASS  ir           2 of 2 items passed, 2023 s
   OPEN  mutants      1 of 2 items passed, 2436 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
           proved equivalent)
   PASS  drc          3 of 3 items passed, 4128 s
           note: the deck ran on 212 of the die's 1056 windows
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN dingo_cpr (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, faults, record

   make signoff: phase_tile PASS
   make signoff: dingo_cpr OPEN
   make signoff: own checks pass
   make signoff: exit 1

The top's only open item is the mutation score, 25 of 30 against 26, in
the row ``dingo_cpr:mutants:all`` of signoff/pending. Its IR drop, which
had 0.03% left in the run of that check alone, passed again at the same
2.17% (15.18 mV on VSS) against 2.2%. The new cases of the top's bench ran
in the whole run for the first time: the bench (15 runs), coverage
(99.8% of lines, 98.2% of branches) and the gate-level runs (24 of 24)
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-1 and release-1.1
     - make-signoff-2
   * - tile verdict
     - SIGNOFF PASS (release-1.1, its own bench)
     - SIGNOFF PASS
   * - top verdict
     - SIGNOFF OPEN, mutants 25 of 30
     - SIGNOFF OPEN, mutants 25 of 30
   * - setup slack at SS, tile / top / flat
     - +26.4 / +99.4 / +21.8 ps
     - +26.4 / +99.4 / +21.8 ps
   * - hold slack at FF, tile / top / flat
     - +7.3 / +7.5 / +7.3 ps
     - +7.3 / +7.5 / +7.3 ps
   * - skew across the hierarchy, SS / TT / FF
     - 17.3 / 17.5 / 20.9 ps
     - 17.3 / 17.5 / 20.9 ps
   * - static IR drop, tile / top
     - 0.45% / 2.17% (release-1.1, the top's check alone)
     - 0.45% / 2.17%
   * - power on the workload, tile / top
     - 12.11 / 257.8 mW (release-1.1)
     - 12.11 / 257.8 mW
   * - placed cells, tile / top
     - 15,035 / 63,366
     - 15,035 / 63,366
   * - DRC, router violations
     - 0, 0 at both levels
     - 0, 0 at both levels
   * - coverage, top, lines / branches
     - 99.8% / 98.0%
     - 99.8% / 98.2%
   * - mutants, top, all / control
     - 83.3% / 95.0%
     - 83.3% / 95.0%

Own checks
----------

``make own-checks`` passed every check of that commit::

   phase_tile  survivor-proof    pass
   phase_tile  slvt-share        pass    SLVT 21.9% of the cell area
   phase_tile  tile-utilization  pass    58.39% (57.94% with the taps aside)
   phase_tile  scan-shift        pass    4 chains, 1,539 flops
   phase_tile  four-state        pass
   dingo_cpr   flat-timing       pass    setup +21.8 (SS), hold +7.3 ps (FF)
   dingo_cpr   hierarchy-skew    pass    17.3, 17.5 and 20.9 ps
   dingo_cpr   slvt-share        pass    SLVT 22.3% of the cell area
   dingo_cpr   tile-channels     pass    14 channels of 8.100 um, no cells
   dingo_cpr   scan-shift        pass    16 chains, 33,006 flops
   dingo_cpr   four-state        pass    24 burst words of 24 on dm_*
   dingo_cpr   latency           pass    FIGURE tile_to_port_cycles 6

The own check ``survivor-proofs`` came later (run survivor-proofs) and is
not in this table.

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
     - 14 min
   * - dingo_cpr
     - SIGNOFF FAIL, 29 passed, failed: mutants (record 16 of 16, levels
       pass on the tile's release run)
     - 72 min

::

   SIGNOFF PASS phase_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 2702 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
           proved equivalent)
   PASS  drc          3 of 3 items passed, 4307 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL dingo_cpr (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, antenna, rebuilt, faults

A release takes no pending row, so the top fails on its one open item, the
mutation score of 83.3% against 85%. Its five survivors are the same as in
the whole run, and the own checks ``survivor-proof`` and
``survivor-proofs`` prove all five equivalent (run survivor-proofs), which
the command does not read. Against release-1.0, the top's levels check now
passes, because the tile's release run passes.

Hand-off views
--------------

``make handoff`` wrote both levels' views under ``build/LEVEL/handoff``, as
in make-signoff-1 (the top's GDS 151 MB). They are not committed.
