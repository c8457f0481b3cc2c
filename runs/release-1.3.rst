Run release-1.3
===============

The release run of commit 89cdd1a, whose design equals release 1.2's
(7514e1b) and whose flow changes only the top's global-route stage
(``flow/kvms/route_global.tcl``, commits e6051a6 and 89cdd1a). The top was
built again from synthesis in the main checkout, its folder emptied first,
03:33 to 07:15 on 2026-12-24. The bank's inputs are unchanged since run
``release-1.1``, so make kept its build from that run (content stamps) and
only its sign-off was run again. Both levels were signed off with the
installed ``signoff`` 1.6d: the bank with a plain run, ``--record`` and
``--release``, the top with ``--record`` and then ``--release``, each with
its own ``--out``. The own checks of ``make signoff`` and ``make views`` ran
on the same build.

Verdicts:

- ``kvms_bank``: **SIGNOFF PASS**, 29 checks passed (plain run and
  ``--release``); ``--record`` PASS, 28 passed.
- ``kvms``: **SIGNOFF OPEN** (not signed off) with ``--record``, 28 checks
  passed, ir open on its ``tool:`` row alone; under the release bars
  SIGNOFF FAIL on ir alone.

The top's global-route stage now meets its setup margin (+12.3 ps against
10) and the extraction stands 16.7 ps from it (within 30). Of the own checks
only the top's layer RC fails, at M7 (below).

Run time
--------

============================================= ============= =========
Part                                          Clock         Minutes
============================================= ============= =========
top synthesis, placement and tree             03:33 - 03:42 9
top taps                                      03:42 - 04:05 23
top global route, first attempt (stopped)     04:05 - 04:47 42
top global route with repair                  04:48 - 05:43 55
top filler and detailed route                 05:43 - 06:35 52
top ECO rounds, final stage, GDS, pictures    06:35 - 07:15 40
bank ``signoff run``: plain, ``--record``,    03:34 - 04:24 50
``--release`` (``-j 4``, beside the top)
top ``signoff run --record -j 8``             07:15 - 07:46 31
``make views`` (beside the release run)       07:49 - 07:54 5
own checks and their failing inputs           07:15 - 07:35 20
top ``signoff run --release -j 8``            07:49 - 08:15 26
============================================= ============= =========

The first attempt at the global-route stage ran commit e6051a6 and was
stopped after its first hold repair: it measured and repaired setup with
``scan_en`` free, which read -598.4 ps at ``u_bank7/scan_en``, a path that
both of sign-off's modes hold constant, and set setup repair on it. Commit
89cdd1a measures and repairs setup with the port held and frees it for hold
repair and its measure only, and sets the repair's allowance to 10 ps. Two
trials of the stage on run ``release-1.2``'s taps checkpoint, outside the
flow (3 threads, folders of their own), ran beside the first attempt and
were stopped with it. The first setup repair of the one that aimed at 20 ps
reached +5.1 ps, where the attempt that aimed at 15 ps stopped at -52.4 ps,
as the stage of run ``release-1.2`` had at 10 ps. The other (15 ps, without
buffer removal in its first setup repair) was stopped before that repair
ended and gave no figure.

Synthesis, placement, tree and taps repeat run ``release-1.2`` exactly: the
netlist, the reports of the tree and the taps checkpoint are the same, byte
for byte, and so is the placed picture.

The bank
--------

The bank's RTL and flow are unchanged, and its 16 figures that ``--record``
writes equal run ``release-1.1``'s (``runs/signoff.csv`` kept its bank rows):
setup +8.8 ps at SS, hold +28.1 / +19.3 / +11.2 ps at SS / TT / FF, port
registers within 18.5 ps, 191,530 um of wire and 0 drc items.

The top, stage by stage
-----------------------

=================================== ============ ============ ============ ============================
Stage                               SS setup     SS hold      FF hold      Run ``release-1.2``
=================================== ============ ============ ============ ============================
placed                              +65.5 ps                               +65.5 ps
tree, after repair                  +32.9 ps     +19.3 ps     +4.7 ps      +32.9 ps
first global route (taps stage)     -12.4 ps     +10.5 ps     -3.0 ps      -12.4 ps
global route, stock, taps set       -164.6 ps    -52.8 ps     -38.4 ps     -164.6 ps
global route, after repair          **+12.3 ps** +20.2 ps     +4.0 ps      -67.6 ps (margin 10)
route stage's global route          +10.4 ps     +19.9 ps     +3.9 ps      -65.5 ps
routed and extracted, before ECO    -7.0 ps      +15.8 ps     -0.1 ps      -13.6 ps
round 1, own view                   +26.3 ps     +34.1 ps     +15.0 ps     +25.1 ps
round 1, routed and extracted       +29.0 ps     +24.5 ps     +7.7 ps      +28.0 ps
rounds 2 and 3                                                             kept
final stage                         +29.0 ps     +24.5 ps     +7.7 ps      +28.0 ps
=================================== ============ ============ ============ ============================

