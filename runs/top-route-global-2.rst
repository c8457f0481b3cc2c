Run top-route-global-2
======================

``kvms`` synthesized again with the reset synchronizer and ``credit_init``
changes of ebc1aae, then placed, clock tree and global route
(``make kvms-route-global``, flow at f0ef8ea, eight threads), with the routed
bank's views after its ECO (run ``bank-signoff-3``). Detailed route was started
from this database.

What changed since run top-route-global
---------------------------------------

The scan ports' functional budget went from 470 ps to the tester's 235 ps
(20% of the period). ``scan_in[14]`` and ``scan_in[15]`` cross 570 um from the
west edge to ``u_bank7`` and missed 470 ps by 41 ps, which alone had taken the
clock-tree repair to its limit. With 235 ps the tree's repair met setup at SS.

The taps drifted apart once the wires were routed. The tree balances each
tap's registers on the placement estimate to within 18 ps, but on the global
route's wires the tap means at SS spread over 48 ps (773.5 to 821.3 ps), and
in run ``top-route-global`` over 67 ps. Cross-tap paths took that skew as
lost setup or hold. A new stage, ``flow/kvms/taps.tcl``, routes once, measures
each tap's register mean on the routed wires and sets its delay chain again,
a stage being about 25 ps.

==== ========= ======== ======
tap  mean SS   stages   now
==== ========= ======== ======
0    775.0 ps  7        8
1    778.6 ps  5        5
2    821.3 ps  5        4
3    794.8 ps  5        5
4    788.8 ps  5        5
5    808.4 ps  6        5
6    779.6 ps  6        6
7    773.5 ps  6        7
==== ========= ======== ======

Repair in the same session after that change stopped with EST-0104 (an
inconsistent parasitics state), so global route and repair run again in a
session of their own.

Results
-------

No overflow on any layer (R11): M2 31.8%, M3 17.8%, M4 33.1%, M5 9.8%, M6
14.9%, M7 0.4% of capacity. The congestion map is ``kvms_congestion.png``.

========================================= =========================== =========================== ============================
Stage                                     SS setup                    SS hold                     FF hold
========================================= =========================== =========================== ============================
tree, after repair                        -29.1 ps (5, TNS -113.1)    +19.7 ps                    +4.9 ps
global route, before the taps             -98.3 ps (55)               -56.5 ps (33)               -43.4 ps (107)
taps balanced, before repair              -94.4 ps (95)               -9.0 ps (23)                -22.0 ps (245)
after repair and route again              -28.6 ps (2, TNS -31.5)     -4.0 ps (1)                 -21.6 ps (48, TNS -252.3)
run top-route-global, same point          -37.6 ps (45, TNS -941.8)   -30.0 ps (61)               -39.1 ps (311, TNS -3,952)
========================================= =========================== =========================== ============================

The port registers are within 31.2 ps of their mean at SS and 24.8 ps at FF,
against 58.8 ps (5% of the period).

The worst setup miss is ``core6_credit`` into ``credits_home``, which takes
the raw credit pins combinationally through an AND tree from the east end of
the strip to tap 2: 530 ps outside, then about 510 ps of wire and gates. The
other is ``u_arbiter.ready[0]`` to ``bank_req_flip[120]`` at -2.9 ps. The
worst hold paths at FF are scan shifts between neighbouring distribution and
return registers (-21.6 ps), met by the repair on the wires it timed
and missed once the design was routed again. Four pins still break the 320 ps slew limit
(worst 427 ps at ``place12038/A``), which the ECO stage's slew repair takes up.

For comparison, run ``top-route-global``'s database was detail-routed to
completion beside this run (0 markers, 99 minutes at eight threads) and
extracted: -12.9 ps setup at SS (35 endpoints) and -43.4 ps hold at FF (730
endpoints). Detailed routing gained about 25 ps of setup and lost a little
hold there.
