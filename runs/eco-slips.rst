eco-slips: the SLIPS counter by a functional ECO on release 1.3's top
=====================================================================

Release 1.4 adds the read-only counter ``SLIPS`` (0x48) and bit 4 of
``CLEAR`` (dingo-cpr specification, Slip counter) to release 1.3 by a
functional ECO on its routed top. The frozen sources are unchanged: the
RTL, model and test changes are patches in ``eco/slips``, applied to a copy
under ``build/eco_slips``, and the layout change is a chain of stages on
release 1.3's final database (``LEVEL=dingo_cpr_slips``). This record
covers the ECO in the working build at commit bf08740 with the fixes below,
its first whole sign-off run (``signoff run
signoff/dingo_cpr_slips.toml``, with ``--record``) and the own checks. The
tile is unchanged and its whole run in the same build gave SIGNOFF PASS
(28 passed, 11 minutes).

.. image:: eco-slips.png
   :width: 640

The routed top after the ECO, drawn from its final DEF by ``make
image-final`` and scaled to 0.70 um a pixel. The change is too small to
show at this scale; the pictures under Placement show it.

The start
---------

The start is release 1.3's top rebuilt by make from the committed sources.
A change to the tools' make include restamped every stage of both levels,
so the tile and the top were built again from synthesis in the working
build. Their final DEF, netlist and SPEF equal make-signoff-4's, whose
build folder was kept (``cmp``), and the GDS files have the same digests
(``flow/gds_digest.py``)::

    same     phase_tile/6_final.def
    same     phase_tile/6_final.v
    same     phase_tile/6_final.spef
    same     phase_tile/6_final.gds
    same     dingo_cpr/6_final.def
    same     dingo_cpr/6_final.v
    same     dingo_cpr/6_final.spef
    same     dingo_cpr/6_final.gds
    start digests: PASS, the start equals release 1.3

The list, ``eco/slips/start.digests``, was written by
``eco/slips/start_digests.py --write`` from make-signoff-4's files, and
``make start-digests`` checks a build against it; ``make signoff`` runs it
after building the top. With one buffer of the top's netlist changed in a
copy it printed ``CHANGED  dingo_cpr/6_final.v`` and ``start digests:
FAIL``.

The change and the patch
------------------------

Synthesis of the patched copy with the frozen script and settings gave
32,438 cells and 8,424 registers (32,411 and 8,382 for release 1.3): 42
registers are new and none is gone. It also restructured unrelated logic
(its worst estimator path moved from -145.2 to -156.3 ps before layout), so
the patch compares registers by function, not by structure. Each
register's next state, with other registers, ports and macro pins as free
inputs, buffers transparent and ``scan_en`` at 0, is compared between the
new netlist and the start (ABC's SAT sweeping, each difference shown by a
witness): 12,596 common registers, 34 changed, the rest proved equal. The
equivalence checker, with registers paired, names the same 34.

