Run top-signoff-6
=================

The top rebuilt from synthesis with the committed flow of eac1634 on a
replaced machine, after the banks of run ``bank-signoff-6``, by ``make
signoff-views`` at eight threads: placed at 11:25 with the placed bank's
views, and taken on from the tree at 12:58 with the routed bank's. An
earlier attempt with the same flow had been cut off in the first ECO round's
detailed route when its machine was shut down. This run repeats every figure
that the attempt had reached, to the 0.1 ps, at each stage.

**This record is partial.** The run had reached the first ECO round's detailed route when this
record was written, so it has no sign-off verdict; the top's last full
sign-off is run ``top-signoff-5`` (SIGNOFF OPEN).

What changed in the flow
------------------------

Since run ``top-signoff-5`` (flow of 6bd4797):

- The bank's abstract gives each input pin a transition limit of 320 ps, the
  last index of its setup tables and the specification's slew limit, so that
  repair and sign-off hold the edge into a bank pin (``u_bank7/req_wdata[70]``
  took 478 ps unflagged in run ``top-signoff-5``). Its hold check is one value
  at an ideal edge again (c46b30e).
- ``credits_home`` is clocked three delay stages (BUFx4) late from its leaf
  net, useful skew for a register whose output path had 552.6 ps to spare.
  After the tree's hold repair, setup is repaired once more with the hold
  buffers kept.
- Every ECO round routes globally by increments on the guides of the route
  before it, removes no buffers in repair, and repairs setup to 25 ps in its
  own view.

Stages
------

=================================== ============ ============ ============ ===========================================
Stage                               SS setup     SS hold      FF hold      Note (run ``top-signoff-5`` in brackets)
=================================== ============ ============ ============ ===========================================
placed                              +32.5 ps                               ideal clocks, 28,020 instances (+34.7 ps)
tree, after repair                  +38.5 ps     +21.2 ps     +5.0 ps      margin 20 met (+19.9 ps)
first global route (taps stage)     -217.0 ps    -59.9 ps     -43.3 ps     123 endpoints (-28.8 ps)
global route, taps set              -180.4 ps    -22.8 ps     -37.2 ps     before repair (-99.6 ps)
global route, after repair          -45.9 ps     +5.7 ps      -5.3 ps      7 endpoints; 38 slew pins (-39.2 ps)
route stage's global route          -89.6 ps     +0.1 ps      -9.2 ps      34 endpoints, before the detailed route
detailed route                                                             0 markers after 7 passes; stage 2 hours
routed and extracted, before ECO    -188.1 ps    -1.7 ps      -13.9 ps     200 endpoints, TNS -9.39 ns (-51.2 ps)
first ECO round, setup repaired     +28.5 ps                                own view; 254 slew buffers, 19 setup buffers
first ECO round, own view           -20.5 ps     +31.3 ps     +15.0 ps     after 1,511 hold buffers; 6 endpoints
committed ECO's repair, own view    +28.5 ps     +31.3 ps     +15.0 ps     run beside the round, not routed
=================================== ============ ============ ============ ===========================================

The tree stage now meets its margin: ``credits_home``, the worst path after
the tree in run ``top-signoff-5`` (+19.9 ps), is no longer among the worst
paths, and the tree's hold buffers leave +21.2 ps at SS and +5.0 ps at FF.

Global route is where the run loses its slack. The first global route read
-217.0 ps on 123 endpoints where the placement estimate after the tree read
+38.5 ps. Repair on that route's wires inserted 1,925 buffers in 1,341 nets
(``RSZ-0038``) and resized 36 cells for slew and wire length alone, and the
full route that follows them moved the nets again: 38 pins ended over the
320 ps slew limit on it, up to 590.1 ps at ``u_bank7/req_wdata[37]`` and
509.2 ps at ``u_bank3/req_wdata[149]``, with the worst setup paths on the
write data into ``u_bank6`` and ``u_bank7`` and into ``credits_home``. Each of
the two global routes of that stage needed 12 extra iterations to remove its
overflow. On the placed top's early route the strip's cut at the centre of
the channel between ``u_bank2`` and ``u_bank3`` holds 1,873 nets against
2,047 M4 and M6 tracks (91%), and the next two cuts east 88% and 82%
(``route_estimate.txt``).

The first ECO round
-------------------

On the routed top's extraction the first round's slew repair inserted 254
buffers in 273 nets and resized 8 cells, and its setup repair resized 89
cells and inserted 19 buffers, ending at +28.5 ps in its own view
(``u_bank7/req_wdata[118]``), over its margin of 25 ps. Every write-data
pin into the banks then kept 28.5 ps or more: with the incremental route's
estimate on the changed nets, the round repairs the paths that set runs
``top-signoff-5`` and ``-6`` back before it.

