Run release-1.1
===============

The release run of commit ecba6a0, whose design and flow equal those of
7283226 (the ``core_enable`` change for R4; ecba6a0 adds only a paragraph
to the plan). Both levels were built from an empty build folder on a new
machine in the main checkout, 16:01 to 19:38 on 2026-12-23, and signed off
with the installed ``signoff`` 1.6d. The top's ``signoff run`` was made
with ``--record`` and then under the release bars, each with its own
``--out``, in place of ``make signoff``'s plain run, to save its 30
minutes; the bank had all three runs. The own checks of ``make signoff``
and ``make views`` ran on the same build.

Verdicts:

- ``kvms_bank``: **SIGNOFF PASS**, 29 checks passed (plain run and
  ``--release``); ``--record`` PASS, 28 passed.
- ``kvms``: **SIGNOFF OPEN** (not signed off) with ``--record``, 28 checks
  passed, ir open on its ``tool:`` row alone; under the release bars
  SIGNOFF FAIL on ir alone.

One own check fails, ``check-targets``, on the top's layer RC: M5's
capacitance at +16% and M7's at -12% (below). Every other own check and
every failing-input check passed.

Run time
--------

============================================= ============= =========
Part                                          Clock         Minutes
============================================= ============= =========
technology set-up, bank synthesis to GDS,     16:01 - 16:57 56
abstracts (beside the top's placement)
top synthesis and placement, twice (below)    16:07 - 16:27 20
top tree to GDS and pictures                  16:59 - 19:38 159
bank ``signoff run``: plain, ``--record``,    17:01 - 17:53 52
``--release`` (``-j 4``, beside the top)
top ``signoff run --record -j 8``             19:42 - 20:12 30
own checks and their failing inputs           19:41 - 20:10 29
``make views``                                20:06 - 20:12 6
============================================= ============= =========

In the top's 159 minutes: the tree 13, taps 13, global route with repair
32, detailed route with extraction 43, the three ECO rounds 53, final stage,
GDS and pictures 5. The detailed router at 14 threads ended with 0 markers
after eight passes (15,927, 2,497, 1,644, 104, 6, 5, 5, 0), with 961,173 um
of wire.

The bank against run release-1.0
--------------------------------

The bank's RTL and flow are unchanged since release 1.0. This time its
detailed route repeated too: the 16 figures that ``--record`` writes for it equal
run ``release-1.0``'s (``runs/signoff.csv`` kept its bank rows unchanged),
with setup +8.8 ps at SS, hold +28.1 / +19.3 / +11.2 ps at SS / TT / FF,
port registers within 18.5 ps, 191,530 um of wire and 0 drc items.

The top's placement
-------------------

The first placement of the changed RTL read +24.3 ps at SS, on the
descriptor link's head: the first form of the change cleared each queue
entry's drop mask as the entry left the head, which loaded the head's
leave signal with 32 more enables. The mask was then written and read from
the queue pointers alone (the form in 7283226), and placement read +71.6
ps, against +63.2 ps in run ``release-1.0``. Only that second form was
built further.

The top, stage by stage
-----------------------

=================================== ============ ============ ============ ============================
Stage                               SS setup     SS hold      FF hold      Run ``release-1.0``
=================================== ============ ============ ============ ============================
placed                              +71.6 ps                               +63.2 ps
tree, after repair                  +28.1 ps     +17.2 ps     +5.0 ps      +34.6 ps
first global route (taps stage)     +0.4 ps      +2.8 ps      -1.1 ps      -7.8 ps
global route, stock, taps set       -168.6 ps    -45.7 ps     -28.1 ps     -147.5 ps
global route, after repair          +10.5 ps     -14.9 ps     -17.6 ps     +15.2 ps (margin 10)
route stage's global route          +25.0 ps     -15.5 ps     -17.9 ps     +14.4 ps
routed and extracted, before ECO    -25.2 ps     -22.1 ps     -23.6 ps     -2.5 ps
round 1, own view                   +27.1 ps     +36.5 ps     +15.0 ps     +28.0 ps
round 1, routed and extracted       -30.9 ps     +25.9 ps     +9.5 ps      +22.1 ps
round 2, own view                   +26.9 ps     +32.9 ps     +15.0 ps     kept the database
round 2, routed and extracted       +10.2 ps     +33.0 ps     +12.9 ps
round 3                                                                    kept the database
final stage                         +10.2 ps     +33.0 ps     +12.9 ps     +24.2 ps
=================================== ============ ============ ============ ============================

Round 1 found 133 slew violations and inserted 111 buffers in 118 nets,
resized 15 cells for slew and 7 for setup, and inserted 1,292 hold buffers
for 1,207 endpoints. Its new route read -30.9 ps, so round 2 repaired again
(18 buffers for slew, 3 buffers and 2 resized cells for setup, 151 hold
buffers for 142 endpoints); round 3 found timing and every limit met on round
2's extraction and kept the database. Each round routes every net again
from its kept guides, so each extraction is another draw of the detailed
router: here the first draw missed by 58 ps against its own view, the
second by 17 ps.

Sign-off figures
----------------

From the bank's plain run (``build/signoff/kvms_bank``) and the top's
``--record`` run (``build/signoff_record/kvms``):

=============================== ===================== =====================
Figure                          ``kvms_bank``         ``kvms``
=============================== ===================== =====================
verdict                         PASS, 29 passed       OPEN, 28 passed, ir
setup at SS (func)              +8.8 ps               +10.2 ps
hold at SS / TT / FF (func)     +28.1 / +19.3 /       +33.0 / +22.8 /
                                +11.2 ps              +12.9 ps
setup at SS (shift)             +8.83 ns              +5.59 ns
port registers, spread          18.5 ps               31.0 ps (limit 58.8)
clock skew                      33.5 ps               69.8 ps
placed cells                    20,430                31,680
cell area                       2,687.2 um²           4,553.2 um²
wire                            191,530 um            959,052 um
drc                             0 judged markers      0 judged markers
power (workload)                59.57 mW              494.64 mW
ir                              0.264%                7.35% (``tool:`` row)
die                             16,594.6 um²          187,095.8 um², 2:1
goals                           pass                  pass
line rate, first line           98.94%, 15 cycles     98.94%, 15 cycles
coverage, mutants               100%, 100%;           100%, 100%;
                                93.3%, 95%            100%, 100%
=============================== ===================== =====================

``make check-ir-top`` reads the top cells' power from
``build/signoff/kvms/power/instances.tsv``, which only a plain sign-off run
writes. Its first run here found none and used the timer's 11.63 mW at TT
(as its output says), reading the same 1.455% and 1.346% at the banks' pins;
it was run again with ``IR_INSTANCE_POWER`` set to the ``--record`` run's
table (18.12 mW), and the row above is that run's.

Power and ir rest on the SRAMs' estimated power, and every path into or out
of an SRAM on its typical-only timing view derated by 10%: those figures
are estimates.

Own checks
----------

==================================== ========== =====================================================
Check                                Verdict    Figures
==================================== ========== =====================================================
``make flat-timing``, func           pass       setup +6.4 ps at SS, hold +29.6 ps SS, +11.2 ps FF
``make flat-timing``, shift          pass       setup +5,594.8 ps at SS, hold +36.2 ps SS, +12.9 ps FF
stage margins, kvms_bank             pass       tree +30.8 ps (20), global route +12.9 ps (10)
extracted WNS, kvms_bank             pass       +8.4 against +12.9 ps, 4.5 ps apart (within 30)
stage margins, kvms                  pass       tree +28.1 ps (20), global route +10.5 ps (10)
extracted WNS, kvms                  pass       +10.2 against +10.5 ps, 0.3 ps apart (within 30)
net delay, kvms_bank and kvms        pass       median error 2.2% (2,573 nets) and 2.0% (2,819 nets)
layer RC, kvms_bank                  pass       every figure within 3%
layer RC, kvms                       **fail**   M5 C 0.107 fF/um against 0.124 (+16%), M7 C 0.077
                                                against 0.0675 (-12%); the other ten within 3%
``make check-abstract``              pass       outputs within 0.0 ps, worst port 1.8 ps (FF setup)
``make check-ir-top``                pass       1.455% VDD, 1.347% VSS, top cells 0.848%, with the
                                                top cells' power of the ``--record`` run (below)
``make checks``, scan                pass       2 bank chains (1,206 and 1,207 cycles); 20 chains on
                                                the routed top, top chains 1,429 flops each, 0 flops
                                                off a chain
``make checks``, reset               pass       no control output unknown in 9 windows
floorplan check                      pass       the placed bank
channels, pin order, SLVT, bank util pass       8.064 um, 2,406 of 2,406 in order, 0% SLVT, 53.6%
each check's failing input           pass       scan, reset, targets (layout, margins, RC),
                                                flat timing, floorplan, ir, abstract: each failed
``make views``, check-abstract-top   pass       every view of both levels; the top's Liberty at SS
                                                within 5 ps of its own timing on all 2,751 arcs
==================================== ========== =====================================================

The layer RC item
-----------------

``make layer-fit-interval`` on this run:

===== ============ ============ ===================== ============
Layer C fit        wire (um)    5th to 95th           estimate
      (fF/um)                   percentile            (fF/um)
===== ============ ============ ===================== ============
M5    0.1072       52,212       0.1011 to 0.1132      0.1239
M7    0.0769       10,922       0.0655 to 0.0867      0.0675
===== ============ ============ ===================== ============

M7's estimate again lies inside the run's interval and misses the point
figure by 2 points, as in run ``release-1.0``. M5's fit fell from 0.129
(``release-1.0``) to 0.107 fF/um with about the same M5 wire, so its
estimate, within 4% in the last two runs, now stands 16% high. No estimate
was fitted again for this run: each new route has moved these two layers'
fits by more than 10%, and a fourth fit would be judged only by another
top run. The median net-delay error, which weighs layers by their use,
passes at 2.0%.

The release bars
----------------

Each level was signed off with ``--record`` (which writes
``runs/signoff.csv``; the release bars refuse to write it) and then with
``--release``, each with its own ``--out``:

- ``signoff run signoff/kvms_bank.toml --record -j 4`` (17:18 to 17:36):
  SIGNOFF PASS, 28 passed (the record check is not applicable while it
  writes the record). Its 16 bank figures equal run ``release-1.0``'s.
- ``signoff run signoff/kvms_bank.toml --release -j 4`` (17:36 to 17:53):
  **SIGNOFF PASS**, 29 passed.
- ``signoff run signoff/kvms.toml --record -j 8`` (19:42 to 20:12):
  SIGNOFF OPEN, 28 passed, ir open (the record check not applicable).
- ``signoff run signoff/kvms.toml --release -j 8`` (20:12 to 20:45):
  **SIGNOFF FAIL**, 29 passed, failed: ir. Under the release bars the
  ``tool:`` item may not stay open, so ir fails with 7.3527% and 6.7901%.
  Every other check passes, drc included (0 judged markers), and the record
  check compares all 18 figures with ``runs/signoff.csv``.

Pictures
--------

``kvms_bank_placed.png``, ``kvms_bank_routed.png``, ``kvms_placed.png``,
``kvms_congestion.png``, ``kvms_routed.png`` and ``kvms_routed_strip.png``
under runs/ are this run's.
