Run release-1.0
===============

The release run: ``make signoff`` and then ``make views`` on a clean clone
of commit c3f0479 with an empty build folder, 01:18 to 04:47 on 2026-12-23,
alone on the machine but for a CI run of ``make test`` (01:22 to 01:33). The
sign-off runs that ``make signoff`` makes carry no ``--record``; each level
was then signed off again with ``--record`` and under the release bars on
the same build, each with its own ``--out`` (below).

Verdicts:

- ``kvms_bank``: **SIGNOFF PASS**, 29 checks passed; under the release bars
  SIGNOFF PASS as well.
- ``kvms``: **SIGNOFF OPEN** (not signed off), 29 checks passed, ir open on
  its ``tool:`` row alone; under the release bars SIGNOFF FAIL on ir alone.

``make signoff`` ended with make's status 2 for one own check,
``check-targets``, which fails on the top's layer RC at M7's capacitance
(-11%, below). Every other own check and every failing-input check passed.

Run time
--------

============================================= ============= =========
Part                                          Clock         Minutes
============================================= ============= =========
technology set-up, bank synthesis to GDS,     01:18 - 01:59 41
abstracts
top synthesis to GDS and pictures             01:59 - 03:58 119
``signoff run`` kvms_bank, then kvms          03:58 - 04:19 21
own checks and their failing inputs           04:19 - 04:42 23
``make views``                                04:42 - 04:47 5
============================================= ============= =========

In the top's 119 minutes: synthesis to the tree 6, taps 12, global
route with repair 30, detailed route with extraction 36, the ECO rounds 30,
final stage, GDS and pictures 5. The detailed router at 14 threads ended
with 0 markers after eight passes (16,301, 2,888, 2,056, 102, 2, 1, 1, 0),
with 1,008,021 um of wire.

The bank against run bank-signoff-8
-----------------------------------

The bank's flow is unchanged since run ``bank-signoff-8`` (4fe7a2c); its
abstracts changed since then, which only the top reads. Its logs and reports
equal that run's through global route, line for line. Detailed routing then
differed from its track assignment on (``DRT-0186``: 14,478 vertical wires
against 14,437; 201,312 vias against 201,296 at the end), so the routed bank
is another draw of the same flow: at 8 threads the detailed router does not
repeat exactly here.

=========================== ===================== =====================
Figure (sign-off)           ``bank-signoff-8``    ``release-1.0``
=========================== ===================== =====================
setup at SS                 +8.7 ps               +8.8 ps
hold at SS / TT / FF        +26.6 / +19.0 /       +28.1 / +19.3 /
                            +11.6 ps              +11.2 ps
extracted against global    -4.2 ps               -4.5 ps
route
ECO rounds that changed     2                     2
nets
port registers, spread      19.1 ps               18.5 ps
utilization, routed         57.1%                 57.1%
=========================== ===================== =====================

The top against run top-signoff-9
---------------------------------

The top's flow differs from run ``top-signoff-9``'s (031c8f8) only in M7's
estimated capacitance (0.0888 to 0.0675 fF/um, ``flow/kvms/rc.tcl``), which
first acts at global route, and it reads the release run's bank.
Placement and the tree repeated run ``top-signoff-9`` exactly.

=================================== ============ ============ ============ ============================
Stage                               SS setup     SS hold      FF hold      Run ``top-signoff-9``
=================================== ============ ============ ============ ============================
placed                              +63.2 ps                               the same
tree, after repair                  +34.6 ps     +21.5 ps     +5.0 ps      the same
first global route (taps stage)     -7.8 ps      +15.5 ps     +0.8 ps      -6.7 ps
global route, stock, taps set       -147.5 ps    -13.5 ps     -26.3 ps     -143.0 ps
global route, after repair          +15.2 ps     +18.2 ps     +1.1 ps      +28.6 ps (margin 10)
route stage's global route          +14.4 ps     +18.1 ps     +1.0 ps      +28.5 ps
routed and extracted, before ECO    -2.5 ps      +6.8 ps      +0.2 ps      -18.2 ps
round 1, own view                   +28.0 ps     +28.9 ps     +15.0 ps     +25.1 ps
round 1, routed and extracted       +22.1 ps     +27.6 ps     +10.3 ps     +18.1 ps
rounds 2 and 3                                                             kept the database, both runs
final stage                         +24.2 ps     +27.6 ps     +10.3 ps     +18.1 ps
=================================== ============ ============ ============ ============================

The first ECO round found 142 slew violations and inserted 134 buffers in
141 nets, resized 4 cells for setup and inserted 1,161 hold buffers for
1,222 endpoints. The final stage extracts once more after fill and reads
+24.2 ps, 2.1 ps above the round's own extraction; sign-off reads +23.5 ps.

Sign-off figures
----------------

From each level's ``report.json`` of ``make signoff``'s run
(``build/signoff/LEVEL``):

=============================== ===================== =====================
Figure                          ``kvms_bank``         ``kvms``
=============================== ===================== =====================
verdict                         PASS, 29 passed       OPEN, 29 passed, ir
setup at SS (func)              +8.8 ps               +23.5 ps
hold at SS / TT / FF (func)     +28.1 / +19.3 /       +27.6 / +18.2 /
                                +11.2 ps              +10.3 ps
