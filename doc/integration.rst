dingo-cpr integration
=====================

``dingo_cpr`` is a hard macro for ASAP7 that recovers the carrier of one
polarization of 16-QAM upstream bursts at 1.125 GHz. It holds sixteen copies
of the hardened tile ``phase_tile`` in two rows, the spine logic between
them and four ``fakeram_256x64`` SRAMs at the west end of the spine. The
chip sees a rectangle with its equalizer input on the west edge, its
demapper output on the east edge, and its clocks, resets, AXI4-Lite port and
scan on the north edge. The function, the ports and the registers are given
in the dingo-cpr specification and the dingo-cpr interface.

Figures below name the run that made them, by the name of its run record.
make-signoff-1 is the whole sign-off of both levels from a clean checkout,
on the tile of tile-signoff-2 and the top of top-route-2. make-signoff-2
repeats it from a clean checkout of commit d7be37b with the tile's own bench
and the top's latest cases, and gives the same layouts and figures. Release
1.2 is declared on make-signoff-3, the same sign-off from a clean checkout
of commit 2e4b2c3, which builds the top of top-route-5 around the unchanged
tile. Release 1.3 is declared on make-signoff-4, from a clean checkout of
commit b1b73cd, which builds the tile of tile-route-5 (its hold buffers
recovered and its outline four rows lower) and the top of top-route-9
around it. Release 1.4 is declared on make-signoff-5, from a clean
checkout of commit 06a4769, which builds the same tile and top and the
SLIPS ECO on that top; its top is the sign-off configuration
``dingo_cpr_slips``. Release 1.5 is declared on make-signoff-6, from a
clean checkout of commit 2cf850e, which also builds the top's second
layout, ``dingo_cpr_rev2`` (rev2-3).

Release 1.5: the top's second layout
------------------------------------

Release 1.5 lays the top out again and is a drop-in for release 1.4:

- the function is release 1.4's: the netlist that synthesis makes of the
  ECO's patched copy (the same file as the ECO's synthesized netlist), and
  the command proves the final netlist equal to it and to the RTL
  (``equiv``, ``rtl``);
- the ports, the outline, the pins and the grid on M8 and M9 are release
  1.3's and 1.4's: every signal pin is fixed at its released place, and
  the abstract LEF is the same file as release 1.3's (``make
  same-abstract`` in make-signoff-6);
- the port budgets are unchanged: the same constraints, port delays and
  broadcast hold budget, which flat timing of both levels meets (setup
  +5.1 ps at SS, hold +4.4 ps at FF). The clock tree is built again, and
  the offset that the chip may add between ``clk`` and ``axi_clk`` is
  smaller: ``clk`` may lag ``axi_clk`` by at most 2.8 ps, against 15.2 ps
  on release 1.3's top, and lead it by at most 34.3 ps (Clocks);
- latency and throughput are unchanged (6 cycles from a tile's output
  register to ``dm_*``, 8 symbols a cycle);
- the scan chains keep their ports and clocks, with the 64 spare flops on
  them: 33,112 flops in all, chain 0 on ``axi_clk``.

The hand-off views come from the second layout's final database (``make
LEVEL=dingo_cpr_rev2 handoff``, into build/dingo_cpr_rev2/handoff), under
the same file names. In make-signoff-6 the second layout reads setup
+10.0 ps at SS and hold +2.9 ps at FF, IR drop 1.65% and 1.71%, 246.7 mW
on the workload and 7,563.7 um2 of cells with the spares. It keeps less setup
slack than release 1.4 (+67.8 ps), since the routed stage takes cells off
SLVT down to 5 ps on the flow's extraction, and its least hold at FF is
below release 1.4's +4.4 ps. The spare cells are described below.

Release 1.4: the SLIPS ECO
--------------------------

Release 1.4 adds a read-only counter of the unwrap's quarter-turn steps,
``SLIPS`` at 0x48, and bit 4 of ``CLEAR``, which clears it (dingo-cpr
specification, Slip counter; dingo-cpr interface, Registers). Addresses
from 0x4C on stay unmapped. The change is a functional ECO on release
1.3's routed top (runs eco-slips and make-signoff-5), so the chip sees the
same block:

- the outline, the pins (shapes, layers, order) and the ports are those of
  release 1.3, and the grid on M8 and M9 is unchanged (the sign-off's
  ``frozen`` check, 10 of 10 items in make-signoff-5); the abstract LEF is
  the same file as release 1.3's;
- no start cell moved; 376 cells of the old read multiplexer were removed,
  1,290 cells were added (42 flops, the new cones and 140 repair buffers),
  and no clock-tree cell changed;
- the 42 new flops are on the scan chains of their clocks: chain 0 holds
  365 flops (the clear request of bit 4 is an ``axi_clk`` register), and
  chains 8, 9 and 10 hold 2,075, 2,086 and 2,103 with the tile chains;
  the other chains are unchanged (33,048 flops in all);
