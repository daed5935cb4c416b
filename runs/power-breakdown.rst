power-breakdown: where the power of release 1.4 goes
====================================================

The top of release 1.4 (``dingo_cpr_slips``) draws 247.995 mW at the
typical corner on the workload, the sign-off command's ``power_mw`` in
make-signoff-5. This record splits that figure by class: tiles, SRAMs,
clock tree, the sinks' clock pins, registers, logic and the repair cells by
the stage and step that inserted them, with the SLVT cells apart, and gives
the same split in short for the tile. It adds the leakage of both levels at
the slow corner, which no run had checked, and estimates what a second
layout of the top, repaired on the plain Liberty tables, could take back.
No layout was changed.

Read were make-signoff-5's folders: the command's ``signoff/dingo_cpr_slips``
and ``signoff/phase_tile`` (``power/``, ``activity/``, ``parasitics/``,
``layout/final.odb``, ``report.json``), and the flow's ``dingo_cpr``
(release 1.3's stages, the ECO's start), ``dingo_cpr_slips`` (the ECO's
stages) and ``phase_tile``, every stage's DEF and database. The target ran
in the working tree, on the flow of the commits that follow d159afa::

   make -j2 power-breakdown \
     POWER_SIGNOFF=M5/signoff/dingo_cpr_slips POWER_TILE_SIGNOFF=M5/signoff/phase_tile \
     POWER_START_BUILD=M5/dingo_cpr POWER_ECO_BUILD=M5/dingo_cpr_slips POWER_TILE_BUILD=M5/phase_tile

where M5 is make-signoff-5's build folder. From an empty output folder it
took 17 minutes with ``-j2`` (at most three threads) and 29 minutes without,
and one minute when only the report script changed. All figures below come
from its ``build/power/breakdown.txt``.

How the command counts power
----------------------------

``power_mw`` is the sum of three parts, and the report rebuilds it to
within 1e-6 mW:

.. list-table::
   :header-rows: 1

   * - part
     - source
     - mW
   * - the top's own cells and the SRAMs' Liberty power
     - ``power/instances.tsv``, OpenROAD on the final database with the
       typical extraction and the workload's activity
     - 45.976
   * - 3.0 mW added for each SRAM
     - ``macro_mw.fakeram_256x64`` in the top's limits (section power)
     - 12.000
   * - each tile at its own run's ``power_mw``
     - 16 x 11.876 mW, the tile's make-signoff-5 run
     - 190.019
   * - ``power_mw``
     -
     - 247.995

The tile's view in the top's power folder (``macro1.lib``, the typical
Liberty view that the layout tool wrote) holds timing and no power, so the
tiles' rows of ``instances.tsv`` are zero and the command counts each
tile with the figure of the tile's own sign-off run (its note: "each
phase_tile counts with the 11.88 mW of its own run"). A tile's power at
the top is therefore its own bench's, not the top workload's. The SRAM's
power is the kit's typical view (3.216 mW a copy) plus the configured
3.0 mW.

Method
------

Classes. The command's own groups (``power/clocks.log``: an instance with
a clock on an output is a clock cell, a register otherwise sequential)
are summed first and must equal its ``clock_``, ``sequential_`` and
``combinational_power_mw`` (4.946, 10.842 and 17.323 mW at the top). Clock
cells are then split into clock gates, the ``axi_clk`` delay chain and
tree buffers. A clock net's switching power (wire and sink pins) belongs to
the buffer that drives it.

