setup-correlation: the flow's setup timing against the sign-off command
========================================================================

At the slow corner the flow read the top's setup about 50 ps below the
sign-off command, and the layout tool, given the command's own extraction,
still read the ECO's count path (``slip_count[18]``) at +17.9 ps where the
command reads +84.2 ps. This study finds where the difference comes from,
endpoint by endpoint, on make-signoff-5: its sign-off folders of the tile
and of ``dingo_cpr_slips`` (release 1.4) and the routed databases that it
signed off. The target ran in the working build at commit 2f9dd40, whose
final DEF, netlist and SPEF of both levels equal make-signoff-5's
(``cmp``), with ``CORR_SIGNOFF`` naming make-signoff-5's folders; it took
1.5 minutes for the tile and 3 for the top, one thread a session.

Method
------

``make LEVEL=L setup-correlation CORR_SIGNOFF=FOLDER`` reads setup in
mode ``func`` at SS in a chain of sessions, each changing one thing from
the one before:

.. list-table::
   :header-rows: 1

   * - reading
     - timer and inputs
   * - signoff
     - the command's own slack of each endpoint (``timing/func/SS/sta.tsv``)
       and its path report (``setup.rpt``)
   * - reproduced
     - OpenROAD, the command's timer, on the command's inputs as its timing
       script names them: its database, its extraction (``SS.spef``), its
       libraries (among them its copies of the sequential libraries, whose
       clock-gate ``when`` condition it removes), the mode's SDC with its
       variables, clocks propagated, on-chip variation
   * - tool
     - the same inputs in the layout tool, with the routed DEF
   * - flow_sdc
     - the flow's SDC (``scan_en`` free, its 6 ns bound) without the mode's
       variables
   * - flow_load
     - the flow's own load of its routed database (``load.tcl``,
       ``backend.tcl``), the platform's libraries, the aim off
   * - aim
     - the layout tool's sign-off aim, as the layout hook sets it for every
       stage (what repairs go by)
   * - flow
     - the same on the flow's own extraction: the flow's reading before
       this study
   * - corners, own_spef, tables
     - side readings: slow, typical and fast loaded together as in the
       final report; the flow's extraction with the aim off; the aim with
       its fitted and crosstalk terms off (the stage reports from now on)

The endpoints are the command's ten worst, the flow's ten worst and the
two named by the review (``slip_count[18]`` and ``axi_rdata[30]``), 13 at
the top and 14 at the tile. Every path is reported in full (clock paths
expanded, input pins listed) and split into launch clock, capture clock,
clock reconvergence pessimism removal, uncertainty, library setup time,
port delays, cell delays and wire delays; the terms must add up to the
slack. The target fails when a report, a section or a path is missing,
when the reproduction differs from the command's slack at any endpoint by
more than 0.05 ps, or when the command's own path report differs from the
reproduction by more than 0.15 ps in any term (it prints ns to four
places). It was seen to fail on each: a named endpoint that does not
exist (``named endpoint no_such_register/D has no setup slack in the
command's facts``), a facts file without its last line (``sta.tsv: not
finished``), a folder without ``setup.rpt`` (``no path report``), a
reading cut before the end of its worst list (``worst endpoints not
ended``), and the layout tool's reading given as the reproduction (``the
reproduction does not match the command``, at 10 of the tile's 14
endpoints).

Results
-------

The reproduction equals the command at every endpoint of both levels
(0.00 ps), and the command's own path report at the six top endpoints
and five tile endpoints that it holds, to within 0.07 ps in every term.
Both sides read the same constraints: 27 ps setup uncertainty, derates of
0.95 and 1.05 on cells and nets and 0.90 and 1.10 on the SRAM, propagated
clocks, the same port reference registers (``u_broadcast.bc_i[30]`` and
``u_reg_file.fixed_freq_word[16]`` at the top, ``s7_i[22]`` at the tile),
and the same tile Liberty view (same file and contents). Steps that change
no slack at any endpoint (0.00 ps): the flow's SDC, the flow's load with
the platform's sequential libraries, and several corners loaded.

