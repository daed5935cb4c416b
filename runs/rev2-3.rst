rev2-3: the top of release 1.5
==============================

``dingo_cpr_rev2`` at commit 2cf850e: rev2-2's settings, with the hold
margins at global routing and on the routed layout raised from 5.5 and 5 ps
to 7 ps, over the 1% most optimistic endpoints of rev2-2's hold
correlation. This is the layout that make-signoff-6 built from a clean
checkout and signed off; its final DEF, netlist and SPEF equal the working
tree's (``cmp``). The picture is make-signoff-6.png, drawn from the final
DEF by ``make image-final`` at 0.7 um a pixel.

.. image:: make-signoff-6.png
   :width: 640

Results
-------

::

   threshold recovery: 8266 cells from SLVT to LVT, SLVT 13.5% to 0.8% of the cell area
   threshold recovery: worst setup 5.5 to 5.1 ps (margin 5 ps), worst hold 7.1 to 6.9 ps, slew and capacitance misses 0 to 0

The routed hold repair inserted 6 buffers and stopped at +5.5 ps of setup.
Global routing left +27.4 ps of setup on the tables and the routed layout
+32.0 ps, with 15 gcell edges over their adjusted capacity and free tracks
on all of them, and detailed routing left no violation. The command's whole
run in make-signoff-6 is SIGNOFF OPEN with 28 checks passed, the mutation
score alone open, and the power goal met (246.71 mW, at most 247.5 mW).

The raised hold margins did not move the command's least hold at FF, which
fell from +3.3 to +2.9 ps on the same path
(``u_reg_file.preamble_word[71]`` to ``u_parameter_latch.burst_pattern[71]``,
``axi_clk`` into ``core_clk``). On rev2-2 that endpoint read +8.6, +10.0
and +9.3 ps in the placement, global-routing and routed estimates against
+3.3 ps on the sign-off extraction, above every margin, so no repair padded
it; it is among the most optimistic endpoints of the hold correlation. Its
cause was not studied further.

Before and after
----------------

Counted as in rev2-1; every figure is make-signoff-6's.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-5 (release 1.4)
     - make-signoff-6 (rev2-3, release 1.5)
   * - setup, command, SS / TT / FF
     - +67.8 / +172.6 / +195.7 ps
     - +10.0 / +169.8 / +196.7 ps
   * - hold, command, FF / TT / SS
     - +4.4 / +12.2 / +19.4 ps
     - +2.9 / +13.5 / +27.3 ps
   * - flat timing, setup SS / hold FF
     - +39.6 / +4.4 ps
     - +5.1 / +4.4 ps
   * - power, workload at TT
     - 248.0 mW (own cells 33.1, leakage 0.64)
     - 246.7 mW (own cells 31.9, leakage 0.55)
   * - SLVT share of the cell area
     - 14.3%
     - 0.8%
   * - setup buffers, hold buffers
     - 1,044, 480
     - 1,113, 562
   * - placement buffers
     - 14,646
     - 16,308
   * - cell area, placed cells
     - 7,564.5 um2, 52,451
     - 7,563.7 um2, 52,800 (512 spare cells)
   * - skew, command; across the hierarchy SS / TT / FF
     - 22.8 ps; 28.1 / 23.8 / 22.2 ps
     - 23.5 ps; 21.8 / 20.0 / 21.0 ps
   * - IR drop, VDD / VSS
     - 1.64% / 1.71%
     - 1.65% / 1.71%

Power fell by 1.29 mW, all of it in the top's own cells (clock 4.95 to
4.76 mW, sequential 10.84 to 10.70, combinational 17.32 to 16.39). The
breakdown of release 1.4 had put the saving of every SLVT cell on LVT at
0.79 mW; the rest comes from the repairs on the tables and the layout's
own variation, which were not split.
