rev2-2: setup margin from the correlation, 5 ps kept after routing
==================================================================

``dingo_cpr_rev2`` with the margins that rev2-1 and the setup correlation
set (commit d90c5b4): setup repaired to 10 ps on the tables after the tree
and at global routing, and 5 ps of setup kept on the flow's extraction by
the routed hold repair (``ROUTE_SETUP_SLACK_MARGIN``) and the threshold
recovery (``VT_ROUTED_MARGIN``). The whole sign-off ran on it in the
working tree, before the power goal was in the configuration. The picture
is rev2-2.png, from a rebuild of the same settings (same final summary).

.. image:: rev2-2.png
   :width: 640

Results
-------

Global routing left +27.4 ps, the routed layout read +32.3 ps, the routed
hold repair stopped at +19.8 ps and the recovery at the margin::

   threshold recovery: 8282 cells from SLVT to LVT, SLVT 13.5% to 0.8% of the cell area
   threshold recovery: worst setup 19.8 to 5.1 ps (margin 5 ps), worst hold 5.4 to 5.4 ps, slew and capacitance misses 0 to 0

Flat timing passed at every corner and mode (setup +4.9 ps at SS, hold
+4.4 ps at FF). The command's whole run passed 27 checks and failed three::

   FAIL  mutants      1 of 2 items passed, 1904 s
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dingo_cpr_rev2 (not signed off): 27 passed; failed: mutants, levels, record

``mutants`` is the ECO's draw with its five survivors (16, 17, 18, 22 and
25) and the same 'tool:' cause, listed as ``dingo_cpr_rev2:mutants:all``.
``levels`` found no run of the tile's own that judged this tile GDS: the
working tree's tile had been rebuilt (the same layout) since its last
sign-off run, so the tiles' power was not added either, and ``power_mw``
read 56.7 mW, the top's own cells and the SRAMs alone. ``record`` found no
row for the level in runs/signoff.csv. All three are what a run from a
clean checkout with ``--record`` settles, apart from the mutation row.

Hold
----

``make hold-correlation`` on this layout, with the fitted terms off as in
the repairs, read the estimates optimistic at the fast corner by up to::

   stage            corner   ends  above  median     99%    most   least
   placement        fast     2277      0     0.2     5.2     6.7   -11.8
   global_routing   fast     2283      0     0.1     7.0     8.8   -12.2
   routed           fast     2233      0     0.2     6.6     7.1    -4.8

The margins at global routing (5.5 ps) and on the routed layout (5 ps) lay
under the 1% tail, so both rose to 7 ps for rev2-3; the margin after the
tree (5.5 ps) covers its 5.2 ps. The command's least hold at FF was +3.3
ps (``u_reg_file.preamble_word[71]`` to ``u_parameter_latch``).

Before and after
----------------

Counted as in rev2-1. Power is the command's figure for the top's own cells
and the SRAMs plus the tiles at their own run's 11.876 mW, since this run
did not add them.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-5
     - rev2-2
   * - setup, command, SS / TT / FF
     - +67.8 / +172.6 / +195.7 ps
     - +8.9 / +172.5 / +198.3 ps
   * - hold, command, FF / TT / SS
     - +4.4 / +12.2 / +19.4 ps
     - +3.3 / +11.6 / +26.7 ps
   * - flat timing, setup SS / hold FF
     - +39.6 / +4.4 ps
     - +4.9 / +4.4 ps
   * - power, workload at TT
     - 248.0 mW (own cells 33.1)
     - 246.7 mW (own cells 31.8)
   * - SLVT share of the cell area
     - 14.3%
     - 0.8%
   * - setup buffers, hold buffers
     - 1,044, 480
     - 1,113, 533
   * - placement buffers
     - 14,646
     - 16,308
   * - cell area
     - 7,564.5 um2
     - 7,561.3 um2
   * - skew (command)
     - 22.8 ps
     - 23.0 ps
   * - IR drop
     - 1.64% / 1.71%
     - not comparable (tiles' power not counted)

The saving is the thresholds: the setup repair on the tables did not
insert fewer buffers than the repair under the aim did, and the
timing-driven placement inserted 1,662 more. Both start from a placement
that differs with the spares in; their cause was not studied.
