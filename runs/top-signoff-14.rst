Runs bank-signoff-11 and top-signoff-14
=======================================

A run of ``make signoff`` at commit 94b09f6 from an empty build folder on
a new machine, from 10:36 on 2026-12-26. Against run ``top-signoff-13``
(flow of 616907d) its flow changes one figure: the top's global-route
repair aims 30 ps above the stage's margin instead of 10 ps. So that the
bank's stages ran beside the top's synthesis and placement, ``make -j 2
bank-final bank-gds bank-abstract-final bank-picture kvms-place`` ran
first, and ``make signoff`` followed on the same build folder.

- ``bank-signoff-11``: the bank built from synthesis and signed off with
  the installed ``signoff`` 1.6d in a plain run (``-j 4``, its own
  ``--out``) beside the top's stages: **SIGNOFF PASS**, 29 checks passed.
- ``top-signoff-14``: the top built from synthesis. Its global-route stage read +8.3 ps of
  setup at SS after its repair, under the stage's margin of 10 ps, and its
  route stage's extraction -62.7 ps, 71.0 ps from that; the first ECO
  round's route read -24.2 ps, and the final stage +25.6 ps at SS and
  +10.1 ps of hold at FF on its own extraction, 17.3 ps from the global
  route (within 30). The last ECO round routed on its first attempt, with
  no DRT-1231. ``make check-targets`` fails on the final layout on two
  items: the global-route stage's margin and the top's layer RC (M5 C -12%,
  M7 R +14%, M7 C -10%). The top's sign-off run (``make signoff``'s own,
  ``signoff`` 1.6d) gave **SIGNOFF OPEN**, 29 checks passed, with ir open
  on its ``tool:`` row.

Run time
--------

============================================= ============= =========
Part                                          Clock         Minutes
============================================= ============= =========
bank synthesis to abstracts, GDS, pictures    10:36 - 11:18 42
top synthesis to placement (beside the bank)  10:36 - 10:41 5
top tree                                      11:18 - 11:20 2
top taps (global route 41 extra iterations)   11:20 - 12:03 43
top global-route stage                        12:03 - 13:18 75
top route stage (detailed route 24 minutes)   13:18 - 14:11 53
bank ``signoff run`` (plain, ``-j 4``)        11:22 - 11:36 14
top first ECO round (31,675 nets routed)      14:13 - 14:41 28
top second ECO round (34,804 nets routed)     14:41 - 15:13 32
top third ECO round (1 net routed), final     15:13 - 15:29 16
top GDS, pictures                             15:29 - 15:32 3
bank ``signoff run`` of ``make signoff``      15:32 - 15:38 6
top ``signoff run`` of ``make signoff``       15:38 - 15:55 17
own checks of ``make signoff``                15:55 - 16:21 26
============================================= ============= =========

The bank
--------

From its plain run (``build/signoff_early/kvms_bank``), every figure equal
to runs ``bank-signoff-9`` and ``bank-signoff-10``, whose inputs were the
same: setup +8.7 ps at SS, hold +11.6 ps at FF, 20,427 cells, cell area
2,686.9 um², wire 191,551 um, 59.56 mW, 0 judged drc markers.

The top, stage by stage
-----------------------

=================================== ============ ============ ============ ==========================
Stage                               SS setup     SS hold      FF hold      Run ``top-signoff-13``
=================================== ============ ============ ============ ==========================
placed                              +65.5 ps                               +65.5 ps
tree, after repair                  +36.1 ps     +20.9 ps     +5.0 ps      +36.1 ps
first global route (taps stage)     -54.3 ps     +16.1 ps     +0.8 ps      -54.3 ps
global route, stock, taps set       -193.1 ps    -51.6 ps     -51.4 ps     -193.1 ps
global route, setup repair          +40.1 ps     +5.0 ps                   +20.1 ps
global route, after repair          +8.3 ps      +5.3 ps      -5.2 ps      -8.1 ps (margin 10)
routed, extracted                   -62.7 ps     +3.5 ps      -7.1 ps
first ECO round, its own view       +25.6 ps     +35.1 ps     +15.0 ps
first ECO round, routed, extracted  -24.2 ps     +28.9 ps     +8.2 ps
second ECO round, its own view      +26.1 ps     +32.6 ps     +15.0 ps
second ECO round, routed, extracted +26.6 ps     +31.7 ps     +11.0 ps
final, routed and extracted         +25.6 ps     +31.4 ps     +10.1 ps
=================================== ============ ============ ============ ==========================