.. list-table::
   :header-rows: 1

   * - item
     - estimate (the patch's lists, before layout)
     - measured (the ``frozen`` check)
     - goal
   * - registers added
     - 42: ``u_unwrap.step_flags[7:0]``, ``u_status_counters.slip_count[31:0]``,
       ``u_status_counters.clear_seen[4]``, ``u_reg_file.clear_request[4]``
     - 42 new sinks of the clock tree, listed under except
     -
   * - registers with a changed next state
     - 34: ``u_reg_file.axi_rdata[31:0]``, ``bad_read``, ``bad_write``
     -
     -
   * - cells added
     - 1,150 (42 flops, 1,108 gates, 104.3 um2) and up to 215 for the repair
     - 1,290 (140 repair buffers)
     - at most 1,365
   * - cells removed
     - 376 start cells (43.3 um2), the read multiplexer's old cone
     - 376
     - at most 376
   * - cells resized (start cells)
     - 0
     - 0
     - at most 0
   * - cells moved
     - 0
     - 0
     - at most 0
   * - nets rerouted
     - 2,301 nets whose pins change, and half as many again for neighbours,
       pin-access retries and antenna rounds
     - 2,849
     - at most 3,450

The cones stop at registers, ports and macro pins, so the copied read
multiplexer repeats logic that the start already had (537 output inverters
and the address decode among the 1,108 gates). New loads on a port go after
its port buffer, and on a buffer tree (the core reset, ``scan_en``) on the
tree net nearest the new logic. The patched database's netlist is proved
equal to the new synthesized netlist with registers paired, ``scan_en`` at 0
(``make LEVEL=dingo_cpr_slips patch-equivalence``: EQUIVALENT, with the new
flops' clocks joined to their ports and their scan inputs tied in a copy,
since the later stages connect them).

The ``frozen`` check counts no filler: a trial with two fillers taken out
of the start's DEF read 0 changes and 0 cells removed. The 4,334 start
fillers taken out where new cells and repair buffers went are therefore not
in the except list; the first whole run listed them and failed the check's
``listed`` item (4,334 names that match no change), and the list now names
the 376 removed cells and the 42 new registers alone. The fillers taken
out are written by the placement and repair stages
(``eco_2_place.fillers.txt``, 3,896; ``eco_6_repair.fillers.txt``, 438),
and the 814,615 others keep their names and places; 2,191 new fillers take
names of their own.

Placement
---------

Every start cell is LOCKED while the new cells are legalized and gets its
former status back after; the start cells that remain keep master, place
and orientation (the ``frozen`` check's placement: 0 changes beside the
listed removals). New cells start at the centroid of the start pins
they meet and are drawn to the middle of their nets in 40 sweeps; the 32
counter flops are held in a region from x = 300 to 440 um, between the
status counters and the unwrap, since the count path has one core cycle.
Mean displacement from the targets 0.35 um, largest 4.54 um. The spine's
rows hold every new cell, so none is in a channel or a halo (``make
tile-channels``: 0 cells in the 14 channels).

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - about (x, y) um
   * - copied cones (read multiplexer, popcount, adder)
     - 1,108
     - (224.4, 88.7), under the AXI pins at x = 158 to 165 um and east
   * - ``u_reg_file`` (clear request)
     - 1
     - (187.5, 96.3)
   * - ``u_status_counters`` (count and clear edge)
     - 33
     - (297.8, 95.7)
   * - ``u_unwrap`` (step flags)
     - 8
     - (402.9, 75.5)

Zooms of 60 um of spine each, from x = 120 to 480 um, with the ECO's cells
and nets lit (``make LEVEL=dingo_cpr_slips eco-zoom``, scaled to 600
pixels):

.. image:: eco-slips-zoom-120.png
   :width: 300
.. image:: eco-slips-zoom-180.png
   :width: 300
.. image:: eco-slips-zoom-240.png
   :width: 300
.. image:: eco-slips-zoom-300.png
   :width: 300
.. image:: eco-slips-zoom-360.png
   :width: 300
.. image:: eco-slips-zoom-420.png
   :width: 300

Scan and clock
--------------

Each new flop joins a chain of its own clock beside a member on the same
leaf; the chain ends, the ports and the synchronizer pairs are kept.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - top registers before
     - after
     - flops with the tile chains
   * - 0
     - ``axi_clk``
     - 364
     - 365
     - 365
   * - 8
     - ``clk``
     - 535
     - 536
     - 2,075
   * - 9
     - ``clk``
     - 535
     - 547
     - 2,086
   * - 10
     - ``clk``
     - 536
     - 564
     - 2,103
   * - others
     - ``clk``
     - unchanged
     -
     -

The scan shift check passes through all 16 chains of the final netlist,
33,048 flops (``make scan-shift``). Chain 10 now holds 29 top registers
more than most chains, since the nearest members of the counter's leaves
are on it.

Each new flop is on an existing leaf of its branch: the nearest leaf with
fewer than 24 sinks whose foreseen sink slew stays 5 ps under the tree's
45 ps. A new register that is no port register avoids every leaf that
clocks one. The clear request is itself a port register (its data comes
from ``axi_wdata``), and every ungated ``axi_clk`` leaf clocks port
registers, so it joins ``clknet_leaf_15_axi_clk`` beside its peers; a first
version that barred it from them found no leaf. 42 flops on 13 leaves,
1,112 tree cells unchanged. Port-register skew at SS moves from 13.0 to
12.8 ps on ``core_clk`` and from 2.8 to 3.0 ps on ``axi_clk`` (the clear
request is the latest of the 364), against 44.4 and 88.9 ps.

Routing and repair
------------------

Incremental routing of the 2,211 nets whose pins changed took 20 s; the
router changed 2,315 wires, 104 of them neighbours, with 0 violations and
0 unrouted nets, and the 418 shapes of the grid on M8 and M9 compare equal
before and after. The routed extraction then read -486.6 ps of setup at
the slow corner on the count path. The repair, on the routed extraction
with every start instance dont_touch and only the nets that the patch
touched open, added 140 buffers and sized 102 new cells (some to SLVT) in
three rounds and 37 s, and rerouted 450 nets with 0 violations; no start
cell changed.

Worst paths through the new logic, by the layout tool on the sign-off run's
extraction (``make LEVEL=dingo_cpr_slips eco-paths
ECO_PATH_PARASITICS=build/signoff/dingo_cpr_slips/parasitics``)::

    setup, slow corner
    u_reg_file.axi_rdata[30]$_DFFE_PP_/D          25.2 ps  (core reset through the read multiplexer)
    u_status_counters.slip_count[18]$_DFF_P_/D    17.9 ps  (step_flags[2], popcount, 32-bit add)
    hold, fast corner
    u_reg_file.axi_rdata[2]$_DFFE_PP_/D           41.4 ps
    u_status_counters.clear_seen[4]$_DFF_P_/D     61.6 ps

On the flow's own extraction the same paths read +1.7 ps and +1.7 ps.
The sign-off command reads them at +117.3 and +84.2 ps, and its worst
setup at SS anywhere at +67.8 ps, on the broadcast path of release 1.3.
The setup correlation of release 1.4 (runs/setup-correlation.rst, on
make-signoff-5) found the cause: these lines are read under the layout
tool's sign-off aim, which the repairs keep and which adds 92.1 and 60.4
ps of cell delay on the two paths; the flow's extraction adds 23.5 and
16.2 ps more, and the layout tool's delay calculation 0.0 and 5.9 ps. The
constraints are read alike. The command's reading holds.

Sign-off
--------

The first whole run::

    PASS  equiv        6 of 6 items passed, 240 s
    PASS  rtl          6 of 6 items passed, 392 s
    PASS  placement    4 of 4 items passed, 423 s
    PASS  coverage     3 of 3 items passed, 483 s
    FAIL  frozen       9 of 10 items passed, 495 s
            fail listed: 4334 frozen.except names that match no change: FILLER_53_8302, ...
    PASS  slack        36 of 36 items passed, 668 s
    PASS  gatesim      24 of 24 items passed, 799 s
    PASS  clocks       16 of 16 items passed, 1073 s
    PASS  lvs          7 of 7 items passed, 1144 s
    PASS  routing      6 of 6 items passed, 1542 s
    PASS  ir           2 of 2 items passed, 1696 s
    OPEN  mutants      1 of 2 items passed, 2239 s
    PASS  drc          3 of 3 items passed, 3602 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL dingo_cpr_slips (not signed off): 28 passed; failed: frozen; open: mutants

With the fillers left out of the except list, ``--only frozen,goals``::

    PASS  frozen       10 of 10 items passed, 235 s
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass layer/M8: 0 changes
            pass layer/V8: 0 changes
            pass layer/M9: 0 changes
            pass listed: 0 frozen.except names that match no change
    figures: cells_added=1290 cells_removed=376 cells_resized=0 cells_moved=0 nets_rerouted=2849

(its goals item errs only on the bench's figure, which that partial run
does not measure). The mutants stay open on the pending list with the same
``tool:`` cause as release 1.3's top, shown again on this run: 25 of 30,
the command's own proof of each survivor undecided. The ECO's draw holds
one new mutant early in the list (3, bit 3 of the per-word step count stuck
at 0), which the bench catches with an 8-step burst, so release 1.3's
survivors 15, 16, 17, 21 and 24 are 16, 17, 18, 22 and 25 here; the control
survivor 108 is again bit 24 of the ``BURSTS_IN`` incrementer. No survivor
lies in ``SLIPS``. The own checks ``survivor-proof`` and ``survivor-proofs``
(on the patched copy, survivor 24's block reading the patched unwrap and
comparing its ``step_flags`` output) pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - target
     - make-signoff-4 (release 1.3)
     - eco-slips
   * - setup at SS, top (func)
     - +67.7 ps
     - +67.8 ps
   * - hold at FF and SS, top
     - +4.7 ps, +19.4 ps
     - +4.4 ps, +19.4 ps
   * - flat setup at SS, hold at FF and SS (``make flat-timing``)
     - +39.7 ps, +4.4 ps, +12.2 ps
     - +39.6 ps, +4.4 ps, +12.2 ps
   * - broadcast delivery, least at FF and SS (budget 25 ps)
     - 46.4 ps, 82.9 ps
     - 46.4 ps, 82.9 ps
   * - port budgets: worst output setup at SS, output hold at FF (func)
     - +129.7 ps, +40.5 ps
     - +129.4 ps, +40.3 ps
   * - port-register skew at SS, ``core_clk`` and ``axi_clk``
     - 13.0 ps, 2.8 ps
     - 12.8 ps, 3.0 ps
   * - skew across the hierarchy, SS, TT, FF (limit 100 ps)
     - 28.0, 23.7, 22.2 ps
     - 28.1, 23.8, 22.2 ps
   * - clock slew at TT (limit 60 ps)
     - 25.2 ps
     - 27.3 ps (``slip_count[31]``)
   * - SLVT share of the top
     - 14.3%
     - 14.3%
   * - cells in the channels
     - 0
     - 0
   * - static IR drop, ``VDD`` and ``VSS`` (limit 2.2%)
     - 1.64%, 1.71%
     - 1.64%, 1.71%
   * - power at TT on the workload
     - 247.9 mW
     - 248.0 mW
   * - top cells, cell area
     - 51,537, 7,491.7 um2
     - 52,451, 7,564.5 um2
   * - latency, throughput
     - 6 cycles, 8.0
     - 6 cycles, 8.0
   * - scan shift
     - 16 chains, 33,006 flops
     - 16 chains, 33,048 flops
   * - four-state run after reset
     - 24 of 24 burst words known
     - 24 of 24, and ``SLIPS`` reads 1 (no X) after the burst
   * - DRC, LVS, antennas, overflow
     - clean, traced, no rules, 0 violations
     - clean (121,479 stock markers on 212 windows), traced, no rules,
       0 violations
   * - mutants
     - 25 of 30, open (tool:)
     - 25 of 30, open (tool:)

The hand-off views of the ECO (``make LEVEL=dingo_cpr_slips handoff``)
were written, and its abstract LEF is the same file as make-signoff-4's
(``cmp``).

Own checks (``make own-checks``, 4 minutes): all 13 pass, the tile's five
and the ECO's eight (flat timing, hierarchy skew, SLVT share, channels,
scan shift, four-state, latency, survivor proofs).

