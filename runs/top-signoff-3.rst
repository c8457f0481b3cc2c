Run top-signoff-3
=================

The top rebuilt from its floorplan to GDS with the flow of 24c825c, and its
third full ``signoff run`` (both modes, every check, ``--record``, ten jobs,
36 minutes). The banks are the views of run ``bank-signoff-3`` (SIGNOFF PASS),
unchanged. The layout is ``kvms_routed.png`` and the congestion map
``kvms_congestion.png``.

What changed in the flow
------------------------

Each change answers a miss of run ``top-signoff-2``:

- Placement removes the buffer chains that timing-driven global placement
  builds for nets over the fanout limit and builds a tree by location for
  each of them (``flow/kvms/fanout_trees.tcl``, 114 nets). Each bank's
  ``ret_valid`` had reached its 257 return-mux gates through eleven buffers in
  series; on the placement estimate its path to the return registers came
  down from 1,002 to 777 ps at SS.
- Ports that meet a bank's pin get a buffer too (69 ports, were 62).
- The ECO stage gives a register clock pin whose slew at SS is over 66 ps a
  buffer beside it, sets the taps' chains on the extracted wires, repairs
  slew and setup without the HB delay cells and hold with 15 ps of margin,
  and then routes every signal and clock net again on its guides. With only
  the changed nets unrouted, the detailed route had stopped with DRT-1231.
- Flat timing reads each corner's parasitics as one named set in a scene of
  its own, and stops if a driver with a load has none.

The ECO stage was first tried on the routed top of run ``top-signoff-2``: all
31,352 nets routed to 0 markers in 64 minutes at six threads, and setup at SS
went from -33.3 to +16.1 ps on the new extraction. The trial found the three
faults that the committed stage avoids (delay cells as repeaters at 580 ps of
slew, a buffer ahead of a clock gate that cost 12 ps of hold, and hold moving
by up to 12 ps in the new route).

Stages
------

======================================= ============ ============ ============ ==========================
Stage                                   SS setup     SS hold      FF hold      Note
======================================= ============ ============ ============ ==========================
placed                                  +46.5 ps                               ideal clocks
tree, after repair                      +1.0 ps      +21.7 ps     +5.0 ps      margin 20 ps not reached
first global route (taps stage)         -342.7 ps    -26.7 ps     -40.6 ps     taps 767 to 839 ps
global route, taps set, before repair   -212.2 ps    -5.8 ps      -13.6 ps
global route, after repair              -95.2 ps     +10.3 ps     -8.6 ps      new route cleared overflow
global route before the detailed route  -33.9 ps     +7.2 ps      -5.6 ps
routed and extracted, before the ECO    -67.9 ps     +1.8 ps      -10.5 ps     13, 0 and 4 endpoints
ECO, after its repair (its own view)    +13.6 ps                  +15.0 ps
routed again and extracted (final)      -63.9 ps     +25.2 ps     +2.8 ps      4, 0 and 0 endpoints
======================================= ============ ============ ============ ==========================

