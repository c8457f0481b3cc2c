kvms integration notes
======================

kvms is a hard block of 611.712 by 305.856 um with every functional pin on its
south edge, clock and test pins on its west edge and its supply on M8 and M9.
The chip carries four copies, one beside each cluster of eight head-parallel
cores. Inside, eight copies of the bank partition ``kvms_bank`` stand in a row
along the north edge and the logic they have in common fills a strip along
the south edge. What is seen at the ports is specified in the interface
document. These notes give what the chip needs to place, feed, clock and time
the block.

The block is not signed off. The figures here are those of the release
run ``release-1.3`` (commit 89cdd1a) unless a run is named. The bank gives
SIGNOFF PASS (setup +8.8 ps at SS, hold +11.2 ps at FF). The top gives
SIGNOFF OPEN with 28 checks passed in its ``--record`` run: setup +29.0 ps
at SS, hold +7.7 ps at FF, no pin over a slew limit, and every port
register within 35.5 ps of their mean. Its one open item is the sign-off command's IR figure, a tool
item (see Power), which the release bars do not allow. ``make flat-timing``
passes in both modes on that top (setup +8.8 ps at SS in func, on a path
inside a bank). One of our own checks is open, not on the delivered
database's timing: the top's layer estimate of capacitance stands 21%
below the extraction on M7, against the specification's 10%. The views below
are built from whatever database the flow holds, so they change when the
top is rebuilt.

Outline
-------

The outline was fixed at RTL freeze. The figures are those of the floorplan
in run ``top-place``, and the die area is sign-off's in run ``release-1.3``,
where ``make check-targets`` also measured the channels again.

============================== ============================================
Item                           Size
============================== ============================================
die                            611.712 x 305.856 um (2:1), 187,096 um²
core                           607.392 x 301.32 um
bank row                       eight banks of 67.392 x 246.24 um at y = 56.16 um
channels between banks         8.064 um, seven of them
south strip                    56.16 um from the pin edge to the banks
routing layers                 M1 to M7 for signals, M8 and M9 for power only
============================== ============================================

Nothing of the chip may be routed over the block, and the LEF obstructs
every layer from M1 to M9.

Pins
----

``flow/pin_order.txt`` lists all 2,451 signal pins with their edge, in order.
It is written by ``flow/kvms/pin_order.py`` and the floorplan places the pins
from it and checks the order against the netlist, and ``make check-targets``
found all 2,406 south pins in that order in run ``release-1.3``. The chip
must wire the cluster in the same order, because the order cannot change
without a new floorplan.

=========== ======= ====================================================================
Edge        Pins    Placement
=========== ======= ====================================================================
south       2,406   sequencer and write ports, then core 0 to core 7, each bus
                    bit-ascending, from ``desc_valid`` at x = 17.244 um to
                    ``core7_credit`` at x = 594.448 um, 0.240 um apart on M5 and M7
                    alternately, each pin 0.48 um long
west        45      ``kv_clk`` at y = 9.996 um to ``scan_out[19]`` at y = 31.116 um,
                    0.480 um apart on M4
=========== ======= ====================================================================

Core 0's group sits at the west end of the edge, next to the sequencer ports,
and core 7's at the east end. A copy that is placed mirrored reverses this
order along the edge, and the cluster's wiring must then follow.

Clocks and resets
-----------------

============== ============ ====================================================================
Port           Frequency    Use
============== ============ ====================================================================
``kv_clk``     850 MHz      functional clock, 1.176 ns
``scan_clk``   100 MHz      scan shift clock, 10 ns, only while ``test_mode`` is 1
``test_mode``  static       0 in functional operation, 1 selects ``scan_clk``
``scan_en``    static       0 in functional operation, 1 while the chains shift
``kv_rst_n``   none         asynchronous reset, active low, at least one ``kv_clk`` cycle long
============== ============ ====================================================================

