dingo-cpr specification
=======================

dingo-cpr recovers the carrier of one polarization of 16-QAM upstream bursts
by blind phase search. It takes eight equalized symbols in every cycle of the
1.125 GHz core clock, which is the 9 GBd symbol rate over eight, and gives
eight derotated symbols in every cycle to the soft demapper. Each burst is
held for 256 cycles in an SRAM buffer while its QPSK preamble is analyzed.
The frequency and the starting phase found in the preamble seed a phase
accumulator, and ``NUM_TILES`` identical tiles (N, 16 in this design) then
try N test phases on every symbol at once. For each symbol the tile with the
smallest windowed squared distance wins, and its rotated symbol, corrected by
whole quarter turns, leaves on the east edge.

The block is hardened on ASAP7 at 1.125 GHz at the SS corner (0.63 V,
100 C). It has two levels: the tile ``phase_tile``, one hard macro placed N
times, and the top ``dingo_cpr``, which holds the rest of the logic and the
four SRAMs. Ports and registers are specified in the interface document
(dingo-cpr interface). This document gives the function bit for bit, the
pipeline, the clocks and resets, and the physical plan.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - input stage
     - top, west
     - registers ``eq_*`` and applies the burst rules
   * - preamble capture
     - top, west
     - holds the 16 preamble words (128 symbols) of the current burst
   * - frequency estimator
     - top, west
     - known-data removal, lag-1 differential sum, serial CORDIC, second
       pass with the frequency removed, seed split
   * - burst buffer
     - top, centre
     - four ``fakeram_256x64`` in two banks of 128 bits, fixed delay of 256
       cycles
   * - burst descriptors
     - top, centre
     - start and end time and fault state of each burst in flight
   * - phase accumulator
     - top, centre
     - phase of each of the eight symbols of a word, 20 bits of a turn
   * - broadcast
     - top, centre
     - registers symbols, phases, framing and flush once and fans them out
       to all tiles
   * - test-phase tile
     - tile
     - adds its test phase, rotates, rounds and saturates, forms the squared
       distance to the nearest 16-QAM point, sums it over a centred
       32-symbol window
   * - phase selection
     - top, spine
     - minimum of {metric, index} over the tiles in four compare-select
       levels
   * - unwrap
     - top, east
     - quadrant counter and quarter-turn rotation; step flags for
       ``SLIPS`` (release 1.4)
   * - output stage
     - top, east
     - registers ``dm_*`` next to the pins
   * - register file
     - top, north
     - AXI4-Lite slave on ``axi_clk``, burst parameters and status counters,
       ``SLIPS`` among them from release 1.4

Cycles are counted in core clock edges. A word sampled from ``eq_*`` at edge
k moves through the block as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - k
     - input register
   * - k + 1
     - SRAM write (bank and address below)
   * - k + 256
     - SRAM output register (read issued in the cycle before)
   * - k + 257
     - buffer read register (bank select)
   * - k + 258
     - broadcast register, driving the ``bc_*`` pins of every tile
   * - k + 259
     - tile input register
   * - k + 267
     - tile output register (``TILE_DEPTH`` = 8 after the input register)
   * - k + 268
     - selection level 1, the two tiles of a column
   * - k + 269
     - selection level 2, column pairs
   * - k + 270
     - selection level 3, column quads
   * - k + 271
     - selection level 4, final
   * - k + 272
     - unwrap register
   * - k + 273
     - output register, driving ``dm_*``; ``SLIPS`` adds the word's steps
       (release 1.4; the unwrap loads its step flags at k + 272)

A word sampled at edge k therefore appears on ``dm_*`` after edge k + 273,
and the demapper samples it at edge k + 274. From a tile's output register
to the ``dm_*`` port there are six register stages (``SELECT_DEPTH``), two
fewer than the limit of eight, so that two registers remain available for
the longest wires.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input symbol
     - 8-bit two's complement I and Q. Symbol j of a word is in bits
       [8j+7:8j], j = 0 earliest. The 16-QAM grid is expected at +-32 and
       +-96.
   * - burst symbol index
     - n = 8w + j for symbol j of word w of a burst, w = 0 at ``eq_start``
   * - frequency F
     - 20-bit two's complement fraction of a turn per symbol
   * - phase
     - 20-bit unsigned fraction of a turn in the accumulator, 12 bits
       (the upper ones) on ``bc_phase``
   * - coefficients
     - 10-bit two's complement, 256 for 1.0
   * - rotated symbol
     - 6-bit two's complement I and Q, grid +-8 and +-24
   * - distance
     - 6 bits unsigned, saturating at 63
   * - window sum
     - 11 bits unsigned in the tile
   * - metric
     - 9 bits unsigned, the window sum with its two LSBs dropped
   * - output symbol
     - 6-bit two's complement I and Q, same grid as the rotated symbol

Integer division by a power of two below is an arithmetic shift, which
rounds toward minus infinity. ``mod`` gives a result in [0, m).

Sine table
~~~~~~~~~~

For o = 0 to 256, T(o) = round(256 sin(pi o / 512)), rounded from the exact
value. Four entries lie within 0.002 of a tie: T(77) = 117 (116.5014),
T(104) = 152 (152.4990), T(108) = 157 (157.4993) and T(199) = 241
(240.5016). For a 10-bit angle a with quadrant h = a >> 8 and offset
o = a mod 256, the coefficients are

.. list-table::
   :header-rows: 1

   * - h
     - C(a)
     - S(a)
   * - 0
     - T(256 - o)
     - T(o)
   * - 1
     - -T(o)
     - T(256 - o)
   * - 2
     - -T(256 - o)
     - -T(o)
   * - 3
     - T(o)
     - -T(256 - o)

