dingo-cpr design review
=======================

The architecture plan was reviewed before design work by reviewers who had
no part in it and who were given only the requirements and the plan. Each
finding below has a failing case that can be shown. R1 to R14 came from that
review, R15 to R17 from a second reading of the plan, R18 to R22 from the
review of the plan for recovering the top's hold buffers (release 1.2), R23
to R27 from the review of the plan for recovering the tile's (release 1.3),
R28 to R32 from the review of the plan for the SLIPS ECO (release 1.4), R33
from the review of the ECO's records, R34 to R38 from the review of the
plan for the top's second layout (release 1.5), R39 from a reading of
the integration notes against release 1.5's layout, and R40 from the
measurement of the frequency tolerance. The fixes are in the
dingo-cpr specification, the interface document, the integration notes
and, for R18 to R38, the flow, the ECO's scripts and the own checks.

The last column names the test or run that covers a row and gives its
state. A row is closed when that test exists, passes and covers the failing
case in full, and a row closed in part says what is missing. Bench runs are
the cases of the top's testbench. The bench, the estimator's testbench and
the sweep were run on commit b5927e9. Layout runs carry the names of the run
records: tile-signoff-2 is the resized tile, top-route-2 the routed top
built around it, and make-signoff-1 the whole sign-off of both levels from a
clean checkout, which also ran the own checks on the routed netlists.
top-route-5 is the top of release 1.2, signed off from a clean checkout as
make-signoff-3; tile-route-5 and top-route-9 are the tile and top of
release 1.3, signed off from a clean checkout as make-signoff-4.
eco-slips is the SLIPS ECO on that top and its first whole sign-off run.
rev2-1 to rev2-3 are the layouts of the top's second layout
(``dingo_cpr_rev2``), and make-signoff-6 signs off rev2-3 from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Status counters on ``axi_clk`` miss core events: a one-cycle pulse
       launched on an odd core edge is gone by the next AXI edge, and a
       one-AXI-cycle clear is seen in two core cycles.
     - high
     - Counters count in ``core_clk`` and are read over the synchronous
       path. A clear is a one-AXI-cycle request turned into one core-cycle
       pulse by edge detection. Clear against increment and reads during
       core reset are defined in the interface document.
     - Bench run ``counters`` (events on odd and even edges, clears during
       traffic, a clear meeting an increment, an event at the clear edge),
       and ``resets`` for reads during a core reset. Closed by both runs.
   * - R2
     - The ``axi_clk`` tree is about 200 ps ahead of the core registers
       around the register file, so each of about 290 parameter bits needs
       hold padding (about 2,500 cells).
     - medium
     - The ``axi_clk`` tree is built to the insertion delay of those core
       registers, within 40 ps.
     - Own skew script at every corner, and the hold buffer count in the run
       record. Closed. The own skew check of make-signoff-1 reads the 364
       ``axi_clk`` registers of the routed top on extracted parasitics at
       413.5 to 417.8 ps (SS), 298.3 to 303.3 ps (TT) and 230.7 to 236.0 ps
       (FF), against 400.9 to 418.2, 294.3 to 309.5 and 233.0 to 251.2 ps
       for the top's ``core_clk`` registers, and make-signoff-2 repeats the
       layout. Run hold-buffers counts the padding on the register-file
       paths apart: 556 of the top's 10,853 hold buffers (47.7 um2), 493
       added after the tree and 63 at global routing, against the 2,500
       first feared. 524 lie on the 287 paths from ``axi_clk`` to
       ``core_clk`` (504 into ``u_parameter_latch``), 27 on 18 paths within
       ``axi_clk`` and 5 on 3 paths back. At the fast corner the ``axi_clk``
       registers launch a median 13.7 ps before the core registers they
       feed, since the root's delay chain is tuned on the slow corner's
       arrivals, and the two clocks share no clock path on the die, so none
       of the 23.1 ps derate is credited. Without their buffers 42 of the
       287 paths miss hold at sign-off, the worst by 6.1 ps, and the other
       464 buffers pad paths that meet hold without them. Tuning the chain
       on the fast corner's arrivals would take up the 13.7 ps. Release 1.2
       does so: the chain (14 buffers in top-route-5) grows until, on the
       fast corner's early arrivals, the ``axi_clk`` registers launch no
       earlier than the core registers they feed (4.9 ps after them).
       make-signoff-3 has no hold buffer on the register-file paths, and
       the paths from ``axi_clk`` to ``core_clk`` meet hold by +2.3 ps at
       FF and setup by +186.8 ps at SS, those back by +34.0 and +317.7 ps
       (``make clock-pairs``).
   * - R3
     - A tile core sized from the synthesized area at 58% ends at 67 to 77%
       after the scan swap and repair.
     - medium
     - The core is sized from the projected final area (scan swap and about
       15% for tree and repair) and resized from the first placement.
     - Own floorplan check on the placed tile, in CI. Closed by that check,
       which holds the core to 58% after the scan swap and repair and passes
       at 55.9% with taps on the tile placed for tile-signoff-2. The growth
       from the clock tree on is measured but not checked. Routed, that tile
       fills 57.9% of its core by cell area and 58.4% with taps, and its die
       of 3,696.8 um2 meets the sign-off goal of at most 3,700 um2
       (tile-signoff-2).
   * - R4
     - The floorplan arithmetic was wrong (712 um, not 726), an odd N leaves
       half a column, and four SRAMs fill a 60 um spine and leave no rows.
     - medium
     - N is 12, 14 or 16, chosen on placed cells; the spine is about 72 um
       with row strips beside the SRAMs; figures recomputed.
     - Own floorplan check (aspect, channels, macro and tile positions, pin
       sides) in CI, and the cell count table at first placement. Closed by
       the check, which passes on the top of top-cts-2 (4.00 to 1, channels
       of 8.1 um) and on the top placed around the resized tile in
       top-cts-3 (651.996 by 157.680 um, 4.13 to 1, within the 5%
       allowed), and by the run record Cell count and the number of tiles
       (N = 16 from tile-place-1 and top-place-1).
   * - R5
     - Tile 40% plus spine 60% of the period across the tile boundary
       leaves nothing for the 100 ps of skew allowed, and fast-corner skew
       needs hold padding on all 2,688 ``tr_`` bits.
     - high
     - 55% spine, 35% tile, 10% (89 ps) kept for skew and OCV; a design
       target of 40 ps at the boundary.
     - Flat timing of the hierarchy at SS and FF, and the own skew script.
       Closed by the flat timing and the skew check of make-signoff-1,
       which read every tile's parasitics by path on the routed top. Flat
       timing passes at SS and FF in both modes, at worst +21.8 ps of setup
       (SS) and +7.3 ps of hold (FF), both inside the tiles. Across the
       tile boundary, paths from the top into a tile have +229.4 ps of
       setup at SS and +40.8 ps of hold at FF, and paths from a tile to the
       top +141.0 ps and +31.5 ps. The clock arrivals on the two sides of a
       tile boundary differ by at most 14.2 ps (SS), 16.1 ps (TT) and
       18.9 ps (FF), within the 40 ps target.
   * - R6
     - Clock gates enabled by the input valid stop the flush: the last 16
       window sums of a burst leave only with the next burst, and a
       valid-gated tile keeps power-up garbage.
     - high
     - ``bc_flush`` from the top during core reset and 20 cycles after;
       every gate enable includes flush or reset; a window stage stays
       enabled until the valid of its last slot has passed.
     - Bench run ``short_idle``, and sign-off gate-level runs from random
       and all-ones starts. Closed by ``short_idle`` and the gate-level runs
       of make-signoff-1. ``short_idle`` passes, so the last window sums of
       a 17-word burst leave without a next burst. Sign-off runs every
       bench case on the top's synthesized and final netlists from three
       random starts and from all ones, and all 24 items pass. The tiles are
       simulated from their RTL in those runs, and the tile's final netlist
       passes the same runs in the tile's sign-off of make-signoff-1. The
       tile's own testbench (flushes at power-up and inside segments)
       passes. The four-state check takes both final netlists together from
       X through reset and passes, with 24 burst words of 24 on ``dm_*``.
   * - R7
     - A reset does not clear a burst in the buffer, and a burst whose
       ``eq_start`` falls in the synchronizer's delay loses its start.
     - high
     - Burst descriptors replace framing in the buffer and are reset; the
       specification states each reset's minimum length and the first edge
       at which ``eq_start`` is taken.
     - Bench run ``resets`` (reset mid-burst at minimum length, ``eq_start``
       at edges r1 - 1 to r1 + 2 around release, both resets together).
       Closed by ``resets``, which also checks that no burst met by a core
       reset in the buffer or on its way out ever leaves.
   * - R8
     - Short or close bursts overrun the preamble capture and the
       estimator.
     - medium
     - Bursts are at least 17 words and start at least 256 cycles apart; a
       burst that breaks this, or has a gap, is dropped or cut and counted,
       without disturbing the burst ahead.
     - Bench run ``rules`` (spacing 255, 256, 257, a 16-word burst, gaps).
       Closed by ``rules``, which also compares the burst ahead of each
       dropped one with the transmitted symbols.
   * - R9
     - With test phase 0 on the wrap between index N-1 and 0, a burst that
       starts at -4 degrees leaves a quarter turn off.
     - high
     - Centred test phases; the first payload symbol steps against index
       N/2; the quadrant starts at the preamble's.
     - Bench run ``residual`` (+4 and -4 degrees, back to back). Closed by
       ``residual``, in which every output symbol equals the transmitted
       one.
   * - R10
     - The seed phase is 180 degrees off beyond Rs/128 when the frequency
       is not removed, and a corrected pass at one symbol per cycle ends
       after the payload leaves the buffer.
     - medium
     - A second pass with the frequency removed at four symbols per cycle;
       the estimator finishes within 240 cycles; the capture range is
       stated.
     - Bench run ``frequency``, and the model's capture-range sweep. Closed
       by ``frequency`` (0, +-0.125 and +-0.23 Rs at 26 dB) and by the
       estimator unit testbench, which takes the offset to the edges of the
       range (+-2^18, a quarter turn per symbol) and finds every estimate
       done by edge k_s + 211. That testbench is run by hand and is not part
       of CI. The sweep prints a table without a pass mark, here with no
       symbol error from -0.25 to +0.25 Rs at 20 dB (four trials a point).
   * - R11
     - With ``scan_en`` free in functional mode every scan mux is a live
       crossing, stitching can hang a synchronizer's first stage on a chain,
       and chains that all thread tiles leave the ``axi_clk`` registers
       out.
     - medium
     - ``scan_en`` held at 0 in ``func``; synchronizers stitched first stage
       into second; one top chain for ``axi_clk``.
     - Own scan shift simulation on the final netlists, and sign-off
       crossings in both modes. Closed by the shift check and the crossings
       check of make-signoff-1. The shift check passes on the routed
       netlists of both levels: the tile's four chains of 385, 385, 385 and
       384 flops, and the top's 16 chains of 33,006 flops, 364 of them on
       chain 0, which are the 364 ``axi_clk`` registers. The floorplan check
       finds both synchronizers stitched from first stage into second. The
       crossings check of the top finds no crossing without an entry in
       ``func``, where ``scan_en`` is held at 0, and the two reset
       synchronizers in their scheme. It does not search ``shift``, because
       that mode only shifts the chains, and each chain holds registers of
       one clock.
   * - R12
     - The kit's SRAM model ORs writes into the old word and reads X when
       disabled, so any simulation fails once words are rewritten.
     - high
     - The project's own model of ``fakeram_256x64``, with the LEF's pins,
       named as the macro's model.
     - Every bench run longer than 512 cycles. Closed by the bench. All
       twelve runs are longer than 512 cycles, and ``workload``,
       ``residual`` and ``rules`` carry more than 512 cycles of burst words,
       so words are rewritten throughout both banks. They run on the
       project's model, which the sign-off configuration names as the
       macro's model.
   * - R13
     - "One bank written and the other read" reads as a collision when the
       read is issued in the output cycle.
     - low
     - The bank arithmetic is stated: the word of cycle c goes to bank
       c mod 2 at address (c >> 1) mod 256, is read in cycle c + 255 and
       presented in cycle c + 256.
     - The 273-cycle latency, checked in every bench run, and an assertion
       in the buffer that no bank is read and written in one cycle. Closed
       by the bench. Every run compares ``dm_*`` with the model in every
       cycle, and the framing of each output word with the input word 273
       cycles before it. The buffer's assertion is compiled into the
       testbench, where a failed assertion fails the run.
   * - R14
     - The test-phase table follows N, so a tile hardened before N is fixed
       must be hardened again.
     - low
     - No change: N is set after the first placement and before the tile
       is hardened, in a package that both levels read, and the tile is
       instantiated without a parameter override.
     - Sign-off design check. Closed by the design and levels checks of
       make-signoff-1. The design check passes on both levels, and
       ``NUM_TILES`` stands in the package that both levels read.
       ``phase_tile`` declares no parameter, so no instance can override
       one. The levels check of the top passes on the tile's whole run in
       the same make-signoff-1 (SIGNOFF PASS), which was made on the GDS
       placed in the top and on the same RTL, package included.
   * - R15
     - A burst longer than 256 words with a gap after word 255 cannot be
       dropped whole, because its head has already left on ``dm_*``.
     - high
     - A fault found at age 255 or less drops the burst whole; a later one
       cuts it, with ``dm_end`` and the new ``dm_abort`` on the last good
       word, counts it in ``ABORTED``, and discards input up to
       ``eq_end``.
     - Bench run ``rules`` (1,000-word burst with a gap at word 600). Closed
       by ``rules``, in which that burst leaves as 600 words with ``dm_end``
       and ``dm_abort`` on the last, and ``ABORTED`` counts it.
   * - R16
     - The phase search over a QPSK preamble at the payload's mean power
       picks test phases near +-26.6 degrees, and the quadrant counter can
       step there and turn the whole payload by a quarter turn.
     - high
     - The preamble and the payload are separate window segments; the
       quadrant holds at its start value through the preamble; the first
       payload symbol steps against index N/2.
     - Bench run ``preamble_power``. Closed by ``preamble_power``, in which
       every payload symbol equals the transmitted one.
   * - R17
     - The preamble's quadrant could be corrected twice, once in the seed
       phase of the accumulator and again in the quadrant counter.
     - high
     - The preamble phase is split once: the quadrant is the phase rounded
       to the nearest quarter turn (halfway rounds up), and the accumulator
       is seeded only with the remainder, within +-45 degrees.
     - Bench run ``quadrant`` (phases in every quadrant and at halfway),
       with the generator comparing the model's output with the transmitted
       symbols. Closed by ``quadrant``. The generator finds the four halfway
       preambles, checks that each rounds up, and stops if any symbol of the
       model's output differs from the transmitted one.

   * - R18
     - The global-routing margin is safe only while the after-tree padding
       stays: once the padding after the tree is gone, endpoints sit near
       0 at sign-off, and an estimate calibrated to the median leaves the
       optimistic tail to fail hold at FF.
     - high
     - Each repair's margin is set from the measured correlation of its
       estimate with the sign-off extraction, to cover the most optimistic
       endpoint: the crosstalk terms, which sign-off does not count, are
       left out of the top's timing (the medians go from 5.8 ps below
       sign-off to 0.2 ps above), the margins are 4 ps after the tree,
       5 ps at global routing and 2 ps in a new ECO stage on the routed
       layout, and no repair pads ends that meet its margin.
     - The correlation table (``make hold-correlation``) and hold at
       sign-off at FF and SS. Closed in part. The margins cover the most
       optimistic endpoint on make-signoff-2's netlist (3.6, 4.8 and
       1.7 ps) and make-signoff-3 meets hold at sign-off at every corner
       (+2.3 ps FF, +18.7 ps SS). Measured again on make-signoff-3's own
       layout the tails are wider (7.8, 6.5 and 3.8 ps), at endpoints with
       8 to 19 ps of slack, so the margins do not cover every endpoint of
       that layout; wider margins were not tried.
   * - R19
     - Changes in shared scripts move the tile: stitching by gate, the
       tree repair and the estimate settings are shared by both levels,
       and the tile that ships would no longer be the one signed off.
     - high
     - Each change sits behind a setting that only the top sets
       (``SCAN_STITCH_ORDER``, ``AIM_CROSSTALK``, ``HOLD_PADDING``, the
       margins at global routing and in the ECO stage), and the Makefile
       sets those settings for every level before the level's own, so that
       the top's exported values do not reach the tile's make when the top
       brings the tile's views up to date.
     - The tile compared with ``cmp``. Closed. The tile rebuilt after each
       shared change equals make-signoff-2's in all 21 DEF, netlist, LEF,
       Liberty and SPEF files, with the same GDS digest, in the working
       build and in the clean clone of make-signoff-3. The first top run
       (top-route-3) showed the leak: its exported crosstalk setting
       reached the tile's view generation and changed the tile's timing
       views, and in a rebuild with stale stamps the tile's layout too;
       the Makefile fix came in the next commit.
   * - R20
     - The expected buffer count was above what the analysis supports
       (about 3,100 needed in the present tree, 6,108 from the one
       measured fix).
     - medium
     - A count is expected for each group from its cause and measured at
       global routing, by ``make hold-buffers HOLD_STAGE=5_1_grt``, the
       repairs' counts and ``make scan-links``.
     - The table of expected against measured counts in the hold-buffers
       record. Closed: the table in the hold-buffers record
       (Release 1.2, Expected against measured): 590 hold buffers against
       the 6,108 expected from the global-routing margin alone; 35 scan
       links padded for 782 leaf crossings; none on the register file
       against the 42 paths that missed; the ports' 516 buffers on 153
       short paths kept.
   * - R21
     - ``hold-causes`` cannot judge a run at global routing, and its replay
       copies the stage commands, so a new step breaks its match with the
       build.
     - medium
     - Runs are judged at global routing by ``hold-buffers``, ``scan-links``
       and the repairs' counts; ``hold-causes`` runs on the kept layout
       after sign-off; the replay takes each stage's own margin and the
       padding setting (``hold_options``), as the stage scripts do.
     - The replayed counts against the build's. Closed: on make-signoff-3 the replay adds 2 + 577
       buffers after the tree and 11 at global routing, as the build did,
       with the same worst hold. The ECO stage added no hold buffer and is
       not replayed.
   * - R22
     - Moving the equalizer's capture registers earlier moves their
       padding onto the SRAMs' write data, whose pins need 50 ps of hold.
     - medium
     - A move counts only where the port and SRAM groups fall together. No
       move was made: the ports keep their padding.
     - The port and SRAM groups counted together. Closed: no move was made, and make-signoff-3
       counts 516 buffers on the port paths and 38 on the SRAM paths (903
       and 229 in make-signoff-2); 9 of the 29 padded SRAM paths miss hold
       without their buffers.

   * - R23
     - The tile's sign-off configuration rejects a minimum input delay above
       0: every port has ``[0, 40]`` in ``shift`` and ``bc_*`` ``[0, 65]``
       in ``func``, so a broadcast hold budget fails the ``sdc`` item.
     - medium
     - ``bc_*`` and ``tile_index`` have entries of their own in each mode,
       ahead of ``*``, with the budget as the first figure (2.8125% of the
       period in ``func``, 0.25% in ``shift``) and the measured delivery in
       the comment above them.
     - ``signoff run --early`` on a placed tile with a 20 ps budget: the old
       entries fail ``sdc`` in both modes (216 ports, min at most 0), the new
       ones pass (20 of 20 items); the tile's whole runs pass ``sdc`` in
       both modes (tile-route-2, tile-route-3, make-signoff-4). Closed.
   * - R24
     - The top delivers a broadcast bit earlier than the tile's budget. The
       tile's view carries no minimum input delay and the other checks
       judge slack at the tile's registers, so nothing sees the shortfall.
     - high
     - ``make flat-timing`` reports the delivery at every tile input (the
       earliest arrival less the clock at the copy's reference register)
       and fails below the budget.
     - Seen to fail on make-signoff-3 with a budget of 200 ps (every
       session) and on the rebuilt top with 40 ps (top-route-7) and 50 ps
       (top-route-8, 12 pins, and top-route-9, 7 pins, at FF in both modes);
       passes at 25 ps on each, least 46.4 ps at FF and 82.9 ps at SS on
       top-route-9, the released top. Closed.
   * - R25
     - A hold margin that does not cover the stage's optimistic tail leaves
       endpoints that the stage reads as met and sign-off as missed.
     - high
     - The margins are set from ``make hold-correlation`` at each level, to
       cover the most optimistic 1% of the estimates and the most
       optimistic routed endpoint, measured on two layouts, with a comment
       at each setting.
     - The tile's correlation table (runs/hold-buffers.rst, tile-route-3),
       the replay at the chosen margins, and hold at FF and SS at sign-off:
       tile +3.6 and +3.6 ps, top +4.7 and +19.4 ps, flat +4.4 and +12.2 ps
       (make-signoff-4). Closed in part: at the
       top the placement estimate's 1% on top-route-7 (+7.9 ps) lies above
       the margin after the tree (5.5 ps), which was not raised again.
   * - R26
     - The outline derived from the routed cell area fails the utilization
       check, whose count holds the taps, as the cells alone did at 58.39%
       and would at 58.59% in 173 rows.
     - medium
     - The rows are derived from cells and taps, with the taps scaled by the
       row count. The top reads the tile's views only after ``make
       tile-utilization`` passes on the routed tile.
     - ``make tile-utilization`` before every top floorplan: 57.89% on
       tile-route-2 and tile-route-3, 58.24% on tile-route-4, 58.01% on
       tile-route-5, the released tile. Closed.
   * - R27
     - A change to a shared script or Makefile default moves release 1.2's
       top.
     - medium
     - The shared changes were built into the top on release 1.2's tile and
       compared stage by stage with make-signoff-3.
     - At commit 1d622bb (the moves of the scan reorder, the ECO stage and
       the scan-links report to the shared scripts, the tile's tree and
       floorplan changes) and again at 165e016 and b1b73cd with the top's
       own settings of release 1.2 (margins 4, 5 and 2 ps, no chain lead;
       the pin edge, the port buffers, the tile-utilization step, the
       threshold recovery and the synchronizer stitch added): all 14 DEFs,
       the 3 netlists and 3 SPEFs equal make-signoff-3's (``cmp``), and the
       GDS has the same digest (``flow/gds_digest.py``). Closed.
   * - R28
     - A new flop of the AXI clock put on a core clock leaf and a core
       chain: the clear request of bit 4 is an ``axi_clk`` register of the
       register file; clocked by ``core_clk`` it samples in mid AXI cycle,
       at the instant of the 889 ps AXI input delay (about -27 ps before
       any logic), clears ``SLIPS`` one core edge before bits 0 to 3, fails
       equivalence on its clock source and links the two clocks' chains.
     - high
     - Each new flop hangs on a leaf of the branch that the patched netlist
       gives it and joins a chain of its own clock; the clear request
       (``u_reg_file.clear_request[4]``) is on an ``axi_clk`` leaf and on
       chain 0.
     - eco-slips: ``equiv`` 6 of 6 (the clock source compared),
       ``crossings`` 3 of 3 and ``slack`` 36 of 36, the clear request on
       ``clknet_leaf_15_axi_clk`` and chain 0 (364 to 365 flops);
       scan-shift through all 16 chains with no link between the clocks;
       the bench's ``counters`` case clears bit 4 at an edge that meets
       steps (``SLIPS`` reads 3), also in the gate-level runs (``gatesim``
       24 of 24). Closed.
   * - R29
     - The routed timing repair breaks the frozen placement: an upsized
       start cell is moved by legalization or overlaps its neighbour, and a
       removed start buffer falls outside the patch's list.
     - high
     - Every start instance is dont_touch during the ECO's repair, and its
       start nets too, but those whose pins the patch changed; only new
       buffers and the sizes of new cells change.
     - eco-slips: ``frozen`` figures cells_moved 0, cells_resized 0,
       cells_removed 376 (the patch's list), and ``placement`` 4 of 4; the
       repair added 140 buffers and sized 102 new cells. Closed.
   * - R30
     - The lock item for a configuration of another name: the command asks
       for the locked limits of the configuration's name, and no
       dingo_cpr_slips.limits.toml is locked.
     - medium
     - ``signoff/dingo_cpr_slips.toml`` includes the top's locked
       ``signoff/dingo_cpr.limits.toml``; ``--only lock`` ran on it before
       anything else, and CI runs it on every landing.
     - ``--only lock`` on the new configuration: 2 of 2 items passed
       (signoff 1.6d), again in eco-slips and in CI. Closed.
   * - R31
     - CI already runs the frozen top's mutants (about 20 minutes), so the
       patched RTL would have had none in CI.
     - medium
     - In CI the ECO's configuration takes coverage and mutants in place of
       the frozen top, whose RTL and locked bench cannot change; the frozen
       top keeps lock, design and bench, and ``--early`` runs on the ECO's
       synthesized netlist.
     - CI on a clean clone with an empty ``HOME`` of fe8a344, the
       landing that adds it: passed in 14.8 minutes, the ECO's mutants
       (25 of 30, open on the pending list) taking 14.7 minutes beside the
       tile's, and the early run of the ECO's synthesized netlist 4 of 4
       (runs/eco-slips.rst). Closed.
   * - R32
     - A survivor in the counter's upper bits: a mutant on bit 20 of the
       ``SLIPS`` adder needs 2^20 steps, more than the bench can give.
     - low
     - Listed as the control survivor 108 is, with the steps that it needs
       against the bench's length.
     - The ECO's mutants run drew no mutant in ``SLIPS``'s upper bits: its
       survivors are release 1.3's five (numbered one higher, since a new
       mutant entered the draw) and the control survivor 108. The bench's
       highest count is 9,259 (the counters case), so a stuck bit from 14
       up would survive; bit 19 would need the whole 131,072-cycle length
       at the 4 steps a word that the window allows, and bit 20 or above
       more than 8 steps in every cycle. Closed: nothing to list in this
       draw, and the reach is written down.
   * - R33
     - The flow's routed setup at SS and the sign-off command's differ by
       about 50 ps at the top, and extraction explains only about 16 ps:
       either the top was repaired to a bar far above the command's, or the
       ECO's count path has about 2 ps of margin, not 68.
     - medium
     - ``make setup-correlation`` reads each worst endpoint in a chain of
       sessions from the command's inputs (reproduced in OpenROAD) to the
       flow's own reading, one change a step, and splits each path by term;
       the stage reports time on the tables, as the command does, with the
       aim's worst slacks beside them.
     - setup-correlation on make-signoff-5 (runs/setup-correlation.rst):
       the reproduction equals the command at all 13 top and 14 tile
       endpoints; the layout tool's sign-off aim, which repairs keep,
       takes 26 to 92 ps at the top and 16 to 36 ps at the tile, all in
       cell delays, the flow's extraction 14 to 29 and 4 to 6 ps (8 to 11%
       more net capacitance), the timers at most 5.9 ps, and the SDC,
       load, corners, derates, uncertainty, port references and the tile's
       view nothing. The command's reading holds: the count path has
       +84.2 ps. The reports' change left the rebuilt layouts equal
       (``cmp``, GDS digests). Closed; the setup bar that repairs keep is
       listed for a later recovery.

   * - R34
     - Spare flops with a tied clock and no chain stop the flow's own
       stages: the scan stitch traces a clock port to every scan flop, the
       repair's constraint check and flat timing list every register clock
       pin without a clock, and the floorplan check wants every scan flop on
       one chain.
     - high
     - Spare flops are clocked from their domain's clock net before the
       tree (``axi_clk`` at the register file, ``clk`` elsewhere), so that
       the tree builder makes them sinks of the nearest leaf; D is tied by
       the group's tie-low, SE is on ``scan_en``, and they carry no
       dont_touch. They are made and locked by a stage of their own
       (``2_4_spares``) ahead of global placement and stitched onto the
       chains like any other flop.
     - rev2-1 to rev2-3: the stitch puts all 64 spare flops on the chains
       (8 on chain 0), the repair's constraint check passes,
       ``check-floorplan`` passes (8,488 scan flops, none left out); the
       command's ``structure``, ``equiv`` and ``rtl`` pass on the first
       placed netlist with the spares in (``-D stage=3_3_repair``) with no
       new ``[[allow]]`` or ``[[inserted]]`` entry; scan shift passes on
       rev2-3 and in make-signoff-6. Closed.
   * - R35
     - The setup margin would be set on the wrong pair of readings: setup
       is repaired on estimates at placement and global routing, and the
       routed stages mend only hold, slew and capacitance, so a loss of
       20.6 ps after a 5 ps margin fails flat timing and sign-off.
     - high
     - ``make setup-estimates`` reads every endpoint's setup at SS on the
       tables as the global-routing stage left it against the routed
       layout's own extraction; the margin (10 ps) covers the most
       optimistic endpoint under 100 ps, with no credit for the flow's
       extraction being more pessimistic than the command's. The routed
       hold repair and the threshold recovery, which runs last and swaps
       only cells of the same footprint, keep 5 ps on the flow's
       extraction for what flat timing reads below the top alone.
     - rev2-correlation (three layouts): the most optimistic endpoint
       under 100 ps is +2.0 to +8.5 ps; rev2-1's recovery to +0.1 ps gave
       -3.3 ps flat, which set the guard; rev2-3 reads +5.1 ps on the
       flow's extraction and +5.1 ps flat, and the command's whole run in
       make-signoff-6 is given in its record. Closed.
   * - R36
     - The scan pins move, so the second layout is not a drop-in: the
       stitch moves ``scan_out[0..15]`` and ``scan_in[0]`` to each chain's
       end flop.
     - medium
     - Every signal pin is fixed at release 1.3's place from a pin file of
       its final DEF (``flow/dingo_cpr_rev2/pins.txt``), the stitch leaves
       pins where they are (``SCAN_PINS = fixed``) and turns each chain's
       walk round so that it ends on the flop nearest its ``scan_out``
       pin, and no later stage places pins.
     - ``make same-abstract`` compares the second layout's abstract LEF
       with release 1.3's (``cmp``): equal in the working tree on rev2-3
       and in make-signoff-6 (its record), and seen to fail on a copy with
       ``clk`` moved by 64 nm. ``flow/checks/chain_ends.py``: at the
       stitch every one of the 16 chains ends on the flop nearest its pin;
       on the final layout three end 0.1 to 1.2 um farther than another
       flop of their chain, since legalization and repairs move flops
       after the stitch. Closed for the pins; the chain ends hold at the
       stitch only.
   * - R37
     - ``except = ["spare*"]`` in a metal-only ECO's ``[frozen]`` table
       fails every correct ECO and passes a wrong one.
     - medium
     - A metal-only ECO keeps ``base_layers`` and lists under ``except``
       only the exact instances that it changes, each with its reason
       (dingo-cpr integration, Spare cells).
     - The metal-only ECO's ``frozen`` run, planned for release 1.6, was
       not made. Open.
   * - R38
     - ASAP7 has no 2:1 mux cell, so a group script that looks one up by
       name stops.
     - low
     - Each group holds an AO22 with its own inverter as the mux; the
       stage names every master it places and stops on one that the
       libraries lack or ``DONT_USE_CELLS`` bars.
     - The spare-cell stage of rev2-1 to rev2-3 and of make-signoff-6
       places 32 groups with the AO22 and inverter in each. Closed.
   * - R39
     - The integration notes give release 1.3's clock figures for release
       1.5's top, which built its tree again: they allow ``clk`` to lag
       ``axi_clk`` by 15.2 ps, and a ``clk`` 5 ps late fails hold from
       ``u_reg_file.preamble_word[71]`` into
       ``u_parameter_latch.burst_pattern[71]`` by 2.1 ps at FF.
     - medium
     - The clock pairs of the second layout are measured on its sign-off
       extraction and published, with its chain, tree, insertion delays
       and budget slacks: ``clk`` may lag by at most 2.8 ps and lead by
       at most 34.3 ps.
     - rev2-clocks (``make LEVEL=dingo_cpr_rev2 clock-pairs``). Open in
       part: the allowance is now stated, but the layout keeps 2.8 ps,
       and a larger one needs a layout change that was not made.
   * - R40
     - A clean 200-word burst with ``CTRL.ENABLE`` alone whose payload
       repeats (-96, 32) leaves 742 of its 1,472 payload symbols wrong, in
       the RTL and in the model: a rotation by 36.87 degrees takes four of
       the constellation's points onto four others, so a window that holds
       only points of one such set fits a test phase that far off, and ties
       go to the lower index. 17-word bursts, whose eight payload symbols
       share one window, meet such a window in random data too. Under
       ``CTRL.BYPASS`` such windows leave wrong at zero frequency error as
       well, most often near zero true frequency, where theta's rounding
       error is largest.
     - medium
     - The specification (Cycle budget and capture range) states the
       tolerated frequency error for random payloads in bursts of 18 words
       or more, and that a window whose payload points all lie in one set
       can leave decisions wrong at any error, zero included, with the
       rates measured; the interface's ``FIXED_FREQ`` row says the same.
       The design is not changed.
     - frequency-tolerance (``sweep_tolerance.py --payload constant``,
       ``sweep_channels.py``, ``worst_window.py``) and probe cases of the
       bench, not committed. Open: the block still decides such payloads
       wrong.

Thirty-five rows are closed, R18, R25 and R39 are closed in part, R37 is
open until the metal-only ECO of release 1.6 runs, and R40 is open.
