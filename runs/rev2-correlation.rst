rev2-correlation: global routing's setup estimate against the routed extraction
================================================================================

The second layout of the top (``dingo_cpr_rev2``) repairs setup on the
Liberty tables, with the layout tool's fitted and crosstalk terms off, after
the clock tree and at global routing. Both repairs work on estimated wires,
and the routed stages mend only hold, slew and capacitance, so the margin
at global routing must cover what an endpoint loses between the estimate
and the routed layout. ``make setup-estimates`` reads that loss endpoint by
endpoint: the global-routing stage writes the setup slack at SS of every
endpoint under 150 ps on the tables as its repair left them
(``5_1_grt.endpoints.setup``), and the target times the detail-routed layout
of the same netlist (``5_2_route``, before the routed hold repair) on the
flow's own extraction, also on the tables. The loss is the estimate's slack
less the routed one, so a positive loss is an optimistic estimate.

The margin is judged on the flow's extraction, not on the sign-off
command's. The flow's extraction reads 7.9% more net capacitance at the top
than the command's (runs/setup-correlation.rst), and no credit is taken for
that.

Runs
----

Three routed layouts of the same netlist were read. The trial without
spares is rev2's flow with the spare-cell stage left out (``SPARES_TCL=``),
at the first margin of 25 ps. rev2-1 is the first layout with the spares,
at 25 ps. rev2-2 is the layout at 10 ps, the margin set from the first two;
its global-routing and routed stages equal those of a trial at 10 ps that
differed only in the routed margins, which come after the stages read here.

.. list-table::
   :header-rows: 1

   * - estimate under
     - trial without spares (25 ps)
     - rev2-1 (25 ps)
     - rev2-2 (10 ps)
   * - 50 ps: endpoints, median, 1% most, most optimistic
     - 36, -4.5, +1.3, +1.3 ps
     - none
     - 19, -3.8, +4.7, +4.7 ps
   * - 100 ps
     - 453, -9.4, +2.7, +8.5 ps
     - 13, -2.8, +2.0, +2.0 ps
     - 157, -4.6, +7.1, +7.9 ps
   * - 150 ps
     - 1,461, -2.8, +11.7, +34.8 ps
     - 791, -3.3, +6.9, +14.6 ps
     - 1,119, -2.0, +16.3, +34.8 ps
   * - worst estimate, worst routed
     - +33.1, +39.9 ps
     - +53.5, +52.9 ps
     - +27.4, +32.3 ps

The median endpoint gains 2 to 9 ps from global routing to the routed
extraction. The optimistic tail under 100 ps is at most +8.5 ps, on
``u_freq_estimator.u_second.g_lane[1].u_rotate.aq_bi[17]`` (trial) and
+7.9 ps on ``g_lane[0].u_rotate.ai_bi[12]`` (rev2-2), both in the second
pass's rotators. Above 100 ps the tail grows to 35 ps at scan inputs and
tile inputs (``bank_q[59]/SI``, ``g_tile[7].u_tile/bc_q[31]``), which keep
over 100 ps routed. Top-route-5 lost 20.6 ps on its worst path, but it was
repaired under the layout tool's aim, whose crosstalk terms move with the
routes; with the terms off the losses near the margin are a third of that.

Margin
------

``SETUP_SLACK_MARGIN`` is 10 ps (flow/dingo_cpr_rev2/backend.mk): the most
optimistic endpoint under 100 ps read 8.5 ps above its routed slack, so a
repair to 10 ps leaves the routed layout at +1.5 ps or more on the flow's
extraction. On rev2-2 the worst routed endpoint is +32.3 ps, against +27.4
ps estimated.

After routing, setup is spent again by two stages, and both keep a guard of
5 ps on the flow's extraction. The routed hold repair had no setup margin
before (``ROUTE_SETUP_SLACK_MARGIN``, 0 at the other levels), and on the
trial at 10 ps it took the worst setup from +32.3 to +1.3 ps. The threshold
recovery (``VT_ROUTED_MARGIN``) took rev2-1 from +52.9 to +0.1 ps on the
top alone, and flat timing of both levels then read -3.3 ps on a path
inside the top (``u_freq_estimator.u_first.u_lag.product_i[19]``), whose
clock arrivals differ by a few ps when the tiles' clock networks load the
tree in full. The command read +5.0 ps on the same layout
(``--only slack,electrical``). The guard of 5 ps covers the 3.4 ps that flat
timing read below the top alone.

The target fails on an unreadable line, an empty dump or bands that hold no
endpoint; it was seen to fail on a dump with one cut line and on an empty
one. Before the stage wrote its own endpoints, a first version read the
global-routing estimate by routing the stage's database again, and read the
routed layout without loading the extraction into the timer; both readings
were wrong (+17.3 ps against the stage's +33.1 ps, and +70.2 ps against
+39.9 ps) and were replaced.

Not done
--------

- Only SS in mode ``func`` was read. Hold keeps the margins of ``make
  hold-correlation``, which was not run again on rev2.
- Three layouts are few for a tail: the margin rests on 610 endpoints
  under 100 ps in all.
