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

The causes found here were fixed for release 1.2; Release 1.2, at the end,
gives the counts of make-signoff-3 beside these, and the last section
counts the tile's hold buffers.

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

Release 1.2: the causes fixed
-----------------------------

Each cause above has its fix in the top's flow, behind the top's own
settings, and the tile is built as before (byte for byte, shown with
``cmp`` on 21 DEF, netlist, LEF, Liberty and SPEF files and with
``flow/gds_digest.py`` on the GDS, in the working build and again in the
clean clone of make-signoff-3). The layout that carries all of them is
top-route-5, signed off as make-signoff-3. The runs between are
top-route-3 (repair margins and the ``axi_clk`` chain) and top-route-4
(scan and the ECO stage).

Repair margins from measured correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-correlation`` times every endpoint under 40 ps on one routed
netlist twice: on a stage's estimate in the layout tool, and on the
sign-off command's extraction with plain tables, as sign-off times it.
Stage slack less sign-off slack over the endpoints under 20 ps at the
stage, in ps:

.. list-table::
   :header-rows: 1

   * - netlist
     - estimate
     - corner
     - endpoints
     - median
     - most optimistic 1%
     - most optimistic
   * - make-signoff-2
     - placement, with the crosstalk terms
     - FF
     - 4,952
     - -5.8
     - -3.5
     - -0.1
   * - make-signoff-2
     - global routes, with the crosstalk terms
     - FF
     - 4,830
     - -5.8
     - -3.5
     - -0.2
   * - make-signoff-2
     - placement, without them
     - FF
     - 1,201
     - +0.2
     - +1.6
     - +3.6
   * - make-signoff-2
     - global routes, without them
     - FF
     - 1,192
     - +0.2
     - +1.8
     - +4.8
   * - make-signoff-2
     - the flow's extraction of the routed layout
     - FF
     - 1,190
     - +0.2
     - +0.9
     - +1.7
   * - make-signoff-3
     - placement
     - FF
     - 2,094
     - +0.4
     - +5.4
     - +7.8
   * - make-signoff-3
     - global routes
     - FF
     - 2,096
     - +0.3
     - +5.3
     - +6.5
   * - make-signoff-3
     - the flow's extraction of the routed layout
     - FF
     - 2,089
     - +0.2
     - +3.0
     - +3.8

At the slow corner the estimates without the crosstalk terms leave at
most one endpoint under 20 ps (17 and 19 with them, a median 6.0 ps
low). Both stages read hold a median 5.8 ps below sign-off, and never
above it, because the timing aim of the layout tool counts what switching
neighbours take from early edges, which the sign-off command does not
count. With those terms left out (``AIM_CROSSTALK = off``, the top only)
the medians fall to +0.2 ps, so the wire estimates already follow the
extraction and their layer resistance and capacitance were left as they
are. The margins were then set on make-signoff-2's figures to cover the
most optimistic endpoint of each estimate: 4 ps after the tree, 5 ps at
global routing, and 2 ps for the new ECO stage on the routed layout
(``ROUTE_HOLD_SLACK_MARGIN``), each with the padding of ends that meet the
margin off.

Measured again on make-signoff-3's own layout, the tails are wider: the
most optimistic endpoint reads 7.8 ps (placement), 6.5 ps (global routes)
and 3.8 ps (the routed extraction) above sign-off, so the margins no
longer cover every endpoint of this layout. The widest gaps lie at
endpoints with 8 to 19 ps of slack, none near a margin, and sign-off reads
hold at +2.3 ps (FF) and +18.7 ps (SS), met at both. Margins that cover
the new tail (8, 7 and 4 ps) were not tried.

The global-routing repair's own padding (the layout tool's message in the Tools
notes, Log excerpts) is off at the top: with the crosstalk terms out its
estimate reads above sign-off at the tail, so a margin just under 0, the
setting that its log names, is not safe there. The padding is stopped by
keeping nothing in hand at ends that meet the margin (``HOLD_PADDING =
off``), and the margin is the 5 ps above.