Placement, tree and taps equal run ``top-signoff-13``'s. The "setup
repair" row is the global-route stage's last repair on the stock wires
(hold there as the repair's log gives it, the worst of both corners).

The global-route stage
~~~~~~~~~~~~~~~~~~~~~~

The stock route closed with 0 overflow after 31 extra iterations
(1,179,007 um). Its repair read -50.2 ps after hold repair 1, +40.1 ps
after the setup repair that follows (hold -2.3 ps), -44.6 ps after hold
repair 2 and +40.1 ps again (hold +5.0 ps). The route by resistance after
it closed with 0 overflow after 29 extra iterations (1,112,241 um) and
read +8.3 ps, under the stage's margin of 10 ps. The worst path moved by
-31.8 ps from the repair's +40.1 ps, where run ``top-signoff-13`` moved
-28.2 ps from +20.1 ps: aiming 20 ps higher gained 16.4 ps, so the move
grows with what the repair reaches and is not an offset that an allowance
covers.

The worst path is run ``top-signoff-13``'s: ``desc_valid`` (its input
delay taken at tap 7) through a hold buffer at the port (79.4 ps), two
wire buffers (43.1 and 64.7 ps) and a second hold buffer (64.4 ps) to
``u_desc_if.ready`` at tap 2. The nets of the two wire buffers run about
70 um each on M6 in that route (their guides). Between the stock route and
the route by resistance the layers' use moved from M5 (11.4% to 8.4%) and
M3 (21.1% to 18.3%) to M6 (30.0% to 34.1%); M7 stays at 1.6%. Five pins
stay over the slew limit (the worst -94.3 ps, on ``_20835_/A2``).

The route stage
~~~~~~~~~~~~~~~

Its global route closed after 31 extra iterations (1,111,541 um), and the
detailed route ended with 0 violations after five iterations (3,251,
2,237, 107, 3 and 0) in 24 minutes. Its extraction read -62.7 ps at SS on
25 endpoints (total -494.2 ps), 71.0 ps under the global-route stage's
+8.3 ps (``make check-targets`` compares the final stage's extraction with
the global route, not this one; below). The eight worst endpoints are ``req_wdata`` pins of ``u_bank7``
and ``u_bank6``; the worst runs from ``bank_req_wdata[196]`` at tap 1
through five BUFx2 buffers from placement (118 to 161 ps each, slews up to
230 ps, 21 to 34 fF each) to ``u_bank7/req_wdata[196]`` (a timing report
on ``9_route.odb`` and its SPEF, read outside the flow).

Layer RC on the route stage's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/layer_fit_interval.py`` (the fit of ``make check-targets``, here
outside make) on ``9_route.odb`` and ``9_route.spef``: 19,024 nets, none
with wire over a bank, so the rule holds. Error is the estimate in
``flow/kvms/rc.tcl`` against the fit, as ``make check-targets`` gives it:

===== ========= ============= ======= ============== ========== =======
Layer Wire (um) C fit (fF/um) C error R fit (ohm/um) R estimate R error
===== ========= ============= ======= ============== ========== =======
M2    277,900   0.1968        -0.8%   29.78          29.81      +0.1%
M3    191,752   0.1588        -10.9%  31.43          31.55      +0.4%
M4    285,861   0.2123        +0.9%   17.92          17.93      +0.1%
M5    63,257    0.1622        -25.6%  18.08          18.46      +2.1%
M6    169,632   0.2225        +3.6%   11.47          11.34      -1.1%
M7    4,697     0.1552        -1.1%   9.99           10.35      +3.6%
===== ========= ============= ======= ============== ========== =======

The C estimates are 0.1951 (M2), 0.1414 (M3), 0.2143 (M4), 0.1207 (M5),
0.2304 (M6) and 0.1535 (M7) fF/um. M7 now stands within 10%, but M5 stands
26% and M3 11% under the extraction. On this route, with every top wire
in the strip, M3 and M5 carry more capacitance a micron than on the route
of run ``top-signoff-10`` whose nets off the banks M5's estimate was
fitted to (0.1207 fF/um), so an estimate fitted to one route did not hold
on the route that the rule makes. Why the two layers differ between the
routes was not measured. Their low estimates make the global route's
timing optimistic on nets that use them, which may account for part of
the 71.0 ps between the global route and the extraction; that was not
measured either. This is the route stage's extraction; ``make
check-targets`` judges the final route (below).

