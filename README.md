# chlorite-kvms

chlorite-kvms is the paged KV-cache multicast server in the shared L2 of the
NPU, one per cluster of eight head-parallel cores. The sequencer sends it gather
descriptors and configuration packets, the L2 controller writes lines into it,
and it streams the key and value lines of each gather to all enabled cores at
once, one 256-bit line per cycle at 850 MHz. It is built on ASAP7 as two levels:
the bank partition `kvms_bank` (16 KiB of lines and a page-table slice in eleven
SRAMs, hardened once and placed eight times) and the top `kvms`, which holds the
shared logic in a strip under 2,406 south-edge pins.

![kvms placed: eight banks along the north, the top logic in the south strip](runs/kvms_placed.png)

*kvms after placement (run `top-signoff-6`): the eight banks along the north edge, the top's units coloured in the south strip, the bank request registers held at the arbiter (grey).*

The specification is in [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking, sizes and budgets), [doc/interface.rst](doc/interface.rst) (ports,
packets, registers, ordering), [doc/models.rst](doc/models.rst) (protocol
models) and [doc/design_review.rst](doc/design_review.rst). The run records are
in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. The bank partition `kvms_bank` is: rebuilt
from an empty build folder on a replaced machine, its full sign-off run gives
SIGNOFF PASS (run `bank-signoff-8`, flow of 4fe7a2c, setup +8.7 ps at SS, hold
+11.6 ps at FF), as runs `bank-signoff-7` and `bank-signoff-6` did, and every
stage margin of the bank holds (global route +12.9 ps after repair against
10). The top is routed to GDS with the banks merged. Its last complete
sign-off with a verdict better than FAIL is run `top-signoff-5` (SIGNOFF OPEN,
setup -34.5 ps at SS). Run `top-signoff-6` (flow of eac1634, ECO of 9bcde70,
on the banks of run `bank-signoff-6`) ended at SIGNOFF FAIL (26 checks passed;
clocks and electrical failed, ir and slack open); it is open on:

- setup at SS, -46.5 ps on 17 endpoints (TNS -0.259 ns), every one a
  write-data pin of `u_bank7` fed from the request registers at the west end
  through chains of weak buffers on long M2 and M3 wires; each ECO round's own
  view read +25 ps or more and its new detailed route of every net took
  71.8 to 113.4 ps back;
- five pins at 461 ps of slew, over the 320 ps limit, on the reset's
  `test_mode` bypass net, constant in functional mode, where the flow's
  repairs run;
- port-register skew: `credits_home` is clocked 73.2 ps after the port
  registers' mean at SS, over the 58.8 ps limit, by the three delay stages
  that the tree stage puts on its clock pin for useful skew;
- IR drop as the command models a hardened block (a tool item, see below);
- the stage margins of the top's global route (-45.9 ps after repair against
  10; the tree's +38.5 ps against 20 holds);
- flat timing and the bank abstract's earliest output arrivals (up to 46.2 ps
  late against the flat bank), as listed in `signoff/pending`.

