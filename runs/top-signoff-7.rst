Run top-signoff-7
=================

The top rebuilt from its floorplan with the committed flow by ``make
signoff-views`` at eight threads, on the banks of run ``bank-signoff-7``:
placed at 23:24 with the placed bank's views, the tree at 23:28, the taps
stage at 23:58, the global-route stage at 01:02 (flow of b00c530) and the
routing stage at 02:58 (flow of e59e606) and the first ECO round at 04:34
(flow of 0d403a1), the second round at 07:29 and the last round
(``eco_nets.tcl``, flow of 4fe7a2c) at 08:37. The final stage on the last
round was not signed off before the machine was replaced (see the end of
this record).

What changed in the flow
------------------------

Since run ``top-signoff-6`` (flow of eac1634, ECO of 9bcde70):

- ``credits_home`` and the 21 cells on paths from the credit pins to its data
  input are held at the credit pins' centre (x = 376 um, 10 um above the
  south edge) through the second global placement, and its clock pin hangs
  behind one delay stage in place of three, so that the port register stays
  within the specification's port-register skew (100eb88).
- Every ``repair_design`` of the top runs with ``test_mode`` and ``scan_en``
  free, so that nets that are constant in functional mode, such as the
  reset's bypass, are repaired for shift mode as well (100eb88).
- Global routes assign layers by resistance (``-resistance_aware``) in the
  taps stage, in the route after the global-route stage's repair, and in the
  routing stage. The global-route stage repairs on a stock first route,
  since repair's incremental reroutes after a resistance-aware route stopped
  with ``GRT-0183`` (b00c530; see the trials).
