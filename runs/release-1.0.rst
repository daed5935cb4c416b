release-1.0: the first release, not signed off at the top
=========================================================

Release 1.0 is the design of make-signoff-1: the tile at commit 4955930 and
the top at commit 9ffb052 (the tile's files are the same in both), with
the RTL frozen at commit 664571d. It is not signed off: the top's whole
sign-off run is SIGNOFF OPEN with one open row, and the release bars fail
on both levels.

Release runs
------------

``signoff run --release`` on each level, in the clone of make-signoff-1,
eight threads each, one after the other.

::

   FAIL  mutants      1 of 2 items passed
           fail control: 66.667 % (at least 70), 6 of 9 caught
           survivors 90, 95, 97: rtl/tile/phase_tile.sv, in_flush stuck at 0
   SIGNOFF FAIL phase_tile (not signed off): 27 passed; failed: mutants;
   not applicable: frozen, macros, antenna, rebuilt, levels, faults

::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  levels       0 of 1 items passed
           fail phase_tile: .../signoff_release/phase_tile/report.json says FAIL
   SIGNOFF FAIL dingo_cpr (not signed off): 28 passed; failed: mutants,
   levels; not applicable: frozen, antenna, rebuilt, faults

At a release the pending rows do not count, so the top's mutation score
fails, and the levels check reads the tile's release run, which failed on
its control mutants. Every other check of both levels passed, the top's
design rule check again on 212 drawn windows. The two runs took 17 and 58
minutes.

Open rows
---------

.. list-table::
   :header-rows: 1

   * - row
     - figure
     - run
   * - ``dingo_cpr:mutants:all`` (signoff/pending)
     - 25 of 30 mutants caught, against 26; five survivors that no
       specified input reaches, by reasoning and runs, not proof, and the
       control survivor bit 24 of a 32-bit counter
     - make-signoff-1
   * - ``tile_release_mutants`` (signoff/pending, the project's own row)
     - the tile's control mutants 6 of 9 (66.7%, needs 70%) by the top's
       bench alone, which is all that counts at a release; bc_flush comes
       only with the core reset at the top, which clears bc_valid on the
       same edge
     - release run of phase_tile above

Measured
--------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - latency from a tile's output register to ``dm_*``
     - 6 cycles, every tile (``FIGURE tile_to_port_cycles 6``)
     - own latency bench, make-signoff-1
   * - throughput
     - 8.0 symbols per cycle (``FIGURE symbols_per_cycle``)
     - bench, make-signoff-1
   * - power on the workload (``case=workload``, TT, func)
     - 234.5 mW at the top, the sixteen tiles' 170.4 mW included; 10.65 mW
       a tile
     - make-signoff-1
   * - setup at SS: tile, top, flat
     - +26.4 ps, +99.4 ps, +21.8 ps
     - make-signoff-1
   * - hold at FF: tile, top, flat
     - +7.3 ps, +7.5 ps, +7.3 ps
     - make-signoff-1
   * - skew across the hierarchy, SS / TT / FF
     - 17.3 / 17.5 / 20.9 ps (limit 100, target 40)
     - make-signoff-1
   * - static IR drop: tile, top
     - 0.40%, 1.93% (VSS) with the bump array
     - make-signoff-1

Not checked: the SRAMs beyond their typical-only timing view (estimates
with a 10% derate), leakage at the slow corner, the design rules of the
top outside the 212 windows that the command drew, and any proof for the
five mutation survivors of the top.
