Correlation and stage margins
=============================

Each level is timed before routing on estimates and after routing on its own
extraction, and the flow repairs at every stage with a margin for what the
next one adds. The tables below give how far the estimates stood from the
extraction, and what each stage left against its margin, in the final runs of
both levels, the release run ``release-1.3`` (commit 89cdd1a). ``make
check-targets`` measures the correlation and reads the stage reports. Paths
that end at or start from an SRAM rest on its typical-only timing view,
derated by 10%, so their figures are estimates. The top's timing of the banks
rests on their Liberty abstract, within 2 ps of the flat bank at every port
(``make check-abstract``), and ``make flat-timing`` times both levels flat.

Layer estimates against extraction
----------------------------------

Unit R and C are fitted over every routed signal net of the level, and set
against the estimate that the flow uses (the platform's values, replaced by
the level's own ``rc.tcl``). The error is estimate against extraction. The
net-delay error is the median over the nets of the 1,000 worst setup paths,
each net's driver arc and wire delay under both parasitics. The
specification allows 10% per figure and a median of 5%.

Unit R in ohm/um and C in fF/um, as extracted, with the estimate's error:

===== ================= ================= ================= =================
Layer Bank R            Bank C            Top R             Top C
===== ================= ================= ================= =================
M2    29.8 (-0%)        0.161 (+3%)       29.8 (+0%)        0.194 (+0%)
M3    31.3 (-0%)        0.163 (-2%)       31.5 (+0%)        0.144 (-2%)
M4    17.8 (+0%)        0.165 (-1%)       17.9 (+0%)        0.214 (-0%)
M5    18.8 (+0%)        0.188 (-0%)       18.3 (+1%)        0.128 (-8%)
M6                                        11.4 (-0%)        0.231 (-0%)
M7                                        10.4 (-0%)        0.091 (-21%)
===== ================= ================= ================= =================

================================ ==================== ====================
Figure                           Bank                 Top
================================ ==================== ====================
routed signal nets fitted        5,209                19,209
median net-delay error           2.2% (2,573 nets)    2.1% (2,666 nets)
run                              ``release-1.3``      ``release-1.3``
================================ ==================== ====================

The bank's layers took the fit of run ``bank-signoff-3``'s extraction, where
the platform's values had M2's resistance 55% high. The bank's widest
interval is M2's capacitance, 0.1576 to 0.1690 fF/um about 0.1631 (run
``bank-signoff-8``; 0.1556 to 0.1663 about 0.1611 in runs ``release-1.0`` to
``release-1.3``). ``make layer-fit-interval`` repeats the fit over 400
resampled draws of the same nets (seed 1) and gives each figure's 5th and
95th percentile; at the top it also fits the nets with and without wire over
the banks apart.

The top's figures above are release 1.3's, whose wires could run over the
banks. Its M7 capacitance misses at -21% and stays open, with -11% (runs
``release-1.0`` and ``release-1.2``) as its best figure; M5 reads -8% and
the other ten figures are within 2%. The top's wires now stay off the banks
(``bank_clear_layers`` in ``flow/kvms/settings.tcl``). In run
``top-signoff-14``, the first layout under that rule, no signal net has
wire over a bank. On its final route, which ``make check-targets`` judges,
the estimates of that run, with M5 and M7 fitted to the nets off the banks
in run ``top-signoff-10``'s final route, stood at -10% on M7's capacitance,
+14% on M7's resistance, -12% on M5's capacitance (0.1207 against 0.138
fF/um) and -7% on M3's, and the other figures within 1%, so the item
failed. On its route stage's extraction, before the ECO rounds, they stood
at -1% on M7, -26% on M5 (against 0.1622) and -11% on M3
(``runs/top-signoff-14.rst``). The estimates of M3's and M5's capacitance
and M7's resistance and capacitance are now that final route's fit
(``flow/kvms/rc.tcl``); no route made with them has been extracted yet.
The fits of run ``top-signoff-10``'s final route, in fF/um with their 5th
to 95th percentile:

===== ======================== ======================== ========================
Layer all nets (19,351)        off the banks (18,939)   over the banks (412)
===== ======================== ======================== ========================
M5    0.1266 (0.1214-0.1314)   0.1207 (0.1155-0.1262)   0.1726 (0.1246-0.2243)
M6    0.2332 (0.2315-0.2351)   0.2360 (0.2340-0.2380)   0.1893 (0.1815-0.1961)
M7    0.0858 (0.0761-0.0958)   0.1535 (0.1415-0.1659)   0.1160 (0.0980-0.1395)
===== ======================== ======================== ========================

M6 over the banks has other neighbours, and 20% less capacitance, than in
the strip, and the nets that run there climb to it on M7. With one value a
layer, the fit over all nets answers the first with the second and sets M7
at 0.0858, 44% under the 0.1535 of the nets off the banks. Since the share
of each route that ran over the banks varied, M7's fitted value moved
between 0.068 and 0.105 fF/um over runs ``top-signoff-1``, ``-8``, ``-9``,
``-10`` and ``release-1.0`` to ``release-1.3``, and no fixed estimate
could hold it. M5's fit moves with the route as well: over the nets off the
banks it read 0.1439 fF/um on run ``top-signoff-10``'s route before its
ECO and 0.1207 on its final route, from the same placement (``make
layer-fit-interval`` on each). The median
net-delay error, which weighs each layer by its use, passes.

