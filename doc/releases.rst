dingo-cpr releases
==================

Each release below is declared on a whole sign-off from a clean checkout,
named by its run record in runs/. The latest release is described in the
README; this document keeps the earlier ones as they were declared.

Release 1.4
-----------

Release 1.4 is declared at commit 06a4769, which make-signoff-5 built from a
clean checkout: the RTL frozen at 664571d and release 1.3's tile and top
unchanged (the top checked by digest), with the SLIPS ECO on the top. The
ECO adds ``SLIPS`` at 0x48, which counts the unwrap's quarter-turn steps,
and bit 4 of ``CLEAR``, which clears it (dingo-cpr specification, Slip
counter); its RTL, model, bench and test changes are patches applied to a
copy, and its layout is a chain of stages on release 1.3's final database:
42 new flops on the scan chains of their clocks and on existing clock
leaves, 1,290 cells added, 376 removed, none moved or resized, 2,849 nets
rerouted, and the abstract LEF the same file as release 1.3's. The tile is
signed off: its whole run and its release run give SIGNOFF PASS. The top is
not signed off: its whole run is SIGNOFF OPEN and its release run SIGNOFF
FAIL, on the mutation score alone, 25 of 30 caught, with release 1.3's five
survivors (runs/make-signoff-5.rst, runs/release-1.4.rst,
runs/eco-slips.rst). The commits after 06a4769 add run records, documents
and the setup correlation, and change no layout: the stage reports now read
the tables, and make rebuilt the same final files.

Release 1.3
-----------

Release 1.3 is declared at commit b1b73cd, which make-signoff-4 built from
a clean checkout: the RTL frozen at 664571d, the benches unchanged, and the
tile rebuilt with its hold buffers recovered at their causes (14 a copy
from 702: a broadcast hold budget of 25 ps that the top's flat timing shows
it delivers, margins set from the tile's measured correlation, no padding
of ends that meet them, an ECO stage on the routed tile, scan stitched by
clock branch and reordered by leaf), its SLVT cells with spare slack moved
to LVT, and its outline brought back to 58% in 172 rows (74.412 x 48.600
um) with release 1.2's pin edge kept pin for pin. The top carries the new
tile with its margins widened to the measured correlation, the
``axi_clk`` chain given a lead of the hold margin, and every port's
buffer kept. The tile is signed off: its whole run and its release run
give SIGNOFF PASS. The top is not signed off: its whole run is SIGNOFF
OPEN and its release run SIGNOFF FAIL, on the mutation score alone, 25 of 30
caught, with the same five survivors (runs/make-signoff-4.rst,
runs/release-1.3.rst, runs/hold-buffers.rst). The commits after b1b73cd
add run records and documents, and change no input of the layouts.

Release 1.2
-----------

Release 1.2 is declared at commit 2e4b2c3, which make-signoff-3 built
from a clean checkout: the RTL frozen at 664571d, the tile the same files
as in release 1.1, and the top rebuilt with its hold buffers recovered at
their causes (590 from 10,853: repair margins set from the measured
correlation with sign-off, scan stitched by clock gate and reordered by
leaf, the ``axi_clk`` delay tuned at the fast corner, an ECO stage on the
routed top) and a denser grid over the tiles (IR drop 1.78% from 2.17%).
The tile is signed off: its whole run and its release run give SIGNOFF
PASS. The top is not signed off: its whole run is SIGNOFF OPEN and its
release run SIGNOFF FAIL, on the mutation score alone, 25 of 30 caught
(83.3% against 85%), with the same five survivors, which the own checks
prove equivalent (runs/make-signoff-3.rst, runs/release-1.2.rst,
runs/hold-buffers.rst). The commits after 2e4b2c3 add run records,
documents and analysis scripts, and change no input of the layouts.

Release 1.1
-----------

Release 1.1 is declared at commit d7be37b, which make-signoff-2 built
from a clean checkout: the RTL frozen at 664571d, the layouts the same
files as make-signoff-1's, the tile's own bench and the top's latest cases.
The tile is signed off: its whole run and its release run give SIGNOFF
PASS. The top is not signed off: its whole run is SIGNOFF OPEN and its
release run SIGNOFF FAIL on one item, the mutation score, 25 of 30 caught
(83.3% against 85%), whose five survivors the own checks prove equivalent
(runs/make-signoff-2.rst, runs/survivor-proofs.rst). The commits after
d7be37b add own checks, run records and documents, and change no input of
the layouts. The hand-off views are those that ``make handoff`` builds.

Release 1.0
-----------

Release 1.0 is the design of make-signoff-1 (tile at commit 4955930, top at
commit 9ffb052, RTL frozen at 664571d), with the hand-off views that
``make handoff`` builds from it. It is not signed off: the top's whole
sign-off is SIGNOFF OPEN with the mutation row open, and the release runs
of the sign-off command fail on the mutation bars of both levels
(runs/release-1.0.rst). doc/integration.rst is the reference for the chip
team.
