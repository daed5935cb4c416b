frequency-tolerance: frequency error that a burst tolerates
===========================================================

A burst is derotated by the frequency F that the estimator gives, or by
``FIXED_FREQ`` under ``CTRL.BYPASS``. With an error dF = F - F_true the
residual phase in the first payload symbol's window grows with dF, and
beyond the reach of the test phases the tiles pick the neighbouring
quadrant, which the unwrap cannot step out of at that symbol
(specification, Cycle budget and capture range). This run measures where
that starts, and what the payload's points change, on the bit-exact model
of the block (model/dingo_model.py, whose outputs the bench compares with
the RTL word for word). Errors are in units of 2^-20 turn per symbol.

Scripts: ``model/sweep_tolerance.py`` at commit a53229d (clean bursts with
random preamble, phase and true frequency within a quarter turn per symbol;
``--payload random`` draws each payload point independently and uniformly,
``--payload constant`` repeats one point drawn per burst; ``--estimator``
uses the estimator's frequency instead of ``FIXED_FREQ``; the same bursts
at every error of one call), ``model/worst_window.py`` at commit ac91c63
and ``model/sweep_channels.py`` at commit 3f39897 (the same kind of clean
bursts with the true frequency a whole number of units within
``--freq-span`` of zero and the preamble amplitude drawn from
``--amplitude``, and payloads that are random, drawn from one of the two
sets or one point of a set repeated). Where a section does not say
otherwise, the true frequency is drawn over the quarter turn and the
preamble is sent at amplitude 96. A burst is wrong when any payload
decision differs from the sent point. Calls of the first two scripts ran
on one thread each, up to 14 side by side; the calls of
``sweep_channels.py`` ran one after another with 12 processes each.

Random payloads under BYPASS, bursts of 20 words
------------------------------------------------

The ends, ``--low -1500 --high 1700 --step 3200 --trials 100000 --words 20``
with ``--seed`` 11 to 20 (1,000,000 bursts at each end): no wrong burst in
any of the ten calls; lines of seed 11::

    -1500 -0.001431  -12.9 |            0          0          5 -1500..-1500
     1700  0.001621   14.6 |            0          0          3  1700..1700

Between the ends, ``--step 100 --trials 100000 --words 20 --seed 3`` over
-1,500 to +1,700 in four calls: no wrong burst at any of the 33 points.

Where it starts, ``--step 20 --trials 100000 --words 20 --seed 4`` over
-1,690 to -1,510 and +1,720 to +1,900 (bursts wrong of 100,000)::

    -1690 21,295   -1670 2,222   -1650 71   -1630 1   -1610 to -1510 0
     1720 to 1840 0   1860 6   1880 198   1900 2,887

Long bursts, ``--low -1500 --high 1700 --step 3200 --trials 2000 --words
2700 --seed 41``: no wrong burst at either end; the unwrap took up to 125
and 140 quarter-turn steps a burst.

The bound from the window's last symbol (143, at -79.5 dF turns) reaching
the midpoints -47.8 and +42.2 degrees is +1,751 and -1,545 units. The
stated tolerance, -1,500 to +1,700, keeps 45 and 51 units (about 1.2
degrees at symbol 143) from it; the first wrong bursts above came 85 and
109 units beyond it.

17-word bursts
--------------

A 17-word burst has eight payload symbols, all with the window 128 to 135.
``--low -1500 --high 1700 --step 3200 --trials 500000 --words 17`` with
``--seed`` 31 and 32: 13 and 7 wrong bursts at -1,500 (each with all eight
symbols wrong), none at +1,700. ``--low -1700 --high 1800 --step 50
--trials 100000 --words 17 --seed 7`` in nine calls: 1 to 3 wrong bursts at
38 of the 71 points, 101 in all; none at -1,700, -1,650, -1,450, -1,400,
-1,200, -1,000, -950, -750, -700, -500, -450, -250, -200, -50, 0, 50, 200,
250, 450, 500, 700, 750, 900, 950, 1,000, 1,150, 1,200, 1,250, 1,400,
1,450, 1,500, 1,650 and 1,700. A script that replays seed 7's bursts and
keeps each one's points (not committed) found the wrong bursts at -1,500,
-1,300, -100, +100 and +1,800 to be the same three of the 100,000 (two of
them at -1,500), each with all eight payload points in one of the two sets
that a rotation of 36.87 degrees maps onto the constellation
(specification, Cycle budget and capture range). Random data do that in
2 x 4^-8 of the bursts, about 3 in 100,000.

``sweep_channels.py --payload random --words 17 --amplitude 96
--errors=-1500,1700 --trials 1000000 --seed 110 --jobs 12``: 16 wrong
bursts at -1,500, every one with all eight payload points in one set (the
script counts them), none at +1,700.

Worst payload of the first window
---------------------------------