The ECO rounds
~~~~~~~~~~~~~~

The first round changed the pins or cells of 3,281 nets, routed all
31,675 again and left 0 router markers; its route's extraction read
-24.2 ps on one endpoint. The second round changed 286 nets' pins or cells,
routed all 34,804 again and left 0 markers; its route's extraction read
+26.6 ps, with one pin over its slew or load limit. The third round put a
BUFx4 beside ``place23463`` for that pin, changed 2 nets and routed the one
it had unrouted on the first attempt, with 0 markers and no DRT-1231
(``flow/kvms/eco_route.tcl``'s further attempts were not needed). The final
stage read +25.6 ps at SS, hold +31.4, +20.5 and +10.1 ps at SS, TT and FF,
on its own extraction.

The final layout
----------------

``make check-targets`` on it (``build/checks/targets``):

- PASS: utilization (53.6% at the floorplan, 57.1% routed), channels
  (8.064 um), south pin order (2,406 of 2,406), SLVT share (0 of 196,463),
  the bank's stage margins and extracted WNS, the top's extracted WNS
  (+25.6 ps against +8.3 ps at global route, +17.3 ps, within 30), net
  delay at both levels (bank 2.2%, top 2.3%), the bank's layer RC.
- FAIL: the top's stage margins (global route +8.3 ps after repair,
  margin 10 ps; tree +36.1 ps, margin 20).
- FAIL: the top's layer RC, over 19,639 nets, none with wire over a bank:

====== ============= ========== ============== ==========
Layer  C (fF/um)     C error    R (ohm/um)     R error
====== ============= ========== ============== ==========
M2     0.196         -0%        29.8           -0%
M3     0.152         -7%        31.6           -0%
M4     0.214         +0%        17.9           +0%
M5     0.138         -12%       18.4           +0%
M6     0.234         -1%        11.3           +0%
M7     0.170         -10%       9.1            +14%
====== ============= ========== ============== ==========

M7 C now reads -10%, inside the -11% stated for it before, but M5 C reads
-12% (release 1.3: -8%) and M7 R +14% (release 1.3: within 2%), so the
item fails. M7 carries 9,102 um of wire, 0.7% of the top's, and its fitted
resistance spans 8.69 to 9.40 ohm/um over the resampled draws (``make
layer-fit-interval``). M5's fit moved from 0.1622 fF/um on the route
stage's extraction to 0.1376 on the final route, 15% between two routes of
one placement, as it moved between 0.1439 and 0.1207 in run
``top-signoff-10``; an estimate fitted to one route of M5 therefore does
not hold on the next, with or without wires over the banks.

The sign-off runs
~~~~~~~~~~~~~~~~~

``make signoff``'s own runs (``build/signoff``), plain runs with no
``--record``, so ``runs/signoff.csv`` keeps release 1.3's rows:

- ``kvms_bank``: **SIGNOFF PASS**, 29 passed, the figures above.
- ``kvms``: **SIGNOFF OPEN (not signed off)**, 29 passed, open: ir. Setup
  +25.6 ps, hold +10.1 ps, 31,777 timed endpoints, cell area 4,715.9 um²,
  wire 1.0229e6 um, power 494.8 mW, line rate 98.94%, first line 15
  cycles; drc passed (3 of 3, 994 s). ir read 7.3524% on VDD (51.5 mV at
  ``u_bank7``) and 6.7899% on VSS, the figures of its ``tool:`` row, and
  ``make check-ir-top`` 1.454% on VDD and 1.347% on VSS at the banks' pins
  and 0.851% at the top's cells (limit 2.25%).

``make signoff`` ended at 16:21 with exit 2: of its own checks only
``check-targets`` failed (above); the others, each with its failing input,
passed (scan shift through all 20 chains, reset without unknown outputs,
flat timing of both levels in both modes, the bank's abstract, ``make
check-ir-top``, ``test-access-point-nets``, ``make layer-fit-interval``).

``make layer-fit-interval`` stopped with a Python StopIteration in its
``--blocks on`` report, since no net has wire over a bank and there was no
row to fit. The script now writes that count and no fit, and fails on a
missing SPEF, which it did not check before (``/nonexistent.spef`` with
``--blocks on``: exit 0 before the change, exit 1 after it).