so that C(a) = round(256 cos(2 pi a / 1024)) and S(a) = round(256 sin(2 pi
a / 1024)). Both the tiles and the estimator use this table.

Rotation
~~~~~~~~

A symbol (I, Q) is rotated by minus an angle a (10 bits of a turn) as

   X = I C(a) + Q S(a),  Y = Q C(a) - I S(a)

and in the tile the result is rounded half up and saturated:
r_I = sat6((X + 512) >> 10), r_Q = sat6((Y + 512) >> 10), where sat6 clamps
to [-32, 31]. An input at the +-32 and +-96 grid lands on +-8 and +-24.

Test phases
~~~~~~~~~~~

Tile k (``tile_index`` = k, 0 to N-1) adds the test phase
t_k = round((k - N/2) 1024 / N) mod 4096 to the 12-bit broadcast phase of
each symbol. For N = 16 this is (k - 8) 64, so index N/2 means no residual
and the test phases cover -45 to +39.4 degrees. For N = 12 and 14 the
products are never halfway, so the rounding needs no tie rule.

The tile's angle for symbol j is alpha = (``bc_phase[12j+11:12j]`` + t_k)
mod 4096, and the table index is a = alpha >> 2.

Distance and window
~~~~~~~~~~~~~~~~~~~

Each rotated component x (6 bits) is sliced to the nearest grid point
16 floor(x / 16) + 8, which is one of -24, -8, 8 and 24. The error
e = x - 16 floor(x / 16) - 8 lies in [-8, 7] and is the 4-bit two's
complement number {not x[3], x[2:0]}. The distance is
d = min(e_I^2 + e_Q^2, 63).

The window of symbol n is centred: W(n) is the sum of d(m) for m from n - 16
to n + 15 (32 symbols), where d(m) counts as zero unless symbol m belongs to
the same window segment as symbol n. The metric is M(n) = W(n) >> 2.

A window segment is a run of broadcast words that begins with ``bc_start``
and ends with ``bc_end``, all with ``bc_valid`` high. The top sends each
burst as two segments: the preamble (words 0 to 15) and the payload (word 16
to the last). Preamble distances therefore never enter a payload window,
and the QPSK preamble, whose amplitude the block does not know, cannot pull
the phase search of the payload.

Tile framing and flush
~~~~~~~~~~~~~~~~~~~~~~

A tile samples its ports at every rising edge of ``clk``. A word is
accepted at edge e when ``bc_valid`` is high and ``bc_flush`` is low there,
and it takes the test phase of the ``tile_index`` sampled with it. The
word's results (``tr_metric``, ``tr_i`` and ``tr_q``) appear after edge
e + 8, and the word is said to be delivered at that edge. The outputs change
only at an edge that delivers a word, or at an edge of a flush as given
below, and hold their value at every other edge. ``scan_out`` is not
defined while ``scan_en`` is low.

``bc_start`` and ``bc_end`` are read only with an accepted word. A window
segment at the tile's ports is formed as follows:

- An accepted word with ``bc_start`` begins a segment.
- An accepted word without ``bc_start`` continues the segment of the word
  accepted at the edge before it when that word left its segment open. A
  word leaves its segment open when it began or continued a segment and
  has no ``bc_end``.
- Any other accepted word is a segment of its own, which no later word
  continues. This covers a word without ``bc_start`` after a gap, after a
  word with ``bc_end`` or after a flush.

The window rule above then applies within each segment, so a word that is
a segment of its own has the metric (sum of d over its eight symbols) >> 2
for every symbol.

``bc_flush`` is the tile's synchronous reset. After power-up the tile's
registers are unknown, so a flush must come before the first word. Let the
flush be high at edges f to f + L - 1. A flush of one cycle (L = 1) is
enough; the top holds it for the core reset and ``FLUSH_CYCLES`` after it
(Resets). For the words accepted since the previous flush ended, the
outcome is:

.. list-table::
   :header-rows: 1

   * - word sampled at edge
     - outcome
   * - f - 7 or earlier
     - delivered at e + 8 (at f + 1 at the latest), as without the flush
   * - f - 6 and f - 5
     - delivered at e + 8 if e + 8 <= f + L, with the window that it has
       without the flush, and otherwise lost
   * - f - 4 to f - 1
     - delivered at e + 8 if e + 8 <= f + L, as a segment of its own, and
       otherwise lost
   * - f to f + L - 1
     - not accepted, whatever ``bc_valid``, ``bc_start``, ``bc_end`` and
       the data are
   * - f + L and later
     - accepted as usual; no segment is open at f + L, so that word begins
       one only with ``bc_start``

A lost word is never delivered. The flush clocks every stage at the edges
f + 1 to f + L, and an edge among them that delivers no word leaves the
outputs undefined until the next word is delivered. After a one-cycle flush
in a continuous stream, for example, the word sampled at f - 7 is delivered
at f + 1, the outputs then hold, and the first word sampled after the flush
(at f + 1) is delivered at f + 9. The outputs are also undefined after
power-up until the first word after the first flush is delivered. At the
top, ``bc_valid`` is low during every flush and the outputs of a word with
``bc_valid`` low are never used.

Phase selection
~~~~~~~~~~~~~~~

For each symbol the key {M, k} (metric in the upper 9 bits, tile index in
the lower 4) is compared over all tiles, and the smallest key wins. A tie of
metrics therefore goes to the lower tile index in any order of the tree, so
the tree can follow the floorplan. The winner carries its rotated symbol
(r_I, r_Q) and its index k.