Global route has no overflow: M2 32.4%, M3 18.5%, M4 33.1%, M5 9.7%, M6 14.6%
and M7 0.4% of capacity (the route stage's report). Repair at global route
inserted 2,290 buffers for slew and long wires; the route that followed needed
19 extra passes to clear overflow, and its detours cost the 95 ps. The
detailed route took 46 minutes at eight threads to 0 markers.

The ECO stage set two chains (tap 3 one stage longer, tap 5 one shorter),
added 239 buffers and resized 17 cells for slew, resized 53 cells for setup
and added 1,358 hold buffers, most of them on scan-in pins. No register clock
pin was over 66 ps. It routed 30,241 nets again in 48 minutes to 0 markers.

Its own view of setup (+13.6 ps) did not hold: the nets of cells that repair
resizes or adds carry no parasitics in that session (EST-0027), so their wires
look short, and the same four paths read -63.9 ps on the new extraction
(``bank_req_addr[57]``, ``[55]``, ``[56]`` and ``[58]``: -63.9, -45.2, -29.6
and -11.5 ps). The worst runs from the arbiter at tap 3 to the bank request
registers at tap 5::

    u_arbiter.ready[6]/CLK            801.6   (tap 3, five chain stages)
    u_arbiter.ready[6]/QN             875.5
    grant logic, 14 cells            1286.9
    wire16570 ... tree57_l0 ...      1475.7   (repeaters and a fanout tree)
    _28083_ ... wire18348            1848.0   (four repeaters across the strip)
    bank_req_addr[57]/D              1872.3   arrival
    required                         1808.5   (tap 5, capture at 1831.3)
    slack                             -63.9

Hold now passes at every corner, and the clock pin slew item passes (37.0 ps
at TT, was 66.9 ps), without any buffer from the ECO.

A second ECO round was tried on this run's extraction, outside the flow: slew
repair (42 buffers), setup repair with a 40 ps margin (14 resized cells and 15
pin swaps, +18.7 ps in its own view) and hold repair (104 buffers), then all
33,359 nets routed again to 0 markers. On its extraction setup at SS read
-69.2 ps on the same four endpoints (TNS -0.13 ns) and hold +14.1 ps at FF.
It was not adopted: a repair that cannot see the parasitics of the nets it
changes does not close these paths.

The one pin over the slew limit is ``_20348_/A2`` (335.4 ps at SS), the only
load of ``u_bank2``'s ``ret_data[99]``, whose output drives 29.8 fF of wire
to the return mux (43.5 fF in all). Neither repair buffered it.

Sign-off
--------

The run ended **SIGNOFF FAIL**, 25 checks passed. The one failure outside
the pending list is the pending row ``kvms:clocks`` itself: nothing fails
under it any more, so the row is removed. Open, each on its pending row:
slack (setup at SS only), electrical (one pin's slew) and ir (tool item).
drc passes on the windows that the deck drew, lvs passes, and levels reads
the bank's PASS.

========================================= =========================== ===========================
Figure                                    top-signoff-2               top-signoff-3
========================================= =========================== ===========================
setup at SS                               -33.3 ps (14 endpoints)     -63.9 ps (4), TNS -0.15 ns
hold at SS / TT / FF                      -16.2 / -11.1 / -11.2 ps    +25.2 / +13.2 / +2.8 ps
port registers from their mean, SS        21.2 ps                     14.9 ps (limit 58.8)
pins over the 320 ps slew limit, SS       21 (worst 426 ps)           1 (335.4 ps at _20348_/A2)
ports with no buffer                      6                           0
clock pin slew at TT                      66.9 ps                     37.0 ps (limit 60)
ir (the command's one-node model)         7.35% / 6.79%               7.35% / 6.79%
cell area (signoff)                       4,332.9 um2                 4,557.8 um2
power on the workload                     494.2 mW                    494.3 mW
========================================= =========================== ===========================

Own checks on the same databases
--------------------------------

========================== ======================================================================
Check                      Result
========================== ======================================================================
scan shift, top            PASS, 20 chains through the eight banks and the top, 1,483 shift cycles
scan shift, bank           PASS, 2 chains, 1,271 shift cycles
four-state reset           PASS, 0 unknowns in 9 windows
floorplan targets          PASS: utilization 53.6%, channels 8.064 um, 2,406 pins in order, 0% SLVT
layer RC, top              PASS: every layer within 8% with the fitted values
net delay, top             PASS: median error 2.8% over 3,079 nets
layer RC, bank             FAIL: M2 R +55%, M4 C +16% (platform values, kept for the signed-off bank)
stage margins, top         FAIL: +1.0 ps after the tree (margin 20); -95.2 ps at global route (margin 10)
extracted WNS, top         FAIL: -63.9 ps, +31.3 ps from global route's (within 30)
flat timing                func: setup at SS -63.9 ps on 9 endpoints (FAIL); hold +18.6 ps at SS,
                           +0.7 ps at FF; shift: setup and hold pass (+25.0 ps SS, +0.7 ps FF hold)
flat timing, bad inputs    FAIL as required on a 600 ps period and on a top SPEF without its nets
IR with banks spread       PASS: 1.45% VDD, 1.35% VSS at the banks' pins, 0.83% at top cells
========================== ======================================================================

Flat timing now reads every loaded driver's parasitics: in each scene the
2,421 drivers left without any are the clock tree's dummy loads, tie cells'
spare outputs and 23 unread ``desc_data`` inputs. On the routed top of run
``top-signoff-2`` the same script read -85.2 ps of setup at SS on a top
register into ``u_bank7``'s write data, where the top's view of the bank did
not show it; that path is not among the worst in this run, and why the bank's
view and the flat bank differed there by at least 52 ps is not yet known.