Hold repair, to its 15 ps margin, found 1,622 endpoints and inserted 1,511
hold buffers, and took the round's own view to -20.5 ps on six endpoints,
all of them paths from the input ``wr_valid`` into the write buffer: the
clock gates of entries 2, 3 and 1 (-20.5, -16.6 and -13.0 ps) and three
``info`` registers (-2.1 ps at most). The worst path, from the same repair
run again beside the round on the same inputs and stopped at its own view
with full path reports::

    arrival at SS, ps
    1315.4  wr_valid, 470.0 ps of input budget after the port registers' clock
    1361.4  port_buf BUFx2 out, 13.9 fF, 94.9 ps slew
    1419.7  AND2x2 out
    1483.9  hold34399 HB4xp67 out (64.0 ps; new in this round)
    1635.5  INVx1, NOR2x1 (fanout 10), AND2x2 (fanout 11) out, 124.2 ps slew
    1728.5  AND3x1 out (86.8 ps into 8.3 fF), at ICGx2 ENA, 109.0 ps slew
    1708.0  required: the gate's clock at 1805.9, 35.0 uncertainty, 62.9 setup
     -20.5  slack

The hold buffer was not in the routed database: the round's hold repair ran
without a setup margin, and its 64 ps took the clock-gate check from at
least +28.5 ps, the worst slack after setup repair, to -20.5 ps.
The tree stage had met the same kind of case on ``wr_valid`` (+15.8 ps, a
trial of this flow), which is why that stage keeps its setup margin in hold
repair and repairs setup once more around the hold buffers. The ECO now does
the same (``flow/kvms/eco.tcl``, committed after this round had run). Its
repair, run again beside the round on the same routed database and
extraction and stopped at its own view, read setup +28.5 ps at SS with no
failing endpoint, hold +31.3 ps at SS and +15.0 ps at FF, with the same
1,511 hold buffers; the setup repair after them found no violation
(``RSZ-0098``). That new repair has not been routed yet.

The round changed the pins or cells of 3,736 nets and routed 30,708 nets
again on its incremental guides. Its detailed route and its extraction had not ended when this record was
written.

Trials beside the run
---------------------

One buffer per four banks on each write-data net (not adopted). The
write-data bits from ``write_line[26]`` up leave one register for the same
pin of all eight banks, and placement repair splits each of these 230 nets
into a chain of about six weak buffers. In a trial on this run's placed top
(same placement input), each net got one BUFx8 at the centre of the pins of
banks 0 to 3 and one at the centre of banks 4 to 7, after the chain buffers
were removed (1,379 removed, 460 inserted, 237 instances fewer). The worst
setup slack at a write-data pin on the placement estimate, ideal clocks, rose
from +340.1 ps (``u_bank7/req_wdata[45]``) to +467.7 ps, where the worst
became the muxed entry bits (``req_wdata[18]``). But the early global route
(``route_estimate.tcl``) had not removed its overflow after 25 extra
iterations, where this run's took 11, and with the buffers stepped down the
strip by net (2.5 um apart, 16 steps) it had not after 16; both were stopped.
The 230 buffers of a group stand within the 29 um of the banks' write-data
pins, just under the pins, in the part of the strip that is already the
most crowded.

``credits_home`` held at the credit pins' centre (x = 376 um, not adopted):
in a trial of this flow it read -21.4 ps after the tree, since the AND tree
in front of it stays with the multicast logic at the west; the useful skew of
three delay stages replaced it.

What comes next
---------------

- Run the ECO again from this run's routed database with the committed
  repair order (hold repair to the setup margin, setup repair after it); the
  ECO stage's stamp has changed, so ``make`` redoes both rounds from
  ``9_route.odb``; its repair reads +28.5 ps in its own view, and what its
  new route's extraction reads is the open question.
- The ECO's hold repair to 15 ps added 1,511 hold buffers and changed 3,736
  nets, each of which its new route may move. Count how many of those
  endpoints miss hold on the extraction itself (1 at SS, 57 at FF before the
  round) against those within the margin, and whether a margin per corner
  would hold sign-off's hold with fewer buffers.
- The churn at global route: repair on the first global route's wires adds
  1,925 buffers and the full route after them moves the nets again (-45.9 ps
  after repair, -89.6 ps on the route stage's own global route, -188.1 ps
  extracted). The strip's horizontal tracks are 91% used at its centre cut,
  while the banks' abstract obstructs only M1 to M5, so M6 over the banks'
  south rows is free apart from the top's straps every 5.4 um: give the long
  strip nets (write data, request fields) a layer range of M6 and M7 so that
  they leave the strip's tracks and keep their routes from one global route
  to the next.
- The write data as an RTL change: one copy of the line register for banks
  0 to 3 and one for banks 4 to 7, each placed at its banks' pins; it needs
  the design review, the models and the bench. The placement-only version of
  it, one buffer per four banks, crowded the strip under the pins (see the
  trials).
- The write buffer's inputs: ``wr_valid`` reaches four clock-gate enables
  through five gates after a 470 ps budget, with a 62.9 ps gating check at a
  109 ps edge; a stronger gate into each enable or a register stage on the
  valid would give that cone room.