- The routing stage repairs slew and wire length once more on the placement
  estimate before its global route (e59e606, written while this run's
  global-route stage was read, and run in this run's routing stage).
- The ECO's incremental route assigns the changed nets' layers by
  resistance, and a later round keeps the database only when no pin is over
  its slew or load limit either, counted with the test controls free
  (7abd00a, 0d403a1).

Stages
------

=================================== ============ ============ ============ ===========================================
Stage                               SS setup     SS hold      FF hold      Note (run ``top-signoff-6`` in brackets)
=================================== ============ ============ ============ ===========================================
placed                              +31.4 ps                               ideal clocks, 27,996 instances (+32.5 ps)
tree, after repair                  +49.0 ps     +21.0 ps     +5.0 ps      margin 20; 1,395 hold buffers (+38.5 ps)
first global route (taps stage)     -13.3 ps     +3.4 ps      +3.2 ps      by resistance; 6 endpoints (-217.0 ps)
global route, stock, taps set       -171.7 ps    -63.7 ps     -41.8 ps     119 endpoints, before repair (-180.4 ps)
global route, after repair          +16.5 ps     +24.4 ps     +4.0 ps      by resistance; margin 10 met (-45.9 ps)
route stage's global route          +12.1 ps     +23.8 ps     +3.8 ps      by resistance, after 49 buffers (-89.6 ps)
detailed route                                                             0 markers after 7 passes; 1.5 hours
routed and extracted, before ECO    -17.9 ps     +22.6 ps     -3.1 ps      1 endpoint; 2 hold endpoints (-188.1 ps)
round 1, own view                   +32.2 ps     +36.6 ps     +15.0 ps     1,121 hold buffers; 2,607 nets changed
round 1, routed and extracted       +5.6 ps      +34.4 ps     +10.9 ps     0 markers; 5 slew pins (-84.9 ps, 29 endp.)
=================================== ============ ============ ============ ===========================================

Placement and tree
------------------

The second global placement held ``credits_home`` and 21 cells with it
(``global_place: 21 cells between the credit pins and credits_home* held
with it``). After the tree its worst path, from ``core5_credit``, reads
+83.1 ps at SS on the placement estimate, behind a 148.4 ps hold buffer on
the pin's input, where run ``top-signoff-6`` had needed three delay stages
for +38.5 ps. The flow's clock report puts the register 35.7 ps after the
port registers' mean at SS after the tree, 34.7 ps on the routing stage's
global route and 46.0 ps on the routed extraction (79.2, 77.0 and 87.1 ps in
run ``top-signoff-6``), within the specification's 58.8 ps.

The reset's bypass, ``_22842_`` (NAND2x1 of ``kv_rst_n`` and ``test_mode``),
now drives one BUFx3 beside it (``wire29487``), inserted by the placement
stage's repair with the test controls free; the tree's database has no pin
over the slew or load limits in shift mode on the placement estimate.

Global route
------------

The taps stage's route, by resistance, read -13.3 ps of setup at SS on six
endpoints, against -217.0 ps for the stock route from the tree of run
``top-signoff-6``; hold met at both corners. M7 carried 1.1% of its
resources and the total wire was 1,090,263 um, against 1,148,939 um for the
stock route of the global-route stage from the same cells.

The global-route stage routes stock first. On those wires, with the taps set
on the resistance-aware ones, setup read -171.7 ps and hold -63.7 ps at SS
(worst at the scan input of ``core2_data[14]``) and -41.8 ps at FF. Repair inserted 1,790 buffers in
1,274 nets and resized 38 cells for slew and wire length, took setup from
-99.7 to +7.2 ps in its own view (85 buffers removed, 65 inserted, 129 cells
resized; ``RSZ-0062`` at the 10 ps margin) and inserted 82 hold buffers. The
route after it, by resistance, read +16.5 ps at SS, +24.4 ps of hold at SS
and +4.0 ps at FF, which meets the stage's margin of 10 ps for the first
time on the top. It left 52 pins over the 320 ps slew limit, up to 822.6 ps
at ``u_bank7/req_wdata[108]``: that net runs 337 um from one BUFx24 to the
pins of ``u_bank3`` to ``u_bank7``, after setup repair had removed buffers
that slew repair had put on it. The routing stage now repairs slew and wire
length on the placement estimate before its own route: it found 31 slew
violations and 33 long wires and inserted 49 buffers in 33 nets, and its
route by resistance read +12.1 ps at SS (-89.6 ps in run ``top-signoff-6``).

Detailed route and extraction
-----------------------------

The detailed route ended with 0 markers after seven passes (16,670, 2,915,
2,125, 68, 7, 7, 0) in 1 hour 27 minutes. Its extraction reads -17.9 ps of setup at SS on one
endpoint (``bank_req_wdata[220]`` into ``u_bank7``) and hold +22.6 ps at SS
and -3.1 ps at FF on two endpoints between ``u_multicast`` distribution
registers; run ``top-signoff-6`` read -188.1 ps on 200 endpoints here. The
worst path leaves its register through an INVx4 and a chain of five BUFx2
and one BUFx5, three of the BUFx2 driving 17 to 30 fF at 117 to 202 ps of
slew, and reaches the bank's pin at 210.7 ps of slew::

    arrival at SS, ps
     843.1  bank_req_wdata[220] QN, clock at 750.7
     890.0  INVx4, 31.6 fF
    1043.9  place24935 BUFx2, 30.2 fF, 201.7 ps slew
    1177.4  place24934 BUFx2, 29.7 fF
    1312.0  place24933 BUFx2, 17.0 fF
    1388.7  wire31058 BUFx5
    1558.6  place24931 BUFx2, 25.4 fF, 170.6 ps slew
    1603.7  u_bank7/req_wdata[220], 210.7 ps slew
    1585.9  required: the bank's clock at 438.8, 22.3 ps setup
     -17.9  slack

With both test controls free, 31 pins stand over the slew limit on this
extraction (none over a load limit), the worst 454.7 ps at ``place27449/A``;
six of them are write-data pins of ``u_bank3``, ``u_bank4`` and ``u_bank7``.

The first ECO round
-------------------

On that extraction the first round's slew repair (in both modes) found 193
pins inside its 20% margin and inserted 177 buffers in 187 nets, setup
repair resized 7 cells and inserted one buffer for 9 endpoints, and hold
repair, to its 15 ps margin, inserted 1,121 hold buffers for 1,095
endpoints; setup repair after them found no violation (``RSZ-0098``). Its own
view reads +32.2 ps of setup at SS, hold +36.6 ps at SS and +15.0 ps at FF.
It changed the pins or cells of 2,607 nets (3,736 in run
``top-signoff-6``), and routed all 30,982 signal and clock nets again on
their guides, the changed ones by resistance, with 0 markers after eight
passes (19,211 to 0) in about 1 hour 26 minutes.

Its extraction meets setup and hold at both corners for the first time on
the top: setup +5.6 ps at SS (``bank_req_wdata[106]`` into ``u_bank7``,
again through a chain of BUFx2 and BUFx3 repeaters from the placement stage),
hold +34.4 ps at SS and +10.9 ps at FF. The round's own view and its new
route stand 26.6 ps apart (113.4 ps in run ``top-signoff-6``). The flow's
clock report puts ``credits_home`` 25.5 ps after the port registers' mean at
SS. Five pins stand over the slew limit, counted with the test controls
free, up to 360.2 ps at ``place27541/A``; three of them are scan connections
between the request registers held at the arbiter (``bank_req_addr[61]``'s
QN at 345.8 ps and the scan inputs of ``bank_req_addr[62]`` and ``[53]``).
All five were over the limit before the round as well, so its slew repair
left them; why is not yet known. The second round therefore repairs
(``eco2: setup 5.6 ps, hold 10.9 ps, 5 pins over their slew or load limits
on the extraction, repair``) and routes every net again.

Trials beside the run
---------------------

Resistance-aware routing with repair after it (flow of 100eb88, four
threads, from the taps database of the trial in run ``top-signoff-6``). The
global-route stage's first route by resistance read -2.8 ps of setup at SS on
two endpoints after the taps were set. Repair's first slew fix then stopped
with ``GRT-0183`` (heap underflow in 3D maze routing) on ``net24491``, the
4 um net from buffer ``place24493`` to ``u_bank3/req_wdata[146]``, as in the
trial of run ``top-signoff-6``, although ``grt::set_resistance_aware 0``
had been given after the route. The fault is a known one of the installed
router, fixed upstream after this release by recovering the edge instead of
stopping. Hence the stock first route in the global-route stage.

The ECO with the changed nets routed by resistance (four threads, on the
routed database and extraction of run ``top-signoff-6``, flow of 100eb88 with
``global_route -end_incremental -resistance_aware``). Repair read the same
own view as that run's first round (+28.9 ps with this bank's views), changed
3,740 nets, and the incremental route passed without ``GRT-0183``. The new
route's extraction read -67.1 ps of setup at SS on 10 endpoints (TNS
-0.207 ns), hold +19.9 ps at SS and +2.5 ps at FF, against -84.9 ps on 29
endpoints (TNS -0.572 ns) with the stock assignment in that run. The worst
path was again a chain of BUFx2 repeaters from the placement stage into
``u_bank7`` (``bank_req_wdata[135]``), 96 ps below the round's own view. The
ECO takes this assignment since 0d403a1.

