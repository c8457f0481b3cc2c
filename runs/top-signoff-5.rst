Run top-signoff-5
=================

The top rebuilt from its global placement to GDS with the flow of 8950d7f to
6bd4797, and its fifth full ``signoff run`` (both modes, every check,
``--record``, eight jobs), about five hours from placement to the verdict, the second ECO round's stop included. The banks are the views of run ``bank-signoff-5``
(SIGNOFF PASS), written again with the abstract of 8950d7f; the bank itself was
not rebuilt. The placement was redone because the placed bank's abstract, which
the placement reads, changed with it.

What changed in the flow
------------------------

- The bank's abstract gives each input's setup and hold as a table over the
  input's own transition (5 to 320 ps) with the derates, in place of one value
  at 15 ps. ``u_bank7/req_wdata[200]`` needs 1.9 ps of setup at a 5 ps edge
  and 69.6 ps at 320 ps (SS), so the top's repair now pays for a slow edge at a
  bank pin, which flat timing had read as -77.3 ps in run ``top-signoff-4``.
- Each bank's ``clk`` pin gets a chain of delay stages from its tap node that
  brings it to the latest tap node, and the taps' registers are balanced to the
  mean of all sixteen register groups, taps and banks, not of the taps alone.
- The ECO runs in two rounds: the second repairs what the first one's new
  route left, on that route's extraction.
- The final stage reads the constraints after the extraction, as sign-off
  does, so that the port budgets count from the same register.

Stages
------

================================ ============ ============ ============ =====================================
Stage                            SS setup     SS hold      FF hold      Note
================================ ============ ============ ============ =====================================
placed                           +34.7 ps                               ideal clocks, TNS 0 (was +4.0 ps)
tree, after repair               +19.9 ps     +20.1 ps     +4.9 ps      1,581 hold buffers; margin 20
first global route (taps stage)  -28.8 ps     -3.6 ps      -16.2 ps     was -40.8 ps
global route, taps set           -99.6 ps     +1.5 ps      -12.4 ps     before repair
global route, after repair       -39.2 ps     -31.2 ps     -46.3 ps     4 endpoints; 3 slew pins; margin 10
routed and extracted, before ECO -51.2 ps     -19.8 ps     -35.5 ps     15, 6 and 217 endpoints
first ECO round (own view)       -2.3 ps      +15.7 ps     +15.0 ps     1,352 hold buffers, 251 slew buffers
first round routed, extracted    -19.6 ps     +9.6 ps      +8.4 ps      own view missed by 17.3 ps (was 37.8)
second ECO round (own view)      +6.2 ps      +15.6 ps     +15.0 ps     45 slew buffers, 131 hold buffers
second round routed, extracted   -34.5 ps     +13.3 ps     +4.6 ps      7 endpoints, TNS -0.113 ns; 0 slew pins
================================ ============ ============ ============ =====================================

The second round's own view missed its new route's extraction by 40.7 ps,
more than the first round's 17.3 ps. The first round routes globally by
increments, so only the nets that it changed get new guides; the second
routes every net globally again (see below), and the detailed route follows
the new guides. The worst path is now ``bank_req_wdata[70]`` to ``u_bank7``:
its last buffer (BUFx6f) drives 46.8 fF of wire to ``u_bank5`` to ``u_bank7``,
which reaches ``u_bank7/req_wdata[70]`` at 478 ps of slew, and at that slew
the bank's setup table asks more than at any edge that the round had seen.
The bank's input pins carry no slew limit in its abstract, so neither repair
nor sign-off's slew check holds that edge.

The tree's repair stopped 0.1 ps short of its 20 ps margin (RSZ-0062) on a
core's credit input into ``credits_home``: 530 ps of input budget, then an
AND3, two AND5 and an OA21 across 250 um of the strip.

At global route the worst paths are the reset and the write data from the
west end to ``u_bank7`` at the east end (``u_bank7/rst_n`` -39.2 ps), behind
buffers that placement sized for its wire estimate (a BUFx2 driving 55.9 fF at
372 ps of slew before repair).

The clock spine
---------------

Every global route moves the spine, and the west half most. On the routed
top the spine's nets in the west half took 123 to 225 um of wire for spans of
76 to 151 um, partly on M2 and M3 (``clk_spine_0_7``: 225 um for 151 um, 52 um
of it on M2; ``clk_spine_2_3``: 146 um for 76 um), while the east half's ran
straight on M4 (``clk_spine_6_7``: 75.6 um for 75.5 um). The west half holds
the write buffer, the arbiter and the sequencer, and the spine runs through
them at 30 um. Its tap nodes then arrive 530 to 584 ps at SS against 473 to
483 ps in the east, and the bank chains make up the difference with up to five
stages (``eco2_taps.rpt``). The chains hold the banks within 15 ps of each
other at each balance, but each later route moves the spine again.

Sign-off
--------

The run ended **SIGNOFF OPEN**, 27 checks passed, for the first time at the
top: everything that failed is on the pending list. No pin is over the slew
limit, so ``electrical`` passes (it failed on two pins in the first round's
database), hold passes at every corner, drc passes on the 385 windows that
the deck drew, lvs passes, levels reads the bank's PASS of run
``bank-signoff-5``, and the outline goals pass. Open, each on its pending
row: slack (setup at SS only) and ir (the tool item, which reads the same
7.35% and 6.79%).