Stage margins
-------------

Setup is repaired to 20 ps after the clock tree and to 10 ps at global route.
Hold is repaired to 5 ps at the tree, to 12 ps at the bank's global route and
ECO, and to 15 ps in the top's ECO. Extraction must come within 30 ps of the
global route's setup figure. Each row is after the stage's repair unless it
says otherwise. Hold TNS at SS was -11,604.3 ps at the bank and -88,197.5 ps
at the top before the tree's repair and -442.0 ps at the top's global route
with the taps set, and 0 at every other stage. Setup TNS at FF is 0 at every
stage.

Bank, run ``release-1.3`` (the same figures as runs ``release-1.0`` to ``release-1.2``):

================================== ======== ========== ========== ========== ========== ========== =========
Stage                              Margin   SS setup   SS TNS     SS hold    FF setup   FF hold    FF TNS
================================== ======== ========== ========== ========== ========== ========== =========
placed (ideal clocks)                       +25.8 ps   0
tree, before repair                         -8.2 ps    -25.7 ps   -45.0 ps   +154.4 ps  -33.4 ps   -9,920 ps
tree, after repair                 20 / 5   +30.8 ps   0          +18.1 ps   +154.3 ps  +4.9 ps    0
global route, before repair                 -19.2 ps   -165.2 ps  +11.1 ps   +151.2 ps  -4.3 ps    -153.2 ps
global route, first repair                  -7.6 ps    -7.6 ps    +26.7 ps   +151.2 ps  +11.8 ps   0
global route, after repair         10 / 12  +12.9 ps   0          +26.7 ps   +151.2 ps  +11.8 ps   0
routed and extracted                        -13.6 ps   -67.0 ps   +27.5 ps   +125.7 ps  +9.1 ps    0
first ECO round, own view          5 / 12   +10.2 ps   0          +27.5 ps   +125.7 ps  +12.0 ps   0
first ECO round, extracted                  -6.5 ps    -6.5 ps    +23.8 ps   +125.4 ps  +11.4 ps   0
second ECO round, own view         5 / 12   +9.3 ps    0          +23.8 ps   +125.8 ps  +12.0 ps   0
final, extracted                   0 / 5    +8.4 ps    0          +28.1 ps   +126.4 ps  +11.2 ps   0
================================== ======== ========== ========== ========== ========== ========== =========

The row "global route, first repair" is the stage's first repair on the
route of its changes. Its second pass steps a delay cell down and meets the
margin.

Top, run ``release-1.3``:

================================== ======== ========== ========== ========== ========== ========== =========
Stage                              Margin   SS setup   SS TNS     SS hold    FF setup   FF hold    FF TNS
================================== ======== ========== ========== ========== ========== ========== =========
placed (ideal clocks)                       +65.5 ps   0
tree, before repair                         +35.6 ps   0          -98.8 ps   +298.8 ps  -64.8 ps   -59,068 ps
tree, after repair                 20 / 5   +32.9 ps   0          +19.3 ps   +263.3 ps  +4.7 ps    0
first global route, taps stage              -12.4 ps   -21.0 ps   +10.5 ps   +293.4 ps  -3.0 ps    -9.2 ps
global route, taps set                      -164.6 ps  -8,035 ps  -52.8 ps   +286.6 ps  -38.4 ps   -7,681 ps
global route, after repair         10 / 5   +12.3 ps   0          +20.2 ps   +294.0 ps  +4.0 ps    0
routing stage's global route                +10.4 ps   0          +19.9 ps   +295.0 ps  +3.9 ps    0
routed and extracted, before ECO            -7.0 ps    -7.0 ps    +15.8 ps   +305.8 ps  -0.1 ps    -0.1 ps
first ECO round, own view          25 / 15  +26.3 ps   0          +34.1 ps   +308.0 ps  +15.0 ps   0
first ECO round, extracted                  +29.0 ps   0          +24.5 ps   +299.8 ps  +7.7 ps    0
final, extracted                   0 / 0    +29.0 ps   0          +24.5 ps   +304.2 ps  +7.7 ps    0
================================== ======== ========== ========== ========== ========== ========== =========

The margin column gives setup and hold. Extracted setup came within 4.5 ps
of global route's at the bank and within 16.7 ps at the top, against 30.
The top's global-route stage repairs on its stock route to 10 ps above its
margin, and repairs setup again after each hold repair that leaves it under
that target (``flow/kvms/README.rst``): its hold repair twice put a delay
cell behind ``wr_valid`` and left the enable checks of the write buffer's
clock gates at -56.7 and -51.2 ps on the stock route, and each following
setup repair brought the stage back to +20.2 ps. The route by resistance
after the repair read +12.3 ps. Every stage of both levels meets its setup
margin.

The ECO's own view rests on the extraction for every net that it leaves
alone and on the placement estimate for every net that it changes, and each
round routes every net again. At the bank the rounds' extractions came
within 16.7 and 0.9 ps of their own views (runs ``release-1.0`` to ``release-1.3``; 21.6 and
0.9 ps in run ``bank-signoff-8``). At the top the first round's extraction
came within 2.7 ps of its own view (run ``release-1.3``; 2.9 ps in run
``release-1.2``, 58.0 and 16.7 ps in run ``release-1.1``, 5.9 ps in run ``release-1.0``, 7.0 ps in run
``top-signoff-9`` and 31.2 ps in run ``top-signoff-8``).