``worst_window.py --low -30 --high 30 --errors=E --samples 2000 --jobs 6``
with ``--seed 1``, and with ``--seed 2 --jobs 12``, E being -60 to +60 in
steps of 5 and -1,700, -1,500, -1,000, -500, -200, -100, 100, 200, 500,
1,000, 1,500, 1,700. Per sampled channel and error it forms the least
window-sum difference over the 16 points of each symbol between every
wrong tile and every right one, on the model's arithmetic, and simulates
the payload that comes nearest. Both calls PASS (exit 0) from -30 to +30.
Channels with an unsafe 16-symbol / 8-symbol window, seed 1 (seed 2 gives
similar counts)::

    error | unsafe 16 failing 16  unsafe 8 failing 8
      -50 |       764        383       809       107
      -45 |        35         25       112         9
      -40 |         4          4         7         2
      -35 |         2          0         1         0
    -30 to 30 |     0          0         0         0
       35 |         0          0         2         0
       40 |         4          3        34        13
       45 |       272        204       439       220
    -1500 |      2000       2000      1996      1963
     1700 |      2000       2000         0         0

"failing" counts channels where the simulated payload left a decision
wrong. In a 17-word burst the 8-symbol window is the whole payload's, so
-30 to +30 units holds for every payload on these 4,000 channels at the
listed errors. It does not hold on other channels: the script draws the
true frequency evenly over the quarter turn, where only 9 of its 524,288
values lie within 4 units of zero, and sends the preamble at amplitude 96,
so its samples hardly meet the channels of the next section, on which
such windows leave wrong at -30 and +30 units and, at amplitude 40, at
zero. For longer bursts the 16-symbol window is unsafe at both
stated ends on every channel: some payload makes them fail, so the stated
tolerance holds for random payloads, not for every payload.
``worst_window.py --low -40 --high 40 --samples 2000 --jobs 2`` prints FAIL
and exits 1.

Constant payloads and the estimator
-----------------------------------

``--payload constant --low -100 --high 100 --step 5 --trials 2000 --seed 5``
(true frequency over the quarter turn, amplitude 96):
with ``--words 20`` no wrong burst from -30 to +30, 2 at -35, 8 at +35,
and 1,008 from -55 and +65 on; with ``--words 200`` 1,008 wrong bursts at
every point but 0, and none at 0. The 1,008 are exactly the bursts whose
point has one coordinate +-32 and the other +-96 (counted from the seed's
draws).

``--estimator --trials 10000 --seed 6``: constant payloads 8 wrong bursts
of 10,000 with ``--words 20``, 4,332 with ``--words 200`` (up to 1,102 of
1,472 symbols wrong), and 476 of 1,000 with ``--words 2700 --trials
1000``; random payloads none of 10,000 with ``--words 200`` and none of
1,000 with ``--words 2700``. ``--estimator --payload random --trials
100000``: ``--words 17`` with seeds 51 to 60 and ``--words 20`` with seeds
61 to 64, no wrong burst; the estimator's error F - F_true ranged from -57
to +58 units over these 1,400,000 clean bursts.

Near zero true frequency and other preamble amplitudes
------------------------------------------------------

``sweep_channels.py`` at commit 3f39897, each call with ``--jobs 12``, the
true frequency a whole number of units drawn evenly within ``--freq-span``
of zero, the preamble amplitude drawn evenly from ``--amplitude``. In the
tables, "set" payloads draw every point from one of the two sets (the set
drawn per burst), "point" payloads repeat one of the eight points of the
sets; in every call the script's count of wrong bursts whose first
payload window lies in one set equalled its count of wrong bursts. Bursts
wrong at each error (FIXED_FREQ minus the true frequency, in units; the
same bursts at every error of a call)::

    payload words span amplitude trials    seed | -30    -20  -10   0  +10  +20   +30
    set     17    4    72        1,000,000 101  | 10,749  0    0    0   0    0   6,132
    set     17    21   45:90       400,000 102  |  1,699 48    0    0   0   53   1,384
    set     17    -    96        1,000,000 103  |     31  .    .    0   .    .      63
    point   17    4    40          400,000 104  |      .  .    .  256   .    .      .
    point   17    4    45          400,000 105  |      .  .    .    0   .    .      .
    point   17    4    60:89     1,000,000 106  |      .  .    .    0   .    .      .
    point  200    4    40           40,000 107  |      .  .    .   92   .    .      .
    point  200    4    45           40,000 108  |      .  .    .   12   .    .      .
    point  200    4    60:89       100,000 109  |      .  .    .    0   .    .      .
    random  17    4    72        1,000,000 111  |      0  .    .    0   .    .      0

"-" is the quarter turn (no ``--freq-span``) and "." an error that the
call did not run. The most wrong symbols in one burst were 8 of 8 in
every 17-word call with wrong bursts, and 1,472 of 1,472 at amplitude 40
and 138 at 45 in the 200-word calls.