setup at SS (shift)             +8.83 ns              +5.52 ns
port registers, spread          18.5 ps               28.4 ps (limit 58.8)
clock skew                      33.5 ps               53.0 ps
placed cells                    20,430                31,717
cell area                       2,687.2 um²           4,559.6 um²
wire                            191,530 um            1,005,008 um
drc                             0 judged markers      0 judged markers
power (workload)                59.57 mW              494.62 mW
ir                              0.264%                7.35% (``tool:`` row)
die                             16,594.6 um²          187,095.8 um², 2:1
goals                           pass                  pass
line rate, first line           98.94%, 15 cycles     98.94%, 15 cycles
=============================== ===================== =====================

Power and ir rest on the SRAMs' estimated power, and every path into or out
of an SRAM on its typical-only timing view derated by 10%: those figures
are estimates.

Own checks
----------

==================================== ========== =====================================================
Check                                Verdict    Figures
==================================== ========== =====================================================
``make flat-timing``, func           pass       setup +8.8 ps at SS, hold +27.6 ps SS, +10.3 ps FF
``make flat-timing``, shift          pass       setup +5,517.6 ps at SS, hold +27.6 ps SS, +10.3 ps FF
stage margins, kvms_bank             pass       tree +30.8 ps (20), global route +12.9 ps (10)
extracted WNS, kvms_bank             pass       +8.4 against +12.9 ps, 4.5 ps apart (within 30)
stage margins, kvms                  pass       tree +34.6 ps (20), global route +15.2 ps (10)
extracted WNS, kvms                  pass       +24.2 against +15.2 ps, 9.0 ps apart (within 30)
net delay, kvms_bank and kvms        pass       median error 2.2% (2,573 nets) and 2.5% (2,816 nets)
layer RC, kvms_bank                  pass       every figure within 3%
layer RC, kvms                       **fail**   M7 C 0.076 fF/um against 0.0675 (-11%); the other
                                                eleven within 4%
``make check-abstract``              pass       outputs within 0.0 ps, worst port 1.8 ps
                                                (``req_flip[16]`` setup at FF)
``make check-ir-top``                pass       1.455% VDD, 1.347% VSS, top cells 0.895%
``make checks``, scan                pass       2 bank chains (1,271 cycles); 20 chains on the routed
                                                top, 1,483 shift cycles, 0 flops off a chain
``make checks``, reset               pass       no control output unknown in 9 windows
floorplan check                      pass       the placed bank
channels, pin order, SLVT, bank util pass       8.064 um, 2,406 of 2,406 in order, 0% SLVT, 53.6%
each check's failing input           pass       scan, reset, targets (layout, margins, RC),
                                                flat timing, floorplan, ir, abstract: each failed
``make views``, check-abstract-top   pass       every view of both levels from the empty folder; the
                                                top's Liberty at SS within 0.01 ps of its own timing
                                                on 2,751 arcs
==================================== ========== =====================================================

The layer RC item, third attempt
--------------------------------

M7's estimate was fitted again alone for this run, to run
``top-signoff-9``'s 0.0675 fF/um, with the other eleven values kept where
they had converged (commit c3f0479). The extraction of this run reads
0.0760 fF/um, so the estimate stands 11.2% low against the specification's
10%. ``make layer-fit-interval`` on this run:

===== ============ ============ =====================
Layer C fit        wire (um)    5th to 95th
      (fF/um)                   percentile
===== ============ ============ =====================
M5    0.1293       56,813       0.1239 to 0.1341
M7    0.0760       12,432       0.0654 to 0.0866
===== ============ ============ =====================

The estimate lies inside this run's interval, but the check holds the
fitted value, and misses by 1.2 points. Over runs ``top-signoff-1``,
``-8``, ``-9`` and this one, M7's fit read 0.105, 0.089, 0.068 and 0.076
fF/um: with 1.3% of the top's signal wire, each new route moves it by more
than the 10% that the specification allows. The estimates were fitted
three times (to runs ``top-signoff-1``, ``-8`` and ``-9``), so the item
stays in ``signoff/pending`` with this run's figure and cause. The median
net-delay error passes at 2.5%.

The release bars
----------------

Each level signed off again on the same build, first with ``--record``
(which writes ``runs/signoff.csv``; the release bars refuse to write it)
and then with ``--release``, each with its own ``--out``:

- ``signoff run signoff/kvms_bank.toml --record -j 4`` (04:41 to 04:54):
  SIGNOFF PASS, 28 passed (the record check is not applicable while it
  writes the record).
- ``signoff run signoff/kvms_bank.toml --release -j 4`` (04:54 to 05:06):
  **SIGNOFF PASS**, 29 passed.
- ``signoff run signoff/kvms.toml --record -j 8`` (04:53 to 05:18):
  SIGNOFF OPEN, 28 passed, ir open (the record check not applicable).
- ``signoff run signoff/kvms.toml --release -j 8`` (05:18 to 05:44):
  **SIGNOFF FAIL**, 29 passed, failed: ir. Under the release bars the
  ``tool:`` item may not stay open, so ir fails with 7.3527% and 6.7901%.
  Every other check passes, drc included (0 judged markers, 26 minutes
  beside the bank's run), and the record check compares all 18 figures with
  ``runs/signoff.csv``.

Pictures
--------

``kvms_bank_placed.png``, ``kvms_bank_routed.png``, ``kvms_placed.png``,
``kvms_congestion.png``, ``kvms_routed.png`` and ``kvms_routed_strip.png``
under runs/ are this run's.
