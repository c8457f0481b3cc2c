Run bank-signoff-3
==================

The third full ``signoff run`` of ``kvms_bank`` (both modes, every check,
``--record``, four jobs), after the timing ECO stage on the routed bank
(``make bank-eco bank-final bank-gds bank-abstract-final``, flow at 73c5d36,
run at 631e2e6). Verdict: **SIGNOFF PASS**, 27 checks passed, none open.

The ECO
-------

The one miss of run ``bank-signoff-2`` was ``req_wdata[168]`` into the encoder
input register of word 2, through two ``HB4xp67`` hold buffers. The stage
``flow/kvms_bank/eco.tcl`` finds the chain of hold buffers behind the port,
swaps the one nearest the flop (``hold4103``) for ``HB2xp67`` in place, keeps
every other cell locked, destroys the wires of the two nets on the swapped
cell and lets the router route them again. The router rebuilt its guides for
the whole bank and needed 16 minutes, with 0 markers at the end.

The stage's first timing check read the fast corner with one annotation for
all three corners and gave -11.4 ps of hold, so the stage stopped. Read as the
final stage and sign-off read it, each corner with its own SPEF, the same
database gave +10.9 ps setup at SS and +0.7 ps hold at FF. The check now does
that, and the database written before the check was kept.

====================== ================= ================= =================
Figure                 bank-signoff-2    after the ECO     sign-off (this run)
====================== ================= ================= =================
setup slack, func, SS  -4.1 ps           +10.9 ps (own)    +3.6 ps
hold slack, func, FF   +0.3 ps           +0.7 ps (own)     +0.7 ps
router markers         0                 0                 0 (drc 0 judged)
====================== ================= ================= =================

Sign-off is still about 7 ps more pessimistic than our extraction on setup,
as in run ``bank-signoff-2``, and the same on hold.

Figures
-------

========================================= =====================================
Figure                                    Value
========================================= =====================================
setup slack, func, SS / TT / FF           +3.6 ps / +104.4 ps / +157.5 ps
hold slack, func, FF / TT / SS            +0.7 ps / +8.8 ps / +17.7 ps
setup slack, shift, SS                    +8.83 ns
clock skew, latency, port skew, slew      25.5 ps, 258.2 ps, 13.2 ps, 38.9 ps
static IR drop                            0.264% (1.85 mV), limit 0.75%
power on the workload                     59.5 mW, 56.6 mW of it in the SRAMs
placed cells, utilization                 19,718, 56.7%
wire length                               190,580 um, no wire above M5
drc, lvs                                  0 markers in judged rules, clean
mutants                                   86.7% (26 of 30), 95% (19 of 20)
coverage                                  100% of lines and branches
========================================= =====================================

The bench, coverage, mutant and gate-level runs include the six directed runs
added at 631e2e6 and the synchronized reset of ebc1aae, which changed only
top-level units, so the bank's netlist is that of run ``bank-signoff-2`` but
for the one cell.

Left open
---------

Hold at FF has 0.7 ps to spare, and on this kit flat timing has been seen to
read a block's hold 4 to 6 ps worse than the block alone. Flat timing
of both levels has not run yet, so that margin is unverified. The bank's
mutant survivors are unchanged and still want better tests.
