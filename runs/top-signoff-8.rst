Run top-signoff-8
=================

The top rebuilt from its floorplan by ``make kvms-gds kvms-pictures``, after
the bank of run ``bank-signoff-8`` (on a replaced machine, from an empty
build folder), with the bank abstract of b1bef32 and the flow of 890a9c7 for
the top's stages: the detailed router at 14 threads in the routing stage and
the ECO rounds, every other step at 8. Placed at 16:36, the tree at 16:38,
the taps stage at 16:53, the global-route stage at 17:30, the routing stage
at 18:13 and the first ECO round at 18:41.

The second ECO round ended at 19:07, the last round kept its database, and
the final stage, the GDS and the pictures ended at 19:11. Then ``signoff run
signoff/kvms.toml --record -j 12`` (19:19 to 19:39), ``make flat-timing``,
``make check-targets`` and ``make check-ir-top``.

Verdict: **SIGNOFF OPEN** (not signed off), 28 checks passed, ir open on its
``tool:`` row alone; slack, clocks and electrical pass, for the first time
on the top, and their pending rows were taken out before the run.

What changed since run top-signoff-7
------------------------------------

- The bank's abstract (``runs/bank-signoff-8.rst``): the output pins at zero
  capacitance, each clock-to-output arc calibrated at the output's load in
  the SDC to the bank's own derated arrival, and an early library for each
  corner, which the top's sessions read with ``read_liberty -min``. On the
  views of run ``bank-signoff-8`` the abstract's worst optimism against the
  flat bank is 2.6 ps (46.2 ps with the earlier script).
- The detailed router runs at 14 threads in the routing stage and in every
  ECO round (890a9c7), where it is alone on the machine.

An earlier start of this run, with the first version of the abstract
(53be8ec), was stopped in its global-route stage when the calibration was
found; its placement read +68.2 ps, its tree +50.1 ps with 1,381 hold
buffers, and the taps stage's route -1.1 ps of setup at SS.

Stages
------

=================================== ============ ============ ============ ===========================================
Stage                               SS setup     SS hold      FF hold      Note (run ``top-signoff-7`` in brackets)
=================================== ============ ============ ============ ===========================================
placed                              +63.2 ps                               ideal clocks, 28,041 instances (+31.4 ps)
tree, after repair                  +34.6 ps     +21.5 ps     +5.0 ps      margin 20; 1,424 hold buffers (+49.0 ps)
first global route (taps stage)     -10.1 ps     +12.4 ps     -0.9 ps      by resistance; 3 endpoints (-13.3 ps)
global route, stock, taps set       -146.6 ps    -12.1 ps     -24.2 ps     97 endpoints, before repair (-171.7 ps)
global route, after repair          +19.2 ps     +8.8 ps      -4.0 ps      margin 10 met; 1,944 slew buffers (+16.5 ps)
route stage's global route          +2.4 ps      +6.6 ps      -4.7 ps      by resistance, after 37 buffers (+12.1 ps)
detailed route                                                             0 markers after 9 passes; 27 minutes
routed and extracted, before ECO    -48.4 ps     +15.0 ps     -0.5 ps      12 endpoints (-17.9 ps)
round 1, own view                   +27.0 ps     +36.0 ps     +15.0 ps     601 hold buffers; 3,318 nets changed (+32.2)
round 1, routed and extracted       -4.2 ps      +23.9 ps     +5.8 ps      2 endpoints; 0 markers, 0 slew pins (+5.6 ps)
round 2, own view                   +25.4 ps     +34.3 ps     +15.0 ps     106 hold buffers, 21 slew buffers (+33.3 ps)
round 2, routed and extracted       +5.6 ps      +30.3 ps     +11.5 ps     0 markers, 0 slew pins; round 3 kept it
final stage                         +5.6 ps      +30.3 ps     +11.5 ps     TT hold +20.6 ps (+28.2 ps after 3 rounds)
=================================== ============ ============ ============ ===========================================

The placement reads 31.8 ps more than run ``top-signoff-7``'s since the
bank's outputs no longer carry their own wire twice. The tree holds
``credits_home`` 34.5 ps after the port registers' mean at SS (35.7 ps in
run ``top-signoff-7``), within the specification's 58.8 ps.

Global route and detailed route
-------------------------------

The global-route stage's stock route with the taps set read -146.6 ps of
setup at SS on 97 endpoints; repair found 594 slew violations and inserted
1,944 buffers in 1,349 nets, 44 buffers for setup and 63 hold buffers, and
the route after it, by resistance, read +19.2 ps at SS, which meets the
stage's margin of 10 ps. It left hold at FF at -4.0 ps on 11 endpoints and
49 pins over the 320 ps slew limit, up to 359.1 ps at
``u_bank4/req_wdata[40]``. The routing stage's repair on the placement
estimate found 21 slew violations and 23 long wires and inserted 37 buffers
in 25 nets; its route by resistance read +2.4 ps at SS and -4.7 ps of hold
at FF on 13 endpoints, with no pin over the slew limit.