- latency and throughput are unchanged (6 cycles from a tile's output
  register to ``dm_*``, 8 symbols a cycle), and the counter's step flags
  are registered before they are counted, so no path of release 1.3 gained
  logic.

The hand-off views of release 1.4 come from the ECO's final database
(``make LEVEL=dingo_cpr_slips handoff``, into
build/dingo_cpr_slips/handoff), under the same file names as release 1.3's.
The ECO's top gives the timing and drop of release 1.3 within a few tenths
of a ps: setup +67.8 ps at SS, hold +4.4 ps at FF and +19.4 ps at SS, flat
setup +39.6 ps and hold +4.4 ps, IR drop 1.64% and 1.71%, 248.0 mW on the
workload, 7,564.5 um2 of cells (make-signoff-5). Its whole sign-off is
SIGNOFF OPEN on the mutation score alone, like release 1.3's top
(runs/make-signoff-5.rst).

Outline and pins
----------------

The die is seven tile pitches and one tile wide, and two tiles and the spine
high.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - run
   * - tile, width by height
     - 74.412 by 48.600 um
     - tile-route-5
   * - tile pitch, channel between tiles
     - 82.512 um, 8.100 um
     - top-route-8
   * - spine height (y = 48.600 to 106.920 um)
     - 58.320 um
     - top-route-8
   * - die, width by height
     - 651.996 by 155.520 um (4.19 to 1), 101,398 um2
     - top-route-8
   * - core (the spine's rows), width by height
     - 649.836 by 54.000 um
     - top-route-8

Tiles 0 to 7 stand in the north row (R0, pins facing the spine) and tiles 8
to 15 in the south row (MX), tile k above tile k + 8. The SRAMs stand in a
row at y = 56.784 um, from x = 25.056 to 151.936 um (top-route-9).

Every signal pin lies on the die boundary. No pin is on the south edge.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - place (um)
   * - ``eq_*``
     - 131
     - west
     - M4
     - y = 73.644 to 100.812
   * - ``dm_*``
     - 100
     - east
     - M4
     - y = 58.188 to 87.180
   * - ``clk``, ``rst_n``
     - 2
     - north
     - M7
     - x = 325.968 and 327.248, over the channel between tiles 3 and 4
   * - ``axi_clk``, ``axi_rst_n``
     - 2
     - north
     - M7
     - x = 157.968 and 78.224
   * - other ``axi_*``
     - 98
     - north
     - M7
     - x = 78.480 to 577.040
   * - ``scan_en``, ``scan_in``
     - 17
     - north
     - M7
     - x = 74.512 to 247.440, ``scan_en`` at 239.632, ``scan_in[0]`` at
       165.200
   * - ``scan_out``
     - 16
     - north
     - M7
     - x = 52.496 to 648.336

The places are those of the routed top (DEF of top-route-9). The second
layout of release 1.5 keeps every one of them: its floorplan fixes each
signal pin at this place from a pin file of top-route-9's final DEF, and
its stitch moves no pin and ends each chain on the flop nearest its
``scan_out`` pin. Before release 1.5 the scan stitch placed ``scan_in[0]``
and the ``scan_out`` pins at the ends of their chains, and the pin placer
put the other pins within their stretch of edge, so they moved with the
die's height and the placement: against top-route-5 (157.680 um high) the
side pins and ``axi_clk`` moved.
The hand-off abstract is written from the same database. Side pins lie within
the stretch of their edge that faces the spine. M7 carries the north pins
because it is the only vertical layer free over the tiles, whose abstract
blocks M1 to M6.

The block routes signals on M2 to M7 and its power mesh covers the whole die
on M8 and M9, so the chip must treat the outline as blocked on M1 to M9. It
reaches the block at the signal pins on the boundary and at the M9 supply
pins. The SRAM of the kit has an abstract and no layout, so its four cells
are empty in the GDS of the block, and DRC and LVS of the chip see nothing
inside them.

Spare cells
-----------

The top of release 1.5 holds 512 spare cells for metal-only changes, in 32
groups of 16, about 1% of its own cells. Each group has two-input NAND,
NOR and XOR gates, AND-OR gates (AO21), an AO22 with its own inverter to
serve as a 2:1 mux (the kit has no mux cell), inverters, a buffer, two scan
flops and a tie-high and tie-low pair, in two abutting rows. Every gate
input is tied by the group's own tie cells (NOR and AO21 inputs high, the
rest low, where each leaks least), and gate outputs have no net. Instance
names begin with ``spare_``, and the groups are numbered from west to
east.

The spare flops are clocked by the nearest leaf of their domain's tree
(``axi_clk`` at the register file, ``core_clk`` elsewhere), with D tied low
and SE on ``scan_en``, and they sit on the scan chains like any other flop.
A change that uses one rewires its D and its QN only; its SI and QN stay on
the chain. The gates and tie cells carry dont_touch, the flops do not.

