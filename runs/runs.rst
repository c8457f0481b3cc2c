Runs
====

Each run that decided something has a record beside this table. Slack is the
worst setup slack at SS and the worst hold slack at FF, TNS the total negative
setup slack at SS, overflow the global route's, DRC the router's markers or
sign-off's drc items, and area the die's.

================ ========= ======================== ========= ========= ======== ========= ========= ============== =======
Run              Level     Stage reached            Setup WNS Setup TNS Hold WNS Overflow  DRC       Die area (um²) Commit
================ ========= ======================== ========= ========= ======== ========= ========= ============== =======
trial-synthesis  both      synthesis                                                                                a8d54f5
bank-place       kvms_bank placement, repair        +45.2 ps  0                                      16,594.6       a8d54f5
top-place        kvms      placement, repair        +30.0 ps  0                  0 (early)           187,099        a8d54f5
bank-route       kvms_bank routed, extracted, GDS   +16.2 ps  0         +2.3 ps  0         6 markers 16,594.6       32e9ea9
bank-signoff-1   kvms_bank full sign-off, FAIL      +12.1 ps  0         +2.3 ps  0         0 judged  16,594.6       32e9ea9
top-route-global kvms      clock tree, global route -37.6 ps  -941.8 ps -39.1 ps 0                   187,099        536ba90
bank-signoff-2   kvms_bank rerouted, full sign-off  -4.1 ps   -4.1 ps   +0.3 ps  0         0 judged  16,594.6       e5aec39
bank-signoff-3   kvms_bank ECO, full sign-off, PASS +3.6 ps   0         +0.7 ps  0         0 judged  16,594.6       631e2e6
top-route-glob-2 kvms      taps, global route       -28.6 ps  -31.5 ps  -21.6 ps 0                   187,099        f0ef8ea
top-signoff-1    kvms      routed, full sign-off    -50.6 ps  -1,526 ps -25.1 ps 0         0 judged  187,100        7553d5f
top-signoff-2    kvms      rebuilt, full sign-off   -33.3 ps  -232 ps   -11.2 ps 0         0 judged  187,096        40cf867
top-signoff-3    kvms      ECO, full sign-off       -63.9 ps  -150 ps   +2.8 ps  0         0 judged  187,096        24c825c
bank-signoff-4   kvms_bank rebuilt, full sign-off   +5.8 ps   0         +11.2 ps 0         0 judged  16,595         2f3d862
bank-signoff-5   kvms_bank two-round ECO, PASS      +4.4 ps   0         +11.3 ps 0         0 judged  16,595         cb2e97c
top-signoff-4    kvms      rebuilt, full sign-off   -26.0 ps  -37 ps    +9.0 ps  0         0 judged  187,096        cb2e97c
top-signoff-5    kvms      two-round ECO, sign-off  -34.5 ps  -113 ps   +6.6 ps  0         0 judged  187,096        6bd4797
bank-signoff-6   kvms_bank rebuilt from empty, PASS +4.4 ps   0         +11.3 ps 0         0 judged  16,595         eac1634
top-signoff-6    kvms      two-round ECO, FAIL      -46.5 ps  -259 ps   +12.4 ps 0         0 judged  187,096        9bcde70
bank-signoff-7   kvms_bank second GR pass, PASS     +8.8 ps   0         +11.2 ps 0         0 judged  16,595         c591b1e
top-signoff-7    kvms      three ECO rounds, final  +28.2 ps  0         +11.8 ps 0         0 markers 187,096        4fe7a2c
bank-signoff-8   kvms_bank rebuilt from empty, PASS +8.7 ps   0         +11.6 ps 0         0 judged  16,595         4fe7a2c
top-signoff-8    kvms      rebuilt, OPEN (ir tool)  +5.6 ps   0         +11.5 ps 0         0 judged  187,096        b1bef32
top-signoff-9    kvms      rebuilt, OPEN (ir tool)  +18.1 ps  0         +9.9 ps  0         0 judged  187,096        031c8f8
release-1.0      kvms_bank release, PASS            +8.8 ps   0         +11.2 ps 0         0 judged  16,595         c3f0479
release-1.0      kvms      release, OPEN (ir tool)  +23.5 ps  0         +10.3 ps 0         0 judged  187,096        c3f0479
release-1.1      kvms_bank release, PASS            +8.8 ps   0         +11.2 ps 0         0 judged  16,595         ecba6a0
release-1.1      kvms      release, OPEN (ir tool)  +10.2 ps  0         +12.9 ps 0         0 judged  187,096        ecba6a0
release-1.2      kvms_bank release, PASS            +8.8 ps   0         +11.2 ps 0         0 judged  16,595         7514e1b
release-1.2      kvms      release, OPEN (ir tool)  +28.0 ps  0         +8.3 ps  0         0 judged  187,096        7514e1b
release-1.3      kvms_bank release, PASS            +8.8 ps   0         +11.2 ps 0         0 judged  16,595         89cdd1a
release-1.3      kvms      release, OPEN (ir tool)  +29.0 ps  0         +7.7 ps  0         0 judged  187,096        89cdd1a
bank-signoff-9   kvms_bank rebuilt from empty, PASS +8.7 ps   0         +11.6 ps 0         0 judged  16,595         b41bb91
top-signoff-10   kvms      final, sign-off stopped  +25.7 ps  0         +11.8 ps 0         0 markers 187,096        b41bb91
top-signoff-11   kvms      global route (stopped)   +20.1 ps  0         -5.9 ps  0                   187,096        ca009ba
top-signoff-12   kvms      tree, taps (stopped)     +36.1 ps  0         +5.0 ps                       187,096        616907d
bank-signoff-10  kvms_bank rebuilt from empty, PASS +8.7 ps   0         +11.6 ps 0         0 judged  16,595         4bd683b
top-signoff-13   kvms      global route (stopped)   -8.1 ps   -8.1 ps   -3.6 ps  0                   187,096        4bd683b
bank-signoff-11  kvms_bank rebuilt from empty, PASS +8.7 ps   0         +11.6 ps 0         0 judged  16,595         94b09f6
top-signoff-14   kvms      rebuilt, OPEN (ir tool)  +25.6 ps  0         +10.1 ps 0         0 judged  187,096        94b09f6
bank-signoff-12  kvms_bank rebuilt from empty, PASS +8.7 ps   0         +11.6 ps 0         0 judged  16,595         dd72b27
top-signoff-15   kvms      tree, taps (GRT-0116)    +36.1 ps  0         +5.0 ps  2                   187,096        dd72b27
top-signoff-16   kvms      global route (stopped)   +41.9 ps  0         -11.1 ps 0                   187,096        ab32648
================ ========= ======================== ========= ========= ======== ========= ========= ============== =======

