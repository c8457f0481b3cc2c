Run top-signoff-9
=================

The top rebuilt from its global placement by ``make kvms-gds kvms-pictures``
(21:33 to 23:34) on the flow of 031c8f8, beside the
bank of run ``bank-signoff-8``. Two things changed, both for own checks that
failed on run ``top-signoff-8``:

- the bank's abstract writes each clock-to-output arc as a table over the
  edge at the bank's clock pin (``flow/common/abstract.tcl``, below);
- the top's estimates of M2 to M7 (``flow/kvms/rc.tcl``) are fitted again,
  every layer, to run ``top-signoff-8``'s extraction, where M5 C stood +39%,
  M7 C +18% and M4 C -12% off.

Then ``signoff run signoff/kvms.toml --record -j 10`` (23:40 to 00:00),
and beside it ``make check-targets``, ``make flat-timing``, ``make
check-ir-top``, ``make checks`` and ``make check-abstract``. The bank's own
sign-off was run again on the same commit (``signoff run
signoff/kvms_bank.toml --record -j 4``, 21:37 to 21:48): SIGNOFF PASS, 28
passed, setup +8.7 ps and hold +11.6 ps as in run ``bank-signoff-8``, whose
database it reads.

Verdict: **SIGNOFF OPEN** (not signed off), 28 checks passed, ir open on its
``tool:`` row alone. Every own check passes except the top's layer RC, which
now fails on M7's capacitance alone (+32%, below). The bank's abstract now
passes its own check.

The bank's abstract
-------------------

On run ``bank-signoff-8``'s views, ``make check-abstract`` had every
output's latest arrival 1.9 to 2.6 ps early at SS and 1.8 ps late at FF, one
offset of all outputs. The arcs were written from an ideal edge at the clock
pin. Behind the wrapper's driver (the SDC's ``BUFx4``) the flat bank reads
the edge differently in two ways, both shown by the same path to
``ret_data[205]`` at SS:

======================================= ================== =================
Clock pin                               flat bank          abstract
======================================= ================== =================
driver delay to the pin                 25.05 ps           20.17 ps
edge at the pin                         50.1 ps            44.8 ps
edge at the first clock buffer          62.5 ps            (inside the arc)
======================================= ================== =================

The flat bank's driver sees the pin's wire and the first buffer behind it,
and the abstract's sees one lumped capacitance (12.74 fF). A first version
of the tables, one row for each ``set_input_transition`` on the clock port,
read every output 7.8 ps late at SS: with an ideal source the bank's own
session puts 10.2 ps of wire delay on that wire and slows the first buffer's
edge to 75.7 ps. Each row now comes from a driving cell on the clock port
(``BUFx16f`` down to ``BUFx2``). The bank's session gives the outputs'
arrivals behind it, and a second session in ``sta`` with the bank's Liberty
cell alone gives the driver's delay and edge into the lumped pin, as the
parent computes them. The row holds the difference, indexed by that edge
(17.3 to 77.6 ps at SS). A placed bank has an ideal clock, so its rows are
all its old arc: the probe on its one unbuffered clock net had read driver
delays of 0.7 to 4.5 ns and cut every arc to zero, and was left out there.

===================================== ============= =============
``make check-abstract``               b1bef32       031c8f8
===================================== ============= =============
checks optimistic by more than 2 ps   290 of 2,332  0 of 2,332
outputs, worst either way             2.6 ps        0.0 ps
inputs' setup and hold, worst         1.8 ps        1.8 ps
verdict                               FAIL          PASS
===================================== ============= =============

The inputs' checks stay as they were, taken at an ideal edge. Their worst
optimism is 1.8 ps at FF (``ret_pop`` setup), and at SS the abstract is up to
5.6 ps pessimistic (``req_valid`` setup).

Stages
------

The layer estimates do not reach the placement, which times on the
platform's single wire estimate, so placement and the tree repeated run
``top-signoff-8`` exactly.