Groups stand at a 40 um pitch along the middle of the spine and closer over
the register file, the status counters, the unwrap and the output stage,
where functional changes are most likely. Those regions were taken from the
registers of each module in release 1.4's placement (10th to 90th
percentile); in release 1.5's placement the status counters' registers
moved west (x about 186 to 200 um), so the groups over the east end of that
region stand away from them. No group lies in a channel between tiles or
within an SRAM's halo. The tables below are written from the final DEF by
``flow/dingo_cpr_rev2/spare_table.py``.

.. generated by flow/dingo_cpr_rev2/spare_table.py from build/dingo_cpr_rev2/6_final.def

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - in a group
     - cells
   * - nand2
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 64
   * - nor2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 64
   * - xor2
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 32
   * - ao21
     - ``AO21x1_ASAP7_75t_L``
     - 2
     - 64
   * - mux
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 32
   * - muxinv
     - ``INVx1_ASAP7_75t_L``
     - 1
     - 32
   * - inv
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 64
   * - buf
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - 32
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 64
   * - tielo
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 32
   * - tiehi
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 32
   * - all
     -
     -
     - 512

.. list-table::
   :header-rows: 1

   * - group
     - cell mix
     - cells
     - x (um)
     - y (um)
     - clock
     - near
   * - spare_g00
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 19.386
     - 77.490
     - net clknet_leaf_90_clk
     - spine, by u_input_stage
   * - spare_g01
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 56.106
     - 77.490
     - net clknet_leaf_93_clk
     - spine, by u_freq_estimator
   * - spare_g02
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 92.826
     - 77.490
     - net clknet_leaf_40_clk
     - spine, by u_freq_estimator
   * - spare_g03
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 129.546
     - 77.490
     - net clknet_leaf_45_clk
     - spine, by u_freq_estimator
   * - spare_g04
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 166.968
     - 78.570
     - net clknet_leaf_7_axi_clk
     - u_reg_file
   * - spare_g05
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 166.968
     - 92.340
     - net clknet_leaf_8_axi_clk
     - u_reg_file
   * - spare_g06
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 175.392
     - 78.570
     - net clknet_leaf_6_axi_clk
     - u_reg_file
   * - spare_g07
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 175.446
     - 92.340
     - net clknet_leaf_11_axi_clk, net clknet_leaf_8_axi_clk
     - u_reg_file
   * - spare_g08
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 180.360
     - 72.900
     - net clknet_leaf_54_clk
     - u_reg_file
   * - spare_g09
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 194.022
     - 93.690
     - net clknet_leaf_58_clk, net clknet_leaf_60_clk
     - u_status_counters
   * - spare_g10
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 212.814
     - 93.690
     - net clknet_leaf_64_clk
     - u_status_counters
   * - spare_g11
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 222.696
     - 77.490
     - net clknet_leaf_71_clk
     - spine, by u_freq_estimator
   * - spare_g12
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 231.606
     - 93.690
     - net clknet_leaf_77_clk
     - u_status_counters
   * - spare_g13
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 250.290
     - 93.690
     - net clknet_leaf_127_clk, net clknet_leaf_128_clk
     - u_status_counters
   * - spare_g14
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 263.304
     - 77.490
     - net clknet_leaf_133_clk
     - spine, by u_freq_estimator
   * - spare_g15
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 269.136
     - 93.690
     - net clknet_leaf_146_clk
     - u_status_counters
   * - spare_g16
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 287.928
     - 93.690
     - net clknet_leaf_102_clk
     - u_status_counters
   * - spare_g17
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 303.912
     - 77.490
     - net clknet_leaf_106_clk
     - spine, by u_freq_estimator
   * - spare_g18
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 344.520
     - 77.490
     - net clknet_leaf_159_clk
     - spine
   * - spare_g19
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 385.128
     - 77.490
     - net clknet_leaf_162_clk
     - spine, by u_framing_line
   * - spare_g20
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 424.872
     - 77.490
     - net clknet_leaf_166_clk
     - spine, by u_framing_line
   * - spare_g21
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 449.820
     - 66.960
     - net clknet_leaf_174_clk
     - u_unwrap
   * - spare_g22
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 449.874
     - 79.110
     - net clknet_leaf_167_clk
     - u_unwrap
   * - spare_g23
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 460.890
     - 66.960
     - net clknet_leaf_174_clk, net clknet_leaf_176_clk
     - u_unwrap
   * - spare_g24
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 460.890
     - 79.110
     - net clknet_leaf_175_clk
     - u_unwrap
   * - spare_g25
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 466.344
     - 77.490
     - net clknet_leaf_176_clk
     - spine, by u_unwrap
   * - spare_g26
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 507.006
     - 77.490
     - net clknet_leaf_177_clk, net clknet_leaf_178_clk
     - spine, by u_phase_select
   * - spare_g27
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 547.614
     - 77.490
     - net clknet_leaf_179_clk
     - spine, by u_phase_select
   * - spare_g28
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 588.222
     - 77.490
     - net clknet_leaf_169_clk
     - spine, by u_phase_select
   * - spare_g29
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 628.830
     - 77.490
     - net clknet_leaf_170_clk
     - spine, by u_output_stage
   * - spare_g30
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 644.544
     - 62.100
     - net clknet_leaf_172_clk
     - u_output_stage
   * - spare_g31
     - 2 nand2, 2 nor2, xor2, 2 ao21, mux, muxinv, 2 inv, buf, 2 flop, tielo, tiehi
     - 16
     - 644.544
     - 69.390
     - net clknet_leaf_170_clk, net clknet_leaf_171_clk
     - u_output_stage
   * - 32 groups
     -
     - 512
     -
     -
     -
     -