Records: ``trial-synthesis.rst``, ``top-place.rst``, ``bank-route.rst``,
``bank-signoff-1.rst``, ``top-route-global.rst``, ``bank-signoff-2.rst``,
``bank-signoff-3.rst``, ``top-route-global-2.rst`` (``top-route-glob-2`` in
the table), ``top-signoff-1.rst``, ``top-signoff-2.rst``,
``top-signoff-3.rst``, ``bank-signoff-4.rst``, ``bank-signoff-5.rst``,
``top-signoff-4.rst``, ``top-signoff-5.rst``, ``bank-signoff-6.rst``, ``top-signoff-6.rst``,
``bank-signoff-7.rst``, ``top-signoff-7.rst`` (to the last ECO round's final
stage; not signed off, lost with its machine), ``bank-signoff-8.rst``,
``top-signoff-8.rst``, ``top-signoff-9.rst``, ``release-1.0.rst`` (the
release run of ``make signoff`` from a clean checkout, both levels) and
``release-1.1.rst`` (the release run of the R4 change, both levels from an
empty build folder), ``release-1.2.rst`` (the release run of the second
R4 change, the top built again) and ``release-1.3.rst`` (the release run of
the top's new global-route repair, the top built again) and
``top-signoff-10.rst`` (runs ``bank-signoff-9`` and ``top-signoff-10``:
commit b41bb91 from an empty build folder on a new machine, the bank
signed off, the top through its three ECO rounds, in the last of which
the router stopped twice with DRT-1231 and the round routed again, to its
final stage and sign-off run; its row gives the final stage's own
extraction) and ``top-signoff-11.rst`` (runs ``top-signoff-11`` and
``top-signoff-12``: the top with its wires kept off the banks, stopped in
its global-route stage, where its row gives the stage's repair before its
last route, and built again from its floorplan with M5's and M7's
estimates fitted to the final route) and ``top-signoff-13.rst`` (runs
``bank-signoff-10`` and ``top-signoff-13``: commit 4bd683b, whose flow is
616907d's, from an empty build folder on a new machine, the bank signed
off, the top stopped in its route stage when the machine was shut down,
its row giving the global-route stage's final figures) and
``top-signoff-14.rst`` (runs ``bank-signoff-11`` and ``top-signoff-14``:
``make signoff`` at commit 94b09f6 from an empty build folder, the bank
signed off, the top's first layout under the rule, to its final stage,
``make check-targets`` and its sign-off run; the row gives the final
stage's own extraction) and ``top-signoff-15.rst`` (runs
``bank-signoff-12``, ``top-signoff-15`` and ``top-signoff-16``: ``make
signoff`` at commit dd72b27 from an empty build folder, the bank signed
off, the top stopped in its taps stage by GRT-0116, whose row gives the
tree's figures and the route's overflow; then ``make signoff`` at commit
ab32648 on the same build folder, the bank kept, the top built again from
its floorplan and stopped in its route stage, whose row gives the
global-route stage's final figures).
``bank-place`` is the placement stage of ``bank-route`` (its record gives the
placed figures). Pictures: ``kvms_bank_placed.png``, ``kvms_bank_routed.png``,
``kvms_placed.png``, ``kvms_congestion.png``, ``kvms_routed.png`` and
``kvms_routed_strip.png`` (the strip at the arbiter, 60 by 16.8 um), the
top's of run ``release-1.3`` (its placed picture equal to run
``release-1.2``'s) and the bank's of its build in run ``release-1.1``, which
runs ``release-1.2`` and ``release-1.3`` kept; ``kvms_routed_top-signoff-14.png``
and ``kvms_congestion_top-signoff-14.png`` are the top's of run
``top-signoff-14``, whose wires stay off the banks.