=================================== ============ ============ ============ ===========================================
Stage                               SS setup     SS hold      FF hold      Note (run ``top-signoff-8`` in brackets)
=================================== ============ ============ ============ ===========================================
placed                              +63.2 ps                               ideal clocks, 28,041 instances (the same)
tree, after repair                  +34.6 ps     +21.5 ps     +5.0 ps      margin 20; 1,424 hold buffers (the same)
first global route (taps stage)     -6.7 ps      +8.7 ps      -1.2 ps      by resistance; 5 endpoints (-10.1 ps)
global route, stock, taps set       -143.0 ps    -8.3 ps      -17.0 ps     141 endpoints, before repair (-146.6 ps)
global route, after repair          +28.6 ps     +7.5 ps      -3.9 ps      margin 10 met; 1,981 slew buffers (+19.2 ps)
route stage's global route          +28.5 ps     +8.3 ps      -3.4 ps      by resistance, after 60 buffers (+2.4 ps)
detailed route                                                             0 markers after 7 passes; 21 minutes
routed and extracted, before ECO    -18.2 ps     +13.4 ps     -1.1 ps      4 endpoints, TNS -42.6 ps (-48.4 ps)
round 1, own view                   +25.1 ps     +29.5 ps     +15.0 ps     891 hold buffers; 2,857 nets changed (+27.0)
round 1, routed and extracted       +18.1 ps     +29.8 ps     +9.9 ps      0 markers, 0 slew pins (-4.2 ps)
rounds 2 and 3                                                             both kept the database
final stage                         +18.1 ps     +27.6 ps     +9.9 ps      TT hold +19.7 ps (+5.6 ps, +11.5 ps FF)
=================================== ============ ============ ============ ===========================================

The global-route stage's repair found 598 slew violations and 1,119 long
wires and inserted 1,981 buffers in 1,375 nets. Its setup repair on 80
endpoints removed 118 buffers, inserted 72 and sized 221 cells up, and
stopped at +8.7 ps on the stock route, 1.3 ps short of its 10 ps margin
(``RSZ-0062``). The route after it, by resistance, read +28.6 ps at SS. The
routing stage's repair on the placement estimate found 37 slew violations
and 47 long wires and inserted 60 buffers in 47 nets. The detailed router
at 14 threads ended with 0 markers after seven passes (16,269, 2,726, 1,926,
53, 2, 2, 0) in 21 minutes, with 1,007,217 um of wire. The extraction read
-18.2 ps on 4 endpoints, 46.7 ps below the route stage's global route.

The first ECO round found 151 slew violations and inserted 141 buffers in
150 nets, repaired setup on 12 endpoints (8 cells sized up, 5 buffers) and
inserted 891 hold buffers for 1,241 endpoints to its 15 ps margin. It
changed 2,857 nets and routed all 30,852 again, 0 markers after seven
passes in 24 minutes. Its extraction reads +18.1 ps at SS, 7.0 ps below its
own view (31.2 ps in run ``top-signoff-8``), and hold +9.9 ps at FF with no
pin over a slew or load limit. The second and third rounds kept the
database (``eco2: setup 18.1 ps and hold 9.9 ps met on the extraction, no pin
over its limits, database kept``).

Final stage and sign-off
------------------------