Unwrap
~~~~~~

The unwrap holds a quadrant q (2 bits) for the burst. For each symbol n, in
order, with winning index k_n:

- At the first word of a burst, q is set to the burst's starting quadrant
  q0 (below).
- In the preamble (n < 128), q stays at q0 and no step is counted.
- In the payload, the step is s = k_n - k_prev, with k_prev = N/2 for the
  first payload symbol (n = 128) and k_(n-1) after it. If s < -N/2, q
  becomes q + 1 mod 4; if s > N/2, q becomes q - 1 mod 4; otherwise it
  keeps its value. The symbol uses the updated q.

The output symbol is the winner's rotated symbol turned by -q quarter
turns: (r_I, r_Q) for q = 0, (r_Q, -r_I) for 1, (-r_I, -r_Q) for 2 and
(-r_Q, r_I) for 3. Negation saturates, so -(-32) gives 31.

Slip counter (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~

This counter arrives with release 1.4, as a functional ECO on release 1.3's
routed top (run eco-slips); release 1.3 has no ``SLIPS``
and leaves 0x48 unmapped. ``SLIPS`` counts every quarter-turn step of the
unwrap. A cycle slip of the phase search shows only as such a step, but the
unwrap also steps while it tracks a true phase drift past 45 degrees, and
again at each return across that edge, so ``SLIPS`` is an upper bound on
the cycle slips.

- A step is a payload symbol whose quadrant changes in the rule above
  (s < -N/2 or s > N/2), whichever way it turns. Preamble symbols take no
  step. A word holds 0 to 8 steps.
- The step flags are registered before they are counted, so no path of
  release 1.3 gains logic. The unwrap loads a word's eight step flags at
  the edge that loads the unwrap register (k + 272 in the pipeline above),
  and only for a valid word; otherwise it loads zeros. The status counters
  add the number of flags that are set, 0 to 8, to ``SLIPS`` at the next
  edge (k + 273), the edge that loads the word into the output register.
  The latency (273 cycles, six stages from a tile's output register to
  ``dm_*``) and the throughput (eight symbols a cycle) do not change.
- Visibility: let d be the core edge that loads a word into the output
  register, so that the word is on ``dm_*`` in the cycle after d. Its steps
  are in ``SLIPS`` after edge d, and a read whose address handshake is at
  an AXI edge d + K or later returns them, with K = 1 core edge. A read at
  edge d itself returns the count before them, since the register file
  takes the value as it is just before its handshake edge. Each step is
  counted once, in the word that leaves with it; a word that the core
  reset stops before it leaves is not counted, since that reset clears
  ``SLIPS`` at the same edge.
- ``SLIPS`` is 32 bits, counts in ``core_clk`` and wraps. It is a core
  register: the core reset clears it (edges r0 + 2 to r1 + 1, as every
  counter), a read whose address handshake is at one of those edges
  returns 0, and an AXI reset alone leaves it counting.
- ``CLEAR`` bit 4 clears it under the rules of bits 0 to 3: the request is
  an ``axi_clk`` register of the register file, high for one AXI cycle,
  and the core takes it by edge detection in ``core_clk``. ``CLEAR``
  written at AXI edge E makes ``SLIPS`` read 0 after core edge E + 1, with
  the steps added at edge E or earlier cleared. A clear that meets a count
  at edge E + 1 acts first, and the steps of that edge are then added, so
  ``SLIPS`` reads their number (0 to 8).

Frequency estimator
-------------------

The estimator works on the 128 preamble symbols y_n of a burst, n = 0 to
127, from the preamble capture.

Known-data removal
~~~~~~~~~~~~~~~~~~

The preamble pattern is 256 bits, b_0 to b_255, from the registers
``PREAMBLE0`` to ``PREAMBLE7`` latched at the burst start (bit i is bit
i mod 32 of register i / 32). Symbol n is p_n = (pI, pQ) with
pI = 1 - 2 b_(2n) and pQ = 1 - 2 b_(2n+1). Its removal gives

   zI_n = pI yI_n + pQ yQ_n,  zQ_n = pI yQ_n - pQ yI_n

which is y_n times the conjugate of p_n, 10 bits with a sign.

First pass
~~~~~~~~~~

One lag-1 differential product is formed per cycle and summed:

   DI = sum over n = 1..127 of (zI_n zI_(n-1) + zQ_n zQ_(n-1))

   DQ = sum over n = 1..127 of (zQ_n zI_(n-1) - zI_n zQ_(n-1))

and the frequency is F = V(DI, DQ), the CORDIC angle below, read as a
20-bit two's complement number. With ``CTRL.BYPASS`` set at the burst start,
the first pass is skipped and F is ``FIXED_FREQ`` as latched then.

Second pass
~~~~~~~~~~~

With the frequency removed, the preamble gives the phase of its first
symbol. For each n the angle b_n = ((n F) mod 2^20) >> 10 is looked up, and

   SI = sum over n = 0..127 of (zI_n C(b_n) + zQ_n S(b_n))

   SQ = sum over n = 0..127 of (zQ_n C(b_n) - zI_n S(b_n))

are summed without rounding. The phase is theta = V(SI, SQ), 20 bits
unsigned. This pass runs at four symbols per cycle (32 cycles), so that it
fits the cycle budget.

CORDIC angle
~~~~~~~~~~~~

V(X0, Y0) of two integers is computed in vectoring mode, one iteration per
cycle, on 32-bit two's complement values:

1. If X0 < 0, then X = -X0, Y = -Y0 and A = 2^19; otherwise X = X0,
   Y = Y0 and A = 0.
2. For i = 0 to 17: if Y >= 0, then (X, Y, A) becomes
   (X + (Y >> i), Y - (X >> i), A + A_i), else
   (X - (Y >> i), Y + (X >> i), A - A_i), with all three updated from the
   old values.
3. V = A mod 2^20.

The constants A_i = round(2^20 atan(2^-i) / (2 pi)) are, for i = 0 to 17:
131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41,
20, 10, 5, 3, 1.

Seed split
~~~~~~~~~~

The phase theta holds the whole starting orientation. It is split once,
so that the quadrant is corrected by the unwrap alone and the accumulator
by the remainder alone:

   q0 = ((theta + 2^17) >> 18) mod 4

   r0 = (theta - q0 2^18) mod 2^20, a value within +-45 degrees of zero

A phase exactly halfway between two quarter turns rounds up. The phase of
burst symbol n, preamble included, is A_n = (r0 + n F) mod 2^20, and its
broadcast phase is A_n >> 8. Together with the unwrap's start at q0, the
block rotates symbol n by -(theta + n F) when the winning test phase is
zero and no step has been counted.

Cycle budget and capture range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator must have F, theta, q0 and r0 ready no later than edge
k_s + 240, where k_s samples the burst's ``eq_start``, so that they are in
place before the burst's first word leaves the buffer at edge k_s + 257.
The first pass starts as soon as the second preamble word is captured and
runs 127 cycles; each CORDIC takes 18 cycles, and the second pass 32
cycles, which leaves margin for the registers between them. The values are
loaded, together with ``LAST_FREQ`` and ``LAST_PHASE``, at edge k_s + 211,
or at k_s + 60 with ``CTRL.BYPASS``.

The capture range is a frequency offset of +-Rs/4 (a quarter turn per
symbol, +-2.25 GHz at 9 GBd). The lag-1 product of known-data-removed
symbols is unambiguous up to half a turn per symbol, and the quarter-turn
bound leaves room for noise on the 127 products.

The frequency F that derotates a burst (the estimate, or ``FIXED_FREQ``
under ``CTRL.BYPASS``) may differ from the burst's true frequency by only a
small error dF = F - F_true. With that error, theta is the phase at the
middle of the preamble (symbol 63.5), q stays at q0 through the preamble,
and the first payload symbol steps against N/2, so it cannot step. Its
window holds symbols 128 to 143, whose residual phases run from -64.5 dF to
-79.5 dF turns. The tiles reach residuals from -45 to +39.4 degrees, and
beyond the midpoints to the next quadrant's test phases (-47.8 and +42.2
degrees for N = 16) they pick the neighbouring quadrant. The whole payload
then leaves a quarter turn wrong. Once the window's last symbols lie beyond
a midpoint, the window's sum can move to the neighbouring quadrant's test
phase, at an error that depends on the payload and on the rounding of
theta, before the window's mean residual (-72 dF turns) gets there. Every
symbol of the window stays inside the midpoints while the error stays below
47.8 / (360 x 79.5) turn per symbol (1,751 units of 2^-20 turn) when F is
above the true frequency and below 42.2 / (360 x 79.5) (1,545 units) when
it is below.