A metal-only ECO on this top keeps ``base_layers`` in its ``[frozen]``
table and lists under ``except`` only the exact instances whose type or
place it changes, each with its reason. A blanket entry such as
``spare*`` fails the ``listed`` item on a correct metal-only ECO, which
changes no spare's type or place, and would let a wrong one through.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of the mesh, which run north to south over the whole die. A 3.6 um
``VDD`` and a 3.6 um ``VSS`` strap lie 1.6 um apart, and the pair repeats
every 10.8 um. Below them lie M8 straps 1.6 um wide, running east to west,
with a pair every 5.4 um over the tiles and every 10.8 um over the spine.
The mesh drops to the spine's M7, M6 and M5 straps and M1 and M2 rails, to
a grid of M7 and M8 over each tile that lands on the tile's M6 pins, and
through M5 straps to the SRAMs' M4 pins.

The static drop is limited to 3% per rail inside the block, from its supply
points to every cell. It is shared as 2.2% from the supply points to the
tiles' pins and 0.8% inside a tile, with 3 mW counted for each SRAM.

Sign-off feeds the mesh from the bump array named in the top's sign-off
configuration. It has 16 by 4 bumps at a 40 um pitch over the die, with
``VDD`` and ``VSS`` in a checkerboard, and each bump is a 16 um pad fed on
every M9 strap of its rail under the pad. At this strap pitch every pad
covers at least one strap of its rail. The drop below holds for that array
only, so the chip must land its bumps, or its own grid, on the M9 straps of
the block at least as densely.

.. list-table::
   :header-rows: 1

   * - part
     - limit
     - static drop
     - run
   * - inside a tile
     - 0.8%
     - 0.35% (2.46 mV on ``VSS``, 0.33% on ``VDD``)
     - make-signoff-4
   * - bumps to the tiles' pins
     - 2.2%
     - 1.64% (11.5 mV) on ``VDD``, 1.71% (12.0 mV) on ``VSS``
     - make-signoff-4
   * - power on the workload
     -
     - 11.88 mW for each tile, 247.9 mW for the block with its tiles
     - make-signoff-4

Power is taken at the typical corner on each level's workload run, with
the activity of a run without cell delays, so glitch power is left out. The
tile's run (``test=workload`` of its own bench) sends a word in every
cycle, 16-QAM bursts with their QPSK preambles, and each copy at the top
counts with it. The block's 247.9 mW includes the tiles' 190.0 mW and the
SRAMs. Release 1.2 read 12.11 and 249.8 mW. With the top's bench in place of the tile's own, release-1.0 read
10.65 mW a tile and 234.5 mW in all. The top's drop is that of the whole
sign-off run, fed at the bump array.

On the grid of release 1.1, with M8 every 10.8 um over the tiles and M9
straps 3.2 um wide, the drop was 2.12% on ``VDD`` and 2.17% on ``VSS``,
0.03% under the limit (make-signoff-2). About two thirds of it accrued
sideways on the mesh, between the worst tile centres and a bump some 30 um
to the east, and M8 is the only east-west layer of the mesh, so M8 over the
tiles now has twice as many straps. The spine keeps M8 every 10.8 um,
because at 5.4 um the grid generator lengthened 55 of the spine's M7 straps
into signal tracks. With the earlier mesh, 1.6 um M9 straps every 21.6 um
on which not every pad met a strap of its rail, the drop on ``VDD`` was
3.93% (top-signoff-1).

The drop in the chip's own grid and bumps is not part of the figures. The
worst drops of the two levels add up to 1.97% on ``VDD`` (1.64% and 0.33%)
and 2.06% on ``VSS`` (1.71% and 0.35%), so a chip that holds the whole path
from its supply to the cells to 3% may use 1.03% (7.2 mV) on ``VDD`` and
0.94% (6.6 mV) on ``VSS`` up to the M9 straps (make-signoff-4).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
     - reaches
   * - ``core_clk``
     - ``clk``
     - 888.889 ps (1.125 GHz)
     - 10 ns
     - every register but the register file, every tile, the SRAMs
   * - ``axi_clk``
     - ``axi_clk``
     - 1777.778 ps (562.5 MHz)
     - 10 ns
     - the register file