Tests
-----

The patched bench keeps twelve runs (1.5 s of simulation in all, the
workload still 8.0 symbols per cycle); coverage 99.8% of lines and 98.8% of
branches. Twelve wrong variants of the RTL (the count a cycle late or
early, bit 4 ignored or winning over the steps, 0x48 unmapped, the read
not forced to 0 in reset, the count not reset, flags without a word, a
write to 0x48 answered SLVERR, a clear acting at level, a stuck bit of the
per-word count, bit 13 of ``SLIPS`` stuck) each fail it. The four-state
bench fails on the variant whose count is not reset.

Clean checkout
--------------

In a fresh clone of 1798c48 with an empty ``build/`` and an empty
``HOME``, ``make`` built the tile, release 1.3's top and the ECO in 10.2
minutes on eight threads (``make LEVEL=phase_tile gds views-final``, ``make
LEVEL=dingo_cpr gds``, ``make start-digests``, ``make LEVEL=dingo_cpr_slips
gds frozen-except``): the start digests passed, the ECO's final DEF,
netlist and SPEF equal the working build's (``cmp``), its GDS has the same
digest, and the regenerated ``[frozen]`` table equals the committed one.
No sign-off ran there; make-signoff-5 is still to run.

Continuous integration
----------------------

``make ci`` now takes coverage and mutants on the ECO's configuration in
place of release 1.3's top, which keeps lock, design and bench, and runs
the early checks on the ECO's synthesized netlist. On a clean clone of
fe8a344 with an empty ``HOME`` (``.ci/run``) it passed in 14.8 minutes:
the ECO's mutants 25 of 30 (open, on the pending list) in 14.7 minutes
beside the tile's 248 s, and the early run 4 passed. Two runs before it
failed at the early step, first for want of the ECO's netlist and then
because the parallel make started the early run before synthesis ended.