The padding of met endpoints after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair after the tree padded 2,778 endpoints that met hold at its own
timing because by default it also keeps slack in hand at ends that meet
its margin narrowly, as at global routing. Replayed from make-signoff-2's
tree (``make hold-replay``), the stage adds:

.. list-table::
   :header-rows: 1

   * - crosstalk terms
     - margin
     - ends that meet it padded
     - hold buffers
     - worst hold after, FF
   * - in
     - 0 ps
     - yes (make-signoff-2)
     - 84 + 6,024
     - +2.6 ps
   * - in
     - -0.1 ps
     - yes
     - 84 + 5,987
     - +2.6 ps
   * - in
     - 0 ps
     - no
     - 84 + 3,431
     - +0.4 ps
   * - out
     - 4 ps
     - yes
     - 0 + 3,884
     - +6.0 ps
   * - out
     - 2 ps
     - no
     - 0 + 1,798
     - +2.4 ps
   * - out
     - 4 ps
     - no (the flow now)
     - 0 + 2,116
     - +4.1 ps

A margin just under 0 saves 37 buffers, the padding off saves 2,593, and
the crosstalk terms out a further 1,315 at a margin of 4 ps.

Scan
~~~~

The top's chains are stitched by clock gate first and by place within a
gate (``SCAN_STITCH_ORDER = gate``), and after the tree each chain is
reordered so that neighbouring registers share a leaf
(``flow/dingo_cpr/scan_reorder.tcl``, ahead of the repair after the tree).
R11 stands: one chain for ``axi_clk`` (364 registers) and fifteen for the
core and tiles (535, 536 on chain 10 and 527 on chain 15, each after its
tiles' chains, which stay whole), synchronizers first stage into second,
the scan ports, and ``make scan-shift`` passes on the final netlist
(make-signoff-3's own checks). Links by the clocking of their ends
(``make scan-links``), and those with hold buffers at global routing:

.. list-table::
   :header-rows: 1

   * - class
     - make-signoff-2: links, padded, buffers
     - make-signoff-3: links, padded, buffers
   * - same leaf
     - 4,149, 6, 6
     - 7,600, 0, 0
   * - other leaf behind the same clock gate
     - 1,204, 171, 246
     - 438, 10, 11
   * - other clock gate, same clock
     - 3,028, 2,717, 4,795
     - 343, 24, 24
   * - other clock
     - 0
     - 0
   * - from a scan input port
     - 1, 1, 3
     - 1, 1, 2
   * - all
     - 8,382, 2,895, 5,050
     - 8,382, 35, 37

Of the 782 links that cross a leaf, 35 are padded, against the expected
one at most for each crossing. No link inside one leaf needs padding.

``axi_clk`` root delay
~~~~~~~~~~~~~~~~~~~~~~

The chain of ``BUFx2`` cells at the ``axi_clk`` root now grows until, on
the fast corner's early arrivals, the ``axi_clk`` registers launch no
earlier than the core registers that they feed. In top-route-5 it has 14
buffers; the ``axi_clk`` registers then launch 4.9 ps after those core
registers at the fast corner and lie 33.3 ps after the core registers
beside them on the slow corner's late arrivals (estimated after the tree).
The paths between the clocks (``make clock-pairs``, sign-off extraction,
worst of each direction, in ps):

.. list-table::
   :header-rows: 1

   * - paths
     - setup SS, make-signoff-2
     - setup SS, make-signoff-3
     - hold FF, make-signoff-2
     - hold FF, make-signoff-3
   * - ``axi_clk`` to ``core_clk``
     - +209.4
     - +186.8
     - +27.8
     - +2.3
   * - ``core_clk`` to ``axi_clk``
     - +260.0
     - +317.7
     - +48.6
     - +34.0
   * - within ``axi_clk``
     - +220.9
     - +275.4
     - +15.2
     - +3.8

Hold is met with the buffers in each layout; make-signoff-2 had 556 of
them on the register-file paths. The port registers of the ``axi_*``
ports lie within 4.0 ps of their mean at every corner (clocks check,
make-signoff-3; the limit is 88.9 ps), and the hierarchy skew check leaves
``axi_clk`` out.

Ports
~~~~~

The minimum input delay stays 0, as the locked port budgets require. The
equalizer's capture registers were not moved: they also drive the SRAMs'
write data, whose pins need 50 ps of hold, so an earlier clock there moves
the padding onto that group (R22). The ports' padding stays, and is
counted with the SRAM group below.

Counts by group, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-causes`` on make-signoff-3's clean build, with its sign-off
extraction and power (the groups of Groups, above; the ECO stage is a
stage of its own and added no hold buffer). Buffers, paths that miss hold
without their buffers, and area:

.. list-table::
   :header-rows: 1

   * - group
     - make-signoff-2: buffers, short paths
     - make-signoff-3: buffers, short paths
     - after the tree / at global routing
     - area (um2), before / after
     - power (uW), before / after
   * - ports
     - 903, 154 of 299
     - 516, 153 of 154
     - 515 / 1
     - 81.4 / 43.0
     - 347.6 / 189.3
   * - SRAM
     - 229, 7 of 123
     - 38, 9 of 29
     - 38 / 0
     - 18.7 / 2.9
     - 138.8 / 27.6
   * - tile to selection
     - 2,635, 20 of 1,150
     - 1, 0 of 1
     - 1 / 0
     - 226.0 / 0.1
     - 900.4 / 0.3
   * - scan shift
     - 4,921, 722 of 2,880
     - 35, 22 of 34
     - 25 / 10
     - 416.8 / 2.7
     - 813.9 / 2.5
   * - register file
     - 556, 42 of 308
     - 0
     - 0 / 0
     - 47.7 / 0
     - 0.2 / 0
   * - estimator
     - 91, 0 of 64
     - 0
     - 0 / 0
     - 7.4 / 0
     - 6.6 / 0
   * - other
     - 1,518, 41 of 991
     - 0
     - 0 / 0
     - 125.0 / 0
     - 487.2 / 0
   * - all
     - 10,853, 986 of 5,815
     - 590, 184 of 218
     - 579 / 11
     - 922.9 / 48.7
     - 2,694.7 / 219.7

The hold buffers fell from 10,853 to 590, their area from 922.9 to
48.7 um2 and their power on the workload from 2.69 to 0.22 mW (0.09% of
the top's 249.8 mW). 35 buffers are spare (21 on SRAM paths, 12 on scan
links, 1 on a port path, 1 on a tile path). The remaining padding is on
the equalizer inputs (``eq_q`` 263 buffers, ``eq_i`` 226), whose paths run
straight from the port into the input stage and miss hold by a median
34.6 ps without padding, and on the SRAMs' write data (38).

The top as a whole shrank more than its hold buffers: 51,144 placed
cells against 63,386, 7,310.5 um2 of cells against 8,860.9 and 249.8 mW
against 257.8 mW (make-signoff-3 against make-signoff-2, each tile at
12.11 mW). Without the crosstalk terms the repairs size fewer cells up and
buffer fewer nets for setup, and setup at the slow corner fell from +99.4
to +48.9 ps, still met.

Expected against measured
~~~~~~~~~~~~~~~~~~~~~~~~~

The expected counts were set from each cause before the first run with
the fixes. The measured ones are at global routing (``make hold-buffers
HOLD_STAGE=5_1_grt``, ``make scan-links``, the repairs' logs), and the
groups at sign-off, which no later stage changed.

.. list-table::
   :header-rows: 1

   * - group
     - cause and fix
     - expected
     - measured
   * - all
     - padding of met endpoints stopped, margins from correlation
     - 6,108 from the global-routing margin alone; about 3,100 for the
       paths that miss in make-signoff-2's tree
     - 590 (579 after the tree, 11 at global routing)
   * - scan
     - stitched by gate, reordered by leaf
     - at most one padded link for each of the 782 leaf crossings
     - 35 links padded, 37 buffers (2 of them at ``scan_in[0]``, counted
       with the ports at sign-off)
   * - register file
     - ``axi_clk`` chain tuned at FF
     - fewer than the 42 paths that missed
     - 0
   * - ports
     - none taken (minimum input delay locked at 0)
     - the 154 paths that missed, kept
     - 153 short paths, 516 buffers
   * - SRAM
     - none
     - the 7 paths that missed
     - 9 short paths, 38 buffers
   * - tile to selection, other
     - padding of met endpoints stopped
     - the 20 and 41 paths that missed
     - 0 short paths, 1 buffer

The total ends far below the floor of about 3,100 because the floor was
counted in make-signoff-2's tree and netlist. In the new layout the scan
links that missed (722) mostly share a leaf, the register-file paths gain
the chain's delay at FF, and the paths that needed a buffer or two in the
other groups no longer miss: with fewer cells sized up for setup their
data paths are slower, and the tree is another (its mean insertion at the
top's registers fell from 400.7 to 380.0 ps at SS).

The replay against the build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold-causes`` replays the repair after the tree and the one at global
routing from their input databases with each stage's margin and padding
setting. On make-signoff-3 they add 2 + 577 and 11 buffers, against 2 +
577 and 11 in the build, and leave the same worst hold (+4.4 ps and
+5.2 ps at FF on the stages' estimates). The ECO stage is not replayed; it
added no hold buffer.

Not measured
~~~~~~~~~~~~

The wider correlation tails of make-signoff-3's layout were found after
the layout was built, and margins that cover them were not tried. The
port registers were not moved in any run, so R22's combined count is of
the present layout only. The slow corner was again timed only on the
stages' estimates. The setup lost at the slow corner (50.5 ps) was not
split by cause between the crosstalk terms and the scan and ``axi_clk``
changes.

The tile's hold buffers
-----------------------

``phase_tile`` as built by make-signoff-2 (15,035 cells, 1,989.4 um2 of
cells) holds 702 hold buffers, all added by the repair after the tree
(``4_2_cts_repair``). The tree adds none, and global routing has no repair
at this level. No later stage removed or resized one. Across the 16 copies
in the top that makes 11,232 buffers, more than the top's own 10,853. The
figures come from ``make LEVEL=phase_tile hold-causes HOLD_SOURCE=build
BUILD=build/tilehold``, where ``build`` holds the clean build's
``phase_tile`` and ``signoff/phase_tile``. The layout was not changed.

The method is the top's (Method, above), with these differences. The tile
is read from its DEF with the sign-off extraction of the fast corner and
timed on its flow constraints, which leave ``scan_en`` free. The worst hold
is then +7.3 ps, as at sign-off. No clock is moved between data and launch,
since the tile has no hardened block inside. Power is each instance's power
on the workload against the tile's 12.11 mW, and 16 times that against the
top's 257.8 mW. The repair after the tree was run again from ``4_1_cts``
with its own commands, once for each hold margin: 6 ps (the tile's
``HOLD_SLACK_MARGIN``), 0 and -0.1 ps. At 6 ps it added 1 + 703 buffers,
against 1 + 701 in the build, and left the same worst hold (+6.5 ps fast,
+13.7 ps slow).

Groups
~~~~~~

A path goes to the first group whose rule it meets. The groups follow the
tile's pipeline: an ungated input register and framing, then eight stages,
each behind its own clock gate (dingo-cpr specification, Scan and clock
gating), the last of which drives the outputs.

.. list-table::
   :header-rows: 1

   * - group
     - start and end
     - buffers
     - paths
     - area (um2)
     - power (uW)
     - share of the tile's power / of the top's (16 tiles)
   * - ports
     - an input port at the start or an output port at the end
     - 443
     - 222
     - 42.82
     - 226.3
     - 1.87% / 1.40%
   * - scan shift
     - a register to the ``SI`` pin of a register
     - 238
     - 237
     - 17.67
     - 87.4
     - 0.72% / 0.54%
   * - delay line
     - to the words that wait for the output (``s4`` to ``s8`` of ``_i``
       and ``_q``, ``s5_full``, ``s6_full``, ``s8_metric``)
     - 21
     - 21
     - 1.53
     - 7.4
     - 0.06% / 0.05%
   * - clock gates, framing, stages 1 to 3, window terms, other
     - the enables of the clock gates, ``segment_open``, ``valid_pipe``,
       ``link_pipe``, ``s1_*`` to ``s3_*``, ``s4_full``, ``s6_prefix``,
       ``s6_suffix``, ``s6_center``, ``s7_metric``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     -
     - 702
     - 480
     - 62.02
     - 321.1
     - 2.65% / 1.99%

The buffers take 3.12% of the tile's cell area. Their masters are
``BUFx2_ASAP7_75t_R`` (330) and ``BUFx4_ASAP7_75t_R`` (372). Every
buffer lies on a timed path. The port buffers sit on the broadcast
inputs, two to a bit (``bc_phase`` 160, ``bc_i`` and ``bc_q`` 128 each,
``tile_index`` 8, the four strobes 8), and on ``scan_in`` (9) and
``scan_en`` (2). No output port is padded. Only 6 of the 237 padded scan
links join two registers on one clock branch (one stage's gate, or the
ungated branch), and none joins two on one leaf net. The other 231 cross from one stage's gate to another's or to the
ungated branch (most often stage 1 to the input register, 47, and stage 7
to stage 6, 28). The delay-line paths run from stage 3 to stage 4 and from
stage 7 to stage 8, so they also cross gates.

Slack with and without the buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Medians over each group's paths at the fast corner, on the sign-off
extraction, in ps. A short path misses hold without its buffers. A path in
the margin meets hold without them but not the repair's 6 ps. A spare
buffer sits on a path that meets hold without any.

.. list-table::
   :header-rows: 1

   * - group
     - slack
     - without buffers
     - worst without
     - short paths
     - paths in the margin
     - spare buffers (of them beyond the margin)
   * - ports
     - +23.7
     - -11.4
     - -19.8
     - 220 of 222
     - 0
     - 2 (2)
   * - scan shift
     - +19.9
     - +4.2
     - -7.5
     - 52 of 237
     - 116
     - 185 (69)
   * - delay line
     - +22.3
     - +9.6
     - +6.1
     - 0 of 21
     - 0
     - 21 (21)

Of the 702 buffers, 208 are spare. 116 of these pad paths that the 6 ps
margin alone asked for, and 92 pad paths that meet the margin too. Every
broadcast input misses hold without its buffers.

Terms of the hold checks
~~~~~~~~~~~~~~~~~~~~~~~~

Medians over each group's paths at the fast corner, in ps, signed as they
add to the slack without buffers, with the terms as in the top's table.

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
     - 91.2
     - -97.8
     - -9.5
     - 0
     - -8.0
     - -1.9
     - 16.2
     - -0.8
     - -11.4
     - 34.4
   * - scan shift
     - 90.4
     - -97.6
     - -9.4
     - +2.5
     - -8.0
     - -7.5
     - 33.5
     - -1.7
     - +4.2
     - 15.7
   * - delay line
     - 90.2
     - -95.9
     - -9.3
     - +5.0
     - -8.0
     - -4.5
     - 32.5
     - -1.6
     - +9.6
     - 12.8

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
   * - ports, ``bc_q[21]`` to ``in_q[21]``
     - 91.2
     - -98.3
     - -9.5
     - 0
     - -8.0
     - -1.4
     - 15.3
     - -0.8
     - -11.4
     - 34.5 (2)
     - +23.0
   * - scan shift, ``s3_q[46]`` to ``s2_q[61]/SI`` (stage 3 to stage 2)
     - 90.2
     - -100.5
     - -9.5
     - +2.5
     - -8.0
     - -7.4
     - 38.8
     - -1.9
     - +4.2
     - 15.7 (1)
     - +19.9
   * - delay line, ``s7_q[26]`` to ``s8_q[26]`` (stage 7 to stage 8)
     - 90.1
     - -95.5
     - -9.3
     - +5.0
     - -8.0
     - -5.7
     - 32.5
     - -1.6
     - +7.5
     - 12.8 (1)
     - +20.3

The launch of a port path is the clock arrival of the register that the
broadcast budget takes as its reference, the mean of the tile. The full
reports of these paths are written beside the figures
(``hold_causes.paths.rpt``).

Padding after the tree
~~~~~~~~~~~~~~~~~~~~~~

The buffers' worst paths end at 480 endpoints. Before the stage's hold
repair, at its own timing on placement wires, they stood as follows.

.. list-table::
   :header-rows: 1

   * - timing
     - miss hold
     - meet hold, not 6 ps
     - meet 6 ps
     - median slack (ps)
   * - the stage, fast corner
     - 257
     - 114
     - 109
     - -1.8
   * - the stage, slow corner
     - 227
     - 23
     - 230
     - +3.3
   * - sign-off, fast corner, without the buffers
     - 272
     - 116
     - 92
     - -2.3

The stage reads these endpoints a median 1.3 ps lower than sign-off does
(from 9.0 ps lower to 9.9 ps higher). Under 6 ps at either corner the
stage found 380 endpoints, 371 of which were padded. Its log counts the
same 380 and says that 123 of them miss only the margin. The 109 padded
endpoints that met 6 ps at both corners are spread over the stages, a third
of them in stage 6 (``s6_i``, ``s6_q``, ``s6_suffix``), and why the repair
padded them was not found.

The margin explains none of the buffer count. Run again with other
margins, the stage's hold repair adds:

.. list-table::
   :header-rows: 1

   * - broadcast budget, hold margin
     - hold buffers
     - their area (um2)
     - cell area after the repair (um2)
     - worst hold after it, fast / slow (ps)
   * - as built, 6 ps
     - 1 + 703
     - 62.10
     - 1,989.5
     - +6.5 / +13.7
   * - as built, 0
     - 1 + 708
     - 62.02
     - 1,989.6
     - +5.3 / +13.7
   * - as built, -0.1 ps
     - 1 + 700
     - 61.32
     - 1,988.9
     - +5.3 / +13.8
   * - 20 ps minimum input delay, 6 ps
     - 2 + 457
     - 33.84
     - 1,962.0
     - +6.5 / +11.5
   * - 20 ps minimum input delay, 0
     - 2 + 206
     - 15.63
     - 1,943.2
     - +2.4 / +2.8

Each broadcast bit needs about 11 to 20 ps and gets two buffers (about
34 ps) at any margin, so the ports fix the count. Once the broadcast
budget is corrected, the margin decides it: 457 buffers at 6 ps, 206 at 0.
The two runs with the 20 ps budget were made by hand, with a copy of the
flow constraints outside the project.

Flat timing and the margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The margin was kept because flat timing at the top was said to read hold
inside the tile 4 to 6 ps worse than the tile alone. On this build it does
not. Timed by hand, outside the target, at the fast corner in functional
mode, on the flow's own extraction of both levels (make-signoff-2's top and
tile), every tile endpoint was compared between the flat top and the tile
alone:

.. list-table::
   :header-rows: 1

   * - endpoints inside the tiles (16 copies)
     - copies
     - flat less alone (ps)
   * - all, from a tile register
     - 45,632
     - median 0.0, 14 copies more than 4 ps worse (least -9.5), all with
       at least 51 ps of slack
   * - under 20 ps of slack alone
     - 13,808
     - within 0.05 ps in every copy

The worst flat hold path lies inside the tiles at +7.3 ps, the tile's own
figure (make-signoff-2, Own checks). The broadcast paths tell the other
way: without the tile's buffers, the 3,392 broadcast data pins of the 16
tiles meet hold in flat timing by at least 12.7 ps (``in_q``, median
126 ps). The budget reads each of them at least 26.1 ps lower than flat
timing does, because its minimum input delay of 0 at the tile's mean clock
arrival leaves out the broadcast register's clock to output, its inverter
and the tile's input buffer. ``tile_index`` is constant at the top, so
its 8 buffers pad no path there. Only the links from the top's ``scan_in``
ports into the chains miss hold in flat timing without padding, the worst
by 16.6 ps.

Causes and fixes
~~~~~~~~~~~~~~~~

The broadcast budget is the largest cause: 432 buffers (62%) pad the
broadcast inputs, every one of which misses hold under the budget and
meets it at the top by at least 12.7 ps without them. Fix: a minimum input
delay of 20 ps on the broadcast inputs (``bc_*``, ``tile_index``), which
keeps 6 ps below the least that flat timing reads. The tile's fast view
then asks about 34 ps more hold at these pins. Flat timing of this top
meets that by at least 12.7 ps without padding, and the top's timing
through the new view was not checked.

The margin is the second: 116 buffers pad paths that meet hold at sign-off
but not 6 ps, and with the broadcast budget corrected the margin adds
251 buffers (457 against 206). Its stated reason does not hold on this
build, since flat timing reads every narrow endpoint of the tile as the
tile alone does. The stage's own timing already holds what switching
neighbours take, as at the top (top-cts-3). Fix: a hold margin of 0 at
the tile, as at the top. Note that the stage reads some endpoints up to
9.9 ps higher than sign-off, so sign-off and flat timing must confirm the
margin.

Together the two fixes should bring the tile to 208 hold buffers (494
fewer), 15.6 um2 of them (46.4 um2 less, 1,943 um2 of cells), and about
0.23 mW less on the workload (494 buffers at the mean 0.46 uW of the
build's hold buffers, 1.9% of the tile). Across the 16 tiles that is 7,904
buffers and about 3.6 mW (1.4% of the top) fewer. The worst hold after
the repair is +2.4 ps at its own timing. In the build the worst hold rose
from +6.5 ps after the repair to +7.3 ps at sign-off, which puts the tile
at about +2 to +3 ps, and flat timing of the top with it at the same
figure.

Scan shift is the third. The chains are stitched by location, so 231 of
the 237 padded links cross clock gates, where only 2.5 of the 9.4 ps of
clock derate are credited back and the capture register lies a median
6.5 ps later. 52 of them miss hold without buffers, the worst by 7.5 ps.
The 717 scan links inside one leaf meet hold without padding, the least by
8.0 ps. Fix: stitch each chain by clock branch first (each stage's gate and
the ungated branch) and by location within one. Four chains through nine
branches cross at most 8 times, so the scan padding should shrink to
about 8 buffers. The delay line's 21 buffers all meet the margin at
sign-off without them (least +6.1 ps) and should go with the margin.

Not measured
~~~~~~~~~~~~

None of the fixes was taken through a layout: the budget and the margin
were tried only in the replay of the repair after the tree, the scan order
not at all, and neither sign-off hold and setup nor the top's timing
against changed views was checked. The expected sign-off hold of the fixed
tile rests on the build's own change after the repair, and the power
saving on the mean power of the build's buffers. The flat comparison was
made by hand on the flow's extraction, at the fast corner and in
functional mode only, and the runs with the 20 ps budget used constraints
outside the project. The slow corner was timed only on the stage's
estimated wires. A path without its buffers was not timed again, and each
buffer is counted once, on its worst path. Why the repair padded 109
endpoints that met 6 ps at both corners was not found. The replay copies
the commands of the repair script, so a change to that script must be
copied into ``flow/phase_tile/hold_padding.tcl``; the buffer count it
prints against the build's shows whether it still matches.