Change of the worst-endpoint slacks by step, in ps (mean, and range over
the endpoints):

.. list-table::
   :header-rows: 1

   * - step
     - top (13 endpoints)
     - tile (14 endpoints)
   * - timer: OpenROAD to the layout tool
     - -0.9 (-5.9 to +0.1)
     - -1.1 (-4.2 to 0.0)
   * - SDC, load, corners
     - 0.0
     - 0.0
   * - the layout tool's aim
     - -47.1 (-92.1 to -26.0)
     - -24.1 (-36.5 to -15.9)
   * - the flow's extraction, with the aim
     - -19.4 (-29.0 to -14.1)
     - -4.9 (-6.4 to -4.1)
   * - the flow's extraction, aim off
     - -17.4 (-28.1 to -11.7)
     - -5.0 (-7.3 to -3.7)
   * - all: flow minus sign-off
     - -67.4 (-115.6 to -47.0)
     - -30.1 (-41.4 to -20.1)

By endpoint at the top, in ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off
     - timer
     - aim
     - extraction
     - flow
     - reports now
   * - ``g_tile[7].u_tile/bc_q[39]``
     - +67.8
     - +0.0
     - -27.0
     - -29.0
     - +11.9
     - +39.7
   * - ``slip_count[31]``
     - +69.0
     - -0.6
     - -48.7
     - -15.5
     - +4.2
     - +55.3
   * - ``g_tile[7].u_tile/bc_i[62]``
     - +69.7
     - +0.1
     - -27.3
     - -19.8
     - +22.7
     - +50.5
   * - ``slip_count[23]``
     - +73.5
     - -0.1
     - -48.3
     - -17.2
     - +8.0
     - +58.5
   * - ``slip_count[22]``
     - +74.8
     - -0.1
     - -53.4
     - -15.7
     - +5.7
     - +61.7
   * - ``slip_count[29]``
     - +77.0
     - -0.8
     - -48.4
     - -14.1
     - +13.7
     - +64.5
   * - ``slip_count[13]``
     - +77.4
     - -0.0
     - -47.7
     - -16.3
     - +13.4
     - +63.3
   * - ``slip_count[30]``
     - +77.4
     - -0.0
     - -50.1
     - -17.0
     - +10.3
     - +63.1
   * - ``g_tile[7].u_tile/bc_q[26]``
     - +79.1
     - -0.0
     - -26.5
     - -23.6
     - +29.0
     - +56.2
   * - ``g_tile[6].u_tile/bc_q[39]``
     - +82.7
     - +0.0
     - -26.0
     - -25.5
     - +31.2
     - +57.9
   * - ``slip_count[18]``
     - +84.2
     - -5.9
     - -60.4
     - -16.2
     - +1.7
     - +64.7
   * - ``slip_count[15]``
     - +86.5
     - -4.1
     - -56.9
     - -18.6
     - +6.9
     - +66.6
   * - ``axi_rdata[30]``
     - +117.3
     - +0.0
     - -92.1
     - -23.5
     - +1.7
     - +96.6

"flow" is the reading of the repairs on the flow's extraction, and
"reports now" the stage reports' reading after this study (tables on the
flow's extraction). The ``slip_count`` rows are ``u_status_counters``
registers (D pins) and ``axi_rdata[30]`` is ``u_reg_file``'s register.

The whole difference by term, flow minus sign-off, mean over the
endpoints, in ps:

.. list-table::
   :header-rows: 1

   * - term
     - top
     - tile
   * - launch clock
     - -0.4
     - -0.7
   * - capture clock
     - -0.4
     - +0.9
   * - pessimism removal
     - -0.1
     - 0.0
   * - uncertainty
     - 0.0
     - 0.0
   * - library setup time
     - +0.7
     - -0.3
   * - port delays
     - 0.0
     - 0.0
   * - cell delays
     - -65.3
     - -30.2
   * - wire delays
     - -2.0
     - +0.1
   * - slack
     - -67.4
     - -30.1

