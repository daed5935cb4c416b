hold-buffers: the top's hold buffers by stage, path and cause
=============================================================

``dingo_cpr`` as built by make-signoff-2, a clean build of commit d7be37b
whose layout equals make-signoff-1's (the top's layout is top-route-2),
timed on the parasitics that the sign-off command extracted in that run.
The same target on make-signoff-1's build gave the same figures but the
top's total power. The 10,853 hold buffers of the top are counted by the
stage that added them and by the path they pad, and each path's hold check
at the fast corner is split into its terms with and without the buffers.
The layout was not changed.

Method
------

The figures come from ``make LEVEL=dingo_cpr hold-causes HOLD_SOURCE=DIR``,
where DIR holds the clean build's ``dingo_cpr``, ``phase_tile`` and
``signoff/dingo_cpr``. A hold buffer is an instance named ``hold<n>`` with a
``BUF`` master. The stage that added it is the first of ``4_1_cts``,
``4_2_cts_repair`` and ``5_1_grt`` whose database holds it. No later stage
removed one, and 904 of those added after the tree were given another size
at global routing. Of the 6,108 added after the tree, 84 come from the
setup repair and 6,024 from the hold repair.

Each buffer is put on the worst hold path through it at the fast corner.
The layout is read from its DEF with the sign-off extraction of the fast
corner, on plain tables, as the sign-off command times it (worst hold
+7.5 ps, as in make-signoff-1), under the flow's constraints, which leave
the scan enable free so that shift paths are timed beside the functional
ones. A path's slack without its buffers is its slack less the buffers' own
stages, each buffer's delay with the wire into it. On the typical scan path
below, removing its buffer in a session of its own and timing the path
again gave +3.8 ps, against +2.6 ps by subtraction. The path is timed once
more with the derates unset, which gives the insertion delays and data
delay without derates; the derates are the differences. At a tile output
the tile's own tree (its mean arrival at the fast corner, 94.7 ps) is moved
from the data path to the launch clock, because the tile's timing view
starts the path at its clock pin. Power is the sign-off command's power of
each instance on the workload (typical corner, its own activity file),
against the top's 257.8 mW in make-signoff-2 (each tile at 12.11 mW) and
against the 39.19 mW of the top's own cells, tiles and SRAMs aside.
make-signoff-1's run counted each tile at 10.65 mW (234.5 mW), which makes
the buffers' share 1.15% in place of 1.05%.

Each repair stage was then run again from its input database with its own
commands up to its hold repair, and the endpoints that its buffers feed
were timed there, on the stage's estimated wires at the slow and fast
corners. The repairs then added 84 + 6,024 and 4,746 buffers, against
84 + 6,024 and 4,745 in the build, and left the same worst hold.

Groups
------

A path goes to the first group whose rule it meets.

.. list-table::
   :header-rows: 1

   * - group
     - start and end
     - buffers
     - paths
     - after the tree / at global routing
     - area (um2)
     - power (uW)
     - share of the own cells' / the top's power
   * - ports
     - an input port at the start or an output port at the end
     - 903
     - 299
     - 635 / 268
     - 81.4
     - 347.6
     - 0.89% / 0.13%
   * - SRAM
     - an SRAM pin at either end
     - 229
     - 123
     - 190 / 39
     - 18.7
     - 138.8
     - 0.35% / 0.05%
   * - tile to selection
     - a tile output pin to a top register
     - 2,635
     - 1,150
     - 650 / 1,985
     - 226.0
     - 900.4
     - 2.30% / 0.35%
   * - broadcast to tile
     - a top register to a tile input pin
     - 0
     - 0
     - 0 / 0
     - 0
     - 0
     - 0 / 0
   * - scan shift
     - a top register to the ``SI`` pin of a top register
     - 4,921
     - 2,880
     - 3,282 / 1,639
     - 416.8
     - 813.9
     - 2.08% / 0.32%
   * - register file
     - top registers, ``axi_clk`` at either end
     - 556
     - 308
     - 493 / 63
     - 47.7
     - 0.2
     - under 0.01%
   * - estimator
     - top registers, one in ``u_freq_estimator``
     - 91
     - 64
     - 34 / 57
     - 7.4
     - 6.6
     - 0.02% / under 0.01%
   * - other
     - any other pair of top registers
     - 1,518
     - 991
     - 824 / 694
     - 125.0
     - 487.2
     - 1.24% / 0.19%
   * - all
     -
     - 10,853
     - 5,815
     - 6,108 / 4,745
     - 922.9
     - 2,694.7
     - 6.88% / 1.05%

