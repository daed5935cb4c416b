dingo-cpr design review
=======================

The architecture plan was reviewed before design work by reviewers who had
no part in it and who were given only the requirements and the plan. Each
finding below has a failing case that can be shown. R1 to R14 came from that
review, R15 to R17 from a second reading of the plan. The fixes are in the
dingo-cpr specification and the interface document. A row stays open until
the test or run named in its last column exists and passes.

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
     - bench run ``counters`` (events on odd and even edges, clears during
       traffic, a clear meeting an increment); open
   * - R2
     - The ``axi_clk`` tree is about 200 ps ahead of the core registers
       around the register file, so each of about 290 parameter bits needs
       hold padding (about 2,500 cells).
     - medium
     - The ``axi_clk`` tree is built to the insertion delay of those core
       registers, within 40 ps.
     - own skew script at every corner; hold buffer count in the run
       record; open (clock tree not yet built)
   * - R3
     - A tile core sized from the synthesized area at 58% ends at 67 to 77%
       after the scan swap and repair.
     - medium
     - The core is sized from the projected final area (scan swap and about
       15% for tree and repair) and resized from the first placement.
     - own floorplan check on the placed tile, in CI; open
   * - R4
     - The floorplan arithmetic was wrong (712 um, not 726), an odd N leaves
       half a column, and four SRAMs fill a 60 um spine and leave no rows.
     - medium
     - N is 12, 14 or 16, chosen on placed cells; the spine is about 72 um
       with row strips beside the SRAMs; figures recomputed.
     - own floorplan check (aspect, channels, macro and tile positions, pin
       sides) in CI; cell count table at first placement; open
   * - R5
     - Tile 40% plus spine 60% of the period across the tile boundary
       leaves nothing for the 100 ps of skew allowed, and fast-corner skew
       needs hold padding on all 2,688 ``tr_`` bits.
     - high
     - 55% spine, 35% tile, 10% (89 ps) kept for skew and OCV; a design
       target of 40 ps at the boundary.
     - flat timing of the hierarchy at SS and FF; own skew script; open
   * - R6
     - Clock gates enabled by the input valid stop the flush: the last 16
       window sums of a burst leave only with the next burst, and a
       valid-gated tile keeps power-up garbage.
     - high
     - ``bc_flush`` from the top during core reset and 20 cycles after;
       every gate enable includes flush or reset; a window stage stays
       enabled until the valid of its last slot has passed.
     - bench run ``short_idle``; sign-off gate-level runs from random and
       all-ones starts; open
   * - R7
     - A reset does not clear a burst in the buffer, and a burst whose
       ``eq_start`` falls in the synchronizer's delay loses its start.
     - high
     - Burst descriptors replace framing in the buffer and are reset; the
       specification states each reset's minimum length and the first edge
       at which ``eq_start`` is taken.
     - bench run ``resets`` (reset mid-burst at minimum length,
       ``eq_start`` at each edge around release, both resets together);
       open
   * - R8
     - Short or close bursts overrun the preamble capture and the
       estimator.
     - medium
     - Bursts are at least 17 words and start at least 256 cycles apart; a
       burst that breaks this, or has a gap, is dropped or cut and counted,
       without disturbing the burst ahead.
     - bench run ``rules`` (spacing 255, 256, 257, a 16-word burst, gaps);
       open
   * - R9
     - With test phase 0 on the wrap between index N-1 and 0, a burst that
       starts at -4 degrees leaves a quarter turn off.
     - high
     - Centred test phases; the first payload symbol steps against index
       N/2; the quadrant starts at the preamble's.
     - bench run ``residual`` (+4 and -4 degrees, back to back); open
   * - R10
     - The seed phase is 180 degrees off beyond Rs/128 when the frequency
       is not removed, and a corrected pass at one symbol per cycle ends
       after the payload leaves the buffer.
     - medium
     - A second pass with the frequency removed at four symbols per cycle;
       the estimator finishes within 240 cycles; the capture range is
       stated.
     - bench run ``frequency``; the model's capture-range sweep; open
   * - R11
     - With ``scan_en`` free in functional mode every scan mux is a live
       crossing, stitching can hang a synchronizer's first stage on a chain,
       and chains that all thread tiles leave the ``axi_clk`` registers
       out.
     - medium
     - ``scan_en`` held at 0 in ``func``; synchronizers stitched first stage
       into second; one top chain for ``axi_clk``.
     - own scan shift simulation on the final netlists; sign-off crossings
       in both modes; open
   * - R12
     - The kit's SRAM model ORs writes into the old word and reads X when
       disabled, so any simulation fails once words are rewritten.
     - high
     - The project's own model of ``fakeram_256x64``, with the LEF's pins,
       named as the macro's model.
     - every bench run longer than 512 cycles; open
   * - R13
     - "One bank written and the other read" reads as a collision when the
       read is issued in the output cycle.
     - low
     - The bank arithmetic is stated: the word of cycle c goes to bank
       c mod 2 at address (c >> 1) mod 256, is read in cycle c + 255 and
       presented in cycle c + 256.
     - 273-cycle latency checked in every bench run; an assertion in the
       buffer that no bank is read and written in one cycle; open
   * - R14
     - The test-phase table follows N, so a tile hardened before N is fixed
       must be hardened again.
     - low
     - No change: N is set after the first placement and before the tile
       is hardened, in a package that both levels read, and the tile is
       instantiated without a parameter override.
     - sign-off design check; open
   * - R15
     - A burst longer than 256 words with a gap after word 255 cannot be
       dropped whole, because its head has already left on ``dm_*``.
     - high
     - A fault found at age 255 or less drops the burst whole; a later one
       cuts it, with ``dm_end`` and the new ``dm_abort`` on the last good
       word, counts it in ``ABORTED``, and discards input up to
       ``eq_end``.
     - bench run ``rules`` (1,000-word burst with a gap at word 600); open
   * - R16
     - The phase search over a QPSK preamble at the payload's mean power
       picks test phases near +-26.6 degrees, and the quadrant counter can
       step there and turn the whole payload by a quarter turn.
     - high
     - The preamble and the payload are separate window segments; the
       quadrant holds at its start value through the preamble; the first
       payload symbol steps against index N/2.
     - bench run ``preamble_power``; open
   * - R17
     - The preamble's quadrant could be corrected twice, once in the seed
       phase of the accumulator and again in the quadrant counter.
     - high
     - The preamble phase is split once: the quadrant is the phase rounded
       to the nearest quarter turn (halfway rounds up), and the accumulator
       is seeded only with the remainder, within +-45 degrees.
     - bench run ``quadrant`` (phases in every quadrant and at halfway);
       generator compares the model's output with the transmitted symbols;
       open