The second ECO round
--------------------

On the first round's extraction the second round's slew repair (both modes)
found 44 violations and inserted 29 buffers in 43 nets and resized one cell;
setup repair inserted one buffer and resized four cells for five endpoints;
hold repair inserted 111 hold buffers for 109 endpoints. Its own view read
+33.3 ps of setup at SS, hold +36.8 ps at SS and +15.0 ps at FF. It changed
290 nets and routed all 33,440 signal and clock nets again on their guides,
with 0 markers after eight passes (22,371, 3,013, 2,131, 68, 12, 9, ..., 0)
in 1 hour 57 minutes, slowed by trials run beside it.

Its final stage read +29.2 ps of setup at SS, hold +35.9 ps at SS, +22.7 ps
at TT and +12.1 ps at FF; ``credits_home`` stood 26.8 ps after the port
registers' mean at SS (735.2 against 708.4 ps). Six pins stood over the
320 ps slew limit with the test controls free, up to 359.3 ps at
``place27541/A``; the others were the QN outputs and scan inputs of the
request registers ``bank_req_addr[61]``, ``[62]``, ``[52]`` and ``[53]``
held at the arbiter, and ``wire29462/A``.

A full sign-off run on that final database (signoff 1.6d, ``-j 6``, without
``--record``) gave SIGNOFF FAIL with 25 checks passed. Slack and clocks
failed only because their pending rows had nothing left to hold ("nothing
fails under the pending row kvms:slack / kvms:clocks: remove the row"):
setup and the port-register skew pass there. Electrical was open on the six
slew pins in both modes, ir on its ``tool:`` row (7.3527% and 6.7901%,
unchanged), and record failed since the run was compared with the figures
recorded by run ``top-signoff-6`` (cell area 4552.1 against 4657.3 um² and
setup +0.029 against -0.034 ns), which only a ``--record`` run updates. It
read 494.77 mW of power, 1.0059e6 um of wire, hold +0.0121 ns and 31,585
timing endpoints.

Why the slew pins stayed
------------------------

The QN outputs of ``bank_req_addr[61]`` and ``[52]`` are SDFHx1 scan flops,
which the generated technology set-up bars from resizing (every SDFH and
SDFL cell is don't-use). Each drives 23.6 to 25.7 fF of routed wire, 36 um to
a BUFx3 repeater, which gives up to 360 ps at the loads. ``repair_design``
judges a net's wire by its Steiner estimate from the placement, on which
these nets are short; it found no violation on them in either round. A trial
of ``repair_design`` on the first round's database (its extraction read
first) found 44 violations and left both nets. ``insert_buffer`` keeps the
driver on the old net, so that the extraction, read again, put the long wire
back on the driver; ``make_net`` and ``connect_pin`` stopped with
``STA-0143``.

The last round
--------------

Hence ``flow/kvms/eco_nets.tcl`` (4fe7a2c), a third round on the second
round's extraction. It keeps the database when setup and hold meet and no pin
is over its slew or load limit; otherwise it gives each net with a pin over
its limit a BUFx4 beside the driver, moves the driver to a new net by odb,
estimates both nets, repairs setup or hold only where they miss, and routes
only the changed nets. On this run it read ``setup 29.2 ps, hold 12.1 ps,
6 pins over`` and inserted ``eco_drive_1`` beside ``bank_req_addr[61]``'s QN
and ``eco_drive_2`` beside ``[52]``'s QN; its own view read no pin over a
limit, with setup and hold unchanged (+29.2, +35.9 and +12.1 ps). It changed
four nets, two of them unrouted, and the incremental detailed route ended with
0 markers after five passes (178, 119, 108, 2, 0) in 57 minutes, without
``DRT-1231``.

The final stage on it read +28.2 ps of setup at SS, hold +35.7 ps at SS,
+22.7 ps at TT and +11.8 ps at FF.

What became of the run
----------------------

The machine was replaced before the final database after the last round was
signed off, and the build folder went with it; the figures above are those
that the stages printed and that the reports gave while the run stood. No
sign-off verdict was recorded on the last round's database. The committed
flow at 4fe7a2c holds every stage of this run at the content that ran it, so
run ``top-signoff-8`` rebuilds both levels from an empty build folder with it.

Stages after the first round
----------------------------

=================================== ============ ============ ============ ===========================================
Stage                               SS setup     SS hold      FF hold      Note
=================================== ============ ============ ============ ===========================================
round 2, own view                   +33.3 ps     +36.8 ps     +15.0 ps     111 hold buffers, 29 slew buffers; 290 nets
round 2, final stage                +29.2 ps     +35.9 ps     +12.1 ps     TT hold +22.7 ps; 6 slew pins
round 3, own view                   +29.2 ps     +35.9 ps     +12.1 ps     2 drive buffers, 4 nets; 0 pins over
round 3, final stage                +28.2 ps     +35.7 ps     +11.8 ps     TT hold +22.7 ps
=================================== ============ ============ ============ ===========================================

What comes next
---------------

- Rebuild and sign off with ``signoff run signoff/kvms.toml --record``, with
  ``make flat-timing``, ``make check-ir-top`` and ``make check-targets``
  (run ``top-signoff-8``).
- The write data's repeaters: the placement stage splits the long nets with
  BUFx2, which then drive 17 to 30 fF each; the extraction is 34 ps below
  the global route on that chain. A stronger repeater for the strip's long
  nets, chosen in the placement stage, would take that from the ECO.
- The global-route stage's setup repair removes buffers that its slew repair
  has just inserted (85 here); as in the ECO and the bank, it should keep
  them (``-skip_buffer_removal``). Changing it redoes the stage and all
  after it, so it waits for a rebuild that may change the top's figures.