No buffer lies off a timed path. The port paths start mostly at the
equalizer inputs (``eq_q`` 338 buffers, ``eq_i`` 321), the scan paths end in
the estimator (2,262) and the selection (1,873), the tile paths all in the
selection, and the other paths in the selection (1,012), the broadcast
(235) and the unwrap (184). The tile's own scan outputs are counted with
the tile paths. The register file's buffers lie on 287 paths from
``axi_clk`` to ``core_clk`` (524 buffers, 504 of them into
``u_parameter_latch``), 18 within ``axi_clk`` (27) and 3 from ``core_clk``
to ``axi_clk`` (5). The buffers take 922.9 um2, 10.4% of the top's cell
area.

Slack with and without the buffers
----------------------------------

Medians over each group's paths at the fast corner, on the sign-off
extraction, in ps. A short path misses hold without its buffers. A spare
buffer sits on a path that meets hold without any.

.. list-table::
   :header-rows: 1

   * - group
     - slack
     - without buffers
     - worst without
     - short paths
     - spare buffers, after the tree / at global routing
   * - ports
     - +41.8
     - -8.5
     - -39.4
     - 154 of 299
     - 30 / 136
   * - SRAM
     - +51.5
     - +22.5
     - -14.2
     - 7 of 123
     - 172 / 38
   * - tile to selection
     - +53.4
     - +16.3
     - -5.5
     - 20 of 1,150
     - 614 / 1,956
   * - scan shift
     - +28.8
     - +5.4
     - -31.9
     - 722 of 2,880
     - 1,853 / 973
   * - register file
     - +35.1
     - +8.9
     - -6.1
     - 42 of 308
     - 409 / 55
   * - estimator
     - +67.6
     - +30.8
     - +11.4
     - 0 of 64
     - 34 / 57
   * - other
     - +43.6
     - +17.9
     - -8.7
     - 41 of 991
     - 746 / 680

Of the 10,853 buffers, 7,753 are spare: 986 paths of 5,815 miss hold
without their buffers, and the other paths carry buffers that sign-off
does not need.

Terms of the hold checks
------------------------

Medians over each group's paths at the fast corner, in ps, signed as they
add to the slack without buffers (term by term, so the medians do not add
up exactly). Launch and capture are the insertion
delays without derates, the clock derate is the 5% on both clock paths,
CRPR the common path credited back, and the data path runs from the clock
pin through clock to output, wires and logic, without derates and without
the hold buffers.

.. list-table::
   :header-rows: 1

   * - group
     - launch
     - capture
     - clock derate
     - CRPR
     - uncertainty
     - hold time
     - data
     - data derate
     - without buffers
     - buffers
   * - ports
     - 234.1
     - -243.5
     - -23.9
     - 0
     - -8.0
     - -5.4
     - 32.6
     - -1.6
     - -8.5
     - 45.5
   * - SRAM
     - 239.4
     - -247.2
     - -24.3
     - +23.0
     - -8.0
     - -50.0
     - 92.6
     - -4.6
     - +22.5
     - 33.4
   * - tile to selection
     - 238.5
     - -249.2
     - -19.7
     - +4.8
     - -8.0
     - -5.3
     - 62.1
     - -7.8
     - +16.3
     - 36.4
   * - scan shift
     - 234.2
     - -243.2
     - -23.9
     - +14.5
     - -8.0
     - -7.5
     - 40.2
     - -2.0
     - +5.4
     - 21.1
   * - register file
     - 224.1
     - -237.8
     - -23.1
     - 0
     - -8.0
     - -5.8
     - 62.3
     - -3.1
     - +8.9
     - 27.3
   * - other
     - 236.6
     - -242.2
     - -23.9
     - +4.8
     - -8.0
     - -4.3
     - 52.8
     - -2.6
     - +17.9
     - 23.8

