Flow bring-up notes
===================

kvms is built on ASAP7 with our own Yosys and OpenROAD flow. It has two
levels, a bank partition placed eight times with eleven SRAMs each and a top
with 2,406 pins on one edge, so it exercises most of the flow. The next block team will find most of the flow
ready to reuse, and a few settings that belong to kvms alone.

How the flow is put together
----------------------------

Synthesis is Yosys with the SystemVerilog front end, and every later stage is
an OpenROAD Tcl script. There is one script per stage. Each reads the previous
checkpoint (``build/LEVEL/N_stage.odb``), does one job and writes its own
checkpoint, first to a temporary name and then by a rename, so a failed stage
leaves nothing behind. The scripts take their inputs from the environment
(``TECH``, ``LEVEL``, ``IN``, ``OUT``, ``SDC``, ``CORNER``), and every size,
layer and margin of a level lives in ``flow/LEVEL/settings.tcl``, grouped by
stage. ``flow/flow.mk`` drives the bank and ``flow/kvms/kvms.mk`` the top, one
make target per stage.

Make does not trust dates. Each stage has a stamp under ``build/stamps`` that
``flow/stamp.py`` rewrites only when the SHA-256 of the stage's scripts,
settings, constraints and input views changes. A fresh checkout over a kept
``build/`` therefore rebuilds nothing that is still valid, and an edit to a
comment in a stage script does rebuild that stage and everything after it.