The tolerated error for clean bursts of 18 words or more whose payload
points are independent and uniformly drawn, as scrambled data give, is dF =
-1,500 to +1,700 units (0.00143 and 0.00162 turn per symbol, 12.9 and 14.6
MHz at 9 GBd). It is that bound less 45 and 51 units, about 1.2 degrees at
symbol 143, held back for the rounding of theta, of the derotation angle
(to 1/1024 turn) and of the rotated symbols, which the bound leaves out. It
was measured, not proved, on the bit-exact model under ``CTRL.BYPASS`` (run
frequency-tolerance): with the true frequency drawn over the quarter turn
and the preamble at amplitude 96, no wrong decision in 1,000,000 bursts of
20 words at each end, in 100,000 at every 100 units between the ends, or in
2,000 bursts of 2,700 words at each end; with the true frequency a whole
number of units within 4 of zero, none in 1,000,000 20-word bursts at each
end with amplitudes 30 to 35, or in 100,000 200-word bursts at each end and
at zero with amplitudes 40 to 90. The first wrong decisions came at -1,630
and +1,860 units (1 and 6 bursts in 100,000, at steps of 20 units). Noise
narrows the range, by an amount that was not measured.

The payload's points matter as well. A rotation by 36.87 degrees one way
takes each of (32, 96), (-96, 32), (-32, -96) and (96, -32) onto another
point of the constellation, and one the other way does the same for
(96, 32), (-32, 96), (-96, -32) and (32, -96). A window whose symbols all
lie in one of these two sets therefore fits a test phase 36.87 degrees off
nearly as well as the right one. The rounding of theta and the
derotation's steps of 1/1024 turn can make that test phase fit as well or
better, and ties go to the lower index; the decisions then leave wrong.
This can happen at any frequency error, zero included. Theta's rounding
error is largest near zero true frequency, where the input rounding of the
preamble repeats from symbol to symbol instead of averaging out: over
200,000 clean preambles with ``FIXED_FREQ`` equal to the true frequency,
theta lay from -0.40 to +0.80 degrees off the carrier phase at symbol 0 at
amplitude 72 within 4 units of zero, against -0.30 to +0.39 degrees over
the quarter turn (-0.71 to +1.11 and -0.31 to +0.81 at amplitude 40; the
mean was +0.17 to +0.20 degrees in each case). The range above is stated
for random payload data, and a window whose payload points all lie in one
set can leave decisions wrong at any error:

- A payload that repeats one of those eight points has every window in one
  set.
- A 17-word burst has eight payload symbols, which share one window
  (symbols 128 to 135), and random data put all eight in one set in 2 x
  4^-8 of the bursts, about 3 in 100,000. No error range keeps every such
  burst right.
- In a burst of 18 words or more the first payload symbol's window holds
  16 points, which random data put in one set in 2 x 4^-16 of the bursts
  (about 5 in 10^10), and later windows hold more.

On the bit-exact model (run frequency-tolerance), clean bursts under
``CTRL.BYPASS`` whose payload lies in one set left wrong at these rates; the
true frequency is a whole number of units, drawn evenly within the span
given, and the preamble amplitude is that of each QPSK component:

.. list-table::
   :header-rows: 1

   * - payload, words
     - true frequency, preamble amplitude
     - errors (units) and bursts wrong
   * - eight points of one set, 17
     - within 4 units of zero, 72
     - -30: 10,749 of 1,000,000; +30: 6,132; -20 to +20 (steps of 10):
       none
   * - eight points of one set, 17
     - within 21 units of zero, 45 to 90
     - -30: 1,699 of 400,000; -20: 48; +20: 53; +30: 1,384; -10, 0 and
       +10: none
   * - eight points of one set, 17
     - over the quarter turn, 96
     - -30: 31 of 1,000,000; +30: 63; 0: none
   * - one point of a set, repeated, 17
     - within 4 units of zero, 40 / 45 / 60 to 89
     - 0: 256 of 400,000 / none of 400,000 / none of 1,000,000
   * - one point of a set, repeated, 200
     - within 4 units of zero, 40 / 45 / 60 to 89
     - 0: 92 of 40,000 / 12 of 40,000 / none of 100,000
   * - one point of a set, repeated, 200
     - over the quarter turn, 96
     - every burst at every error from 5 to 100 units either way (steps of
       5), none at 0

With random payload data, 16 of 1,000,000 17-word bursts left wrong at
-1,500 units and none at +1,700 (true frequency over the quarter turn,
amplitude 96), each with all eight payload points in one set, and none of
1,000,000 at -30, 0 or +30 with the true frequency within 4 units of zero
and amplitude 72. The other eight points, repeated in 200-word bursts over
the quarter turn at amplitude 96, came out right at every error from 5 to
100 units either way. On seven such bursts with wrong decisions, run in the
simulator with the top's bench, the RTL gave the same output words as the
model, the wrong ones included.

The estimator's own frequency does not avoid this. Its error reached -57
to +58 units on 1,400,000 clean bursts, and 4,332 of 10,000 clean 200-word
bursts that repeat a point drawn from all 16 left with wrong decisions, and
8 of 10,000 of 20 words (true frequency over the quarter turn, amplitude
96). Random payloads with the estimator's frequency came out right on the
same channels: every decision of 1,000,000 clean 17-word bursts, 400,000 of
20 words, 10,000 of 200 and 1,000 of 2,700.

Bursts
------

A burst is a run of words from one with ``eq_start`` to one with
``eq_end``, every word with ``eq_valid`` high. It is at least 17 words long
(the 16-word preamble and one payload word), and the ``eq_start`` of two
bursts are at least 256 cycles apart. ``eq_start`` and ``eq_end`` are read
only with ``eq_valid`` high. The whole burst, preamble included, leaves on
``dm_*`` 273 cycles later with the same framing: ``dm_start`` on its first
word, ``dm_end`` on its last and ``dm_valid`` on every word.

The input stage has three states.

.. list-table::
   :header-rows: 1

   * - state
     - word
     - outcome
   * - idle or discard
     - ``eq_start``, ``CTRL.ENABLE`` set
     - a burst attempt, counted in ``BURSTS_IN``. If it starts less than 256
       cycles after the last burst that opened, or carries ``eq_end`` too,
       it is dropped whole (``DROPPED``) and the state becomes discard or
       idle. Otherwise the burst opens and the parameters are latched.
   * - idle
     - any other word
     - ignored
   * - discard
     - ``eq_end``
     - ignored, state becomes idle
   * - discard
     - any other word
     - ignored
   * - open
     - ``eq_valid`` high, no ``eq_start``, no ``eq_end``
     - stored
   * - open
     - ``eq_end`` without ``eq_start``
     - stored. If the burst is shorter than 17 words it is dropped whole;
       otherwise it is complete. State becomes idle.
   * - open
     - ``eq_valid`` low, or a second ``eq_start``
     - a fault (below); that ``eq_start`` is no burst attempt; state becomes
       discard

A fault found in a word sampled at edge k_f of a burst that opened at edge
k_s is handled by its age a = k_f - k_s:

- a <= 255: no word of the burst has left the buffer, so the burst is
  dropped whole and counted in ``DROPPED``.
- a >= 256: the head has already been sent, so the burst is cut. Its last
  good word, sampled at k_f - 1, leaves with ``dm_end`` and ``dm_abort``,
  and the burst is counted in ``ABORTED``. Nothing more of it leaves.

After a fault, input is discarded until a word with ``eq_end``, or until a
later ``eq_start``, which is taken as a burst attempt. A burst that is dropped
or cut never changes the output of the burst ahead of it, and a dropped
burst's estimate is used for no output word. A drop at an age of 209 or
less (58 or less with ``CTRL.BYPASS``) cancels the estimator, which then
writes neither ``LAST_FREQ`` nor ``LAST_PHASE``. At a greater age both show
the dropped burst's estimate from edge k_s + 211 (k_s + 60).
``CTRL.ENABLE`` only decides whether a new ``eq_start`` is taken; a burst
that is open when it falls continues.