A typical path of each group, the one with the group's median padding:

.. list-table::
   :header-rows: 1

   * - group, path
     - launch
     - capture
     - clock derate
     - CRPR
     - uncertainty
     - hold time
     - data
     - data derate
     - without buffers
     - buffers (stages)
     - slack
   * - scan shift, ``u_freq_estimator.u_capture.g_word[15].bank_q[62]`` to
       ``g_word[13].bank_q[30]/SI``
     - 232.5
     - -243.6
     - -23.8
     - +14.5
     - -8.0
     - -7.7
     - 40.9
     - -2.0
     - +2.6
     - 21.1 (1)
     - +23.8
   * - tile to selection, ``g_tile[1].u_tile/tr_q[36]`` to
       ``u_phase_select.column_q[84]``
     - 241.5
     - -248.3
     - -19.8
     - +10.6
     - -8.0
     - -5.1
     - 59.3
     - -7.7
     - +22.5
     - 36.4 (3)
     - +59.0
   * - other, ``u_phase_select.column_q[250]`` to
       ``u_phase_select.pair_q[106]``
     - 241.7
     - -236.8
     - -23.9
     - +4.8
     - -8.0
     - -4.4
     - 49.9
     - -2.5
     - +20.9
     - 23.8 (2)
     - +44.6
   * - ports, ``axi_rready`` to ``u_reg_file.axi_rvalid``
     - 224.8
     - -235.1
     - -23.0
     - 0
     - -8.0
     - -2.8
     - 46.3
     - -2.3
     - -0.1
     - 45.5 (3)
     - +45.4
   * - register file, ``u_reg_file.preamble_word[208]`` to
       ``u_parameter_latch.burst_pattern[208]``
     - 223.7
     - -237.8
     - -23.1
     - 0
     - -8.0
     - -5.9
     - 64.2
     - -3.2
     - +10.0
     - 27.4 (2)
     - +37.4

The full reports of these paths, derated and not, are written beside the
figures (``hold_causes.paths.rpt``).

Padding at global routing
-------------------------

Every one of the 4,745 buffers added at global routing pads an endpoint
that already met hold. Their worst paths end at 3,235 endpoints, and before
that stage's repair, on its own global-route parasitics, all of them met
hold at both corners: the least by 1.6 ps at the fast corner and 14.4 ps at
the slow one, with a median of 16.3 ps at the fast corner. Timed at
sign-off without those buffers, all 3,235 still meet hold, the least by
6.0 ps and the median by 23.1 ps.

The repair ran with a hold margin of 0 (``HOLD_SLACK_MARGIN``), a setup
margin of 5 ps, at the slow and fast corners, with the constraints' 5%
derates (10% on the SRAMs) and 8 ps of uncertainty. It found no endpoint
that missed hold and padded narrow ones of its own accord, as the layout
tool's log says (Tools, Log excerpts). The padded endpoints lie
anywhere under about 20 ps of slack at the fast corner: of the 7,836
endpoints under 20 ps, 2,986 were padded, and of the 194 under 6 ps, 70.
Run again with a hold margin of -0.1 ps, the same stage adds no hold buffer
and leaves its worst hold at +1.6 ps (fast) and +14.4 ps (slow).

After the tree the repair padded 4,331 endpoints. At the stage's own timing
1,553 of them missed hold at the fast corner (the worst by 39.2 ps) and
2,778 met it, nearly all within 20 ps. That timing reads these endpoints a
median 4.0 ps lower than sign-off does, and 622 of those that miss there
meet at sign-off. At sign-off, 3,375 of the 4,331 meet hold without any
hold buffer. A margin of -0.1 ps at that stage saves only 37 of its
6,024 buffers.

Causes and fixes
----------------