::

    OPEN  slack        35 of 36 items passed, 379 s
        fail setup/func/SS: -0.034459 ns (at least 0), bank_req_wdata[70]$_DFF_P_/QN to
        u_bank7/req_wdata[70]; 7 of 13696 endpoints miss, by 0.1131 ns in all
    PASS  electrical   13 of 13 items passed, 378 s
    PASS  drc          3 of 3 items passed, 2114 s
    SIGNOFF OPEN kvms (not signed off): 27 passed; open: ir, slack; not applicable: frozen,
    antenna, rebuilt, faults, record

========================================= =========================== ===========================
Figure                                    top-signoff-4               top-signoff-5
========================================= =========================== ===========================
verdict                                   FAIL (stale slew row)       OPEN (slack, ir)
setup at SS                               -26.0 ps (4), TNS -0.037 ns -34.5 ps (7), TNS -0.113 ns
hold at SS / TT / FF                      +16.5 / +15.2 / +9.0 ps     +13.3 / +18.3 / +6.6 ps
pins over the 320 ps slew limit, SS       0 (313.4 ps worst)          0
flat timing, func setup at SS             -77.3 ps (26)               -32.7 ps (6)
flat against sign-off on the worst path   51.3 ps apart               1.8 ps apart
port registers from their mean, SS        27.8 ps                     21.9 ps (limit 58.8)
clock skew, latency                       55.0 ps, 787.2 ps           41.7 ps, 845.2 ps
shift setup at SS                         +7.07 ns                    +5.50 ns
cell area (signoff)                       4,611.7 um2                 4,657.3 um2
power on the workload                     494.6 mW                    494.9 mW
========================================= =========================== ===========================


Own checks on the same databases
--------------------------------

========================== ======================================================================
Check                      Result
========================== ======================================================================
scan shift, top and bank   PASS, 20 top chains through the eight banks and the top, 2 bank chains
four-state reset           PASS, 0 unknowns in 9 windows
floorplan targets          PASS: utilization 53.6%, channels 8.064 um, 2,406 pins in order, 0% SLVT
layer RC and net delay     PASS at both levels: top within 8%, median 2.0% over 2,771 nets
stage margins              FAIL: top +19.9 ps after the tree (20), -39.2 ps at global route (10);
                           bank -7.6 ps at global route (10); extracted within 30 at both
                           (top +4.7 ps, bank +12.0 ps)
flat timing                func: setup at SS -32.7 ps on 6 endpoints (FAIL), the same paths as
                           sign-off's within 1.8 ps; hold +13.3 ps at SS, +4.6 ps at FF;
                           shift: setup and hold pass
bank abstract against flat FAIL: with this run's views, setup within 1.7 ps at every input, hold
                           3.5 to 7.2 ps optimistic at SS (tables); with the committed views
                           (c46b30e, hold at an ideal edge) every input within 1.7 ps; outputs'
                           earliest arrival up to 45.9 ps late in both
bad inputs                 every own check fails on its bad input (checks-fail, flat-timing-fail,
                           check-abstract-fail, check-ir-top-fail, check-floorplan-fail)
IR with banks spread       PASS: 1.46% VDD, 1.35% VSS at the banks' pins, 0.80% at top cells
========================== ======================================================================

Before the second round, the first round's database was signed off in full as
well (``--out`` of its own, not recorded): SIGNOFF FAIL, 27 checks passed;
setup at SS -15.5 ps on one endpoint (``core6_credit`` to ``credits_home``),
hold +9.6 / +15.7 / +8.4 ps at SS / TT / FF, and two pins over the slew limit
(333.9 ps at ``place21993/A`` and ``_30898_/Y`` against 320), drc 0.

How the second round ran
------------------------

The second round first stopped with ``GRT-0703`` (no segment reaching a pin
position) at its first repair move, inside the incremental global route that
it had started on the first round's guides. A later round now routes globally
in full once its edits are legalized (6bd4797). That change alters nothing in
the first round, whose branch of ``eco.tcl`` is the same, so the first round
was not run again: the second round was started by hand with the make rule's
command, and the ECO stage's stamp was then written for the new script, with
the first round's outputs left as they were. A clean ``make`` runs both rounds
from the committed flow.

What comes next
---------------

- The spine: route its nets once, on M6 and M7 with a wider rule, or hold
  the west half's cells off its track, so that later routes cannot move the
  taps; the bank chains now make up 60 to 110 ps at each balance, all of it
  outside the common clock path.
- A slew limit at the bank's input pins, in the top's constraints, so that
  repair ends the long write-data wires on strong buffers and sign-off checks
  it; the 478 ps edge into ``u_bank7`` is the whole of the worst miss.
- The second ECO round should route by increments like the first, with its
  chain edits made before the incremental route starts, so that its own view
  holds; a full global route in that round cost 40.7 ps here.
- The credit inputs into ``credits_home``: a register stage or an input
  budget that leaves the AND tree its 490 ps.
- The bank's input hold budget: its write-data inputs take two hold buffers
  each, which cost about 330 ps at SS behind a slow edge; a minimum input
  delay that the top's long wires give anyway would leave them out.