``BURSTS_IN``, ``DROPPED`` and ``ABORTED`` count at the edge after the one
that sampled the deciding word (k + 1). ``BURSTS_OUT`` counts each burst
whose last word leaves without ``dm_abort``, at the edge that loads that
word into the output register.

While ``dm_valid`` is low, ``dm_start``, ``dm_end``, ``dm_abort``,
``dm_i`` and ``dm_q`` are zero.

Burst buffer
------------

The buffer has two banks, each of two ``fakeram_256x64`` (symbols 0 to 3
and 4 to 7 of I and Q, 128 bits a bank). A free-running 9-bit word counter
c, cleared by core reset, gives the place of every word: the word in the
input register in cycle c goes to bank c mod 2 at address (c >> 1) mod 256,
written at the next edge. It is read in cycle c + 255, when that bank is not
written, and the macro's output register presents it in cycle c + 256. No
bank is written and read in one cycle, and every word is read exactly 256
cycles after it is written.

Framing does not ride in the SRAM words. The burst descriptors hold, for
each burst in flight (two at most, since bursts start 256 cycles apart), the
start time, the end time once known, and whether the burst was cut. Times
are word-counter values, which cannot wrap within the 256-cycle delay. The
descriptors are reset, so a burst in flight at a core reset never leaves.

Broadcast
---------

The broadcast register drives every tile with the same word.

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``bc_valid``
     - a word of a burst that is being sent
   * - ``bc_start``
     - word 0 (preamble segment) and word 16 (payload segment)
   * - ``bc_end``
     - word 15 and the burst's last word
   * - ``bc_flush``
     - during core reset and for ``FLUSH_CYCLES`` (20) cycles after it
   * - ``bc_i``, ``bc_q``
     - the word's symbols; zero while ``bc_valid`` is low
   * - ``bc_phase``
     - A_n >> 8 of each symbol, symbol j in bits [12j+11:12j]; zero while
       ``bc_valid`` is low

The framing of the burst itself (first word, last word, first payload word,
cut, q0) travels in the top beside the tiles and the selection levels, in a
delay line of 15 reset registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - port
     - func period
     - shift period
     - reaches
   * - ``core_clk``
     - ``clk``
     - 888.889 ps
     - 10 ns
     - every register but the register file, every tile
   * - ``axi_clk``
     - ``axi_clk``
     - 1777.778 ps
     - 10 ns
     - the register file

Both clocks come from one source, and every rising edge of ``axi_clk``
coincides with one of ``clk``. Paths between them are timed as synchronous,
with no exception. The status counters and the estimate registers count and
hold in ``core_clk``, and the register file reads them over that path. A
command from the register file (a counter clear) is a request that is high
for one AXI cycle, and the core turns it into a single core-cycle pulse by
edge detection, so a clear acts once. Parameters are read by the core at the
burst start, also over the synchronous path.

Uncertainty is 27 ps for setup and 8 ps for hold in both modes, with 5%
derates early and late on cells and nets at every corner and 10% on the
SRAMs, which have only a typical view. The SDC is in ps and fF.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (register file) are asynchronous, active
low. Each passes a two-flop synchronizer in its own clock domain, and every
register then resets synchronously, since no ASAP7 scan flop has an
asynchronous reset. Control registers, counters, the burst descriptors and
the framing delay line are reset; datapath registers are not.

