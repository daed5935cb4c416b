rev2-clocks: clock pairs, tree and budgets of release 1.5's top
================================================================

Release 1.5's top is the second layout (``dingo_cpr_rev2``, rev2-3), which
builds its clock tree and repairs again. The integration notes still gave
release 1.3's clock figures (top-route-9 and make-signoff-4), among them
the offset that the chip may add between ``clk`` and ``axi_clk``. This run
measures the second layout's.

The layout was rebuilt from an empty build folder at e70dea0 (``make
LEVEL=phase_tile gds views-final``, then ``make LEVEL=dingo_cpr_rev2 gds
image-final``, 8 threads). It is make-signoff-6's layout: the sign-off
command's slacks below equal the figures that make-signoff-6 recorded in
runs/signoff.csv to the last digit (``setup_slack_ns`` 0.009969,
``hold_slack_ns`` 0.002919, 41,536 timed endpoints), the flat skew figures
equal make-signoff-6's, and the final report counts 52,800 cells besides
the macros, as make-signoff-6 did.

.. image:: rev2-clocks.png
   :width: 640

``make LEVEL=dingo_cpr_rev2 clock-zoom`` at a8d6342: x = 135 to 205 um
across the spine, the west SRAM on the left. The eleven buffers of the
``axi_clk`` delay chain are lit at the north edge of the spine near
x = 149 um, under the ``axi_clk`` pin, and the least hold path from
``u_reg_file.preamble_word[71]`` to ``u_parameter_latch.burst_pattern[71]``
near x = 181, y = 78 um.

Runs
----

``signoff run signoff/dingo_cpr_rev2.toml --only timing -j 8 --out
build/signoff/dingo_cpr_rev2``::

   PASS  parasitics   3 of 3 items passed, 292 s
   PASS  slack        36 of 36 items passed, 293 s
   PASS  clocks       16 of 16 items passed, 519 s
   PASS  sdc          21 of 21 items passed, 520 s
   figures: period_ns=0.88889 setup_slack_ns=0.009969 hold_slack_ns=0.002919 timed_endpoints=41536 ...
   SIGNOFF PARTIAL dingo_cpr_rev2 (not signed off): 8 passed; not run: lock, design, ...

   hold/func/FF  0.002919 ns (at least 0), u_reg_file.preamble_word[71]$_DFFE_PP_/QN
                 to u_parameter_latch.burst_pattern[71]$_DFF_P_/D

``make LEVEL=dingo_cpr_rev2 clock-pairs`` at a8d6342, on that run's
sign-off extraction and the tile's views::

   from -> to              setup SS   missed   hold FF   missed   worst setup path
   axi_clk -> core_clk        172.9        0       2.8        0   u_reg_file.ctrl_word[0]$_DFFE_PP_/QN -> u_freq_estimator.u_capture.g_word[0].u_gate.u_icg/ENA
   core_clk -> axi_clk        223.8        0      34.3        0   u_reset_control.u_core_sync.stage2$_DFF_P_/QN -> u_reg_file.axi_rdata[1]$_DFFE_PP_/D
   axi_clk -> axi_clk         263.4        0       8.2        0   axi_araddr[2] -> u_reg_file.axi_rdata[15]$_DFFE_PP_/D

The target's timer reads the least hold from the register file into the
core 0.1 ps below the command's (2.8 against 2.9 ps). ``make
LEVEL=dingo_cpr_rev2 hierarchy-skew`` and ``flat-timing`` on the flow's
extraction of both levels gave the same figures as make-signoff-6 (skew
over every ``core_clk`` sink 21.8, 20.0 and 21.0 ps at SS, TT and FF;
setup +5.1 ps, hold +4.4 ps, broadcast delivery 38.2 and 66.1 ps at
``g_tile[9].u_tile/bc_q[40]``), and besides them 14.2, 14.1 and 16.1 ps
across a tile boundary and 2.9 to 3.0 ps over the 373 ``axi_clk``
registers. The tree figures are the tree builder's (4_1_cts log) and the
flow's clock report on the final layout (6_final.clock.rpt).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3's top (top-route-9, make-signoff-4)
     - release 1.5's top (rev2-clocks)
   * - hold FF, register file into the core / core into the register file
     - +15.2 / +22.0 ps
     - +2.8 / +34.3 ps
   * - setup SS, register file into the core / core into the register file
     - +176.9 / +274.0 ps
     - +172.9 / +223.8 ps
   * - ``clk`` may lag / lead ``axi_clk`` by
     - 15.2 / 22.0 ps
     - 2.8 / 34.3 ps
   * - ``axi_clk`` delay chain, early gap at FF / late gap at SS
     - 13 buffers, 11.6 / 39.6 ps
     - 11 buffers, 6.1 / 27.8 ps
   * - ``clk`` tree, buffers, levels, sinks
     - 1,026, 13, 8,038
     - 968, 12, 8,135
   * - ``axi_clk`` tree, buffers, levels, sinks
     - 44, 6, 364
     - 37, 6, 373
   * - mean insertion delay, ``clk``, SS / TT / FF
     - 371.2 / 273.5 / 218.3 ps
     - 345.6 / 255.5 / 204.9 ps
   * - mean insertion delay, ``axi_clk``, SS / TT / FF
     - 412.5 / 299.5 / 233.3 ps
     - 371.6 / 269.9 / 210.4 ps
   * - largest clock slew at a register
     - 37.8 ps
     - 39.5 ps
   * - setup SS / hold FF, flow's extraction
     - +11.9 / +5.1 ps
     - +5.1 / +6.9 ps
   * - setup SS / hold FF, sign-off
     - +67.7 / +4.7 ps
     - +10.0 / +2.9 ps
   * - hold buffers, top
     - 480
     - 562

Cause
-----

The chain adds buffers until the mean early arrival of the ``axi_clk``
registers at FF lies the hold margin (5.5 ps) after that of the core
registers that they feed. That is a mean over the 373 registers, and the
eleventh buffer left 6.1 ps, where release 1.3's thirteenth left 11.6 ps.
The least path is one pair whose own clock arrivals lie closer. The hold
repair judges it on the flow's extraction, which reads more load than the
sign-off's and so more hold slack: the flow's final report does not list
the path among its 20 least ``core_clk`` hold endpoints (the last at
+7.9 ps), and sign-off reads +2.9 ps. No margin in the flow is set
against an offset between the two clock pins, so the allowance for a
lagging ``clk`` is whatever the tightest pair keeps. The integration notes
now give the measured allowance. No layout was changed.

Not done: the second layout was not given a larger allowance (a longer
chain, or a hold margin on the paths between the two clocks), which would
change the layout; release 1.4's top (the ECO of release 1.3's) was not
measured again.