Both clocks must come from one source, with every rising edge of ``axi_clk``
at a rising edge of ``clk``. Paths between them are timed as synchronous,
with no exception, and the constraints take the two pins to rise together
with a 50% duty cycle. Any offset between the two pins that the chip adds
comes off the slack of the paths between the register file and the core.

The figures of this section and of Port budgets are those of release 1.5's
top, the second layout of rev2-3, as make-signoff-6 built it and as run
rev2-clocks rebuilt and measured it, unless another run is named. Timed on
the sign-off extraction at the fast corner, hold from the register file
into the core has +2.8 ps of slack (+2.9 ps by the sign-off command) and
hold from the core into the register file +34.3 ps, on top of the 8 ps
hold uncertainty; setup at the
slow corner has +172.9 and +223.8 ps (``make LEVEL=dingo_cpr_rev2
clock-pairs``). A ``clk`` that reaches the block later than ``axi_clk``
takes its lag from the first hold margin, and an earlier one from the
second, so ``clk`` may lag ``axi_clk`` by at most 2.8 ps and lead it by at
most 34.3 ps. The least hold path from the register file into the core
runs from ``u_reg_file.preamble_word[71]`` to
``u_parameter_latch.burst_pattern[71]``. A ``clk`` that lags by 5 ps fails
it, and a ``PREAMBLE`` write at the AXI edge that latches a burst's
parameters could then latch a pattern that was never written.

Inside the block the ``axi_clk`` tree is delayed at its root by a chain of
``BUFx2`` cells, added until the ``axi_clk`` registers, on the early
arrivals of the fast corner, launch at least the hold margin (5.5 ps)
later than the core registers that they feed, where hold is tightest. The
chain has 11 buffers, which bring the ``axi_clk`` registers a mean 6.1 ps
after those core registers at the fast corner, and 27.8 ps after the core
registers that exchange data with them on the late arrivals of the slow
corner, where setup has room (after the tree). The chip should therefore
deliver the two pins balanced to each other.

The clock uncertainty is 27 ps for setup and 8 ps for hold, with 5% derates
on cells and nets at every corner.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, ``clk`` to the registers
     - insertion delay, ``axi_clk`` to the registers
     - run
   * - slow (SS, 0.63 V, 100 C)
     - 345.6 ps
     - 371.6 ps
     - rev2-clocks
   * - typical
     - 255.5 ps
     - 269.9 ps
     - rev2-clocks
   * - fast
     - 204.9 ps
     - 210.4 ps
     - rev2-clocks

The insertion delay is the mean arrival at the registers of the block,
midway between early and late. The port budgets below count from that
arrival, so the chip must reach ``clk`` and ``axi_clk`` earlier than its own
registers that exchange data with the block, by that insertion delay, in the
way the top reaches its tiles' clock pins. The delay is long for a block of
this size because the tiles' registers set it. Their clock pins lie up to
300 um from the root, and inside each tile the clock takes another 151.8 ps
at the slow corner (make-signoff-4, the same tile), so the tree holds the
top's registers back to meet them. The ``clk`` tree has 968 buffers in 12
levels and the ``axi_clk`` tree 37 buffers in 6 levels besides its delay
chain, and the largest clock slew at a register is 39.5 ps over the three
corners by the flow's report.