Let r0 be the first edge of ``clk`` that samples ``rst_n`` low, and r1 the
first that samples it high again. The core's registers reset at the edges
r0 + 2 to r1 + 1. A word sampled at edge r1 + 1 or later is processed, so
an ``eq_start`` is taken from edge r1 + 1 on; one sampled earlier is lost
and its burst is ignored, without a count. The reset also clears the start
spacing, so an ``eq_start`` from edge r1 + 1 on opens however close it is
to a burst that opened before the reset. ``bc_flush`` is high from edge
r0 + 2 to edge r1 + 1 + ``FLUSH_CYCLES``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` alone
     - 4 core cycles
     - the burst in flight, descriptors, estimator, counters, estimate
       registers; tiles and selection by ``bc_flush``
     - register file contents; AXI keeps answering, counters read 0
   * - ``axi_rst_n`` alone
     - 4 AXI cycles
     - register file contents and AXI handshakes; no counter is cleared
     - the core, which runs on the parameters latched at the last burst
       start
   * - both
     - 4 AXI cycles
     - all of the above
     -

The minimum lengths give the synchronizer two edges and leave at least two
reset edges in every register. During the register-file reset the AXI ready
outputs are low, and while the core is in reset ``eq_*`` is not read.

Scan and clock gating
---------------------

Scan is full. Flops are swapped to ``SDFHx1`` after the floorplan and
stitched after the first global placement. The tile has four chains. The
top has sixteen: chain 0 for the ``axi_clk``
registers and chains 1 to 15 through the tile chains and then the core
registers. In the RTL, the tile ties ``scan_out`` low and the top threads
the tile chains in order of tile index, tile chain c of tile t (g = 4t + c)
on top chain 1 + (g mod 15); the stitching then adds the registers of each
level. A synchronizer is stitched from its first stage into its second, and
no chain ends on a first stage.

Both levels stitch their registers by clock branch and then by place. The
flops behind each clock gate form a group, and so do the ungated flops of
each clock. Each group is walked in bands, the groups are taken in order of
their mean x, and the list is cut into the chains: 385, 385, 385 and 384
flops in the tile; at the top 364 registers on chain 0, 535 on chains 1 to
9 and 11 to 14, 536 on chain 10 and 527 on chain 15. Release 1.4's ECO
adds its 42 flops beside members of the same leaf, without a new stitch:
the clear request on chain 0 (365), and the core flops on chains 8 (536),
9 (547) and 10 (564) (run eco-slips). The stitch moves each
level's ``scan_in`` and ``scan_out`` ports along their edge to the ends of
their chains, and the top reads the tile's from its abstract. After the
clock tree each chain is reordered so that neighbouring registers share a
leaf of the tree. The reorder keeps each chain's members, its first and
last units and the synchronizer pairs, so the lengths and the rules above
hold.

.. list-table::
   :header-rows: 1

   * - scan links
     - tile (tile-route-5)
     - top's registers (top-route-9)
   * - within one leaf
     - 1,415
     - 7,533
   * - across leaves of one branch
     - 75
     - 479
   * - across branches of one clock
     - 45
     - 369
   * - between the clocks
     - 0
     - 0
   * - from a scan input
     - 4
     - 1

``scan_en`` is held at 0 by case analysis in ``func``; in ``shift`` it is 1
and both clock ports carry the 100 MHz tester clock.

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with SE
on ``scan_en``. Every gate's enable includes ``bc_flush`` in the tile and
the core reset at the top, so a synchronously reset register is never
stopped behind a closed gate. A window stage stays enabled until the valid
of its last slot has passed, so the last 16 window sums of a burst leave
without the next burst.

Floorplan
---------

The tile core was first sized from its projected final cell area at 58%
utilization: the trial synthesis gives the cell area, the swap to scan flops
adds 0.073 um2 a flop, and clock tree and repair add about 15%. Routed, that
core (72.25 by 50.22 um) was 55.2% full, because tree and repair added less
than allowed. The core is since sized from a routed run. It keeps its width
of 1,338 sites, which the pin edge sets, and takes the rows R that bring the
routed cell area A and the taps nearest 58%. Each row holds the same taps,
so with a row of area a and taps t a row, (A + R t) / (R a) = 0.58 gives
R = A / (0.58 a - t). With A = 1,927.2 um2, t = 15.1 um2 / 172 rows and a =
19.508 um2 (tile-route-2), R = 171.7, so 172 rows. The tile core is 72.252
by 46.440 um and its die 74.412 by 48.600 um (3,616.4 um2; the limit is
3,700 um2). The released tile (tile-route-5) fills it to 58.01% with cells
and taps (1,931.3 and 15.1 um2), and its own area gives 172.0 rows, so
the outline holds. Until release 1.2 the tile had 176 rows, aimed with
the cells alone.

The tile keeps release 1.2's pin edge pin for pin, in order, place and
layer, from ``flow/phase_tile/pin_edge.txt``; only the scan ports move with
their chains (Scan and clock gating).

The top is about a 4:1 rectangle. Two rows of N/2 tiles lie on either side
of a spine that runs west to east. With channels c of at most 12 um, spine
height s, tile width w and height h, the width (N/2) w + (N/2 - 1) c equals
four times the height 2h + s.

The tiles stand at a pitch of 82.512 um, on the common grid of their pin
layers, so the channels are 8.100 um and the die is 651.996 um wide. The
spine takes the larger of what its own cells need at 58% (23.1 um over the
die's width) and what the SRAMs need with their halos and row strips
(42 + 2 x 2 + 2 x 4 = 54 um), and a band of 8 rows along each tile row, so
it is 58.32 um high and the die is 651.996 by 155.520 um, 4.19 to 1. The
north row is placed R0 with its pins facing down, the south row MX with its
pins facing up, and the channels between tiles hold no cells.

The four SRAMs stand in one row at the west end of the spine, the first
24 um from the core's west edge and the others 20 um apart, with their pins
facing west toward the input stage. The SRAMs block M1 to M4. In the middle
of the spine, where the plan first put them, they stood where the broadcast,
the selection levels and the phase accumulator meet, and global routing
there left 479 tracks of overflow over the second and third SRAM; at the west
end only the two outer columns' nets, the input stage's data and the read
data pass them, and the overflow fell to 6 tracks with 10 ps more setup
slack (layout run top-cts-2).

.. code-block:: text

    north: axi_*, clk, rst_n, scan_*
    +------+------+------+------+------+------+------+------+
    | T0   | T1   | T2   | T3   | T4   | T5   | T6   | T7   |  R0
    +------+------+------+------+------+------+------+------+
    | in SRAM x4  preamble  estimator  regs  phase  bc  L4  unwrap  out |
    +------+------+------+------+------+------+------+------+
    | T8   | T9   | T10  | T11  | T12  | T13  | T14  | T15  |  MX
    +------+------+------+------+------+------+------+------+
    west: eq_*                                      east: dm_*

Selection level 1 sits under each column between its two tiles' pins,
levels 2 and 3 between columns, level 4 near the centre, and the result runs
east through the unwrap to the output registers at the pins. The SRAMs
stand in a row at the west end of the spine, next to the input stage that
writes them, with their pins facing west and hold buffers in the gaps and
strips beside them. They block M1 to M4, and a row in the middle of the
spine left only M6 for the broadcast and selection nets that cross the
centre, so global routing overflowed there (runs top-cts-1 and top-cts-2). The broadcast root sits at the centre, so no tile pin is more than
about 400 um from it.

The tile's pins lie on its spine-facing edge, on M5 (M3 where M5 is full),
with ``clk`` at the middle. Both sides of the tile boundary are registered.
A path across it gets 55% of the period on the spine side (the broadcast
wire, or the level-1 compare) and 35% in the tile, and 10% (89 ps) is kept
for skew and OCV between the levels.

The broadcast also has a hold budget. The top must deliver every ``bc_*``
and ``tile_index`` bit to the tile's pin no earlier than 25 ps after the
clock reaches the tile's reference register (the one nearest its mean
arrival), at every corner and in both modes. The tile's constraints take
this as the minimum input delay of those ports, so the tile pads none of
them. It comes from the least delivery measured in flat timing of release
1.2's layout, 37.6 ps at FF and 71.2 ps at SS, less 12.6 ps, and the flat
timing check reports the delivery at every tile input and fails below it.
The scan inputs keep a minimum of 0.

Power grid
----------

Tiles route signals on M1 to M6 and have their grid on M1 to M6, with power
pins on M6. The top routes signals on M1 to M7 and has a mesh on M8 and M9
over the whole die, which drops to the tiles' M6 pins and to the SRAMs' M4
pins through macro grids. The static drop limit of 3% per rail is shared as
0.8% inside a tile and 2.2% from the supply points to the tile pins, with
3 mW counted for each SRAM. The supply points are a bump array on M9, named
in the top's sign-off configuration: 16 by 4 bumps at a 40 um pitch over
the die, VDD and VSS in a checkerboard, each a 16 um pad fed on every M9
strap of its rail beneath it. The M9 straps are 3.6 um wide, 1.6 um apart,
at a pitch of 10.8 um for each rail, so that each pad covers at least one
strap of its rail. The M8 straps are 1.6 um wide, at a pitch of 5.4 um over
the tiles and 10.8 um over the spine. With M8 at 10.8 um everywhere, about
two thirds of the drop to the worst tile centres accrued sideways on the
mesh, from a bump some 30 um to the east, and M8 is the mesh's only
horizontal layer. The pitch was therefore halved over the tiles. The spine
keeps 10.8 um, because at 5.4 um the grid generator lengthened 55 of the
spine's M7 straps into signal tracks.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - run
   * - M9 1.6 um at 21.6 um, M8 at 10.8 um
     - 3.93%
     - not run
     - top-signoff-1
   * - M9 3.2 um at 10.8 um, M8 at 10.8 um
     - 2.12%
     - 2.17%
     - make-signoff-2
   * - M9 3.6 um at 10.8 um, M8 at 5.4 um over the tiles
     - 1.69%
     - 1.78%
     - make-signoff-3
   * - the same, tiles of 172 rows (die 155.520 um high)
     - 1.64%
     - 1.71%
     - make-signoff-4

The first drop is from a run of the power and IR checks alone on an
earlier layout. The others are from the whole sign-off runs, with each tile
at the power of its own workload (12.11 mW until release 1.2, 11.88 mW in
make-signoff-4).

Clock tree
----------

The tile has its own tree, built by the tree builder from ``clk`` at the
middle of the pin edge, with buffers of x4 to x12 drive in LVT, clusters of
at most 24 registers within 20 um, a skew bound of 20 ps and a slew bound of
45 ps. Routed, its registers see the clock a mean 151.8 ps (SS), 110.9 ps
(TT) and 87.7 ps (FF) after the pin, with 8.2 ps of skew (tile-route-5, in
make-signoff-4). Its hold repair times paths without the crosstalk terms,
aims at 3.5 ps after the tree and pads no endpoint that meets it, and an
ECO stage mends hold below 2 ps on the routed layout's extraction, which
leaves 14 hold buffers in the tile (702 until release 1.2).

The top's tree is built the same way, from ``clk`` at the middle of the
north edge. The tiles' clock pins are sinks whose timing views carry the
tile's insertion delay, so the tree builder reaches them earlier by that
delay and balances the tiles' registers against the top's. The figures
below are those of release 1.5's top, the second layout (rev2-3, measured
in run rev2-clocks). The ``clk`` tree has 968 buffers in 12 levels for
8,135 sinks, and a mean insertion delay of 346 ps (SS), 256 ps (TT) and
205 ps (FF) to the top's registers. The ``axi_clk`` tree (37 buffers, 6
levels, 373 sinks) is delayed at its root by a chain of ``BUFx2`` cells,
added one at a time until, on the early arrivals of the fast corner, the
``axi_clk`` registers launch at least the hold margin (5.5 ps) later than
the core registers that they feed. Hold of those paths is tightest there,
and setup at the slow corner has room. The chain has 11 buffers, which
leave the ``axi_clk`` registers 6.1 ps after the core registers that they
feed at the fast corner, and 27.8 ps after the core registers that
exchange data with them on the late arrivals of the slow corner. The
top's hold repair times paths without the crosstalk terms and aims at
5.5 ps after the tree and 7 ps at global routing, and an ECO stage mends
hold below 7 ps on the routed layout's extraction, which leaves 562 hold
buffers.

The design target is 40 ps between registers on the two sides of the tile
boundary at every corner, against the limit of 100 ps across the
hierarchy. The own skew check times both levels flat on extracted
parasitics: over every ``core_clk`` sink of both levels the arrivals spread
by 21.8 ps (SS), 20.0 ps (TT) and 21.0 ps (FF), and across the tile
boundary by 14.2, 14.1 and 16.1 ps. The ``axi_clk`` registers spread by 2.9
to 3.0 ps (rev2-clocks). The tree builder therefore stands in for the
trunk with a tap for each tile column that the plan named, which was not
built.