We found it worth keeping every stage restartable on its own. Several of the
fixes below were first tried by running one stage by hand on the previous
checkpoint, and several problems came from doing two things in one session
(see EST-0104 and the ECO's extraction below).

Technology set-up
-----------------

``make tech`` runs ``flow/tech/setup.py``, which reads the installed platform
and writes ``build/tech``. Nothing of the kit is copied into the repository.
The set-up only removes cells or tightens limits:

- Only the LVT Liberty is loaded. RVT and SLVT stay out, so the SLVT share is
  0% against the specification's 25%.
- The don't-use list holds every register other than ``DFFHQNx1``, among
  them the scan flop ``SDFHx1``, the clock gate and the lockup latch, which
  only the scan swap, the RTL's wrapper and the chain stitching may place.
  Repair therefore cannot upsize a scan flop that drives a long routed wire.
  The top's last ECO round puts a ``BUFx4`` beside such a driver instead,
  because two ``SDFHx1`` outputs at the arbiter reached 360 ps of slew (run
  ``top-signoff-7``).
- The fractional-drive cells (``xp``, ``x1p``) are barred, because they crowd
  M1 pin access. The ``HB`` delay cells stay, since hold repair at the SRAM
  pins needs them.
- The clock tree may use ``BUFx4``, ``BUFx8`` and ``BUFx12`` only, and hold
  repair ``BUFx2`` and ``HB1xp67`` to ``HB4xp67``. Tie cells are
  ``TIEHIx1`` and ``TIELOx1``, and filler is ``FILLERxp5``, ``FILLER`` and
  the ``DECAP`` cells.
- Each level gets its layers: the bank M2 to M5 with the clock from M3, the top
  M2 to M7 with the clock from M4 and its supply on M8 and M9.
- The SRAMs have a typical view only, so every corner derates them by 10%.

Two wire values are corrected in ``rc.tcl``. The platform estimates clock
wires at 51 ohm/um, while the tree is routed on M5 at 19 ohm/um, so the clock
estimate uses M5. M8 and M9 have no resistance in the platform, which stopped
the power-grid analysis, so they get the extraction rules' 8.4 and 8.9
ohm/um.

``make views`` copies the set-up and writes the cell lists as plain files
under ``build/views/tech``.

Settings of this block and settings that carry over
---------------------------------------------------

================================== ============================================= ==========
Setting                            Value and reason                              Carries over
================================== ============================================= ==========
bank outline                       width from the top's row of eight, height     no
                                   from 54% utilization of the trial area
SRAM columns                       two columns facing the centre channel,        no
                                   0.48 um between stacked SRAMs, page-table
                                   SRAM level with the check SRAMs
bank pitch and die                 pitch on a 0.576 um grid (M3, M5, M7          the rule
                                   tracks), die 2:1 from the bank row
pins                               ``flow/pin_order.txt``, 0.240 um on M5 and     no
                                   M7 alternately
bumps and M8/M9 grid               50 um lattices, 1.6 um straps at 10 um        the rule
scan port budget                   235 ps, the tester's 20%                      no
top layer RC                       M2 to M7 fitted to the routed extraction of   no
                                   run ``top-signoff-8`` (``flow/kvms/rc.tcl``)
clock spine and taps               trunk and spine placed by script, a delay     the method
                                   chain per tap set from measured arrivals
setup margin                       20 ps after the tree, 10 ps at global route   yes
hold margin                        5 ps over the uncertainty, 15 ps in the ECO   yes
slew margin, fanout, wire length   20%, 24 loads, 150 um                         yes
routing                            M1 left to the cells, 30 detailed-route       yes
                                   iterations
top layer assignment               by resistance in the top's full global        yes
                                   routes, except the one on which repair runs
                                   (``GRT-0183``), stock at the bank
detailed-route threads             14 where the router runs alone on the         no
                                   machine, 8 for every other step
bank abstract                      output pins at zero capacitance, arcs at the  yes
                                   bank's derated arrivals, an early library,
                                   arcs over the clock pin's edge
extraction                         database and DEF written first, via           yes
                                   resistance from the platform's estimates
================================== ============================================= ==========

What failed and what fixed it
-----------------------------

=================== ========================================== ============================================ ==============================
Run                 Failure                                    Fix                                          After
=================== ========================================== ============================================ ==============================
trial-synthesis     ``STA-0171``: the bank's generate index    synthesis removes it and stops on any        netlist reads
                    left as a parameter on each instance       parameter left
bank-route          1,389 overflows with the page-table SRAM   SRAM level with the check SRAMs              0 overflows
                    at the south end, 675 at the north end
bank-route          SRAM clock pins on the register tree,      a branch of their own with as many buffer    registers' spread
                    26 ps late, registers spread over 43 ps    levels                                       23.1 ps at SS
bank-signoff-1      6 M4 spacing markers at abutted SRAMs'     0.48 um between stacked SRAMs                0 markers
                    ``rd_out[0]``
bank-signoff-2      -4.1 ps setup at ``req_wdata[168]``        ECO swaps one ``HB4xp67`` for ``HB2xp67``    +3.6 ps, PASS
                    through two hold buffers
bank-signoff-3      ECO's hold check -11.4 ps with one SPEF    each corner reads its own SPEF               +0.7 ps at FF
                    read for all three corners
top-place           ``scan_en`` at 32 ns of slew, as repair    ``scan_en`` freed while repair builds its    repaired
                    skips a net under case analysis            tree
top-route-global    ``GRT-0228`` in incremental routing        repair on the global route's wires, then a   no crash
                    during repair                              full route
top-route-global    ``scan_in[14]``, ``[15]`` 41 ps over the   the tester's 235 ps                          tree repair met setup
                    470 ps budget, 570 um to ``u_bank7``
top-route-global-2  taps 48 ps apart on routed wires           ``taps.tcl`` sets the chains on the routes   -28.6 ps, was -37.6 ps
top-route-global-2  ``EST-0104`` when repair followed the      global route and repair in a session of      repair runs
                    chains' change in the same session         their own
top-signoff-1       ECO's detailed route at 936,000 markers,   extraction in a session of its own           8,122 markers at the
                    as extraction drops the router's patches                                                start, 351 by pass 3
top-signoff-1       layer RC up to 56% off (M2 R)              fitted layer values                          within 8%
top-signoff-2       ``ret_valid`` through 11 buffers in        trees by location (``fanout_trees.tcl``)     1,002 to 777 ps on the
                    series, -33.3 ps                                                                        estimate
top-signoff-2       ``DRT-1231`` after rerouting only the      every net routed again on its guides         0 markers in 48 minutes
                    changed nets
top-signoff-3       ECO's own view +13.6 ps, -63.9 ps          repair reads placement estimates on the      own view +11.8 ps,
                    extracted (``EST-0027``)                   nets it changes                              -26.0 ps extracted
top-signoff-3       arbiter's grant crossing the strip inside  request registers held at the arbiter        paths gone, -26.0 ps
                    the arbitration cycle, -63.9 ps            through a second placement                   elsewhere
bank-signoff-4      71 pins over the slew limit behind the     slew repair in the ECO and a second round    SIGNOFF PASS
                    pop select's buffer                                                                     (``bank-signoff-5``)
top-signoff-4       flat timing 51 ps worse than the top on    the bank's input checks as tables over the   flat within 1.8 ps of
                    the bank's write data (one setup value     input's transition                           the top (``top-signoff-5``)
                    taken at a 15 ps edge)