The clock pins are ``clk`` at x = 325.968 um and ``axi_clk`` at x = 157.968
um, both on the north edge on M7, where release 1.3 placed them.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the register file. Both are
asynchronous and active low, and each passes a two-flop synchronizer in its
own clock domain. Every register then resets synchronously, because no ASAP7
scan flop has an asynchronous reset. The clocks must therefore run while a
reset is held, and a reset takes effect two edges after it is sampled.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` alone
     - 4 core cycles
     - the bursts in flight, the estimator, the counters and the estimate
       registers, and the tiles and the selection through ``bc_flush``
     - the register file's contents, and the AXI port, which answers with
       counters at 0
   * - ``axi_rst_n`` alone
     - 4 AXI cycles
     - the register file and the AXI handshakes
     - the core, which runs on the parameters latched at the last burst
       start
   * - both
     - 4 AXI cycles
     - all of the above
     -

The resets can be released in either order or together. After ``rst_n`` is
sampled high at edge r1, ``eq_start`` is taken from edge r1 + 1, and an
``eq_start`` sampled earlier is lost without a count. After ``axi_rst_n`` is
sampled high at AXI edge a1, transfers are accepted from AXI edge a1 + 2.
The register-file reset clears ``CTRL.ENABLE``, so no burst is taken until
software writes it. At power-up both resets must be applied, each for at
least its minimum length, and the preamble pattern and ``CTRL`` written
before the first burst.

Inside the block each reset reaches its first synchronizer stage within one
core period (888.889 ps) and has no hold requirement, so the chip may drive
it from any clock or none. While the core is in reset ``dm_*`` is 0 and
``eq_*`` is not read, and while the register file is in reset the AXI ready
outputs are low.

Port budgets
------------

The constraints and the sign-off limits hold the block to the budgets below.
External delays count from the mean clock arrival at the registers of the
block, and the block has the rest of the period. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loads 10 fF. The minimum external
delay is 0 on every port, so the chip must not change an input before the
clock edge reaches the registers of the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode, external delay
     - shift mode, external delay
   * - ``eq_*``
     - ``core_clk``
     - 400 ps in (45%)
     - 4 ns in (40%)
   * - ``dm_*``
     - ``core_clk``
     - 578 ps out (65%)
     - 4 ns out
   * - ``axi_*`` inputs and outputs
     - ``axi_clk``
     - 889 ps (half the AXI period) in and out
     - 4 ns in and out
   * - ``scan_en``
     - ``core_clk``
     - held at 0
     - 4 ns in
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``axi_clk``
     - 800 ps in, 1155.6 ps out
     - 4 ns in and out
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - ``core_clk``
     - 400 ps in, 577.8 ps out
     - 4 ns in and out
   * - ``rst_n``, ``axi_rst_n``
     - none
     - at most 888.889 ps to the first synchronizer stage
     - not used

The AXI ready outputs depend on registers alone, since these budgets leave
no time for a path from a valid to a ready. The routed top meets the budgets
with +5.1 ps of setup at the slow corner and +6.9 ps of hold at the fast
corner, from the flow's own extraction. Sign-off times the same layout by
the tile's timing views at +10.0 ps of setup at the slow corner and
+2.9 ps of hold at the fast corner, the latter on the path from the
register file into the core named under Clocks, and flat timing of both
levels, with every tile's parasitics read by path, at +5.1 ps and +4.4 ps
(make-signoff-6, and the same in rev2-clocks). The worst flat hold paths
lie inside the tiles.

The tiles' broadcast inputs carry a hold budget besides the setup split
above: every ``bc_*`` and ``tile_index`` bit must reach the tile's pin at
least 25 ps after the clock reaches the tile's reference register. Flat
timing reports that delivery at every tile input and fails below it; the
least is 38.2 ps at the fast corner and 66.1 ps at the slow one, both at
``g_tile[9].u_tile/bc_q[40]``. A level that replaces the top must deliver
the same.

The top's hold repair times paths without the crosstalk terms, which
sign-off does not count. It aims at 5.5 ps of hold after the clock tree and
7 ps at global routing and pads no endpoint that already meets its margin,
and an ECO stage on the routed layout mends what falls below 7 ps on the
flow's own extraction. The margins cover the most optimistic 1% of the
estimates against the sign-off extraction, measured on rev2-2
(runs/rev2-2.rst). The top has 562 hold buffers and each tile 14, against
480 in release 1.3's and 1.4's top and 702 in release 1.2's tile
(tile-route-5 for the tile).

Scan
----

Scan is full, with every flop an ``SDFHx1``, whose only output is QN. A
chain therefore inverts at every stage, and a chain of odd length inverts
from ``scan_in`` to ``scan_out``. The block has sixteen chains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - content
     - top registers
     - flops
   * - 0
     - ``axi_clk``
     - the register file, with the ``axi_rst_n`` synchronizer
     - 364
     - 364
   * - 1 to 4
     - ``clk``
     - five tile chains each, then core registers
     - 535
     - 2,459, 2,459, 2,459, 2,458
   * - 5 to 15
     - ``clk``
     - four tile chains each, then core registers
     - 535, with 536 on chain 10 and 527 on chain 15
     - 2,074, with 2,075 on chain 10 and 2,066 on chain 15

The 64 tile chains (four a tile) are threaded in order of tile index, tile
chain c of tile t on top chain 1 + ((4t + c) mod 15), and come first on
their top chain, as the RTL threads them. The top's own registers follow
them. These are stitched by clock gate: the flops behind each gate, and the
ungated flops of a clock as one more group, are walked in bands by place,
the groups are taken in order of mean x, and the list is cut into the
chains. After the clock tree each chain is reordered so that neighbouring
registers share a leaf of the tree, with its members, its first and last
units and the synchronizer pairs kept. A synchronizer is stitched from its
first stage into its second. Of the 8,382 scan links into the top's
registers, 7,533 stay within one leaf, 479 cross leaves behind one gate,
369 cross gates, none crosses between the clocks, and one comes from
``scan_in[0]`` (top-route-9). The tile's four chains are stitched and
reordered the same way: of its 1,539 links, 1,415 stay within one leaf, 75
cross leaves of one branch, 45 cross branches and 4 come from the scan
inputs (tile-route-5).

The lengths are those of the stitch of top-route-9 with the tile chains of
tile-route-5 (385, 385, 385 and 384 flops), 33,006 flops in all. The scan
shift check shifts through every chain of the routed netlist and passes,
with all 33,006 flops on working chains (make-signoff-4). Chains 1, 2, 3
and 10 have odd lengths and invert, as the check expects.

In shift mode ``scan_en`` is 1 and both ``clk`` and ``axi_clk`` carry the
100 MHz tester clock. The resets are not used in shift mode, since the first
synchronizer stages are on the chains. Clock gates take ``scan_en`` on their
test input and are open while it is high. In functional mode ``scan_en``
must be held at 0, because it is not timed at speed (the layout gave its
paths 6 ns). Only these two modes are constrained.

SRAM timing
-----------

The ``fakeram_256x64`` of the kit has a typical timing view alone. At the
slow and fast corners its arcs are the typical ones with a derate of 10%
early and late, twice the 5% of the cells. Every slack at the slow or fast
corner of a path that starts or ends at an SRAM pin is therefore an
estimate, and so is the power of the SRAMs, counted at 3 mW each. A memory
that replaces it needs views at every corner. It must keep the pins, the
one-cycle read and the behaviour of the project's SRAM model, in which a
write replaces the word and the output holds while the macro is disabled,
and the block must be timed again with it.

Hand-off views
--------------

``make LEVEL=dingo_cpr handoff`` collects the views for integration from the
final database into build/dingo_cpr/handoff, and ``LEVEL=phase_tile`` does
the same for the tile in build/phase_tile/handoff. The whole sign-off
(``make signoff``) builds them as its last step, and make-signoff-4 wrote
those of top-route-9 and of the tile. The views are built products and are
not kept in the repository. The block's GDS is 149 MB.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dingo_cpr.gds``
     - the layout, with the tile's layout merged in and the four SRAM cells
       empty
   * - ``dingo_cpr.lef``
     - the abstract, with the signal pins above and supply ports on the M9
       straps and on the mesh's M7 and M8 straps where they reach the die
       edge
   * - ``dingo_cpr_slow.lib``, ``dingo_cpr_typical.lib``,
       ``dingo_cpr_fast.lib``
     - timing models at the three corners
   * - ``dingo_cpr.v``
     - the final netlist without the physical cells (taps and fill)
   * - ``dingo_cpr.physical.v``
     - the final netlist with the physical cells and the supply connections
   * - ``dingo_cpr_slow.spef``, ``dingo_cpr_typical.spef``,
       ``dingo_cpr_fast.spef``
     - parasitics, one extraction copied for each corner, since the kit has
       one set of extraction rules
   * - ``dingo_cpr.func.sdc``, ``dingo_cpr.shift.sdc``
     - the constraints of each mode as the timer reads them, with the clock
       tree built

The abstract is checked against the routed DEF when it is written. The
timing models are made with the functional constraints and ``scan_en`` left
free, so that they keep the scan arcs.

Sign-off state
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
     - state
   * - RTL testbench, twelve cases
     - all pass, 8.0 symbols per cycle
     - bench at b5927e9
     - met
   * - latency from a tile's output register to ``dm_*``
     - 6 cycles, limit 8
     - ``make latency`` at b5927e9
     - met
   * - tile sign-off
     - SIGNOFF PASS, setup +47.6 ps at SS, hold +4.5 ps at FF (+3.6 ps at
       SS); SIGNOFF PASS at the release bars on the tile's own bench
     - make-signoff-5 (make-signoff-1 to make-signoff-4 before it)
     - signed off
   * - top setup at SS and hold at FF, flow's own extraction, on the tables
     - +39.7 ps and +5.2 ps, 0 router violations; +1.7 ps of setup under
       the layout tool's aim, which repairs go by (runs/setup-correlation.rst)
     - make-signoff-5's layout, rebuilt by make
     - met
   * - top setup at SS and hold at FF, sign-off by the tile's views
     - +67.8 ps and +4.4 ps in ``func``, +728.5 ps and +4.4 ps in ``shift``
     - make-signoff-5
     - met
   * - flat timing of the top with the tiles, SS and FF, both modes
     - +39.6 ps of setup at SS, +4.4 ps of hold at FF; broadcast delivered
       at least 46.4 ps after the tiles' reference clock (budget 25 ps)
     - make-signoff-5
     - met
   * - clock skew across the tile boundary (target 40 ps, limit 100 ps)
     - 24.1, 22.0 and 20.4 ps at SS, TT and FF, and 28.1, 23.8 and
       22.2 ps over every ``core_clk`` sink of both levels
     - make-signoff-5
     - met
   * - static IR drop of the top with the bump array (limit 2.2%)
     - 1.64% (11.5 mV) on ``VDD``, 1.71% (12.0 mV) on ``VSS``
     - make-signoff-5
     - met
   * - DRC and LVS of the top
     - 0 DRC violations on 212 of 1,056 windows, no short, no open net
     - make-signoff-5
     - met
   * - gate-level runs and crossings of the top
     - 24 of 24 gate-level items, crossings 3 of 3 items
     - make-signoff-5
     - met
   * - scan shift through every chain
     - 16 chains, 33,048 of 33,048 flops
     - make-signoff-5
     - met
   * - four-state run through reset and one burst
     - 24 burst words of 24 on ``dm_*`` without X or Z
     - make-signoff-5
     - met
   * - mutants caught by the top's testbench
     - 25 of 30, 26 needed (85% at a release); the five survivors are
       proved equivalent by the own checks ``survivor-proof`` and
       ``survivor-proofs``, 25 of 25 with them set aside
     - make-signoff-5, survivor-proofs
     - open, on the pending list

The whole sign-off of make-signoff-5 gives release 1.4's top SIGNOFF OPEN:
29 checks pass, and the only open one is the mutant score of the top's
testbench, 25 of 30, with the same five survivors (numbered one higher in
the ECO's draw), as make-signoff-1 to make-signoff-4 gave release 1.3's
top with 28 checks. The sign-off command's own proof of each survivor
stops undecided at its CPU limit. The project's own checks prove all five
equivalent to the design from an all-zero start (survivor 21 for all 256
values of the saturation stage, survivors 15, 16, 17 and 24 by unbounded
proofs of the blocks that hold them, under the specification's rules for
``scan_en``, the core reset's length and the buffer's word counter), so no
input that the specification allows tells them from the design (run
survivor-proofs, and again in make-signoff-3 and make-signoff-4). The command counts them as
survivors all the same, and its release run of the top failed on the
mutation bar in make-signoff-2. The block is therefore not signed off. The checks
``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` had nothing
to judge, the antenna check because the kit has no antenna rules.

