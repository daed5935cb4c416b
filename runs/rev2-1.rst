rev2-1: the second layout's first routed top
============================================

``dingo_cpr_rev2`` at commit 8f2ced1: release 1.4's function synthesized
whole from the ECO's patched copy with the same script (the netlist equals
the ECO's, ``cmp``), laid out on release 1.3's floorplan, grid and clock
scripts with every signal pin fixed at release 1.3's place, 512 spare cells
in 32 groups, and every repair timed on the Liberty tables (the layout
tool's fitted and crosstalk terms off). Setup was repaired to 25 ps after
the tree and at global routing, and the routed threshold recovery took
cells off SLVT down to a worst setup of 0 on the flow's extraction. It was
judged by ``signoff run --only slack,electrical`` and the flat timing of
both levels, not by a whole run. The picture is rev2-1.png, drawn from its
final DEF by ``make image-final`` at 0.7 um a pixel, from a rebuild of the
same settings in a build folder of its own (same final summary).

.. image:: rev2-1.png
   :width: 640

Before the spares went in, the same flow without the spare-cell stage was
routed once as a trial (+33.1 ps at global routing and +39.9 ps routed on
the flow's extraction, 7,374.8 um2). It served the first setup
correlation, and its figures are in rev2-correlation.

Spares
------

The command's ``structure``, ``equiv`` and ``rtl`` passed on the first
placed netlist with the spares in (``-D stage=3_3_repair``), with no new
``[[allow]]`` or ``[[inserted]]`` entry::

   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  rtl          6 of 6 items passed, 80 s

The stitch put the 64 spare flops on the chains (8 of them on chain 0,
``axi_clk``), the repair's constraint check passed, and ``check-floorplan``
passed with 8,488 scan flops and none left out.

Cause and fix
-------------

The threshold recovery swapped 10,400 cells and left the top alone at the
margin::

   threshold recovery: 10400 cells from SLVT to LVT, SLVT 16.0% to 0.3% of the cell area
   threshold recovery: worst setup 52.9 to 0.1 ps (margin 0 ps), worst hold 5.6 to 5.6 ps, slew and capacitance misses 0 to 0

The command read +5.0 ps at SS on the same layout, but flat timing of both
levels failed::

   setup        -3.3         -4.4
   FAIL  setup slack -3.3 ps

on ``u_freq_estimator.u_first.u_lag.ai_bi[23]`` to ``product_i[19]``, a
path inside the top. Flat timing loads the tiles' clock networks in full
where the top alone sees the tile's clock pin, and the arrivals of the
shared tree move by a few ps. The next layout keeps 5 ps of setup on the
flow's extraction in the recovery and in the routed hold repair.

Global routing left the worst setup at +53.5 ps for a margin of 25, and
its optimistic tail under 100 ps was +2.0 ps (rev2-correlation), so the
margin at global routing came down to 10 ps for rev2-2.

Before and after
----------------

Against release 1.4's top (make-signoff-5). Setup buffers are the repair's
buffers after the tree, hold buffers every hold buffer; both are counted by
the stage whose DEF first holds them (``flow/checks/repair_cells.py``).
Placement buffers, inserted by the timing-driven global placement, are
counted apart.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-5
     - rev2-1
   * - setup, command, SS / TT / FF
     - +67.8 / +172.6 / +195.7 ps
     - +5.0 / +170.1 / +198.4 ps
   * - hold, command, FF / TT / SS
     - +4.4 / +12.2 / +19.4 ps
     - +4.1 / +13.9 / +20.1 ps
   * - flat timing, setup SS / hold FF
     - +39.6 / +4.4 ps
     - -3.3 / +4.4 ps
   * - power, workload at TT
     - 248.0 mW
     - not measured
   * - SLVT share of the cell area
     - 14.3%
     - 0.3%
   * - setup buffers, hold buffers
     - 1,044, 480
     - 742, 551
   * - placement buffers
     - 14,646
     - 16,885
   * - cell area
     - 7,564.5 um2
     - 7,643.9 um2
   * - skew, IR drop
     - 22.8 ps, 1.64% / 1.71%
     - not measured

Not checked
-----------

Power, IR drop, skew, DRC and LVS were not run on this layout, and only
slack and electrical of the command's checks were.