Sinks' clock pins. ``clock_pins.tcl`` loads the command's power inputs
(final database, typical extraction, ``ports.sdc``, activity, the same
Liberty files and the command's macro views) and computes every register's
power, which equals ``instances.tsv`` for all 8,424 registers of the top
and 1,539 of the tile. It then sets the activity of every register pin but
the clock pin to zero, with its duty kept, and computes again. What is left
is the internal power of the clock pin, since the output no longer
switches; leakage stays with the registers.

Repair cells. The stage that inserted a cell is the first stage DEF that
holds its name, in the chain ``2_1_floorplan`` to ``6_final`` of release
1.3's top and then ``eco_1_patch`` to ``6_final`` of the ECO. Within a stage
the step is read from a replay: ``repair_steps.tcl`` runs the stage's
commands on its input database in the layout tool, step by step, and lists
the names that each step added. Every replay rebuilt its stage exactly (same
names and masters): 55,340 instances for ``3_1_place``, 57,498 for
``3_3_repair``, 55,298 for ``4_2_cts_repair`` and 55,311 for ``5_1_grt`` at
the top, and 14,325, 14,727 and 14,836 at the tile. The report fails when a
replay differs from its stage. Names alone would have been misread in two
places: the setup repair of ``3_3_repair`` also names its buffers
``load_slew`` and ``max_length`` (6 and 146 added), and the setup repairs of
``4_2_cts_repair`` and ``5_1_grt`` add ``hold`` buffers of their own (9 and
6).

.. list-table::
   :header-rows: 1

   * - name
     - stage and step
     - cause
   * - ``rebuffer``
     - ``3_1_place``, timing-driven global placement
     - placement buffering
   * - ``rebuffer``, ``remap``
     - setup repair (``repair_timing -setup``)
     - setup; rebuilt logic cones
   * - ``load_slew``, ``wire``
     - ``repair_design``, routed repair; setup repair where the replay says so
     - slew; setup
   * - ``max_length``, ``max_cap``
     - ``repair_design``; setup repair where the replay says so
     - wire length, capacitance; setup
   * - ``hold``
     - hold repair, and the setup repair's own hold pass
     - hold
   * - ``input``, ``output``
     - ``buffer_ports`` in ``3_3_repair``
     - port buffers

A name that first appears after synthesis and fits no row stops the report.

What-ifs. ``swap.tcl`` gives cells other masters in the same session and
computes every instance again with the same wires and activity: every SLVT
cell on the LVT cell of the same function and size, every scan flop above
x1 on x1, and every cell on its master before placement (``2_3_scan``).
``slack.tcl`` times setup at the slow corner on the tables alone, with the
command's slow extraction and the functional mode's constraints as the
command reads them; its worst slack is +67.79 ps at the top and +47.62 ps
at the tile, the command's own figures.

Leakage at the slow corner. ``leakage_ss.tcl`` reads the final database,
the flow's slow Liberty files (``SLOW_LIB_FILES``, SS, 0.63 V, 100 C), the
command's slow extraction and the workload's activity, which sets each
pin's state. The macros' slow views are the SRAM's only view, which is
typical, and the tile's ``phase_tile_slow.lib``.

Top
---

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
     - share of ``power_mw``
   * - tiles (16 x 11.876 mW, their own run)
     - 16
     - 190.019
     - 76.62%
   * - SRAMs (Liberty 12.866 mW and 4 x 3.0 mW)
     - 4
     - 24.866
     - 10.03%
   * - clock tree buffers
     - 1,070
     - 4.906
     - 1.98%
   * - clock gates
     - 29
     - 0.029
     - 0.01%
   * - ``axi_clk`` delay chain
     - 13
     - 0.011
     - 0.00%
   * - sinks' clock pins
     - (8,424 registers)
     - 6.845
     - 2.76%
   * - registers, the rest
     - 8,424
     - 3.997
     - 1.61%
   * - logic, synthesized
     - 22,311
     - 2.591
     - 1.04%
   * - logic, SLIPS patch
     - 1,108
     - 0.003
     - 0.00%
   * - tie cells
     - 145
     - 0.000
     - 0.00%
   * - repair cells (next table)
     - 19,351
     - 14.728
     - 5.94%
   * - the top's own cells
     - 52,451
     - 33.111
     - 13.35%
   * - all
     -
     - 247.995
     - 100%

.. list-table::
   :header-rows: 1

   * - repair cause
     - stages
     - cells
     - mW
     - share of ``power_mw``
   * - placement buffering
     - ``3_1_place``
     - 14,646
     - 11.397
     - 4.60%
   * - slew
     - ``3_3_repair``, ``4_2_cts_repair``, ``5_2_eco``, ``eco_6_repair``
     - 979
     - 1.104
     - 0.45%
   * - setup, buffers
     - ``3_3_repair`` (24), ``4_2_cts_repair`` (1,044)
     - 1,068
     - 1.021
     - 0.41%
   * - wire length
     - ``3_3_repair``, ``4_2_cts_repair``, ``5_2_eco``, ``eco_6_repair``
     - 358
     - 0.396
     - 0.16%
   * - setup, rebuilt logic
     - ``3_3_repair`` (546), ``4_2_cts_repair`` (987)
     - 1,533
     - 0.382
     - 0.15%
   * - port buffers
     - ``3_3_repair``
     - 286
     - 0.225
     - 0.09%
   * - hold
     - ``4_2_cts_repair`` (465), ``5_1_grt`` (13), ``5_2_eco`` (2)
     - 480
     - 0.203
     - 0.08%
   * - capacitance
     - ``4_2_cts_repair``
     - 1
     - 0.000
     - 0.00%

Of the top's own 33.1 mW, clocking takes 11.8 mW (tree 4.9, sinks' pins
6.8) and the placement's buffers 11.4 mW, more than the synthesized logic
(2.6 mW) and the registers' data side (4.0 mW) together. The placement's
buffers are mostly switching power (7.65 of 11.40 mW), which the nets that
they drive would draw from another driver without them; their own internal
power and leakage are 3.75 mW.