top-signoff-4       banks 2 and 3 clocked 40 to 70 ps after    a delay chain to each bank's ``clk`` pin     banks 17.2 ps apart
                    the others, behind a detoured spine net                                                 (``top-signoff-5``)
top-signoff-5       ``GRT-0703`` in the second ECO round's     a later round routes globally in full        round runs; its own view
                    incremental route on the first's guides                                                 +6.2 ps, extracted -34.5
top-signoff-5       ``credits_home`` -19.0 ps after the tree   three delay stages on its clock pin (useful  +38.5 ps after the tree
                    (margin 20), its output path +552.6 ps     skew); held at the credit pins' centre it    (``top-signoff-6``)
                                                               read -21.4 ps
top-signoff-6       ``credits_home`` 73.2 ps after the port    register and the 21 cells from the credit    34.5 ps after the tree, every
                    registers' mean, over the 58.8 ps limit    pins held at the pins' centre, one delay     port register within 34.8 ps
                                                               stage                                        (``top-signoff-8``)
top-signoff-6       each ECO round's new route of every net    changed nets' layers by resistance (a trial  26.6 ps (``top-signoff-7``),
                    took 113.4 and 71.8 ps from its own view   to keep untouched nets' wires stopped on     31.2 and 19.8 ps
                                                               ``DRT-1231``)                                (``top-signoff-8``)
top-signoff-6       five pins at 461 ps on the reset's         every ``repair_design`` with the test        bypass buffered from placement
                    ``test_mode`` bypass, constant in func     controls free                                (``top-signoff-7``)
top-signoff-6       first global route -217.0 ps, the write    layers by resistance; repair on a stock      +16.5 ps after repair
                    data's long nets on M2 and M3              route first (``GRT-0183`` after one by       (``top-signoff-7``), +19.2 ps
                                                               resistance)                                  (``top-signoff-8``)
top-signoff-7       52 pins over the slew limit after the      the routing stage repairs slew and wire      49 buffers, +12.1 ps, and no
                    global-route stage, up to 822.6 ps on a    length on the placement estimate before its  pin over on that route in
                    337 um write-data net whose buffers setup  own route                                    ``top-signoff-8``
                    repair had removed
top-signoff-7       five, then six pins over the slew limit    a last round (``eco_nets.tcl``) puts a       0 pins over, +28.2 ps at the
                    after the first two ECO rounds, two of     ``BUFx4`` beside each such driver on the     final stage
                    them ``SDFHx1`` outputs driving 23.6 to    extraction and routes only the changed nets
                    25.7 fF of routed wire that
                    ``repair_design``'s Steiner estimate never
                    flagged
top-signoff-7       detailed route 1 hour 27 minutes at 8      the detailed router at 14 threads where it   27 minutes, the first ECO
                    threads beside other runs, the first two   runs alone on the machine, every other step  round's 25 (``top-signoff-8``)
                    ECO rounds' 1 hour 26 and 1 hour 57        at 8
                    minutes
bank-signoff-8      bank abstract 46.2 ps optimistic at        output pins at zero capacitance, each arc    2.6 ps, and the top placed at
                    ``ret_data[205]``: the pin's capacitance   moved to the bank's derated arrival at its   +63.2 ps, was +31.4 ps
                    repeated the wire its arc holds, and the   SDC load, an early library per corner        (``top-signoff-8``)
                    top took the late arcs for its hold
