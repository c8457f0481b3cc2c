Run release-1.2
===============

The release run of commit 7514e1b, whose design and flow equal those of
31ce072: the ``core_enable`` drop kept in every link queue entry and judged
against the writes ahead of it (e4365b9, R4, ``kvms_desc_if`` only) and the
top's M5 and M7 capacitance estimates (31ce072). The top was built again
from synthesis in the main checkout, 22:15 on 2026-12-23 to 01:34 on
2026-12-24. The bank's inputs are unchanged since run ``release-1.1``, so
make kept its build from that run (content stamps) and only its sign-off
was run again. Both levels were signed off with the installed ``signoff``
1.6d: the bank with a plain run, ``--record`` and ``--release``, the top
with ``--record`` and then ``--release``, each with its own ``--out``. The
own checks of ``make signoff`` and ``make views`` ran on the same build.

Verdicts:

- ``kvms_bank``: **SIGNOFF PASS**, 29 checks passed (plain run and
  ``--release``); ``--record`` PASS, 28 passed.
- ``kvms``: **SIGNOFF OPEN** (not signed off) with ``--record``, 28 checks
  passed, ir open on its ``tool:`` row alone; under the release bars
  SIGNOFF FAIL on ir alone.

Three own checks of the top fail: the global-route stage margin and the
extracted WNS against global route (both on one path, below) and the layer
RC at M7. Every other own check and every failing-input check passed.

Run time
--------

============================================= ============= =========
Part                                          Clock         Minutes
============================================= ============= =========
top synthesis, placement and tree             22:15 - 22:24 9
top taps                                      22:24 - 22:49 25
top global route with repair                  22:49 - 23:50 61
top filler and detailed route                 23:50 - 00:49 59
top ECO rounds, final stage, GDS, pictures    00:49 - 01:34 45
bank ``signoff run``: plain, ``--record``,    22:48 - 23:43 55
``--release`` (``-j 4``, beside the top)
top ``signoff run --record -j 8``             01:36 - 02:10 34
own checks and their failing inputs           01:36 - 02:05 29
top ``signoff run --release -j 8``            02:14 - 02:47 33
============================================= ============= =========

The taps and global-route stages took twice their time in run
``release-1.1`` because a clean-clone CI run, the bank's sign-off and a
trial of the global-route stage (below) ran beside them.

The bank
--------

The bank's RTL and flow are unchanged, and its 16 figures that ``--record``
writes equal run ``release-1.1``'s (``runs/signoff.csv`` kept its bank rows):
setup +8.8 ps at SS, hold +28.1 / +19.3 / +11.2 ps at SS / TT / FF, port
registers within 18.5 ps, 191,530 um of wire and 0 drc items.

The top, stage by stage
-----------------------

=================================== ============ ============ ============ ============================
Stage                               SS setup     SS hold      FF hold      Run ``release-1.1``
=================================== ============ ============ ============ ============================
placed                              +65.5 ps                               +71.6 ps
tree, after repair                  +32.9 ps     +19.3 ps     +4.7 ps      +28.1 ps
first global route (taps stage)     -12.4 ps     +10.5 ps     -3.0 ps      +0.4 ps
global route, stock, taps set       -164.6 ps    -52.8 ps     -38.4 ps     -168.6 ps
global route, after repair          **-67.6 ps** +20.8 ps     +3.5 ps      +10.5 ps (margin 10)
route stage's global route          -65.5 ps     +19.1 ps     +3.3 ps      +25.0 ps
routed and extracted, before ECO    -13.6 ps     +17.7 ps     -2.1 ps      -25.2 ps
round 1, own view                   +25.1 ps     +37.2 ps     +15.0 ps     +27.1 ps
round 1, routed and extracted       +28.0 ps     +29.2 ps     +8.3 ps      -30.9 ps
rounds 2 and 3                                                             round 2 repaired, 3 kept
final stage                         +28.0 ps     +29.2 ps     +8.3 ps      +10.2 ps
=================================== ============ ============ ============ ============================

The detailed router at 14 threads ended with 0 markers after seven passes
(16,537, 2,585, 1,844, 61, 12, 7, 0), with 1,015,972 um of wire. Round 1
found 188 slew violations and inserted 169 buffers in 180 nets, repaired
setup on 16 endpoints (1 buffer, 4 cells sized up) and inserted 756 hold
buffers for 1,155 endpoints. It changed 2,999 nets and routed all 31,494
again with 0 markers. Rounds 2 and 3 kept the database (``eco2: setup 28.0
ps and hold 8.3 ps met on the extraction, no pin over its limits, database
kept``).

The global-route stage
----------------------

The stage's setup repair on the stock route stopped at -52.4 ps on two
endpoints (``RSZ-0062``, ``u_bank7/req_wdata[157]``). Its hold repair then
inserted 3 buffers, one of them (``hold33263``, an ``HB4xp67``) at the root
of the ``wr_valid`` fan-out behind the port buffer. That buffer takes 145.7
ps at SS and feeds the enables of the write buffer's four clock gates, which
are clocked 200 ps before the port registers that the input budget
references. The route after repair reads:

.. code-block:: text

   Startpoint: wr_valid (input port clocked by kv_clk)
   Endpoint: u_write_if.g_entry[1].u_clock_gate.u_cell
             (rising clock gating-check end-point clocked by kv_clk)
      2    8.5  164.4  145.7 1438.1 ^ hold33263/Y (HB4xp67_ASAP7_75t_L)
   ...
                             -67.6   slack (VIOLATED)