Timing-driven placement added 19,103 buffers, of which 14,646 are in the
final top; the layout tool's log says that the area "went into buffers and
sizes for the clock and for limits of slew, load and fanout". To tell the
two apart, the placement was replayed with its own buffering and sizing off
(``-keep_resize_below_overflow 0``) and then repaired: ``repair_design``
added 12,301 buffers (9,650 for slew, 2,640 for wire length, 11 for
capacitance), and the setup repair after it 4,660 more and removed 1,772.
About 72% of the buffering that the placement does is therefore what the
limits need anyway, on the long broadcast and result nets of a 652 um die,
and about 28% is for setup.

SLVT cells are 9,549 of the top's own cells (18.2%), 1,081.2 um2 (14.3%
of the cell area, as the SLVT check reads) and 8.710 mW (26.3% of the own
cells' power, 0.115 of their 0.129 mW leakage). By class: placement buffers
4,540 cells (5.946 mW), synthesized logic 3,271 (0.582 mW), registers 360
(0.766 mW), slew buffers 448, setup buffers 343, rebuilt logic 303, port
buffers 113, wire-length buffers 92 and ECO cells 78. Synthesis made 247 of
them SLVT. The setup repairs behind the tree and at global routing changed
7,765 cells to SLVT (4,200 in ``4_2_cts_repair``, 3,565 in ``5_1_grt``), and
the setup repair of ``3_3_repair`` 755; the layout tool reports these as
sized together "for slack and area, whichever ends fail: most of these are
on paths that met".

.. list-table::
   :header-rows: 1

   * - what-if, same layout and activity
     - cells changed
     - mW saved
   * - every SLVT cell on LVT
     - 9,549
     - 0.789
   * - every scan flop above x1 on x1 (all put there by placement and the setup repairs)
     - 1,197
     - 0.278
   * - every cell on its master before placement
     - 14,777
     - 0.086

The last line is small because the placement moved 7,477 cells from LVT to
RVT, which returning to LVT would cost (-0.222 mW), against 0.35 mW that
the later repairs' sizes and thresholds cost.

At the slow corner the command's timing leaves at least 60 ps of setup
slack through every one of these cells, and 120 ps or more through most:

.. list-table::
   :header-rows: 1

   * - group
     - mW counted
     - 60 to 120 ps
     - 120 ps and more
   * - SLVT cells on LVT
     - saved
     - 332 / 0.023 mW
     - 9,217 / 0.753 mW
   * - scan flops on x1
     - saved
     - 7 / 0.003 mW
     - 1,190 / 0.274 mW
   * - setup buffers
     - internal and leakage
     - 2 / 0.002 mW
     - 1,066 / 0.320 mW
   * - setup, rebuilt logic
     - internal and leakage
     - 25 / 0.007 mW
     - 1,508 / 0.190 mW
   * - placement buffers
     - internal and leakage
     - 83 / 0.045 mW
     - 14,563 / 3.700 mW

Tile
----

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
     - share of 11.876 mW
   * - clock tree buffers and gates
     - 151
     - 1.238
     - 10.42%
   * - sinks' clock pins
     - (1,539 registers)
     - 2.120
     - 17.85%
   * - registers, the rest
     - 1,539
     - 2.038
     - 17.16%
   * - logic, synthesized
     - 11,665
     - 5.650
     - 47.58%
   * - port buffers
     - 393
     - 0.461
     - 3.88%
   * - placement buffering
     - 336
     - 0.274
     - 2.31%
   * - setup, rebuilt logic and buffers
     - 206
     - 0.093
     - 0.78%
   * - hold
     - 14
     - 0.002
     - 0.02%
   * - tie cells
     - 14
     - 0.000
     - 0.00%

The tile is mostly its synthesized logic. SLVT cells are 3,240 of its
14,318 (22.6%), 448.0 um2 (23.2% of the area) and 3.451 mW (29.1%); 1,101
come from synthesis and 1,658 were changed by its placement. All of them on
LVT would save 0.431 mW a tile and its 303 scan flops above x1 on x1
0.338 mW, but most of them lie on paths with 60 to 120 ps of slack (3,027
of the SLVT cells), which the tile's threshold recovery already judged.

Leakage at the slow corner
--------------------------

.. list-table::
   :header-rows: 1

   * - part
     - mW at SS, 100 C
     - source
   * - the top's own cells
     - 0.879 (SLVT 0.716, LVT 0.096, RVT 0.066)
     - the kit's slow Liberty files
   * - SRAMs
     - 0.516 (estimate)
     - the kit's typical view, the only one (25 C, 0.7 V)
   * - tiles
     - 4.040
     - 16 x 0.2525 mW, the tile's own final layout at the slow corner
   * - the top, all
     - 5.434
     -
   * - the tile's own cells
     - 0.252 (SLVT 0.204, LVT 0.040, RVT 0.008)
     - the kit's slow Liberty files

At the typical corner the command reads 0.644 mW for the top (its own
cells 0.129, the SRAMs 0.516) and 0.038 mW for a tile, so the own cells'
leakage grows about 6.8 times from TT to SS, and SLVT cells hold 81% of it
at SS at both levels (89% at TT). The tile's slow view states no leakage,
so each tile counts with its own layout's leakage at SS. The kit's SRAM has
a typical view alone, so its figure is the typical one and an estimate: its
leakage at 100 C is likely higher. The top's 5.434 mW at SS is 2.2% of
``power_mw``.

A second layout of the top
--------------------------

The top's setup repairs kept the layout tool's sign-off aim, which the
setup correlation record (Results, Cause) found 26 to 92 ps pessimistic at
the top's worst endpoints, and a second layout will repair on the plain
Liberty tables. The tiles (190.0 mW) and the SRAMs (24.9 mW) stay as they
are, so only the top's own 33.1 mW can move. The estimate below takes
from each class what the second layout should not spend again, bounded by
that class's figure. It is an estimate: no layout was made, and the
figures keep this layout's wires and activity.

.. list-table::
   :header-rows: 1

   * - item
     - estimate (mW)
     - bound (mW)
     - derivation
   * - SLVT cells back on LVT
     - 0.75
     - 0.79
     - the what-if saving of the 9,217 SLVT cells with 120 ps or more of
       slack, against all 9,549
   * - scan flops back on x1
     - 0.27
     - 0.28
     - the same for the 1,190 upsized flops with 120 ps or more
   * - setup buffers not inserted
     - 0.32
     - 1.02
     - their internal power and leakage (their output nets still switch),
       against their whole power
   * - placement buffers for setup
     - 1.03
     - 3.13
     - 27.5% of the placement buffers (the setup share of the replay
       without them, 4,660 of 16,961) times their internal power and
       leakage (3.75 mW), against 27.5% of their whole 11.40 mW
   * - rebuilt logic cones
     - 0
     - 0.38
     - they replaced synthesized logic, whose power they would give back
   * - all
     - 2.37
     - 5.60
     - 7.2% and 16.9% of the top's own cells

The 120 ps line allows for the flow's own extraction, which reads the top's
worst endpoints 14 to 29 ps slower than the command, the setup margin of
5 ps, and a slower threshold or smaller flop on several stages of a path.
Slack is read a cell at a time, not a path at a time, which makes the first
two lines an upper side of the estimate; the hold and slew repairs are
taken as they are.

The estimate gives 247.995 - 2.37 = 245.6 mW as expected for a second
layout of the top. The change of the top's own cells from one layout of the
same RTL to the next is about 1.8 mW (about 31.2 mW in make-signoff-3 and
33.0 mW in make-signoff-4, ``power_mw`` less the tiles at their own runs
and the SRAMs at 24.87 mW), which would give 247.4 mW.

The goal in the second layout's sign-off configuration is ``power_mw`` at
most 247.5 mW, at the command's typical corner on the workload with the
tiles at their own run's 11.876 mW and the SRAMs at 24.866 mW. It rests on
the one line of the table that the second layout's plan takes in full, the
routed threshold recovery: every SLVT cell on LVT saves 0.789 mW. The 64
spare flops' clock pins add 0.053 mW (0.81 uW each, the mean of the top's
sinks) and their leaf buffers about as much, and 0.2 mW is kept for
placement variation, so 248.0 - 0.79 + 0.1 + 0.2 = 247.5 mW. The goal is
0.5 mW below release 1.4, and 0.1 mW looser than the wider estimate with
its guard.