Hold passes at every corner of both levels (top +32.2 ps at SS, +12.4 ps at
FF in run `top-signoff-6`'s final stage), every check of the bench,
coverage and mutants passes, and layer RC and net delay pass at both levels.
The RTL was frozen at commit 116d285 and changed once since, at ebc1aae, for
two findings of the design review (R14, R16) shown by failing tests (see the
plan's section on RTL freeze and outline). Every open item stands in
`signoff/pending` with its figure; the rows for clocks and electrical were
written after run `top-signoff-6`, and its verdict above is the one it gave
without them.

Run `top-signoff-7`, the top rebuilt on the banks of run `bank-signoff-7`
with `credits_home` held at the credit pins, the shift mode's nets repaired
and layers assigned by resistance, met its stage margin at global route
(+16.5 ps after repair against 10) and, after three ECO rounds, read +28.2 ps
of setup at SS, hold +35.7 ps at SS and +11.8 ps at FF in its final stage,
with no pin over the slew limit in the last round's own view and
`credits_home` 26.8 ps after the port registers' mean on the second round's
final stage (within 58.8 ps). A sign-off run
on its second round (+29.2 ps) failed only on six slew pins, on the pending
rows that it no longer needed, and on the comparison with run
`top-signoff-6`'s recorded figures; the last round cleared those pins, and the
machine was replaced before that database was signed off
(`runs/top-signoff-7.rst`). Run `top-signoff-8` rebuilds the top from its
floorplan with the bank abstract of b1bef32, which writes the bank's output
pins at zero capacitance, calibrates each output arc at its budgeted load
and gives the top an early library for its hold (the abstract's worst
optimism against the flat bank falls from 46.2 to 2.6 ps,
`runs/bank-signoff-8.rst`), and routes in detail at 14 threads.
The table below keeps the figures of the last complete runs until this one
has been signed off.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Line rate, sustained workload (7 entries) | at least 95% | 98.94% | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| First line after descriptor | at most 16 cycles | 15 | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| kv_clk 850 MHz setup at SS, bank | met | +8.7 ps | `bank-signoff-8` | 4fe7a2c |
| Hold at SS, TT and FF, bank | met | +26.6 ps (SS), +19.0 ps (TT), +11.6 ps (FF) | `bank-signoff-8` | 4fe7a2c |
| kv_clk setup at SS, top | met | -46.5 ps on 17 endpoints: open (-34.5 ps on 7 in `top-signoff-5`) | `top-signoff-6` | 9bcde70 |
| Hold at SS, TT and FF, top | met | +32.2 ps (SS), +22.5 ps (TT), +12.4 ps (FF) | `top-signoff-6` | 9bcde70 |
| Placed setup WNS at SS | no worse than -59 ps | bank +25.8 ps, top +34.7 ps (+32.5 ps in `top-signoff-6`) | `bank-signoff-4`, `top-signoff-5`, `top-signoff-6` | 2f3d862, 6bd4797, eac1634 |
| scan_clk 100 MHz, shift | met | top +5.50 ns | `top-signoff-5` | 6bd4797 |
| Partition utilization | 54% starting | 53.6% at floorplan, 57.1% routed | `bank-signoff-7` (make check-targets) | c591b1e |
| Top channels | at most 12 um | 8.064 um | `top-signoff-6` (make check-targets) | 9bcde70 |
| Outline | 2:1, fixed at RTL freeze | 611.712 x 305.856 um, 187,095.8 um² (goals pass) | `top-signoff-5` | 6bd4797 |
| South-edge pins in the written order | about 2,400 | 2,406 of 2,406 in order | `top-signoff-6` (make check-targets) | 9bcde70 |
| Layers | bank M1-M5, top M1-M7, M8/M9 power | bank wires M2-M5 only | `bank-signoff-5` | cb2e97c |
| SLVT share | at most 25% | 0% | `bank-signoff-7`, `top-signoff-6` (make check-targets) | c591b1e, 9bcde70 |
| Static IR drop | bank 0.75%, top 2.25% | bank 0.264%; top 7.35% at each bank's one current node (tool item), 1.455% (VDD) and 1.347% (VSS) with each bank's current spread, top cells 0.796% (make check-ir-top) | `bank-signoff-7`, `top-signoff-6` | c591b1e, 9bcde70 |
| Port-register skew | within 5% of the period (58.8 ps) | bank 18.5 ps; top 73.2 ps at `credits_home`, clocked late on purpose: open (21.9 ps in `top-signoff-5`) | `bank-signoff-7`, `top-signoff-6` | c591b1e, 9bcde70 |
| Layer RC correlation | 5% median, 10% per layer | median bank 2.2%, top 2.3%; bank's layers within 3%, top's within 9% | `bank-signoff-7`, `top-signoff-6` (make check-targets) | c591b1e, 9bcde70 |
| Stage margins | extracted within 30 ps of global route | bank 4.5 ps and every bank stage met (tree +30.8 ps against 20, global route +12.9 ps against 10); top 0.6 ps, tree +38.5 ps (met), global route -45.9 ps against 10: open | `bank-signoff-7`, `top-signoff-6` (make check-targets) | c591b1e, 9bcde70 |
| Coverage | 90% lines and branches | bank 100% and 100%, top 100% and 100% | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| Mutants | 85% and 70% | bank 93.3% and 95%, top 100% and 100% | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| Scan shift through every chain (own check) | every chain | 20 of 20 chains on the routed top, 0 flops off a chain | make check-scan-bank, check-scan-top, `top-signoff-5` | 6bd4797 |
| No control output unknown after reset (own check) | none | 0 in 9 windows | make check-x-reset, `top-signoff-5` | 6bd4797 |
| Flat timing of both levels (own check) | met | func: setup at SS -44.6 ps on 17 endpoints (open), hold +26.8 ps (SS) and +11.4 ps (FF); shift: met | make flat-timing, `top-signoff-6` | 9bcde70 |
| Bank abstract against the flat bank (own check) | within 2 ps | inputs and outputs' earliest arrivals within 1.8 ps; every output's latest arrival 2.6 ps early at SS, one offset of all outputs (open; 46.2 ps with the script of 4fe7a2c) | make check-abstract, views of `bank-signoff-8` | b1bef32 |
| Cells | about 177,000 placed | 195,941 routed (bank 20,430, top 32,501) | `bank-signoff-7`, `top-signoff-6` (make check-targets) | c591b1e, 9bcde70 |

Figures that rest on the SRAMs' typical-only timing view (derated 10%) and
on their estimated power are estimates. The bench's surviving mutants are
the bank's 29 (proved equivalent by the command), 30 and 97, which change no
port of kvms (run `bank-signoff-5`). The grant-pointer rule of the arbiter is
stated in the interface document and checked by the bench, which killed the
three survivors on the arbiter's pointers.

One item stays open against the sign-off command itself. Its ir check adds
each bank's power at a single node of the bank's 256 VDD pin shapes, so the
top's figure is the drop of 85 mA through one via stack. The row in
`signoff/pending` starts with `tool:`, and the runs of `top-signoff-2` to
`top-signoff-6` (with signoff 1.6d) read the same figure again, as did a run
of the check alone on the routed top of `top-signoff-6` during run
`top-signoff-7` (7.3527% and 6.7901%). Our own check
stands in for it: `make check-ir-top` (`scripts/ir_spread.py`) writes the
top's grid from OpenROAD as a SPICE deck with the bump feed points as sources,
spreads each bank's current evenly over the grid nodes on its M5 pins, gives
the top's cells the power of the sign-off run's workload, and solves each rail
with ngspice. On the routed top of run `top-signoff-6` it reads 1.455% on
VDD and 1.347% on VSS at the banks' pins and 0.796% at the top's own cells,
against 2.25%, and passes (1.46%, 1.35% and 0.80% in run `top-signoff-5`). Its failing input (`make check-ir-top-fail`, every bank at
ten times its power) fails on both rails.

## Tools

The project needs these installed tools, used where they lie:

- `signoff` (the installed sign-off command, version 1.6d): it is the project's
  sign-off, and only its SIGNOFF PASS counts,
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout, GNU make and Python 3,
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`,
- `rumur` (Debian package) for `make model` only,
- `ngspice` (installed at /usr/local/bin) for `make check-ir-top` only.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: lock, design and bench of both levels, coverage and mutants, the bank through global placement with its checks, `signoff --early` on both levels, the floorplan check |
| `make all` | both levels through global placement, the bank's abstract and the top's picture |
| `make model` | the two Murphi models (outside CI, about 7 minutes) |
| `make signoff` | both levels to GDS, a whole `signoff run` of each, and the own checks (hours, outside CI) |
| `make checks`, `make checks-fail` | the own checks (scan shift, four-state reset, targets) and their failing inputs |
| `make check-ir-top`, `make check-ir-top-fail` | the top's static IR drop with each bank's current spread over its pins, and its failing input (banks at ten times their power) |
| `make check-abstract`, `make check-abstract-fail` | the bank's Liberty abstract against the flat bank at every port, at SS and FF, and its failing input (40 ps less setup at `req_addr[0]`) |
| `make views`, `make check-abstract-top-fail` | the hand-off views of both levels under `build/views` (GDS, LEF, Liberty, netlist, SPEF, SDC of each mode, databases, technology set-up and cell lists), with the top's Liberty checked against its own timing, and that check's failing inputs |

`build/` holds every result. Stages are redone when the content of their inputs
changes, so a kept `build/` survives a fresh checkout.