bank-signoff-8      every output's latest arrival 2.6 ps early each arc a table over the clock pin's edge,  ``make check-abstract``
                    at SS, the arcs written from an ideal edge its rows from driving cells less their delay passes, worst port 1.8 ps
                    at the clock pin                           into the lumped pin
top-signoff-8       layer RC of the top M5 C +39%, M7 C +18%,  M2 to M7 fitted again to this run's          eleven within 1%, M7 C +32%
                    M4 C -12%, fitted before the global routes extraction                                   (``top-signoff-9``), open
                    assigned layers by resistance
top-signoff-9       layer RC of the top M7 C +32% on 1.3% of   M7 alone fitted again to this run            M7 C -11% (``release-1.0``),
                    the signal wire, the other eleven within   (0.0675 fF/um), the others kept              M5 C +16% and M7 C -12%
                    1%                                                                                      (``release-1.1``), open after
                                                                                                            three fits
release-1.1         layer RC of the top M5 C +16%, M7 C -12%:  M5 and M7 set to the value nearest in ratio  M5 C -9%, M7 C -11%
                    each route moves these two fits by more    to the extremes of their fits                (``release-1.2``); M5 C -8%,
                    than 10%                                                                                M7 C -21% (``release-1.3``),
                                                                                                            open
release-1.2         global route -67.6 ps against a margin of  repair aimed 10 ps above the margin, setup   +12.3 ps at global route,
                    10, 95.6 ps from the extraction: a hold    repaired again after each hold repair that   16.7 ps from the extraction
                    buffer at the root of ``wr_valid`` broke   leaves it under that target (89cdd1a)        (``release-1.3``)
                    the clock gates' enable checks
=================== ========================================== ============================================ ==============================

Two lessons stand out. Every global route moved the top's clock spine and
left the taps 30 to 53 ps apart, so the taps had to be balanced again after
each route (run ``top-signoff-2``). And a repair that cannot see the
parasitics of the nets it changes does not close paths that are within a few
tens of picoseconds. A repair that can see them still misses when the stage
then routes every net again: the top's ECO read +11.8 ps and its new route
-26.0 ps (run ``top-signoff-4``). A second round that routes every net on a
new global route misses its own view by as much: +6.2 ps against -34.5 ps
(run ``top-signoff-5``), on a write-data net whose last piece of wire grew to
46.8 fF and reached ``u_bank7`` at 478 ps of slew. The gap narrowed once the
top's full routes and the ECO's changed nets took their layers by resistance.
The first round's new route then came within 26.6 ps of its own view (run
``top-signoff-7``), and the two rounds' routes within 31.2 and 19.8 ps of
theirs in run ``top-signoff-8``, the first top whose stage margins all held
(tree +34.6 ps against 20, global route +19.2 ps against 10, extraction
13.6 ps from global route).

The flow repeats itself. On a replaced machine, from an empty ``build/``,
the bank came out with every one of its 16 recorded sign-off figures equal
to the earlier run's (``bank-signoff-6`` against ``bank-signoff-5``), and the
top repeated an interrupted attempt of the same flow to the 0.1 ps at every
stage (``top-signoff-6``), at a fixed eight threads. A stage can therefore
be judged on its own by running it again on the previous checkpoint. The
detailed router is the exception: on another replaced machine the bank
repeated run ``bank-signoff-7`` to the 0.1 ps up to its global route, and its
routed extraction then read -12.5 ps against -13.6 ps, and +8.7 ps against
+8.8 ps at sign-off (``bank-signoff-8``), at the same eight threads. The
release run drew the bank once more: the same to its global route, then a
detailed route with 16 more vias, -13.6 ps at the routed extraction again
and +8.8 ps at sign-off (``release-1.0``). In run ``release-1.1`` the bank
repeated run ``release-1.0`` to the figure, its detailed route included, and
runs ``release-1.2`` and ``release-1.3`` kept that build and read the same
figures at sign-off. The top of run ``release-1.3``, built again from an
empty folder, repeated run ``release-1.2`` byte for byte up to its taps
checkpoint, the last before the changed stage. Since run ``top-signoff-8``
the top's router runs at 14 threads, and no top has yet been built twice
from the same inputs at that count.