Random payloads at the stated ends near zero frequency::

    words span amplitude trials    seed | -1,500   0   +1,700
    20    4    30:35     1,000,000 112  |      0   .        0
    200   4    40:90       100,000 113  |      0   0        0

Theta's error against the carrier phase at symbol 0, with FIXED_FREQ equal
to the true frequency (``--theta --trials 200000``, degrees)::

    span amplitude seed | least   most   mean
    -    72        114  | -0.298 +0.392 +0.174
    4    72        115  | -0.396 +0.796 +0.197
    -    40        114  | -0.309 +0.814 +0.174
    4    40        115  | -0.710 +1.112 +0.197

Near zero frequency the input rounding of each preamble symbol repeats
from symbol to symbol, so it does not average out over the 128 symbols,
and the spread of theta's error widens by about 1.6 to 1.7 times. With that spread and the derotation's steps of
1/1024 turn, a window of one set fits the test phase 36.87 degrees away as
well as the right one, or better, at errors of 20 and 30 units and, at
amplitude 40 and 45, at zero; the lower index then wins the ties. At
amplitude 60 and more no repeated-point burst left wrong at zero error in
these counts, which is a measurement on these draws, not a bound.

At the RTL
----------

Three probe cases of the top's bench, written with the case generator's
classes and run in the simulator on release 1.5's patched sources (not
committed): a clean 200-word burst with ``CTRL.ENABLE`` only that repeats
(-96, 32) at -0.008811 turn per symbol and 28.855 degrees (estimator error
+23 units), for which the model decides 742 of 1,472 payload symbols wrong;
and twelve clean random-payload bursts of 20 to 62 words under
``CTRL.BYPASS`` at -1,500 and twelve at +1,700 units, all decisions right
on the model. The bench found no mismatch in any of the three (BENCH
PASS), so the RTL's words equal the model's there, the wrong ones
included. A copy of the first case with one output bit flipped gave BENCH
FAIL.

Six more probe cases (not committed), each one clean burst under
``CTRL.BYPASS`` (``CTRL`` = 3) whose payload repeats one point, with the
preamble at amplitude A and the carrier phase given at symbol 0:

.. list-table::
   :header-rows: 1

   * - words
     - true frequency (units)
     - phase (turn)
     - A
     - point
     - FIXED_FREQ (error)
     - wrong decisions
   * - 17
     - 0
     - 0.712570
     - 72
     - (32, 96)
     - -30 (-30)
     - 8 of 8
   * - 17
     - 0
     - 0.306538
     - 72
     - (-96, 32)
     - +30 (+30)
     - 8 of 8
   * - 20
     - 0
     - 0.712570
     - 72
     - (32, 96)
     - -30 (-30)
     - 32 of 32
   * - 17
     - -1
     - 0.419413
     - 40
     - (32, 96)
     - -1 (0)
     - 8 of 8
   * - 200
     - -1
     - 0.419413
     - 40
     - (32, 96)
     - -1 (0)
     - 70 of 1,472
   * - 200
     - -1
     - 0.248424
     - 45
     - (32, 96)
     - -1 (0)
     - 336 of 1,472

The wrong counts are the model's (``dm.preamble_symbols``,
``dm.channel``, ``dm.estimate`` with ``bypass=True``, ``dm.recover``), the
same for three preamble patterns. All six gave BENCH PASS, so the RTL's
output words equal the model's there; a copy of the fifth with one bit of
its expected output at one cycle flipped gave BENCH FAIL.

Earlier measurement
-------------------

At commit 32e7f7b the same sweep with 20 bursts a point (the same 20 at
every error) found no wrong decision from -1,670 to +1,890 units, and that
range was given as the tolerance. It does not hold: with ``--words 20``
and seed 1, 19 of 1,000 bursts are wrong at -1,670 and 5 of 1,000 at
+1,890 (the earlier script and the one above give the same counts), and
2,222 of 100,000 at -1,670 with seed 4. The bound then came from the
window's mean residual (-72 dF turns: -1,707 and +1,934 units), which the
window's last symbols pass first. The same commit's run with ``--low 60 --high 210
--step 50 --trials 4 --words 2700`` found every decision right while the
unwrap took up to 11, 11, 13 and 17 quarter-turn steps a burst, which
``SLIPS`` counts (specification, Slip counter); that part stands.

Not measured
------------

Bursts with noise, which narrow the range; errors between the points
listed; the worst payload over windows after the first in bursts longer
than 17 words; the worst payload on channels near zero frequency or at
amplitudes other than 96 (``worst_window.py`` draws neither); payloads
other than random, one-set and constant ones; repeated-point bursts near
zero frequency at errors other than zero; the estimator near zero
frequency.
