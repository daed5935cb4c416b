Runs
====

One line for each run that decided something. Slacks are at the slow
corner for setup and at the fast corner for hold, in ps; area is the
standard-cell area without taps. Before the clock tree the clocks are ideal,
and a stage without global routing has no overflow or DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile-place-1
     - 141148d
     - phase_tile
     - global placement and repair
     - +1.2
     - 0
     - +0.8
     - not routed
     - not routed
     - 1,897.2
     - tile-place-1.rst
   * - top-place-1
     - 9f41a94
     - dingo_cpr
     - global placement and repair
     - +16.7
     - 0
     - -5.3 (no hold repair yet)
     - not routed
     - not routed
     - 6,804.3
     - top-place-1.rst
   * - tile-route-1
     - 9f41a94
     - phase_tile
     - detailed route, fill, GDS, views
     - +13.6
     - 0
     - +6.1
     - 0
     - 0
     - 1,988.2
     - tile-route-1.rst
   * - tile-signoff-1
     - 3e6111b
     - phase_tile
     - whole sign-off: SIGNOFF PASS
     - +33.2
     - 0
     - +6.7
     - 0
     - 0
     - 1,988.2
     - tile-signoff-1.rst
   * - top-place-2
     - d7dd9c6
     - dingo_cpr
     - global placement and repair
     - -38.1
     - -234.8
     - -1.3 (no hold repair yet)
     - not routed
     - not routed
     - 6,839.0
     - top-place-2.rst
   * - top-cts-1
     - 9f41a94
     - dingo_cpr
     - clock tree, repair, global route
     - -235.1
     - -27,664.8
     - +4.8
     - 5,888 congested areas
     - not routed
     - 7,687.3
     - top-cts-1.rst
   * - top-place-3
     - 3009a8a
     - dingo_cpr
     - global placement and repair
     - +20.4
     - 0
     - -9.2 (no hold repair yet)
     - not routed
     - not routed
     - 7,365.9
     - top-place-3.rst
   * - top-cts-2
     - 3009a8a
     - dingo_cpr
     - SRAMs west, clock tree, repair, global route
     - +10.1
     - 0
     - +6.1
     - 6 tracks
     - not routed
     - 8,341.3
     - top-cts-2.rst
   * - tile-signoff-2
     - b5927e9
     - phase_tile
     - resized core, routed, whole sign-off: SIGNOFF PASS
     - +26.4
     - 0
     - +7.3
     - 0
     - 0
     - 1,989.4
     - tile-signoff-2.rst
   * - top-cts-3
     - 664571d to 9f077cd
     - dingo_cpr
     - resized tile, clock tree, repair, global route; hold margin and SRAM gap
     - +16.6
     - 0
     - +2.1
     - 4 tracks
     - not routed
     - 8,990.0
     - top-cts-3.rst
   * - top-route-1
     - 9f077cd, 6ee8d88
     - dingo_cpr
     - detailed route, fill, GDS, extraction
     - +20.0
     - 0
     - +1.7
     - 3 tracks
     - 0
     - 8,990
     - top-route-1.rst
   * - top-signoff-1
     - 9f077cd
     - dingo_cpr
     - first whole sign-off, stopped in DRC: structure, crossings, LVS failed
     - +19.0
     - 0
     - +2.1
     - 4 tracks
     - not run to its end
     - 8,990
     - top-signoff-1.rst

   * - top-route-2
     - 9ffb052
     - dingo_cpr
     - denser M9 mesh, detailed route, fill, GDS, extraction
     - +25.8
     - 0
     - +3.3
     - 19 tracks
     - 0
     - 8,860.9
     - top-route-2.rst
   * - make-signoff-1
     - 4955930 (tile), 9ffb052 (top)
     - both
     - make signoff from a clean clone: tile SIGNOFF PASS, top SIGNOFF OPEN (mutants), own checks pass
     - +26.4 tile, +99.4 top, +21.8 flat
     - 0
     - +7.3 tile, +7.5 top, +7.3 flat
     - 19 tracks (top, before detailed routing)
     - 0
     - 1,989.4 tile, 8,860.9 top
     - make-signoff-1.rst

   * - release-1.0
     - 4955930 (tile), 9ffb052 (top)
     - both
     - signoff run --release on each level: FAIL on the mutation bars (and the top's levels check, which reads the tile's release run)
     - as make-signoff-1
     - 0
     - as make-signoff-1
     - as make-signoff-1
     - 0
     - as make-signoff-1
     - release-1.0.rst
   * - release-1.1
     - a2eda73 (benches), layouts of make-signoff-1
     - both
     - tile: whole run and release run on its own bench, SIGNOFF PASS; top: power, levels, IR and mutants alone (25 of 30)
     - as make-signoff-1
     - 0
     - as make-signoff-1
     - as make-signoff-1
     - 0
     - as make-signoff-1
     - release-1.1.rst
   * - survivor-proofs
     - 734710c
     - top
     - own proofs of survivors 15, 16, 17 and 24, all unbounded PASS; the command's mutation check alone under signoff 1.6d, 25 of 30 again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - survivor-proofs.rst
   * - hold-buffers
     - d7be37b (layout of make-signoff-2)
     - top
     - hold buffers counted by stage, path group and cause, no change to the layout: 10,853, of which 7,753 pad paths that meet hold without them; its Release 1.2 section counts make-signoff-3's 590, and its last section the tile's 702
     - n/a
     - n/a
     - +7.5 top
     - n/a
     - n/a
     - 922.9 in hold buffers
     - hold-buffers.rst
   * - make-signoff-2
     - d7be37b
     - both
     - clean-clone make signoff, then --release on each level: tile SIGNOFF PASS twice; top SIGNOFF OPEN, and FAIL at the release on the mutation bar (25 of 30); layouts the same files as make-signoff-1's
     - +26.4 tile, +99.4 top, +21.8 flat
     - 0
     - +7.3 tile, +7.5 top, +7.3 flat
     - as make-signoff-1
     - 0
     - 1,989.4 tile, 8,860.9 top
     - make-signoff-2.rst
   * - top-route-3
     - 5d7b66e
     - dingo_cpr
     - global routing to GDS; the repairs' hold margins from the measured correlation with sign-off, no padding of met ends, ``axi_clk`` tuned at FF; 1,174 hold buffers; sign-off slack alone: hold fails at FF on 26 endpoints
     - +65.5 (sign-off)
     - 0
     - -2.6 (sign-off)
     - 2 edges over the adjusted capacity
     - 0
     - 7,388.2 at global routing
     - top-route-3.rst
   * - top-route-4
     - 3806733
     - dingo_cpr
     - GDS; scan by clock gate and leaf, ECO stage for hold; 659 hold buffers; sign-off slack, clocks, electrical and routing pass
     - +49.1 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 7 edges over the adjusted capacity
     - 0
     - 7,678.9 at the ECO stage
     - top-route-4.rst
   * - top-route-5
     - 2e4b2c3
     - dingo_cpr
     - GDS; M8 at 5.4 um over the tiles and M9 3.6 um wide; ECO margin 2 ps; 590 hold buffers; signed off as make-signoff-3
     - +48.9 (sign-off)
     - 0
     - +2.3 (sign-off)
     - 9 edges over the adjusted capacity
     - 0
     - 7,310.5
     - top-route-5.rst
   * - make-signoff-3
     - 2e4b2c3
     - both
     - clean-clone make signoff, then --release on each level: tile SIGNOFF PASS twice (the same files as make-signoff-2); top SIGNOFF OPEN, and SIGNOFF FAIL at the release on the mutation bar (25 of 30); own checks pass
     - +26.4 tile, +48.9 top, +21.8 flat
     - 0
     - +7.3 tile, +2.3 top, +3.6 flat
     - as top-route-5
     - 0
     - 1,989.4 tile, 7,310.5 top
     - make-signoff-3.rst
   * - release-1.2
     - 2e4b2c3
     - both
     - release 1.2 declared on make-signoff-3 and its release runs
     - as make-signoff-3
     - 0
     - as make-signoff-3
     - as make-signoff-3
     - 0
     - as make-signoff-3
     - release-1.2.rst
   * - tile-route-2
     - bf8e77b
     - phase_tile
     - whole sign-off; broadcast hold budget 25 ps, margins from the tile's correlation (2 ps, ECO 1 ps), scan by branch and leaf, 172 rows; 16 hold buffers
     - +49.9 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - 0
     - 1,927.2
     - tile-route-2.rst
   * - top-route-6
     - c2651b1
     - dingo_cpr
     - GDS on tile-route-2; margins 5.5 ps and ECO 4 ps; the axi_clk chain's lead; 642 hold buffers (844 without the lead); runs of slack, clocks, electrical and routing pass
     - +44.4 (sign-off)
     - 0
     - +4.9 (sign-off)
     - not counted
     - 0
     - 7,560.4
     - top-route-7.rst
   * - tile-route-3
     - 832b29b
     - phase_tile
     - whole sign-off; margins 3.5 ps and ECO 2 ps to cover both measured layouts; 17 hold buffers
     - +49.9 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 1,927.3
     - tile-route-3.rst
   * - top-route-7
     - 832b29b
     - dingo_cpr
     - GDS on tile-route-3; ECO margin 5 ps; 566 hold buffers; runs of slack, clocks, electrical and routing pass
     - +64.5 (sign-off)
     - 0
     - +4.6 (sign-off)
     - not counted
     - 0
     - 7,431.6
     - top-route-7.rst
   * - tile-route-4
     - dcb09ae
     - phase_tile
     - release 1.2's pin edge kept; whole sign-off from a clean clone passes; SLVT 31.6%, over the limit
     - +51.4 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 1,939.0
     - tile-route-4.rst
   * - top-route-8
     - 165e016
     - dingo_cpr
     - GDS on tile-route-4; rst_n's port buffer restored after the electrical check failed on its first build; stage-by-stage comparison of the shared changes with make-signoff-3
     - +60.0 (sign-off, first build)
     - 0
     - +3.8 (sign-off, first build)
     - not counted
     - 0
     - 7,387.1
     - top-route-8.rst
   * - tile-route-5
     - 088ae42
     - phase_tile
     - SLVT cells with spare slack moved to LVT (1,400); SLVT 23.2%; 14 hold buffers; the tile of release 1.3
     - +21.7 (flow)
     - 0
     - +4.4 (flow)
     - 0
     - 0
     - 1,931.3
     - tile-route-5.rst
   * - top-route-9
     - b1b73cd
     - dingo_cpr
     - GDS on tile-route-5; the synchronizer stitch looks through eight cells; 480 hold buffers; the top of release 1.3
     - +11.9 (flow)
     - 0
     - +5.1 (flow)
     - 16 tracks on 16 edges
     - 0
     - 7,491.7
     - top-route-9.rst
   * - make-signoff-4
     - b1b73cd
     - both
     - clean-clone make signoff, then --release on each level: tile SIGNOFF PASS twice; top SIGNOFF OPEN, and SIGNOFF FAIL at the release on the mutation bar (25 of 30); own checks pass
     - +47.6 tile, +67.7 top, +39.7 flat
     - 0
     - +3.6 tile, +4.7 top, +4.4 flat
     - as top-route-9
     - 0
     - 1,931.3 tile, 7,491.7 top
     - make-signoff-4.rst
   * - release-1.3
     - b1b73cd
     - both
     - release 1.3 declared on make-signoff-4 and its release runs
     - as make-signoff-4
     - 0
     - as make-signoff-4
     - as make-signoff-4
     - 0
     - as make-signoff-4
     - release-1.3.rst
   * - eco-slips
     - 6bf6bc5
     - dingo_cpr_slips
     - SLIPS by a functional ECO on top-route-9 (1,290 cells added, 376 removed, none moved or resized, 2,849 nets rerouted); whole sign-off in the working build: 28 passed, frozen failed on listed fillers and then passed 10 of 10, mutants open (25 of 30, tool:); own checks pass
     - +67.8 top (sign-off), +1.7 (flow, on the count path), +39.6 flat
     - 0
     - +4.4 top, +4.4 flat
     - 0 violations
     - 0
     - 7,564.5
     - eco-slips.rst
   * - make-signoff-5
     - 06a4769
     - both
     - clean-clone make signoff, then --release on each level: tile SIGNOFF PASS twice; ECO's top (dingo_cpr_slips) SIGNOFF OPEN with 29 passed, and SIGNOFF FAIL at the release on the mutation bar alone (25 of 30); release 1.3's top by digest; own checks pass
     - +47.6 tile, +67.8 top, +39.6 flat
     - 0
     - +4.5 tile, +4.4 top, +4.4 flat (FF)
     - as eco-slips
     - 0
     - 1,931.3 tile, 7,564.5 top
     - make-signoff-5.rst
   * - release-1.4
     - 06a4769
     - both
     - release 1.4 declared on make-signoff-5 and its release runs
     - as make-signoff-5
     - 0
     - as make-signoff-5
     - as make-signoff-5
     - 0
     - as make-signoff-5
     - release-1.4.rst
   * - setup-correlation
     - 2f9dd40
     - both
     - setup at SS read step by step from the sign-off command's inputs to the flow's, on make-signoff-5: the layout tool's aim takes 16 to 92 ps, the flow's extraction 4 to 29, the timers at most 5.9, constraints nothing; stage reports now on the tables (layouts unchanged)
     - +67.8 top and +47.6 tile (sign-off), +39.7 and +43.9 (flow reports now), +1.7 and +21.7 (under the aim)
     - 0
     - not studied
     - as make-signoff-5
     - 0
     - as make-signoff-5
     - setup-correlation.rst
   * - power-breakdown
     - e14a4b5
     - dingo_cpr_slips
     - make-signoff-5's power by class: tiles 76.6%, SRAMs 10.0%, the top's own cells 33.1 mW (placement buffers 11.4, clock pins 6.8, clock tree 4.9, setup repair 1.4, SLVT cells 8.7); leakage at SS 5.4 mW; goal of the second layout 247.5 mW
     - as make-signoff-5
     - 0
     - as make-signoff-5
     - as make-signoff-5
     - 0
     - as make-signoff-5
     - power-breakdown.rst
   * - rev2-1
     - 8f2ced1
     - dingo_cpr_rev2
     - second layout to GDS: spares in, pins fixed, repairs on the tables (setup 25 ps), routed threshold recovery to 0 ps; --only slack,electrical pass; flat timing fails at -3.3 ps
     - +5.0 (sign-off), +0.1 (flow), -3.3 flat
     - 0
     - +4.1 (sign-off), +5.6 (flow)
     - 0
     - 0
     - 7,643.9
     - rev2-1.rst
   * - rev2-2
     - d90c5b4
     - dingo_cpr_rev2
     - setup 10 ps from the correlation, 5 ps kept after routing; whole sign-off in the working tree: 27 passed, mutants (tool:), levels and record open; hold correlation raises two margins
     - +8.9 (sign-off), +5.1 (flow), +4.9 flat
     - 0
     - +3.3 (sign-off), +5.4 (flow), +4.4 flat
     - 0
     - 0
     - 7,561.3
     - rev2-2.rst
   * - rev2-correlation
     - 4d28428
     - dingo_cpr_rev2
     - global routing's setup estimate against the routed extraction, endpoint by endpoint, on three layouts: most optimistic under 100 ps +2.0 to +8.5 ps
     - as rev2-1, rev2-2
     - 0
     - not studied
     - 0
     - 0
     - as rev2-1, rev2-2
     - rev2-correlation.rst
   * - rev2-3
     - 2cf850e
     - dingo_cpr_rev2
     - hold margins 7 ps at global routing and routed, from rev2-2's hold correlation; the top of release 1.5
     - +10.0 (sign-off), +5.1 (flow), +5.1 flat
     - 0
     - +2.9 (sign-off), +6.9 (flow), +4.4 flat
     - 0
     - 0
     - 7,563.7
     - rev2-3.rst
   * - make-signoff-6
     - 2cf850e
     - all
     - clean-clone make signoff, then --release on dingo_cpr_rev2: tile SIGNOFF PASS; dingo_cpr_slips SIGNOFF OPEN (29 passed); dingo_cpr_rev2 SIGNOFF OPEN (28 passed, mutants open, power goal met), SIGNOFF FAIL at the release on the mutation bar alone (29 passed, record 16 of 16); release 1.3's top by digest; abstract equals release 1.3's; own checks pass
     - +47.6 tile, +10.0 top, +5.1 flat
     - 0
     - +4.5 tile, +2.9 top, +4.4 flat (FF)
     - as rev2-3
     - 0
     - 1,931.3 tile, 7,563.7 top
     - make-signoff-6.rst
   * - release-1.5
     - 2cf850e
     - all
     - release 1.5 declared on make-signoff-6 and its release run
     - as make-signoff-6
     - 0
     - as make-signoff-6
     - as make-signoff-6
     - 0
     - as make-signoff-6
     - release-1.5.rst
   * - frequency-tolerance
     - a53229d, ac91c63, 3f39897
     - model
     - frequency error under BYPASS on clean bursts with random payloads, 20 words: no wrong decision in 1,000,000 bursts at -1,500 and at +1,700 units of 2^-20 turn per symbol, also near zero true frequency at preamble amplitudes 30 to 35, first wrong at -1,630 and +1,860 (bound -1,545 and +1,751); a window whose points all lie in one of the two sets that a rotation of 36.87 degrees maps onto the constellation leaves wrong at any error, zero included: 17-word one-set bursts 10,749 of 1,000,000 at -30 units and none from -20 to +20 with the true frequency within 4 units of zero and amplitude 72; repeated points at zero error 256 of 400,000 (17 words) and 92 of 40,000 (200 words) at amplitude 40, none at 60 to 89; repeated points wrong at every error but 0 in 200-word bursts over the quarter turn, and in 4,332 of 10,000 with the estimator; the worst-window result (-30 to +30 on 4,000 channels) holds on its sampled channels only
     - not a layout run
     - 
     - 
     - 
     - 
     - 
     - frequency-tolerance.rst
   * - rev2-clocks
     - a8d6342
     - dingo_cpr_rev2
     - release 1.5's top rebuilt (make-signoff-6's layout, equal slacks) and timed: clock pairs on the sign-off extraction, hold +2.8 ps from the register file into the core and +34.3 ps back, so ``clk`` may lag ``axi_clk`` by 2.8 ps and lead by 34.3; chain of 11 buffers; tree, insertion delays, skew and budget slacks for the integration notes
     - +10.0 (sign-off), +5.1 (flow)
     - 0
     - +2.9 (sign-off), +6.9 (flow)
     - as rev2-3
     - not run
     - 7,563.7
     - rev2-clocks.rst

The cell counts that set ``NUM_TILES`` are in cell-count.rst.