What failed on the way
----------------------

- The first placement put the counter 240 um from the unwrap: -1,727 ps
  of setup before the repair, -517 ps after. The region and the sweeps
  fixed it; holding the counter beside the unwrap overloaded that area's
  few leaves (53.7 ps routed slew), so the region moved west.
- A flop on a leaf of the write strobes' registers took 4.2 ps of their
  hold; leaves of port registers are now barred to other registers.
- The first repair timed before the extraction was read; fixed.
- The ``frozen`` check's ``listed`` item failed on the fillers (above).
- The stage stamps read the ECO's make include, so an edit to a target in
  it reran the ECO stages; each rerun gave the same final DEF.

Weak points
-----------

- The new logic was repaired against the layout tool's sign-off aim on
  the flow's extraction, which reads the count path at +1.7 ps where the
  sign-off command reads +84.2 ps: the aim's fitted terms take 60.4 ps,
  the flow's extraction 16.2 ps and the timers 5.9 ps
  (runs/setup-correlation.rst). The repair's cells on the path were spent
  against that bar.
- The counter's place is a hand-set region, and chain 10 holds 29 top
  registers more than most chains.
- The copied read multiplexer duplicates start logic (about 537 inverters
  and the address decode); reusing equal start nets would have made the
  patch smaller.
- The leaf choice uses the start's extraction and a linear load model; the
  port-register detection follows at most three cells from a port for
  start registers.
- The 8-step burst and the visibility reads are placed from the model's
  own prediction of the steps; ``SLIPS`` bits from 14 up are reached by no
  bench (highest count 9,259).
- The release-1.3 model reads the other counters at the first core reset
  edge as their value before it, where the RTL reads 0; no case reads
  there, and only ``SLIPS`` was corrected.
- This run is in the working build. The clean-checkout sign-off of the
  ECO and its release runs ran later, on the same final files
  (runs/make-signoff-5.rst).