The gate-level runs take every bench case on the synthesized and final
netlists from three random starts and from all ones. In the top's runs the
tiles are simulated from their RTL. The tile's final netlist passes the same
runs in its own sign-off, and the four-state check takes both final
netlists together. The crossings check searches ``func`` alone, because
``shift`` only shifts the chains.

ASAP7 has no LVS deck, so sign-off traces the metal and vias to the cells'
pins and extracts no device, and it traces the tile to its pins without
checking inside it. The design rule deck ran 258 rules on a sample of 212 of
the die's 1,056 windows. Its 120,777 markers all fall in 15 rules that the
kit's stock blocks break too, which sign-off does not judge
(make-signoff-4). The first sign-off run, top-signoff-1 on the first layout
of top-route-1, passed the gate-level runs and had five failures, whose
causes were fixed before top-route-2. It was stopped in the design rule
check and recorded nothing.

phase_tile
----------

``phase_tile`` is hardened once and placed sixteen times. Each copy tries
one test phase on all eight symbols of every word.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - run
   * - die
     - 74.412 by 48.600 um (3,616.4 um2)
     - tile-route-4
   * - core
     - 72.252 by 46.440 um, 1,338 sites by 172 rows, 1.08 um margin
     - tile-route-5
   * - cells, area, utilization
     - 14,318 cells, 1,931.3 um2, 57.6% of the core (58.0% with taps)
     - make-signoff-4
   * - hold buffers
     - 14 (8 on ``scan_in``, 6 on scan links)
     - tile-route-5
   * - setup at SS, hold at FF
     - +47.6 ps, +4.5 ps (+3.6 ps of hold at SS)
     - make-signoff-5
   * - insertion delay, mean at the registers
     - 151.8 ps slow, 110.9 ps typical, 87.7 ps fast
     - make-signoff-4
   * - clock skew, skew at the port registers
     - 8.2 ps, 4.8 ps
     - make-signoff-4
   * - static IR drop, power on the workload
     - 0.35%, 11.88 mW
     - make-signoff-4
   * - sign-off
     - SIGNOFF PASS
     - make-signoff-4

