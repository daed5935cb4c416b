frequency-tolerance: frequency error that a burst tolerates
===========================================================

A burst is derotated by the frequency F that the estimator gives, or by
``FIXED_FREQ`` under ``CTRL.BYPASS``. With an error dF = F - F_true the
residual phase at the first payload symbol grows with dF, and beyond the
reach of the test phases the tiles pick the neighbouring quadrant, which
the unwrap cannot step out of at that symbol (specification, Cycle budget
and capture range). This run measures where that starts, on the bit-exact
model of the block (model/dingo_model.py, whose outputs the bench compares
with the RTL word for word).

``python3 model/sweep_tolerance.py`` with its defaults, at commit 32e7f7b:
clean 16-QAM bursts of 200 words, ``CTRL.BYPASS`` with ``FIXED_FREQ`` set
dF away from the true frequency, 20 bursts a point with random preamble,
phase and true frequency (within a quarter turn per symbol), dF from -1,760
to +2,000 units of 2^-20 turn per symbol in steps of 10. The same 20 bursts
are used at every point. A burst is wrong when any payload symbol's
decision differs from the sent one. Lines of the output::

   FIXED_FREQ minus the true frequency under BYPASS, clean bursts, 20 trials a point, 200-word bursts
    error  turn/sym    MHz | bursts wrong most wrong most steps
    -1690 -0.001612  -14.5 |            5       1472         10
    -1680 -0.001602  -14.4 |            4       1472         10
    -1670 -0.001593  -14.3 |            0          0         10
    ...
     1880  0.001793   16.1 |            0          0         11
     1890  0.001802   16.2 |            0          0         11
     1900  0.001812   16.3 |            1       1472         11
     1910  0.001822   16.4 |            3       1472         13

Every point from -1,670 to +1,890 has no wrong decision. From -1,680 and
+1,900 on, some bursts leave with all 1,472 payload symbols wrong, the
whole payload a quarter turn off, and from -1,760 and +1,990 every burst
does. The bound from the mechanism, with the first payload symbol's window
(symbols 128 to 143) at -72 dF turns and the quadrant edges at the
midpoints -47.8 and +42.2 degrees of the test phases, is -1,707 and +1,934
units, 27 and 44 units outside the measured edges.

The same script with ``--low -1670 --high -1670 --trials 4 --words 2700``
and with ``--low 1890 --high 1890 --trials 4 --words 2700`` gave no wrong
decision on bursts of 2,700 words. With ``--low 60 --high 210 --step 50
--trials 4 --words 2700``, every decision was right while the unwrap took
up to 11, 11, 13 and 17 quarter-turn steps a burst, which ``SLIPS`` counts
(specification, Slip counter).

Not measured: bursts with noise, which narrow the range; the estimator's
own frequency error without ``CTRL.BYPASS``; the RTL itself at these
points, for which the model stands in.