The goal was written into the configuration after the first two layouts of
the second top (rev2-1 and rev2-2) had been made, and before any sign-off
run judged a goal on them.

Checks and failure
------------------

The target fails on a missing or empty input file, a report without its
section (a command script that did not finish, no ``GROUP`` lines, a
missing figure in ``report.json``), an unparsed line, an instance set of
``instances.tsv`` other than the final DEF's, a what-if or clock-pin run
that does not reproduce the command's power of an instance, a replay that
differs from its stage, or classes that do not add up to ``power_mw``,
``macro_power_mw`` and the command's three groups within 1e-6 mW. It was
seen to fail on a copy of the top's folder with ``instances.tsv`` cut to
its first 400,000 lines::

   power-breakdown: FAIL: dingo_cpr_slips: instances.tsv lists 399999 instances, the final
   DEF 873103; 0 only in the table, 473104 only in the DEF
   make: *** [flow/power/power.mk:108: power-breakdown] Error 1

on the same copy without ``power/clocks.log``::

   power-breakdown: .../dingo_cpr_slips/power/clocks.log is missing or empty
   make: *** [flow/power/power.mk:54: power-inputs] Error 1

and, running ``breakdown.py`` alone, on a ``clocks.log`` cut before its
end (``the command's group script did not finish``).

Not checked
-----------

- The estimate rests on release 1.4's wires and activity, and on slack
  read a cell at a time; the second layout's own figures are in its run
  records.
- The SRAM's leakage at the slow corner is its typical figure. The tiles'
  leakage and power at the top are their own bench's, not the top
  workload's.
- Glitch power is not counted, as in the command (zero-delay activity).
- Slack was read in the functional mode at the slow corner alone.
- The hold, slew and wire-length repairs were taken as they are; what a
  second layout spends on them was not estimated.
- Release 1.3's top (``dingo_cpr``) was not broken down; its power differs
  from release 1.4's by 0.1 mW.
- CI does not run the target.