Building the top's views brought up two more points about
``write_timing_model``. It sets the SDC's derates aside, so its arcs come out
without the block's 5% OCV, 26 to 75 ps optimistic on the top's ports at SS.
And timing read in the same session after it can be stale. The top's
abstract (``flow/kvms/abstract.tcl``) therefore measures every arc with the
derates before writing the model and puts the measured values into it, and
``make check-abstract-top`` compares the result with the top's own timing.

The bank's abstract (``flow/common/abstract.tcl``) had three faults of its
own. ``make check-abstract`` had read the outputs' earliest arrival up to
45.9 ps late since run ``bank-signoff-5``, with flat timing standing in for
the top's hold, and run ``bank-signoff-8`` found the causes.
``write_timing_model`` gives each output pin the capacitance of the bank's
wire up to the pin (14.09 fF at ``ret_data[205]``), which the pin's arc
already holds, so the top counted that wire twice. It also writes the arcs
from the late paths alone, and the top used them for its hold as well. The
check read 46.2 ps at ``ret_data[205]``. The script now sets the output pins'
capacitance to zero, moves each clock-to-output arc to the bank's own derated
arrival at the output's SDC load, read from the arc itself, and writes a
second library for each corner (``kvms_bank_CORNER_early.lib``) that the top
reads with ``read_liberty -min``. That left every output 2.6 ps early at SS,
because the arcs were written from an ideal edge at the bank's clock pin,
while the flat bank's first clock stage sees its driver's edge. Trials with
the SDC's driving cell, or its 50.1 ps edge, on the clock port put every
output 20.2 ps late at SS instead, and a first version of the tables, taken
at input transitions alone, read 7.8 ps late, since an ideal source puts a
10 ps wire delay on the clock pin's wire. Each arc is now a table over the
clock pin's edge. Each row comes from one driving cell on the clock port, less that
driver's delay into the lumped pin as the top's timer computes it (a probe
session in ``sta``). On the views of run ``bank-signoff-8``
``make check-abstract`` then passes, every output within 0.0 ps and the worst
port 1.8 ps. A placed bank has an ideal clock, so its arcs do not depend on
the driver and stay as before (the probe on its one unbuffered clock net read
driver delays of 0.7 to 4.5 ns and cut every arc to zero). Note that sign-off
reads one Liberty file a corner for a hardened block, so its hold at the top
leaves the early library out, and ``make flat-timing`` times that hold on the
bank's netlist and extraction instead.

What we would do first on another block
---------------------------------------

1. Run ``make tech`` and read the don't-use list and the layer limits before
   synthesis, since they decide what repair may use.
2. Give the scan and test ports their budgets before the first placement.
3. Fit the layer RC to the first routed extraction of the new block
   (``make check-targets``) before judging any timing on estimates, and fit
   it again whenever the global route's layer assignment changes. The top's
   M5 capacitance stood 39% off once its routes went by resistance (run
   ``top-signoff-8``). A layer that carries little wire is poorly fitted:
   the top's M7, with 1.3% of the signal wire, read 0.089 and then
   0.068 fF/um (runs ``top-signoff-8`` and ``-9``) while every other layer
   held within 1%.
4. Build trees by location for every broadcast net from placement on.
5. Route the clock spine once and fix it, so that later routes cannot move
   the taps.
6. Check the abstracts of every level against the level's own timing, the
   bank's too, on both arrivals of every output at both corners, before the
   parent is placed on them.
7. Give the detailed router the machine's cores when it runs alone. On the
   top the routing stage's detailed route took 1 hour 27 minutes at 8
   threads beside other runs, and 27 minutes at 14 (runs ``top-signoff-7``
   and ``top-signoff-8``).