All 410 signal pins lie on the bottom edge on M5, from x = 0.780 to 73.164
um in the frame of the tile, with ``clk`` at x = 37.212 um, the middle of
the edge. The tile keeps release 1.2's pin edge pin for pin; only its scan
ports moved, to the ends of their chains (``scan_in[0:3]`` at x = 16.716,
30.828, 35.484 and 9.468 um, ``scan_out[0:3]`` at 27.804, 35.004, 9.564 and
21.996 um, abstract of tile-route-5). The supply pins are M6 straps that
run east to west across the tile every 5.4 um. The abstract blocks M1 to M6
over the whole tile, so a level above may route over it only on M7 and
higher.

Every port of the tile is registered on both sides. A path across the tile
boundary gets 55% of the period outside the tile (the broadcast wire, or the
level-1 compare), 35% inside, and 10% (89 ps) for skew and OCV between the
levels. The tile's constraints therefore give the ``bc_*`` and
``tile_index`` inputs and the ``tr_*`` outputs an external delay of 65% of
the period. For hold, the level above must deliver every ``bc_*`` and
``tile_index`` bit at least 25 ps after the clock reaches the tile's
reference register (the one nearest its mean arrival), at every corner and
in both modes, and the tile's constraints take that as the minimum input
delay, so the tile does not pad these inputs. The scan inputs keep a
minimum of 0. The timing views at each corner carry the tile's insertion
delay, and the level above must reach the tile's ``clk`` pin earlier by that
delay.
