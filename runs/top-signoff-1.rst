Run top-signoff-1
=================

The first full ``signoff run`` of ``kvms`` (both modes, every check,
``--record``, six jobs), on the top routed from run ``top-route-global-2``
(``make kvms-route``, 0 markers after 84 minutes at eight threads) and the
final stage run by hand on ``9_route.odb`` with ``flow/kvms/final.tcl``, the
GDS streamed by ``flow/kvms/gds.py`` with the bank's GDS merged (flow at
7f47aa9, run at 7553d5f). The banks are the views of run ``bank-signoff-3``.
The layout is ``kvms_routed.png``.

Verdict
-------

The first run ended SIGNOFF FAIL with 7 checks passed and 3 open (slack,
electrical, ir), and every other failure was a pending row with nothing left
under it, since those checks now pass. drc passes on the 385 windows that the
deck drew (251,395 markers in the 15 rules that stock blocks break too are not
judged), and levels reads the bank's PASS. With the stale rows removed and
the feed points clipped (below), the run was repeated at twelve jobs in 35
minutes, and that is the recorded run (``--record``, at 1f8e401): **SIGNOFF
OPEN**, 26 checks passed, open ir, slack and electrical, each on its pending
row. The bank's run is PASS, so ``levels`` passes.

=========================================== ==================================
Figure                                      Value
=========================================== ==================================
die area, core area                         187,096 um², 183,019 um²
top cells (area), utilization               29,340 placed (4,299 um²), 74.9% with the banks
wire length                                 996,874 um, M2 to M7, 0 router markers
clock latency, skew, port skew at SS        735 ps, 107 ps, 39.0 ps
power on the workload                       494.1 mW (eight banks at 59.5 mW)
mutants, top bench                          96.7% (29 of 30), control 90%
coverage                                    100% of lines and branches
=========================================== ==================================

Most of the checks that were open only for want of a routed top now pass:
placement, grid, structure, crossings, equiv, rtl, gatesim, macros, routing
(0 router markers), lvs, parasitics, corners, power, clocks, sdc, constrained
and exceptions, with bench and coverage. Those pending rows are removed.

Timing
------

Our extraction and sign-off agree on the worst setup path to 0.1 ps.

========================================= ============================= ==========================
Figure                                    sign-off                      own extraction
========================================= ============================= ==========================
setup, func, SS                           -50.6 ps (54 of 13,696)       -50.6 ps (54)
hold, func, FF                            -25.1 ps (197)                -25.1 ps (77)
hold, func, TT / SS                       -17.0 ps (29) / -11.1 ps (6)  -17.0 / -11.1 ps
setup, func, TT / FF                      met                           +118.8 / +197.7 ps
port registers from their mean, SS        within 39.0 ps (limit 58.8)
========================================= ============================= ==========================

The worst setup path starts at ``u_bank0/ret_valid`` (the bank pin at 543 ps,
its output 342 ps later), which selects 259 return bits through seven buffer
levels of fanout 31 to 65 into ``return_data[193]`` at tap 4::

    u_bank0/clk                   0.5433
    u_bank0/ret_valid (kvms_bank) 0.8848
    place14305/Y (BUFx5, 65)      1.4258
    return_data[193]/D            1.8588   arrival
    return_data[193]/CLK          0.6640   (1.8400 - 1.176), tap 4
    slack                        -0.0506

After detailed routing the taps had drifted apart again: at SS tap 0 is
21.6 ps late and tap 6 36.4 ps early against the mean, so paths from the west
banks into the east half of the strip lose that much. The taps stage had
balanced them on the first global route to 27 ps, but the global route after
repair and the detailed route moved the spine's wires. The worst hold misses
are scan shifts between neighbouring distribution and port registers at FF.

Electrical: 49 pins above the 320 ps slew limit at SS (worst 416 ps), and 21
input ports that reach logic with no buffer, since the top's flow buffers no
port. Both want a repair in the flow ahead of routing.

IR drop
-------

The run read ``signoff/kvms_power.toml`` as committed, whose first and last
feed point of each edge bump lay past the strap's end, and failed on that. The
feed points are now clipped to each strap (``flow/kvms/bumps.tcl``), and the
check run again on its own (``--only ir``) reads 7.35% on VDD and 6.79% on
VSS, against 2.25%. The worst node is each bank's own: the check adds each
bank's 59.5 mW at one node of its 256 VDD pin shapes (570.0, 82.5 um for
``u_bank7``), about 85 mA through one via stack. The top's own cells in the
same run see at most 4.5 mV (0.65%). We take the figure as the check's model
of a hardened block rather than the grid's, and list it as a tool item. No own
check that spreads the bank's current over its pins has been written yet.

The ECO stage
-------------

``flow/kvms/eco.tcl`` was run by hand on ``9_route.odb`` beside the sign-off
run. On its own extraction it met setup (+12.2 ps, 22 cells upsized, one
buffer) and hold (+5.0 ps, 180 hold buffers), and 598 nets lost their wires.
The detailed route that followed started with 349,000 markers at 10% of its
first pass and 936,000 at 20%, and was stopped. It is taken out of the chain
until that is understood, and the final stage reads the routed database.

Own checks on the same databases
--------------------------------

========================== ======================================================================
Check                      Result
========================== ======================================================================
scan shift, top            PASS, 20 chains through the eight banks and the top, 1,483 shift cycles
scan shift, bank           PASS, 2 chains, 1,271 shift cycles
four-state reset           PASS, 0 unknowns in 9 windows
floorplan targets          PASS: utilization 53.6%, channels 8.064 um, 2,406 pins in order, 0% SLVT
stage margins, top         FAIL: -29.1 ps after the tree (margin 20), -28.6 ps at global route (10)
extracted WNS, top         PASS: -50.6 ps, 22.0 ps below global route's (within 30)
net delay, top             PASS: median error 3.5% over 3,239 nets
layer RC, top              FAIL: M2 R +56%, M7 C +40% (within 10%)
flat timing                setup PASS (+16.1 ps at SS); hold FAIL, func SS -75.6 ps, FF -47.1 ps
========================== ======================================================================

Flat timing's worst hold paths run from ``scan_in[18]`` to the port registers'
scan inputs. Its port budgets count from a mean clock arrival that takes in
the banks' registers, about 100 ps earlier than the top's, which neither
level's own run sees.