Both clocks enter the clock mux at the west end of the strip, and the same tree
then reaches every register and every bank's ``clk`` pin. The chip sees one
clock pin per mode and no crossing between the two clocks. The tree inside the
block holds the port registers within 5% of the period of their mean arrival
at SS (35.5 ps in run ``release-1.3``, against 58.8 ps, on the
late-clocked ``credits_home``, and
sign-off's clocks check passes), so the chip balances its cluster's clock
against that mean. The credit register ``credits_home`` is clocked late on
purpose, one delay stage behind its leaf, and stood 34.5 ps after the mean
after the tree in run ``top-signoff-8``, whose tree runs ``top-signoff-9``
and ``release-1.0`` repeated (runs ``release-1.1`` to ``release-1.3``
build the tree from the same scripts and were not read for this figure). Sign-off read the block's clock latency as
845.2 ps in run ``top-signoff-5``, the last record that gives it. The
Liberty gives the insertion of the delivered database, since every timing arc
counts from the ``kv_clk`` pin and includes the block's tree.

``kv_rst_n`` is synchronized inside in both directions, so the chip needs no
timing on it. The constraints bound its net with a ``set_max_delay`` of one
period only to keep it short. While every bank clears its SRAMs the readies
stay low, and they are first high at the 265th ``kv_clk`` edge after the rise
(interface document, Reset and start-up).

Scan
----

The block has full scan with 20 chains between ``scan_in`` and ``scan_out`` on
the west edge. Every register is on a chain except the four flops of the reset
synchronizer.

========= ======================================== ======================================
Chains    Registers                                Length
========= ======================================== ======================================
0 to 15   bank ``k`` holds chains 2k and 2k + 1    1,206 or 1,207 (``release-1.3``)
16 to 19  top                                      1,431 each (``release-1.3``)
========= ======================================== ======================================

A full load takes 1,431 shifts, about 14.3 us at ``scan_clk``. The shift
simulation passes on the routed top of run ``release-1.3`` through all 20
chains in 1,495 shift cycles (``make checks``), with the chain lengths of
the table and no register off a chain. The kit's scan flop has
only an inverted output, so a chain can invert what it shifts. The chain order
and inversions come with each netlist.

Power
-----

The block's grid ends on M9, and the chip connects its bumps there. VDD and VSS
run in straps of 1.6 um at a 10 um pitch on M8 (horizontal) and M9 (vertical),
with VSS 5 um from VDD. The bumps stand on two lattices of 50 um, VDD on one and
VSS offset from it by 25 um in x and y, 72 of each on the current die (run
``top-place``). Each bump feeds its M9 strap at up to five points over its
16 um pad. ``signoff/kvms_power.toml`` holds every feed point, and the chip's
bumps must land on them.

The specification allows 3% of static IR drop per rail. The drops of the two
levels add, so the budget is split between them. Both measurements take the
bumps as ideal sources, so the chip's drop above M9 comes on top of them.

========= ======= =========================================== ========================
Level     Budget  Measured                                    Run
========= ======= =========================================== ========================
bank      0.75%   0.264% (1.85 mV)                            ``release-1.3``
top       2.25%   1.455% on VDD, 1.347% on VSS at the banks'  ``release-1.3``
                  pins, 0.848% at the top's own cells
                  (``make check-ir-top``)
========= ======= =========================================== ========================

The sign-off command reads 7.3527% on VDD (51.5 mV at ``u_bank7``) and
6.7901% on VSS at the top (run ``release-1.3``), and about the same in every
run since ``top-signoff-1``, because it adds each bank's power at a
single node of its 256 VDD pin shapes. We take that as the command's model
rather than the grid's and keep it open as a tool item. Our own check spreads
each bank's current over its pins instead.

The block draws 494.7 mW on the sustained workload. Each bank draws 59.6
mW, 56.6 mW of it in its SRAMs (run ``release-1.3``). These are estimates, because nine tenths of the
power is in the SRAMs, whose power comes with their typical-only view.

Port budgets
------------

The budgets are those of ``constraints/kvms.sdc`` and the sign-off
configuration (``signoff/kvms.toml`` and ``signoff/kvms.limits.toml``). They
count from the mean clock arrival at the block's port registers, so "outside"
is what the chip may spend between that edge and the pin.

============================================== ====== ============ ============ =============
Ports                                          Mode   Input delay  Output delay Source
============================================== ====== ============ ============ =============
``desc_valid``, ``desc_data``                  func   0 to 470 ps               specification
``wr_valid``, ``wr_first``, ``wr_data``        func   0 to 470 ps               specification
``coreN_credit``                               func   0 to 530 ps               specification
``coreN_valid``, ``coreN_kv``, ``coreN_last``, func                0 to 470 ps  specification
``coreN_data``
``desc_ready``, ``wr_ready``, ``kv_error``     func                0 to 470 ps  our choice
``scan_in``, ``scan_out``                      func   0 to 235 ps  0 to 235 ps  our choice
``test_mode``, ``scan_en``                     both   0 to 470 ps               our choice
every other port                               shift  0 to 2.0 ns  0 to 2.0 ns  tester
``kv_rst_n``                                   func   none                      synchronized
``kv_rst_n``                                   shift  0 to 2.0 ns               tester
============================================== ====== ============ ============ =============

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every output
to carry 5 fF. The specification gives no budget for ``desc_ready``,
``wr_ready`` and ``kv_error``, so they take the core ports' 470 ps. The scan
ports take the tester's 20% of the period in functional operation too, because
the chains of ``u_bank7`` start 570 um from the west edge and missed 470 ps by
41 ps (run ``top-route-global``). ``desc_data[59:37]`` are read by no logic,
since no packet kind uses those bits.

Four copies on the chip
-----------------------

The chip carries one kvms per cluster, four in all, each with its own
sequencer, L2 controller port and eight cores. The copies share nothing: each
has its own clock and reset pins, its own 20 scan chains and its own bumps.
Four copies take 748,384 um² of die. Each copy is placed with its south edge
facing its cluster's core ports, so that the 2,406 south pins meet the
cluster's wiring in order, and the west edge must stay free for the clock,
reset and test pins.

Views
-----

``make views`` gathers the hand-off views of both levels under
``build/views``. It copies what the flow has made and builds only the top's
abstract, the SDC of each mode and the plain cell lists.

========================================= =====================================================
File                                      Contents
========================================= =====================================================
``kvms/kvms.gds``                         the top with the banks' layout merged
``kvms/kvms.lef``                         abstract: pins as placed, VDD and VSS as the M8 and
                                          M9 straps, every layer obstructed
``kvms/kvms_{SS,TT,FF}.lib``              timing model of the routed top, one per corner
``kvms/kvms.v``, ``kvms/kvms.def``        final netlist and DEF
``kvms/kvms_{SS,TT,FF}.spef``             extracted parasitics
``kvms/kvms_{func,shift}.sdc``            the constraints of each mode, written out by the timer
``kvms/kvms.odb``                         the routed database
``kvms_bank/...``                         the same for the bank, its abstract from its own flow
                                          with an early library for each corner
                                          (``kvms_bank_{SS,TT,FF}_early.lib``)
``tech/``                                 the generated technology set-up (``tech.tcl``,
                                          ``tech.json``, ``rc.tcl``, ``layers.map``) and the cell
                                          lists: ``dont_use``, ``cts_buffers``, ``hold_cells``,
                                          ``tie_cells`` and ``fill_cells``
========================================= =====================================================

The Liberty describes functional operation with ``kv_clk``. Its arcs are
measured on the routed top with its extracted parasitics and carry the
block's 5% OCV. The chip must therefore time kvms with a propagated clock and
set the derate of the kvms cell to 1, or the block's OCV is counted twice. The
Liberty keeps a setup arc on ``kv_rst_n``, which is only the model's reading of
its ``set_max_delay`` and may be set false. Shift mode is timed on the netlist
and SPEF with ``kvms_shift.sdc``. ``make check-abstract-top`` compares the
Liberty at SS with the top's own timing on every port and fails beyond 5 ps.
It passes on run ``release-1.3`` (2,751 arcs within 0.01 ps).

The SRAMs inside the banks have a typical view only, which every corner
derates by 10%. Timing figures that pass through them are estimates.

What the chip supplies
----------------------

- ``kv_clk`` at 850 MHz and ``scan_clk`` at 100 MHz on the west edge, balanced
  against the mean arrival at the port registers,
- ``test_mode`` and ``scan_en`` held at 0 in functional operation,
- ``kv_rst_n``, asynchronous, low for at least one ``kv_clk`` cycle,
- drivers and receivers within the port budgets above,
- VDD and VSS bumps on the feed points of ``signoff/kvms_power.toml``, at the
  corner's supply (0.63 V at SS, 0.70 V at TT, 0.77 V at FF), with its own drop
  above M9 kept out of the block's 3%,
- no routing over the block on any layer.
