top-signoff-1: the top's first whole sign-off run
=================================================

The sign-off command on the first layout of top-route-1 (commit 9f077cd),
with ``--record``, four threads. The run was stopped after 50 minutes in
the design rule check (60 of 278 windows done), once the failures below
were known and fixed, so that the whole sign-off could be run again from a
clean checkout (make-signoff-1). It recorded nothing.

::

   FAIL  structure    3 of 6 items passed
           fail constant_output: axi_bresp[0], axi_rresp[0]
           fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
           fail drivers: 5 nets with drivers that can fight: scan_out[10], scan_out[12],
                scan_out[3], scan_out[8], scan_out[9]
   FAIL  crossings    3 of 4 items passed
           fail other/rst_n: rst_n, axi_rst_n: matches no crossing that an earlier entry
                has not taken
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 16 cells differ between the GDS and the database:
                g_tile[10].u_tile (phase_tile) is not at its place in the GDS, ...
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed   (every M9 stripe fed, 1.15%)
   PASS  gatesim      24 of 24 items passed

Also passed: lock, size, design, equiv, grid, bench, placement,
parasitics, corners, coverage, rtl, macros, exceptions, constrained, sdc
and power. Not reached: drc, mutants, levels, goals and record.

.. list-table::
   :header-rows: 1

   * - failure
     - cause
     - fix
   * - constant outputs
     - bit 0 of each AXI response is 0, since responses are OKAY or SLVERR
     - listed under [[allow]] with that reason (interface, AXI4-Lite slave)
   * - unread inputs
     - address bits [1:0] of 32-bit registers
     - listed under [[allow]] with that reason
   * - drivers that can fight
     - the net that a tile chain drove kept the port's name after the scan
       stitch moved the port to the chain's end, and the netlist written
       from the DEF read that name as the port
     - the stitch renames the net (6ee8d88); the same five nets had no
       parasitics in flat timing
   * - crossing entry for shift mode
     - in shift mode the resets meet no crossing, so the entry matched
       nothing
     - entry removed
   * - tiles not at their place in the GDS
     - the GDS merge read the tile's abstract by a path relative to the
       project, KLayout looked for it beside the DEF, made the tile a dummy
       macro, and flipped the south row about the wrong edge
     - every LEF by its absolute path (fcda058)

Static drop with the bump array. The specification takes the supply from a
bump array on M9, which the configuration did not name, so the drop above
was read with every M9 stripe fed along its length. A run of ``power`` and
``ir`` alone with a 16 x 4 array of bumps at a 40 um pitch (commit
6427f7f) read 3.93% on VDD, at tile 0 in the north-west corner, against
the top's share of 2.2%.