The hold repair's setup margin did not hold these four gating checks: on
the stock route they went from above -52.4 ps to -56.7 ps (20 failing
endpoints). The global-route estimate of that buffer's net is also high
(8.5 fF of load against 4.3 fF of wire extracted), so the routed database
read -13.6 ps before ECO, and round 1 repaired it. The stage's figure stands
95.6 ps from the extraction, against 30.

A trial of the stage on the same taps checkpoint, outside the flow (4
threads, build folder of its own), ran a second ``repair_timing -setup
-setup_margin 10 -repair_tns 100 -skip_buffer_removal`` after the hold
repair. On the stock route it read +10.1 ps with 0 failing endpoints (FF
hold -0.3 ps on one endpoint), and after the route by resistance +9.0 ps
at SS, hold +19.5 / +3.4 ps. That change was not put into the flow,
since only a new detailed route and ECO of the top would judge it, and there
was no time for one in this run. It is the first change for the next run
of the top (``signoff/pending``).

Sign-off figures
----------------

From the bank's plain run (``build/signoff/kvms_bank``) and the top's
``--record`` run (``build/signoff_record/kvms``):

=============================== ===================== =====================
Figure                          ``kvms_bank``         ``kvms``
=============================== ===================== =====================
verdict                         PASS, 29 passed       OPEN, 28 passed, ir
setup at SS (func)              +8.8 ps               +28.0 ps
hold at SS / TT / FF (func)     +28.1 / +19.3 /       +29.2 / +18.4 /
                                +11.2 ps              +8.3 ps
setup at SS (shift)             +8.83 ns              +5.45 ns
port registers, spread          18.5 ps               29.1 ps (limit 58.8)
cells (check-targets)           20,430                32,447
cell area                       2,687.2 um²           4,661.0 um²
wire                            191,530 um            1,011,850 um
drc                             0 judged markers      0 judged markers
power (workload)                59.57 mW              494.71 mW
ir                              0.264%                7.35% (``tool:`` row)
die                             16,594.6 um²          187,095.8 um², 2:1
goals                           pass                  pass
line rate, first line           98.94%, 15 cycles     98.94%, 15 cycles
coverage, mutants               100%, 100%;           100%, 100%;
                                93.3%, 95%            100%, 100%
=============================== ===================== =====================

The top's worst setup path is a bank request register to
``u_bank7/req_wdata[198]``, and its worst hold path at FF a scan shift
between two port registers (``core5_data[22]`` to ``core4_data[135]``).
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
``make flat-timing``, func           pass       setup +8.8 ps at SS, hold +29.2 ps SS, +8.3 ps FF
``make flat-timing``, shift          pass       setup +5,451.7 ps at SS, hold +30.3 ps SS, +8.3 ps FF
stage margins, kvms_bank             pass       tree +30.8 ps (20), global route +12.9 ps (10)
extracted WNS, kvms_bank             pass       +8.4 against +12.9 ps, 4.5 ps apart (within 30)
stage margins, kvms                  **fail**   tree +32.9 ps (20), global route -67.6 ps (10)
extracted WNS, kvms                  **fail**   +28.0 against -67.6 ps, 95.6 ps apart (within 30)
net delay, kvms_bank and kvms        pass       median error 2.2% (2,573 nets) and 2.0% (2,733 nets)
layer RC, kvms_bank                  pass       every figure within 3%
layer RC, kvms                       **fail**   M7 C 0.0811 fF/um against 0.0719 (-11%); M5 C
                                                0.1293 against 0.1172 (-9%); the other ten within 2%
``make check-abstract``              pass       no port check optimistic by more than 2 ps
``make check-ir-top``                pass       1.455% VDD, 1.347% VSS, top cells 0.850%, with the
                                                top cells' power of the ``--record`` run (18.18 mW)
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
M5    0.1293       56,624       0.1246 to 0.1337      0.1172
M7    0.0811       14,930       0.0716 to 0.0896      0.0719
===== ============ ============ ===================== ============

M5 and M7 now take the value nearest in ratio to the extremes of their
earlier fits, in place of a fit to one route. M5's fit went back to
0.1293 fF/um, release 1.0's figure, so its estimate stands 9% low and
passes. M7's fit rose to 0.0811, the highest of the last four routes
(0.0675, 0.0760, 0.0769, 0.0811), and its estimate misses by 1.3 points at
-11%, the figure of release 1.0. The estimate lies inside this run's
interval for M7 and just below it for M5. These two layers carry 5.6% and
1.5% of the top's signal wire, and each new route still moves their fits
by more than 10%. The median net-delay error, which weighs layers by their
use, passes at 2.0%.

The release bars
----------------

- ``signoff run signoff/kvms_bank.toml --record -j 4`` (23:08 to 23:26):
  SIGNOFF PASS, 28 passed (the record check is not applicable while it
  writes the record).
- ``signoff run signoff/kvms_bank.toml --release -j 4`` (23:26 to 23:43):
  **SIGNOFF PASS**, 29 passed.
- ``signoff run signoff/kvms.toml --record -j 8`` (01:36 to 02:10):
  SIGNOFF OPEN, 28 passed, ir open (the record check not applicable).
- ``signoff run signoff/kvms.toml --release -j 8`` (02:14 to 02:47):
  **SIGNOFF FAIL**, 29 passed, failed: ir. Under the release bars the
  ``tool:`` item may not stay open, so ir fails with 7.3527% and 6.7901%.
  Every other check passes, drc included (0 judged markers), and the record
  check compares all 18 figures with ``runs/signoff.csv``.

Pictures
--------

``kvms_placed.png``, ``kvms_congestion.png``, ``kvms_routed.png`` and
``kvms_routed_strip.png`` under runs/ are this run's. The bank's pictures
(``kvms_bank_placed.png``, ``kvms_bank_routed.png``) are of its build in
run ``release-1.1``, which this run kept.
