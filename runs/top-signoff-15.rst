Runs bank-signoff-12, top-signoff-15 and top-signoff-16
=======================================================

Two runs of ``make signoff`` on one build folder, emptied at the start of
the first, on a new machine, from 16:52 on 2026-12-26. Each ran on a clean
clone of its commit.

- Run ``top-signoff-15``, commit dd72b27: against run ``top-signoff-14``
  (flow of 94b09f6) the top's M3 and M5 capacitance and M7 resistance and
  capacitance take the fit over that run's final route
  (``flow/kvms/rc.tcl``), and the global-route repair aims 40 ps above the
  stage's margin instead of 30 ps. It built the bank (run
  ``bank-signoff-12``) and the top to its taps stage, whose global route
  stopped the run with GRT-0116 (below).
- Run ``top-signoff-16``, commit ab32648: the taps stage's route keeps the
  overflow that the router leaves, and the full routes of the global-route
  and route stages may take 100 extra iterations
  (``route_congestion_iterations`` in ``flow/kvms/settings.tcl``). Its
  ``make signoff`` kept the bank's build, whose inputs it had not changed,
  and built the top again from its floorplan, since the settings file is an
  input of every top stage.

- ``bank-signoff-12``: the bank built from synthesis and signed off with
  the installed ``signoff`` 1.6d in a plain run (``-j 4``, its own
  ``--out``) beside the top's stages: **SIGNOFF PASS**, 29 checks passed,
  every figure equal to runs ``bank-signoff-9`` to ``bank-signoff-11``:
  setup +8.7 ps at SS, hold +11.6 ps at FF, cell area 2,686.9 um², wire
  191,550 um, 59.56 mW, 11,670 timed endpoints.
- ``top-signoff-15``: stopped in the taps stage (GRT-0116).
- ``top-signoff-16``: its global-route stage read **+41.9 ps** of setup at
  SS after its repair, over the stage's margin of 10 ps, where run
  ``top-signoff-14`` read +8.3 ps. The route by resistance after the
  repair moved the worst path by -8.2 ps, against -31.8 ps in run
  ``top-signoff-14``. The run was still in its route stage when this
  record was written and was stopped there: the top has no route of this
  flow extracted, no final stage and no sign-off run.

Run time
--------

============================================= ============= =========
Part                                          Clock         Minutes
============================================= ============= =========
bank synthesis to abstracts, GDS, pictures    16:52 - 17:51 59
bank ``signoff run`` (plain, ``-j 4``)        18:02 - 18:23 21
top synthesis to tree (``top-signoff-15``)    17:51 - 18:01 10
top taps, stopped (``top-signoff-15``)        18:01 - 19:07 66
top floorplan to tree (``top-signoff-16``)    19:10 - 19:19 9
top taps (``top-signoff-16``)                 19:19 - 20:21 62
top global-route (``top-signoff-16``)         20:21 - 22:02 101
============================================= ============= =========

This machine ran the bank's stages in 59 minutes, against 42 on the machine
of run ``bank-signoff-11``.

The taps stage of run top-signoff-15
------------------------------------

Placement (+65.5 ps at SS) and the tree (+36.1 ps setup, hold +20.9 ps at
SS and +5.0 ps at FF after repair) read as in runs ``top-signoff-13`` and
``top-signoff-14``: the placement and tree stages time on the placement's
wire estimate, which the layer values do not change. The taps stage's
global route, by resistance, ran all 50 of the router's extra iterations
and ended with an overflow of 2 at one M4 edge (1,203,819 um), and the
router stopped the stage with GRT-0116. Run ``top-signoff-14``'s route of
the same stage, under the layer values before, closed after 41. The usage
was M2 35.4%, M3 23.2%, M4 34.4%, M5 11.3%, M6 28.7% and M7 2.4%.

The taps stage of run top-signoff-16
------------------------------------

The same route (the same tree and router settings, with
``-allow_congestion``) ended with the same overflow of 2 at one M4 edge,
and the stage went on. It read -251.1 ps at SS (359 endpoints, total
-29,028.6 ps), against -54.3 ps in run ``top-signoff-14``. In the router's
source, a route with overflow left skips the 3D maze pass that follows the
layer assignment, in which the route by resistance moves the critical nets'
layers; that this accounts for the difference was not measured. The taps were
set on it (new bank stages 1, 1, 0, 0, 2, 2, 3, 3 on taps 0 to 7). The
global-route stage routes every net again from scratch.

The global-route stage of run top-signoff-16
--------------------------------------------

=================================== ============ ============ ============ ==========================
Stage                               SS setup     SS hold      FF hold      Run ``top-signoff-14``
=================================== ============ ============ ============ ==========================
placed                              +65.5 ps                               +65.5 ps
tree, after repair                  +36.1 ps     +20.9 ps     +5.0 ps      +36.1 ps
first global route (taps stage)     -251.1 ps    -47.5 ps     -52.8 ps     -54.3 ps
global route, stock, taps set       -112.5 ps    -3.9 ps      -19.1 ps     -193.1 ps
global route, setup repair          +50.1 ps     +5.0 ps                   +40.1 ps
global route, after repair          +41.9 ps     -10.4 ps     -11.1 ps     +8.3 ps (margin 10)
=================================== ============ ============ ============ ==========================

The "setup repair" row is the stage's last repair on the stock wires (hold
there as the repair's log gives it, the worst of both corners).

The stock route closed with 0 overflow after 33 extra iterations
(1,177,536 um). Slew repair inserted 2,217 buffers on 1,442 nets. The
first setup repair, aiming at 50 ps, stopped at +15.9 ps (18 buffers, 171
cells sized up); hold repair 1 inserted 264 hold buffers and left setup at
-69.1 ps and hold at +5.0 ps, and the setup repair after it reached
+50.1 ps (1 buffer, 23 cells sized up) with hold at +5.0 ps, so the second
round did not run. The route by resistance closed with 0 overflow after 33
extra iterations (1,111,367 um) and read +41.9 ps. Its layer use against
the stock route's: M2 33.3% (34.4%), M3 18.3% (21.1%), M4 33.6% (35.1%), M5
8.4% (11.3%), M6 33.9% (29.6%), M7 1.7% (1.7%), the same shift from M3
and M5 to M6 as in run ``top-signoff-14``; on this run's stock wires M3
and M5 carry the capacitance of the rule's own route, and the worst path
moved by -8.2 ps instead of -31.8 ps.

The worst path runs from ``bank_req_wdata[97]`` (tap 0) through an
inverter, a wire buffer and five BUFx2 buffers from placement (84 to 137 ps
each, slews up to 209 ps) to ``u_bank7/req_wdata[97]``, the kind of path
that was worst in run ``top-signoff-14``'s route stage. Hold on this route
reads -10.4 ps at SS (1 endpoint) and -11.1 ps at FF (30 endpoints, total
-116.7 ps), against +5.3 and -5.2 ps in run ``top-signoff-14``; the ECO
rounds repair hold to 15 ps. Eight pins stand over the slew limit, the
worst -72.0 ps at ``place27118/A``. The taps were set once more on this
route (tap spread at FF 434.3 to 484.9 ps).

What was not run
----------------

The top's route stage, its three ECO rounds, final stage, GDS, sign-off
run and the own checks of ``make signoff`` did not run to their end in
these runs, so neither the top's layer RC item nor the extraction against
the global route has a figure under the head's estimates, and the top has
no verdict. Run ``top-signoff-14`` stays the last finished layout.