The detailed router at 14 threads ended with 0 markers after eight passes
(16,530, 2,936, 2,086, 75, 8, 5, 5, 0), with 1,015,676 um of wire. Round 1
found 175 slew violations and inserted 159 buffers in 169 nets, repaired
setup on 6 endpoints (2 buffers, 5 cells sized up) and inserted 1,009 hold
buffers for 1,168 endpoints; the setup repair after its hold repair found
no endpoint under its 25 ps. It changed 3,286 nets and routed all 31,318
again with 0 markers. Rounds 2 and 3 kept the database (``eco2: setup 29.0
ps and hold 7.7 ps met on the extraction, no pin over its limits, database
kept``).

The global-route stage
----------------------

From ``build/kvms/logs/8_route_global.log`` (repair target 20 ps, the 10 ps
margin and the 10 ps allowance):

.. code-block:: text

   setup repair, stock route:  -116.9 ps -> +5.1 ps (RSZ-0062 on
                               u_bank7/req_wdata[157]; 32 buffers,
                               220 cells sized up, 22 buffers removed)
   hold repair 1:              7 hold buffers     setup -56.7 ps  hold +5.0 ps
   setup repair after it:      7 cells sized up   setup +20.2 ps  hold -0.3 ps
   hold repair 2:              1 hold buffer      setup -51.2 ps  hold +5.0 ps
   setup repair after it:      7 cells sized up   setup +20.2 ps  hold +5.0 ps