The final stage's report (``final_slack.rpt``) reads setup +18.1 ps at SS,
+209.0 ps at TT and +302.0 ps at FF, hold +27.6 ps at SS, +19.7 ps at TT and
+9.9 ps at FF. The flow's clock report puts every port register within
30.1 ps of their mean at SS (the specification's 58.8 ps), the latest at
``u_write_if.storage[315]``.

Sign-off (``signoff run --record``): SIGNOFF OPEN, 28 passed; open: ir. Its
figures: setup +0.018118 ns, hold +0.009935 ns, 31,585 timed endpoints, cell
area 4,545.1 um², wire 1.0041e6 um, power 494.54 mW, die 1.871e5 um² at an
aspect of 2 (goals pass). drc ran on 385 of the die's 1,922 windows with no
judged marker, in 21 minutes. The ir check reads 7.3524% on VDD (51.5 mV at
``u_bank7``) and 6.7899% on VSS, as in run ``top-signoff-8``: the tool item
in ``signoff/pending``. ``make check-ir-top``, which spreads each bank's current over its pins, passes at
1.454% on VDD and 1.347% on VSS at the banks' pins and 0.891% at the top's
own cells, against 2.25%.

=============================== ===================== =====================
Figure                          ``top-signoff-8``     ``top-signoff-9``
=============================== ===================== =====================
setup at SS                     +5.6 ps               +18.1 ps
hold at FF                      +11.5 ps              +9.9 ps
hold at TT                      +20.6 ps              +19.7 ps
port registers from their mean  34.8 ps               30.1 ps
ECO rounds that changed nets    2                     1
cell area                       4,585.8 um²           4,545.1 um²
top instances (check-targets)   32,067                31,622
layer RC, worst figure          M5 C +39%             M7 C +32%
``make check-abstract``         2.6 ps, FAIL          1.8 ps, PASS
=============================== ===================== =====================

Own checks
----------

==================================== ========== =====================================================
Check                                Verdict    Figures
==================================== ========== =====================================================
``make flat-timing``, func           pass       setup +8.7 ps at SS, hold +27.6 ps SS, +9.9 ps FF
``make flat-timing``, shift          pass       setup +5,497 ps at SS, hold +27.2 ps SS, +9.9 ps FF
stage margins, kvms                  pass       tree +34.6 ps (20), global route +28.6 ps (10)
extracted WNS against global route   pass       +18.1 against +28.6 ps, 10.5 ps apart (within 30)
net delay, kvms                      pass       median error 2.6% over 2,617 nets
layer RC, kvms                       fail       M7 C +32%; the other eleven figures within 1%
``make check-abstract``              pass       outputs within 0.0 ps, worst port 1.8 ps (FF)
``make check-ir-top``                pass       1.454% VDD, 1.347% VSS, top cells 0.891%
``make checks``, scan and reset      pass       20 chains on the routed top, 1,483 shift cycles;
                                                no control output unknown in 9 windows
channels, pin order, SLVT, bank util pass       8.064 um, 2,406 of 2,406 in order, 0% SLVT
``make views``, check-abstract-top   pass       every view of both levels; the top's Liberty at SS
                                                within 0.01 ps of its own timing on 2,751 arcs
==================================== ========== =====================================================

``make views`` ran on this run's build folder (00:05 to 00:10), not from a
clean checkout, so the hand-off views' build from an empty folder is still
to be shown. Its check of the top's Liberty at SS against the top's own
extracted timing (``build/views/check/kvms_abstract_SS.txt``, outputs at
their pin capacitance plus their external load):

========= ======= ================ ================ ======================
Arcs      Ports   Liberty - own,   Liberty - own,   Most optimistic
                  lowest           highest
========= ======= ================ ================ ======================
setup     328     -0.01 ps         +0.00 ps         ``wr_data[114]``
hold      328     -0.00 ps         +0.01 ps         ``wr_data[4]``
output    2,095   -0.01 ps         +0.01 ps         ``core6_data[137]``
========= ======= ================ ================ ======================

Flat timing's setup at SS (+8.7 ps) is the bank's own worst path inside
``u_bank7``, which the top's view, on the abstract, does not hold. The top's
own paths read +18.1 ps in both.

The layer RC item fails on M7 alone. Eleven of the twelve figures moved
from up to 39% to within 1%, but M7's fitted capacitance fell again, from
0.089 to 0.068 fF/um. M7 carries 1.3% of the top's routed signal wire
(13,342 of 991,096 um, in 2,879 nets, 4.6 um a net on average), so the fit
hardly constrains it. Taking the other layers' fitted values, the
capacitance that each of the 165 nets with over 20 um of M7 leaves for M7
spans -0.088 to +0.179 fF/um from the 10th to the 90th percentile (median
0.061). A third fit to this figure would follow the noise of the next
route, so the item stays in ``signoff/pending`` with this figure and cause.
The median net-delay error, which weighs each layer by its use, passes at
2.6%.

The release bars
----------------

``signoff run signoff/kvms.toml --release -j 8`` (its own ``--out``, 00:14
to 00:39) on the same build: SIGNOFF FAIL, 29 passed, failed: ir. Under the
release bars the ``tool:`` item may not stay open, so ir fails with the same
7.3524% and 6.7899%. Every other check passes, drc included (385 of 1,922
windows, no judged marker), and the record check compares all 18 figures
with ``runs/signoff.csv``.
