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

*kvms after placement (run `top-signoff-9`): the eight banks along the north edge, the top's units coloured in the south strip, the bank request registers held at the arbiter (grey).*

The specification is in [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking, sizes and budgets), [doc/interface.rst](doc/interface.rst) (ports,
packets, registers, ordering), [doc/models.rst](doc/models.rst) (protocol
models) and [doc/design_review.rst](doc/design_review.rst). The run records are
in [runs/](runs/runs.rst).

## Status

The design is **not signed off**: its top gives SIGNOFF OPEN with one open
item, which lies in the sign-off command, and one own check fails.

- `kvms_bank`: **SIGNOFF PASS**, rebuilt from an empty build folder on a
  replaced machine (run `bank-signoff-8`, flow of 4fe7a2c: setup +8.7 ps at
  SS, hold +11.6 ps at FF), and `signoff run --release` passes on it. Its
  sign-off run again at 031c8f8 on the same database gives the same.
- `kvms`: **SIGNOFF OPEN**, 28 checks passed (run `top-signoff-9`, flow of
  031c8f8): setup +18.1 ps at SS, hold +9.9 ps at FF, no pin over a slew
  limit, every port register within 30.1 ps of their mean. The one open item
  is ir, a `tool:` row (below). Flat timing of both levels passes in both
  modes, every stage margin of both levels holds, and the bank's abstract
  is within 2 ps of the flat bank at every port.

Open, each in `signoff/pending` with its figure and cause:

- ir at the top as the command models a hardened block: 7.35% on VDD at one
  node of `u_bank7` against 2.25% (a tool item; our own check stands in, see
  below);
- layer RC correlation of the top, an own check: M7's capacitance is 32%
  off its estimate against 10%, while the other eleven figures are within
  1% after the estimates were fitted again to run `top-signoff-8`. M7 holds
  1.3% of the top's signal wire, so its fitted value is poorly determined
  (0.105, 0.089 and 0.068 fF/um in runs `top-signoff-1`, `-8` and `-9`).

Run `top-signoff-9` rebuilt the top on a bank abstract whose clock-to-output
arcs are tables over the edge at the bank's clock pin, each row taken from a
driving cell on the clock port less that driver's delay into the lumped pin,
and on layer estimates fitted again to the previous run's extraction. Its
stage margins hold (tree +34.6 ps against 20, global route +28.6 ps against
10, extraction within 10.5 ps of global route), one ECO round closed it, and
the detailed router took 21 minutes at 14 threads.