The flow's extraction holds 7.9% more net capacitance than the command's
at the top (128,898 against 119,476 fF over 58,295 nets, median net
+9.2%) and 10.9% more at the tile (8,840 against 7,972 fF), from the same
rules file; the extra load shows as cell delay.

Cause
-----

The difference is in the data path's cell delays, and two thirds of it is
the layout tool's sign-off aim, which the layout hook sets in every stage.
The aim models a sign-off of its own: on top of the derates of the
constraints it scales late data (a share of 1.04 at the top, where two
clocks meet, and 0.94 at the tile), adds delay for gates whose other
inputs arrive late (stacks), and weights arcs by kind; on the ECO's adder
cells (``FAx1``) and complex gates (``AO32x1``) it adds 10 to 18% to a
stage. The sign-off command times on the Liberty tables alone, so none of
this appears in its reading. The flow's extraction adds a further 5 ps at
the tile and 14 to 29 ps at the top through about 8 to 11% more net
capacitance. The two timers differ by at most 5.9 ps, at nets whose
delay the layout tool computes higher (``slip_count[18]``'s last
``AO32x1_R`` drives a 5.1 fF resistive net: 87.0 against 81.2 ps). The
constraints, clocks, derates, uncertainty, mode variables, port reference
registers and the tile's view are read alike. The flow's SDC is the
functional one with ``scan_en`` left free, so that hold repair sees the
shift paths, and it changes no slack at these endpoints; the flow reads no
other uncertainty, derate or clock. No term that the specification asks
for is missing from the command's reading, so no item is pending.

What it means
-------------

- The flow's reading is the pessimistic one. The command's +67.8 ps at the
  top and +47.6 ps at the tile stand; the ECO's count path has 84.2 ps of
  margin, not 2.
- Repairs keep the aim, so setup is repaired to a bar above the command's:
  the setup margin of 5 ps under the aim on the flow's extraction sits 20
  to 41 ps above the command's reading at the tile's worst endpoints and 47
  to 116 ps above it at the top's. The top's SLVT share (14.3%) and its setup buffers were spent
  against that bar. A later recovery at the top (threshold swaps judged on
  the tables and the command's extraction) can take back up to the aim's
  term, 26 to 92 ps at these endpoints; what it saves in power was not
  measured here. The tile's threshold recovery (``VT_RECOVER_MARGIN`` of
  10 ps under the aim) likewise kept 16 to 36 ps more than the tables ask.
- Hold was not split here; the hold margins come from ``make
  hold-correlation``.
- The stage reports now read the tables: each summary gives the tables'
  worst slack and the aim's beside it. On the rebuilt layouts the final
  summaries read setup at the slow corner +43.9 ps on the tables and
  +21.7 ps under the aim at the tile, +39.8 and +11.9 ps at release 1.3's
  top, and +39.7 and +1.7 ps at the ECO's top; the remaining difference to
  the command is the extraction and the timer.
- The change is in the reports alone. Every stage restamped, and make
  rebuilt the tile, release 1.3's top and the ECO in the working build in
  10.5 minutes, with the same final DEF, netlist and SPEF (``cmp``), the
  same GDS digests (``flow/gds_digest.py``: ``dd7e433cef1ea6a7``,
  ``08586610b892916a``, ``fb3931822184c3fd``), the same tile LEF and
  Liberty views, and ``make start-digests`` passing.

Not done
--------

- The layouts were not repaired against the tables; that is the recovery
  above.
- Only mode ``func`` at SS was split; shift mode and the other corners were
  not.
- The layout tool's aim was turned off as a whole and by its parts; its
  individual factors (share, stacks, arc weights) were not separated.