Padding of endpoints that meet hold is the largest cause: 7,753 buffers
(71%) sit on paths that meet hold at sign-off without any, 3,858 from the
repair after the tree and 3,895 from global routing. At global routing the
whole stage is such padding. Fix: give the hold repair at global routing a
margin of its own, just under 0 (-0.1 ps), since the repair after the tree
already fixed every endpoint that misses. It should reach 6,108 hold
buffers (4,745 and 387.6 um2 fewer, 1.24 mW less on the workload), worst
hold +1.6 ps at global routing, and at least +6.0 ps at sign-off on the
endpoints that lose their buffers. After the tree the margin is not what
pads, so this stage needs the causes below.

Scan shift is the largest group that needs padding: 722 of its 2,880
padded paths miss without buffers, the worst by 31.9 ps. The data path is
a register's output straight into its neighbour's scan input (40 ps
without derates), against 9 ps of skew, 8 ps of uncertainty, 7.5 ps of
hold time and the derate on a clock path whose common part ends far from
the registers (14.5 of 23.9 ps credited). Only 6 of the 2,880 padded scan
paths join two registers on one clock net: the chains are stitched by
location before the tree, and so cross clock gates and leaves (the typical
path runs from word 15 to word 13 of the estimator's capture bank, each
behind its own gate). Fix: stitch each chain by clock gate first and by
location within a gate, and reorder it by leaf after the tree. A link
inside one leaf has its whole clock path in common and a few ps of skew,
so it should meet hold by about 20 ps without padding (the 44 padded
paths of all groups whose registers share a clock net all meet it). The
padding should then shrink to the links between leaves, at most one for
each leaf of a chain.

The ports need padding because their budget allows none: the minimum input
delay is 0 at the mean clock arrival, and the capture registers lie
10.6 ps later and carry the whole 24 ps derate with nothing in common. Of
299 port paths 154 miss without buffers, 128 of them at ``eq_i`` and
``eq_q`` and 19 at ``axi_wdata``, the worst by 39.4 ps. Fix: a minimum
input delay in the port budgets of the integration notes, from the
equalizer's and the AXI master's clock to output and wire. With 40 ps on
every input no port path would need padding.

On the register-file paths the two clocks enter on their own ports and
share no clock path on the die, so nothing of the 23.1 ps derate is
credited, and at the fast corner the ``axi_clk`` registers launch a median
13.7 ps before the core registers they feed, since the delay chain at the
``axi_clk`` root was tuned on the latest arrivals, those of the slow
corner. Of the 287 paths from ``axi_clk`` to ``core_clk``, 42 miss without
buffers, the worst by 6.1 ps. Fix: tune the chain on the fast corner's
arrivals, so that the ``axi_clk`` registers are no earlier than those core
registers there. Taking up the 13.7 ps brings the worst of these paths to
about +7.6 ps without padding. The 3 paths back to ``axi_clk`` and the
setup of the paths from it lose as much, which was not timed here.

The tile outputs lose most of their derate for the same reason as scan:
their common clock path ends about 48 ps from the root (4.8 of 19.7 ps
credited), and the tiles' registers launch 11.5 ps before the selection's.
Only 20 of their 1,150 paths miss without buffers, and 1,985 of their
2,635 buffers come from global routing (1,956 of them spare), so the
margin fix above takes most of them. The SRAM paths carry a 50 ps hold time, but only 7 of 123 miss
without buffers.

Not measured
------------

The slow corner was timed only on the stages' estimated wires, not on the
sign-off extraction. A path without its buffers was not timed again: the
buffers' stage delays are subtracted, and the driver's lighter load is not
counted. Each buffer is put on the worst path through it alone, so a buffer
that also pads other paths is counted once. The workload gives the register
file's buffers almost no power (0.2 uW for 556), and its activity there
was not examined. The layout tool
counted 4,710 padded endpoints at global routing, against the 3,235 at the
ends of the buffers' worst paths here, and why the repair after the tree
padded 2,778 endpoints that met hold at its own timing was not found. None
of the fixes was taken through a layout: the margin was tried only at the
repair stages, the chain and the scan order not at all, and setup was not
checked for any of them. The check of the subtraction by removing a buffer
was made by hand on one path, outside the target. The stages are run again
by a copy of their commands in the analysis script, so a change to a stage
script must be copied there; the buffer counts that it prints against the
build's show whether it still matches.