The RTL was frozen at commit 116d285 and changed once since, at ebc1aae, for
two findings of the design review (R14, R16) shown by failing tests (see the
plan's section on RTL freeze and outline).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Line rate, sustained workload (7 entries) | at least 95% | 98.94% | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| First line after descriptor | at most 16 cycles | 15 | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| kv_clk 850 MHz setup at SS, bank | met | +8.7 ps | `bank-signoff-8` | 4fe7a2c |
| Hold at SS, TT and FF, bank | met | +26.6 ps (SS), +19.0 ps (TT), +11.6 ps (FF) | `bank-signoff-8` | 4fe7a2c |
| kv_clk setup at SS, top | met | +18.1 ps (flat timing +8.7 ps, the bank's own path inside the top) | `top-signoff-9` | 031c8f8 |
| Hold at SS, TT and FF, top | met | +27.6 ps (SS), +19.7 ps (TT), +9.9 ps (FF) | `top-signoff-9` | 031c8f8 |
| Placed setup WNS at SS | no worse than -59 ps | bank +25.8 ps, top +63.2 ps | `bank-signoff-4`, `top-signoff-9` | 2f3d862, 031c8f8 |
| scan_clk 100 MHz, shift | met | top +5.50 ns (flat timing, shift) | `top-signoff-9` (make flat-timing) | 031c8f8 |
| Partition utilization | 54% starting | 53.6% at floorplan, 57.1% routed | `bank-signoff-8` (make check-targets) | 4fe7a2c |
| Top channels | at most 12 um | 8.064 um | `top-signoff-9` (make check-targets) | 031c8f8 |
| Outline | 2:1, fixed at RTL freeze | 611.712 x 305.856 um, 187,095.8 um² (goals pass) | `top-signoff-5` | 6bd4797 |
| South-edge pins in the written order | about 2,400 | 2,406 of 2,406 in order | `top-signoff-9` (make check-targets) | 031c8f8 |
| Layers | bank M1-M5, top M1-M7, M8/M9 power | bank wires M2-M5 only | `bank-signoff-5` | cb2e97c |
| SLVT share | at most 25% | 0% | `top-signoff-9` (make check-targets) | 031c8f8 |
| Static IR drop | bank 0.75%, top 2.25% | bank 0.264%; top 7.35% at each bank's one current node (tool item), 1.454% (VDD) and 1.347% (VSS) with each bank's current spread, top cells 0.891% (make check-ir-top) | `bank-signoff-7`, `top-signoff-9` | c591b1e, 031c8f8 |
| Port-register skew | within 5% of the period (58.8 ps) | bank 18.5 ps (`bank-signoff-7`); top 30.1 ps, sign-off's clocks check passes | `top-signoff-9` | 031c8f8 |
| Layer RC correlation | 5% median, 10% per layer | median bank 2.2%, top 2.6%; bank's layers within 2%; top's within 1% except M7 C +32% (open) | `bank-signoff-8`, `top-signoff-9` (make check-targets) | 4fe7a2c, 031c8f8 |
| Stage margins | extracted within 30 ps of global route | bank: tree +30.8 ps (20), global route +12.9 ps (10), 4.2 ps apart; top: tree +34.6 ps, global route +28.6 ps, 10.5 ps apart; all met | `bank-signoff-8`, `top-signoff-9` (make check-targets) | 4fe7a2c, 031c8f8 |
| Coverage | 90% lines and branches | bank 100% and 100%, top 100% and 100% | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| Mutants | 85% and 70% | bank 93.3% and 95%, top 100% and 100% | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| Scan shift through every chain (own check) | every chain | 20 of 20 chains on the routed top, 0 flops off a chain | make check-scan-bank, check-scan-top, `top-signoff-9` | 031c8f8 |
| No control output unknown after reset (own check) | none | 0 in 9 windows | make check-x-reset, `top-signoff-9` | 031c8f8 |
| Flat timing of both levels (own check) | met | func: setup +8.7 ps (SS), hold +27.6 ps (SS), +9.9 ps (FF); shift: setup +5.50 ns, hold +27.2 ps (SS), +9.9 ps (FF) | make flat-timing, `top-signoff-9` | 031c8f8 |
| Bank abstract against the flat bank (own check) | within 2 ps | every output within 0.0 ps, inputs within 1.8 ps (2.6 ps with the script of b1bef32, 46.2 ps with that of 4fe7a2c) | make check-abstract, views of `bank-signoff-8` | 031c8f8 |
| Cells | about 177,000 placed | 195,038 routed (bank 20,427, top 31,622) | `bank-signoff-8`, `top-signoff-9` (make check-targets) | 4fe7a2c, 031c8f8 |

Figures that rest on the SRAMs' typical-only timing view (derated 10%) and
on their estimated power are estimates. The bench's surviving mutants are
the bank's 29 (proved equivalent by the command), 30 and 97, which change no
port of kvms (run `bank-signoff-5`). The grant-pointer rule of the arbiter is
stated in the interface document and checked by the bench, which killed the
three survivors on the arbiter's pointers.

One item stays open against the sign-off command itself. Its ir check adds
each bank's power at a single node of the bank's 256 VDD pin shapes, so the
top's figure is the drop of 85 mA through one via stack. The row in
`signoff/pending` starts with `tool:`, and every run from `top-signoff-2` to
`top-signoff-9` (with signoff 1.6d) read the same figure again (7.3524% and
6.7899% in runs `top-signoff-8` and `-9`). Our own check
stands in for it: `make check-ir-top` (`scripts/ir_spread.py`) writes the
top's grid from OpenROAD as a SPICE deck with the bump feed points as sources,
spreads each bank's current evenly over the grid nodes on its M5 pins, gives
the top's cells the power of the sign-off run's workload, and solves each rail
with ngspice. On the routed top of run `top-signoff-9` it reads 1.454% on
VDD and 1.347% on VSS at the banks' pins and 0.891% at the top's own cells,
against 2.25%, and passes. Its failing input (`make check-ir-top-fail`, every bank at
ten times its power) fails on both rails.

## Release

No release has been made. Release 1.0 waits for one run of `make signoff`
from a clean checkout, which has not been run, and for the top's layer RC
item above. `make views` has built every hand-off view of both levels on the
build folder of run `top-signoff-9` (not from an empty one), and the top's
Liberty at SS agrees with its own timing within 0.01 ps on all 2,751 port
arcs (`check-abstract-top`). `signoff run --release` passes at the bank
(run `bank-signoff-8`) and gives SIGNOFF FAIL at the top (run
`top-signoff-9`): 29 checks pass, and ir fails, since the release bars
allow no open `tool:` item.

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
| `make layer-fit-interval` | a report beside `make check-targets`: each layer's fitted unit R and C with its 5th to 95th percentile over resampled nets, at both levels |
| `make check-abstract`, `make check-abstract-fail` | the bank's Liberty abstract against the flat bank at every port, at SS and FF, and its failing input (40 ps less setup at `req_addr[0]`) |
| `make views`, `make check-abstract-top-fail` | the hand-off views of both levels under `build/views` (GDS, LEF, Liberty, netlist, SPEF, SDC of each mode, databases, technology set-up and cell lists), with the top's Liberty checked against its own timing, and that check's failing inputs |

`build/` holds every result. Stages are redone when the content of their inputs
changes, so a kept `build/` survives a fresh checkout.
