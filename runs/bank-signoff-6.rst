Run bank-signoff-6
==================

The bank rebuilt from an empty ``build/`` on a replaced machine with the
committed flow of eac1634 (``make signoff-views``, eight threads, synthesis to
GDS, the final views and the pictures in 1 hour 46 minutes), then a full
``signoff run`` (both modes, every check, ``--record``, four jobs, 22 minutes)
and ``signoff run --release`` (four jobs, 29 minutes, its own ``--out``), both
beside the top's flow. The bank's flow is that of run ``bank-signoff-5``; only
its abstract script changed since (input transition limit, one hold value),
which touches the views and not the layout.

Verdicts: **SIGNOFF PASS**, 28 checks passed, and with the release bars
**SIGNOFF PASS**, 29 passed. ``--record`` left ``runs/signoff.csv``
unchanged: every one of the 16 recorded figures equals run
``bank-signoff-5``'s.

The rebuild repeats the earlier run stage by stage, at eight threads:

========================================= =========== =========== ===========
Stage                                     SS setup    SS hold     FF hold
========================================= =========== =========== ===========
routed and extracted                      -13.1 ps                +9.1 ps
first round, routed and extracted         -9.6 ps                 +11.7 ps
second round, routed and extracted        +4.4 ps     +25.2 ps    +11.3 ps
========================================= =========== =========== ===========

(the ECO log's own lines, ``eco: routed, setup SS -13.1 ps, hold 9.1 ps`` and
``eco: repaired, setup SS 4.4 ps, hold 11.3 ps, 0 pins over the slew limit,
router violations 0``; the hold column of the log is the worst of both
corners.)

Sign-off figures: setup +4.4 ps at SS, hold +25.2 / +19.0 / +11.3 ps at SS /
TT / FF, static IR drop 0.264%, power 59.6 mW on the workload, 20,428 placed
cells, 0 drc markers in the judged rules, lvs clean, coverage 100% of lines
and branches, mutants 93.3% (control 95%). The own checks of run
``bank-signoff-5`` stand for this layout, which is the same.