The detailed router, at 14 threads, ended with 0 markers after nine passes
(17,293, 3,097, 2,198, 84, 15, 15, 1, 1, 0) in 27 minutes (run
``top-signoff-7``: seven passes in 1 hour 27 minutes at 8 threads, beside
other runs), with 1,008,993 um of wire. The extraction read -48.4 ps of
setup at SS on 12 endpoints (TNS -0.274 ns), 50.8 ps below the route
stage's global route; repair's first endpoint was ``u_bank7/req_wdata[70]``.

The ECO rounds
--------------

The first round found 178 slew violations and inserted 172 buffers in 178
nets, repaired setup on 21 endpoints (19 cells resized, 6 buffers; its own
view +22.0 ps) and inserted 601 hold buffers for 1,224 endpoints to its
15 ps margin. It changed 3,318 nets and routed all 30,707 again: 0 markers
after eight passes (18,820 to 0) in 25 minutes. Its extraction reads
-4.2 ps of setup at SS on 2 endpoints, hold +23.9 ps at SS and +5.8 ps at
FF, and no pin over a slew or load limit; it stands 31.2 ps below the
round's own view (26.6 ps in run ``top-signoff-7``).

The second round (``eco2: setup -4.2 ps, hold 5.8 ps, 0 pins over their
slew or load limits on the extraction, repair``) inserted 21 buffers in 26
nets for slew, resized 14 cells and inserted 3 buffers for setup on 14
endpoints and 106 hold buffers for 115 endpoints; its own view reads
+25.4 ps at SS and +15.0 ps of hold at FF. It changed 288 nets and routes
all 33,866 again.
The second round's route ended with 0 markers, and its extraction reads
+5.6 ps of setup at SS, hold +30.3 ps at SS and +11.5 ps at FF, with no pin
over a slew or load limit, 19.8 ps below the round's own view. The last
round therefore kept the database (``eco3: setup 5.6 ps and hold 11.5 ps
met on the extraction, no pin over its limits, database kept``).

Final stage and sign-off
------------------------

The final stage's report (``final_slack.rpt``) reads setup +5.6 ps at SS,
+212.9 ps at TT and +313.2 ps at FF, hold +30.3 ps at SS, +20.6 ps at TT and
+11.5 ps at FF, with no pin over the slew limit. The flow's clock report
puts every port register within 34.8 ps of their mean at SS (the
specification's 58.8 ps), the latest at ``u_write_if.storage[315]``.

Sign-off (``signoff run --record``): SIGNOFF OPEN, 28 passed; open: ir. Its
figures: setup +0.005564 ns, hold +0.011494 ns, 31,585 timed endpoints, cell
area 4,585.8 um², wire 1.0053e6 um, power 494.59 mW, die 1.871e5 um² at an
aspect of 2 (goals pass), drc on 385 of the die's 1,922 windows with no
judged marker. The ir check reads 7.3524% on VDD (51.5 mV at ``u_bank7``)
and 6.7899% on VSS, as in every run since ``top-signoff-1``: the tool item
in ``signoff/pending``.

Own checks
----------

==================================== ========== =====================================================
Check                                Verdict    Figures
==================================== ========== =====================================================
``make flat-timing``, func           pass       setup +7.2 ps at SS, hold +28.2 ps SS, +11.5 ps FF
``make flat-timing``, shift          pass       setup +5,537 ps at SS, hold +30.3 ps SS, +11.6 ps FF
stage margins, kvms                  pass       tree +34.6 ps (20), global route +19.2 ps (10)
extracted WNS against global route   pass       +5.6 against +19.2 ps, 13.6 ps apart (within 30)
net delay, kvms                      pass       median error 2.5% over 2,891 nets
layer RC, kvms                       fail       M5 C +39%, M7 C +18%, M4 C -12% (estimate within 10%)
channels, pin order, SLVT, bank util pass       as in run ``top-signoff-6``
==================================== ========== =====================================================

Flat timing reads the top 1.6 ps better than sign-off's abstract view on
setup, and the same hold at FF. The layer RC item fails on the top for the
first time: its estimates were fitted to run ``top-signoff-1``'s
extraction, whose global routes assigned layers the stock way; since run
``top-signoff-7`` they assign them by resistance, and the extracted
capacitance per um of M5 and M7 fell (0.124 and 0.089 fF/um) while M4's
rose (0.214 fF/um); that change of assignment is the likely cause, not yet shown. The estimates are to be fitted again to this
extraction, which changes every stage of the top from its placement.

The release bars
----------------

``signoff run signoff/kvms.toml --release -j 6`` (its own ``--out``) was
started at 19:56 on the same build. By 20:22 every check that had ended
passed except ir, which fails under the release bars (7.3524% and 6.7899%,
the ``tool:`` item, which a release may not leave open). drc had not ended
when this record was written, and the run was stopped with the session, so
it gave no verdict.
