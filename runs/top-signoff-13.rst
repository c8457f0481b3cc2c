Runs bank-signoff-10 and top-signoff-13
=======================================

A run of ``make signoff-views`` at commit 4bd683b from an empty build
folder on a new machine, from 06:24 on 2026-12-26. Its flow is that of
commit 616907d (the top's wires kept off the banks, M5's and M7's
estimates fitted to the nets off them); commit 4bd683b changes documents
only. The bank's stages ran beside the top's synthesis and placement
(``make -j 2``), and the rest of ``make signoff-views`` followed.

- ``bank-signoff-10``: the bank built from synthesis and signed off with
  the installed ``signoff`` 1.6d: plain run, ``--record`` and
  ``--release``, each ``-j 4`` with its own ``--out``. **SIGNOFF PASS**
  (29, 28 and 29 checks passed).
- ``top-signoff-13``: the top built from synthesis. Its global-route stage
  read -8.1 ps of setup at SS after its repair, under the stage's margin
  of 10 ps (below). The machine was shut down at about
  10:25, in the route stage's first global route, which ended the run.

Run time
--------

============================================= ============= =========
Part                                          Clock         Minutes
============================================= ============= =========
bank synthesis to abstracts, GDS, pictures    06:24 - 07:20 56
top synthesis to placement (beside the bank)  06:24 - 06:33 9
top tree                                      07:20 - 07:23 3
top taps (global route 41 extra iterations)   07:23 - 08:10 47
top global-route stage                        08:10 - 09:47 97
bank ``signoff run``: plain and ``--record``  07:25 - 07:45 20
(``-j 4`` each, side by side, beside the top)
bank ``signoff run --release`` (``-j 4``)     08:03 - 08:16 13
============================================= ============= =========

This machine ran the bank's stages in 56 minutes, against 89 on the
machine of run ``bank-signoff-9``.

The bank
--------

From the plain run (``build/signoff/kvms_bank``); every figure equals run
``bank-signoff-9``'s, whose inputs were the same:

=============================== =====================
Figure                          ``kvms_bank``
=============================== =====================
verdict                         PASS, 29 passed
setup at SS (func)              +8.7 ps
hold at SS / TT / FF (func)     +26.6 / +19.0 / +11.6 ps
setup at SS (shift)             +8.83 ns
port registers, spread          19.1 ps (limit 58.8)
placed cells                    20,427
cell area                       2,686.9 um²
wire                            191,551 um
drc                             0 judged markers
power (workload)                59.56 mW
ir                              0.264%
=============================== =====================

Its ``--record`` run wrote the same figures; ``runs/signoff.csv`` was left
as release 1.3 recorded it, since this run's top has no record run.

The top, stage by stage
-----------------------

=================================== ============ ============ ============ ============================
Stage                               SS setup     SS hold      FF hold      Run ``top-signoff-10``
=================================== ============ ============ ============ ============================
placed                              +65.5 ps                               +65.5 ps
tree, after repair                  +36.1 ps     +20.9 ps     +5.0 ps      +36.1 ps
first global route (taps stage)     -54.3 ps     +16.1 ps     +0.8 ps      -3.2 ps
global route, stock, taps set       -193.1 ps    -51.6 ps     -51.4 ps     -175.6 ps
global route, after repair          -8.1 ps      +7.3 ps      -3.6 ps      +11.0 ps (margin 10)
=================================== ============ ============ ============ ============================

Placement and tree equal runs ``top-signoff-10`` to ``top-signoff-12``'s.

The taps stage's route by resistance closed with 0 overflow after 41 extra
iterations (1,116,989 um; M4 and M6 34% used, M7 2.4%). In the
global-route stage, the stock route closed after 30 extra iterations
(1,179,007 um). Its repair read -50.2 ps after hold repair 1, +20.1 ps
after the setup repair that follows (hold -2.3 ps), -44.6 ps after hold
repair 2 and +20.1 ps again (hold +5.0 ps). The route by resistance after
it closed with 0 overflow after 43 extra iterations (1,112,916 um) and read
-8.1 ps on one endpoint, 28.2 ps below the repair's +20.1 ps, where run
``top-signoff-10`` (without the rule) moved 9.0 ps and the repair's
allowance for that route is 10 ps. The worst path runs from ``desc_valid``
(its input delay taken at tap 7) through two hold buffers (79.4 and
64.4 ps) to ``u_desc_if.ready`` at tap 2.

How the run ended
-----------------

The route stage started at 09:47 and was in its global route when the
machine was shut down at about 10:25. No route of the top under the rule
was extracted, so this run gives no answer on the layer RC item.

From 09:55, a trial on a copy of this build up to the taps stage ran the
global-route stage again with the repair aiming 30 ps above the stage's
margin instead of 10 ps (``route_repair_allowance`` in
``flow/kvms/route_global.tcl``). It was in its stock global route when the
machine was shut down and gave no figure. Commit 94b09f6 takes that
change into the flow; run ``top-signoff-14`` is its first run.