Both hold repairs were given the 20 ps setup target, and both left the
enable check of ``u_write_if.g_entry[1].u_clock_gate.u_cell`` as the worst
setup endpoint (21 and 20 endpoints under the target), as in run
``release-1.2``:
the hold repair's setup target does not hold these clock-gate enable
checks behind ``wr_valid``. Each setup repair that followed, which may not
remove buffers, met the target again by sizing alone. The route by
resistance after the repair read +12.3 ps at SS (7.9 ps below the stock
route's +20.2 ps), with 0 overflow and 15.75% of the derated resources
used. Its worst setup path runs from ``desc_valid`` to
``u_desc_if.ready``; the four clock-gate enables behind ``wr_valid`` read
+26.9 to +38.0 ps.

``build/kvms/reports/route_global_slack.rpt`` holds the section "after the
taps are balanced" twice: the stopped first attempt had written it, and the
stage appends to the report that the taps stage began. Its "after repair"
section is this run's.

Sign-off figures
----------------

From the bank's plain run (``build/signoff/kvms_bank``) and the top's
``--record`` run (``build/signoff_record/kvms``):

=============================== ===================== =====================
Figure                          ``kvms_bank``         ``kvms``
=============================== ===================== =====================
verdict                         PASS, 29 passed       OPEN, 28 passed, ir
setup at SS (func)              +8.8 ps               +29.0 ps
hold at SS / TT / FF (func)     +28.1 / +19.3 /       +24.5 / +15.5 /
                                +11.2 ps              +7.7 ps
setup at SS (shift)             +8.83 ns              +5.45 ns
port registers, spread          18.5 ps               35.5 ps (limit 58.8)
cells (check-targets)           20,430                32,558
cell area                       2,687.2 um²           4,649.5 um²
wire                            191,530 um            1,012,290 um
drc                             0 judged markers      0 judged markers
power (workload)                59.57 mW              494.68 mW
ir                              0.264%                7.35% (``tool:`` row)
die                             16,594.6 um²          187,095.8 um², 2:1
goals                           pass                  pass
line rate, first line           98.94%, 15 cycles     98.94%, 15 cycles
coverage, mutants               100%, 100%;           100%, 100%;
                                93.3%, 95%            100%, 100%
=============================== ===================== =====================

The top's worst setup path is a bank request register to
``u_bank7/req_wdata[133]``, and its worst hold path at FF a scan shift
between two port registers (``core5_data[200]`` to ``core6_data[54]``).
The ir item read the same 7.3527% and 6.7901% as every run before it.
``make check-ir-top`` was run with ``IR_INSTANCE_POWER`` set to the
``--record`` run's table of the top cells' power, since only a plain
sign-off run writes ``build/signoff/kvms/power/instances.tsv``.

Power and ir rest on the SRAMs' estimated power, and every path into or out
of an SRAM on its typical-only timing view derated by 10%: those figures
are estimates.

Own checks
----------

==================================== ========== =====================================================
Check                                Verdict    Figures
==================================== ========== =====================================================
``make flat-timing``, func           pass       setup +8.8 ps at SS, hold +24.5 ps SS, +7.7 ps FF
``make flat-timing``, shift          pass       setup +5,454.7 ps at SS, hold +24.5 ps SS, +7.7 ps FF
stage margins, kvms_bank             pass       tree +30.8 ps (20), global route +12.9 ps (10)
extracted WNS, kvms_bank             pass       +8.4 against +12.9 ps, 4.5 ps apart (within 30)
stage margins, kvms                  pass       tree +32.9 ps (20), global route +12.3 ps (10)
extracted WNS, kvms                  pass       +29.0 against +12.3 ps, 16.7 ps apart (within 30)
net delay, kvms_bank and kvms        pass       median error 2.2% (2,573 nets) and 2.1% (2,666 nets)
layer RC, kvms_bank                  pass       every figure within 3%
layer RC, kvms                       **fail**   M7 C 0.0907 fF/um against 0.0719 (-21%); M5 C
                                                0.1280 against 0.1172 (-8%); the other ten within 2%
``make check-abstract``              pass       no port check optimistic by more than 2 ps
``make check-ir-top``                pass       1.455% VDD, 1.347% VSS, top cells 0.848%, with the
                                                top cells' power of the ``--record`` run (18.16 mW)
``make checks``, scan                pass       2 bank chains (1,206 and 1,207 cycles); 20 chains on
                                                the routed top, top chains 1,431 flops each, 0 flops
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
M5    0.1280       56,836       0.1236 to 0.1332      0.1172
M7    0.0907       15,064       0.0821 to 0.0997      0.0719
===== ============ ============ ===================== ============

The estimates were not changed for this run, since a change to them is an
input of every stage of the top and would have started its build again
with other wires. M5 passes at -8%. M7's fit rose to 0.0907 fF/um on about
the same wire as run ``release-1.2`` (14,930 um there), from 0.0811: the
route after this run's repair put other nets on M7, and its fit over about
15,000 um of short segments follows which nets they are (0.105, 0.089,
0.068, 0.076, 0.077, 0.081 and 0.091 fF/um over runs ``top-signoff-1``,
``-8``, ``-9`` and ``release-1.0`` to ``release-1.3``). Its estimate stands
21% low, outside this run's interval. The best figure reached stays -11%
(runs ``release-1.0`` and ``release-1.2``). M7 carries 1.5% of the top's
signal wire, and the median net-delay error, which weighs layers by their
use, passes at 2.1%.

The release bars
----------------

- ``signoff run signoff/kvms_bank.toml -j 4`` (03:34 to 03:50): SIGNOFF
  PASS, 29 passed.
- ``signoff run signoff/kvms_bank.toml --record -j 4`` (03:50 to 04:07):
  SIGNOFF PASS, 28 passed (the record check is not applicable while it
  writes the record).
- ``signoff run signoff/kvms_bank.toml --release -j 4`` (04:07 to 04:24):
  **SIGNOFF PASS**, 29 passed.
- ``signoff run signoff/kvms.toml --record -j 8`` (07:15 to 07:46):
  SIGNOFF OPEN, 28 passed, ir open (the record check not applicable).
- ``signoff run signoff/kvms.toml --release -j 8`` (07:49 to 08:15):
  **SIGNOFF FAIL**, 29 passed, failed: ir. Under the release bars the
  ``tool:`` item may not stay open, so ir fails with 7.3527% and 6.7901%.
  Every other check passes, drc included (0 judged markers on the 385
  windows it drew), and the record check compares all 18 figures with
  ``runs/signoff.csv``.

Pictures
--------

``kvms_congestion.png``, ``kvms_routed.png`` and ``kvms_routed_strip.png``
under runs/ are this run's; ``kvms_placed.png`` is unchanged, since the
placement equals run ``release-1.2``'s. The bank's pictures
(``kvms_bank_placed.png``, ``kvms_bank_routed.png``) are of its build in
run ``release-1.1``, which this run kept.
