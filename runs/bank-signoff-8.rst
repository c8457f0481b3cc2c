Run bank-signoff-8
==================

The bank rebuilt from an empty build folder on a replaced machine with the
flow of 4fe7a2c, whose bank stages have the content of run
``bank-signoff-7`` (c591b1e). ``make`` ran synthesis to the placed abstract
from 14:40 to 14:42 and global route to the GDS, the final views and the
pictures from 14:42 to 15:20 at eight threads, beside the top's placement,
then ``signoff run signoff/kvms_bank.toml --record -j 4`` (15:25 to 15:40).

Verdict: **SIGNOFF PASS**, 28 checks passed (rebuilt, frozen, antenna,
levels, faults and record not applicable, each with its reason).
``signoff run signoff/kvms_bank.toml --release -j 4`` (its own ``--out``,
16:12 to 16:27) on the same build: **SIGNOFF PASS** with the release bars,
29 checks passed, record among them (16 of 16 figures equal to those
recorded).

Stages
------

Synthesis, placement, the tree and global route repeat run
``bank-signoff-7`` to the 0.1 ps. The detailed route does not: after the same
global route its extraction reads 1.1 ps better, and the two ECO rounds end
0.1 ps apart. The router ran at the same eight threads in both runs.

========================================= =========== ===================== ==========================
Stage (``*_slack.rpt``, ECO log lines)    SS setup    hold, SS / FF         Run ``bank-signoff-7``
========================================= =========== ===================== ==========================
tree, after repair                        +30.8 ps    +18.1 / +4.9 ps       the same
global route                              -19.2 ps    +11.1 / -4.3 ps       the same
global route, after repair (second pass)  +12.9 ps    +26.7 / +11.8 ps      the same
routed and extracted                      -12.5 ps    +8.8 ps (worst)       -13.6 ps, 74 slew pins
first round, routed and extracted         -10.2 ps    +11.5 ps (worst)      -6.5 ps
second round, routed and extracted        +8.7 ps     +11.6 ps (worst)      +8.4 ps
final stage                               +8.7 ps     +26.6 / +11.6 ps      TT hold +19.0 ps here
========================================= =========== ===================== ==========================

The ECO's own lines: ``eco: routed, setup SS -12.5 ps, hold 8.8 ps, 74 pins
over the slew limit``, ``eco: repaired, setup SS -10.2 ps, hold 11.5 ps, 0
pins over the slew limit, router violations 0`` and ``eco: repaired, setup SS
8.7 ps, hold 11.6 ps, 0 pins over the slew limit, router violations 0``. The
stage margins of the plan hold: the tree +30.8 ps against 20, global route
+12.9 ps against 10, and the extraction +8.7 ps, 4.2 ps from global route's,
against 30.

Sign-off figures (``runs/signoff.csv``, written by ``--record``): setup
+8.7 ps at SS, hold +11.6 ps at FF, 11,670 timed endpoints, cell area
2,686.9 um², wire 191,551 um, power 59.56 mW on the workload, line rate
98.94%, first line after 15 cycles. Every check that ran passed, among them
drc, lvs, electrical, ir, gatesim, coverage and mutants.

The bank's abstract
-------------------

``make check-abstract`` on these views, with the abstract script of 4fe7a2c,
failed on 685 of 2,332 port checks, worst 46.2 ps at ``ret_data[205]``: the
abstract put that output's latest arrival 42.6 ps late and its earliest
46.2 ps late at SS. Two causes, both in ``write_timing_model``:

- It gives each output pin the capacitance of the bank's own wire up to the
  pin (14.09 fF at ``ret_data[205]``), which the pin's arc already holds; the
  top's timer adds the pin's capacitance to the load and reads the arc about
  36 ps further out.
- It writes each arc from the late paths alone. The top took that arc for its
  early analysis too, although the bank's earliest arrival at an output is up
  to 20 ps before its latest at SS without derates (``ret_data[239]``).

The abstract script now sets every output pin's capacitance to zero and
moves each clock-to-output arc so that the top, which derates the bank as
one cell by the SDC's 5%, reads at the output's SDC load the arrival that
the bank's own session reads with its own derates: the late arrival in
``kvms_bank_CORNER.lib`` and the early one in ``kvms_bank_CORNER_early.lib``.
The top's sessions read the first with ``read_liberty -max`` and the second
with ``-min``. The first version (53be8ec) took the arrival without derates
as the arc's value at that load; the arc read at the load differed from it
by up to 7.2 ps (``ret_data[181]`` at SS), so the second (b1bef32) reads the
arc itself. Written again from this run's routed bank:

===================================== ============= ============= =============
``make check-abstract``               4fe7a2c       53be8ec       b1bef32
===================================== ============= ============= =============
checks optimistic by more than 2 ps   685 of 2,332  350 of 2,332  290 of 2,332
worst, earliest arrival at an output  46.2 ps (SS)  8.3 ps (FF)   1.8 ps (FF)
worst, latest arrival at an output    2.6 ps        5.1 ps (SS)   2.6 ps (SS)
``ret_data[205]`` at SS, late / early -42.6 / +46.2 -4.9 / +4.0   +2.6 / -1.9
inputs' setup and hold, worst         1.8 ps        1.8 ps        1.8 ps
===================================== ============= ============= =============

(Optimism is positive: an earlier latest or a later earliest arrival than
the flat bank's, in ps.) The check still fails against its 2 ps, on every
output's latest arrival at SS by 2.6 ps. That remainder is one offset of
every output: at SS both arrivals of each output come out 1.9 to 2.6 ps
early, at FF 1.8 to 1.9 ps late, as if the clock reached the bank's clock
pin at another time in the two views. The arcs are tables over the load
alone, written from an ideal edge at the bank's clock pin, while the flat
bank's first clock stage sees the edge that the wrapper's driver gives it.
Two trials gave the abstract's session the edge of the SDC's driving cell on
the clock port (BUFx4, 50.1 ps at SS into the bank's clock net alone): with
the cell, and with its edge as an input transition, every output came out
20.2 ps late at SS and 9.9 ps at FF, since behind the wrapper the pin's edge
is much sharper. An arc that also follows the clock pin's edge, or an edge
taken from the top's clock tree, would remove the rest; the check stays open
until then.

The top's placement on these views (run ``top-signoff-8``) reads +63.2 ps of
setup at SS, against +31.4 ps with the views of 4fe7a2c (+68.2 ps with
those of 53be8ec).

Sign-off reads one Liberty file a corner for a hardened block
(``signoff/kvms.toml``), so its hold at the top takes the late library and
leaves out the early one; flat timing (``make flat-timing``) times the top's
hold on the bank's outputs from the bank's netlist and extraction.
