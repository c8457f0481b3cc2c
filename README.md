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

*kvms after placement (run `release-1.1`): the eight banks along the north edge, the top's units coloured in the south strip, the bank request registers held at the arbiter (grey).*

The specification is in [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking, sizes and budgets), [doc/interface.rst](doc/interface.rst) (ports,
packets, registers, ordering), [doc/models.rst](doc/models.rst) (protocol
models) and [doc/design_review.rst](doc/design_review.rst). The run records are
in [runs/](runs/runs.rst).

## Status

The design is **not signed off**: its top gives SIGNOFF OPEN with one open
item, which lies in the sign-off command, and one own check fails. The
figures below come from the release run `release-1.1` of commit ecba6a0,
built from an empty build folder ([runs/release-1.1.rst](runs/release-1.1.rst)).

- `kvms_bank`: **SIGNOFF PASS**, 29 checks passed: setup +8.8 ps at SS,
  hold +11.2 ps at FF.
- `kvms`: **SIGNOFF OPEN**, 28 checks passed (its `--record` run): setup
  +10.2 ps at SS, hold +12.9 ps at FF, no pin over a slew limit, every port
  register within 31.0 ps of their mean. The one open item is ir, a `tool:`
  row (below). Flat timing of both levels passes in both modes, every stage
  margin of both levels holds, and the bank's abstract is within 2 ps of the
  flat bank at every port.

Open, each in `signoff/pending` with its best figure and cause:

- ir at the top as the command models a hardened block: 7.35% on VDD at one
  node of `u_bank7` against 2.25%. The command adds each bank's current at
  one node of its pins; our own check, which spreads it over the pins,
  stands in and passes at 1.455% (below).
- layer RC correlation of the top, an own check: M5's estimated capacitance
  stands 16% above its extraction (0.124 against 0.107 fF/um) and M7's 12%
  below it (0.0675 against 0.0769 fF/um), against 10%, while the other ten
  figures are within 3% and the median net-delay error passes at 2.0%. M5
  and M7 carry 5% and 1.1% of the top's signal wire, and their fitted values
  move with each new route (M7: 0.105, 0.089, 0.068, 0.076 and 0.077 fF/um in
  runs `top-signoff-1`, `-8`, `-9`, `release-1.0` and `release-1.1`; M5:
  0.129 in `release-1.0`, 0.107 in `release-1.1`); three fits of the
  estimates have not held them within 10%.

The RTL was frozen at commit 116d285 and changed twice since, each time in
top-level units only, for findings of the design review shown by failing
tests: at ebc1aae for R14 and R16, and at 7283226 for R4 (a `core_enable`
write now drops its cores once it is accepted, so a `credit_init` write
that waits for a stuck core no longer hangs the link; see the plan's
section on RTL freeze and outline).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Line rate, sustained workload (7 entries) | at least 95% | 98.94% | `release-1.1` | ecba6a0 |
| First line after descriptor | at most 16 cycles | 15 | `release-1.1` | ecba6a0 |
| kv_clk 850 MHz setup at SS, bank | met | +8.8 ps | `release-1.1` | ecba6a0 |
| Hold at SS, TT and FF, bank | met | +28.1 ps (SS), +19.3 ps (TT), +11.2 ps (FF) | `release-1.1` | ecba6a0 |
| kv_clk setup at SS, top | met | +10.2 ps (flat timing +6.4 ps, the bank's own path inside the top) | `release-1.1` | ecba6a0 |
| Hold at SS, TT and FF, top | met | +33.0 ps (SS), +22.8 ps (TT), +12.9 ps (FF) | `release-1.1` | ecba6a0 |
| Placed setup WNS at SS | no worse than -59 ps | bank +25.8 ps, top +71.6 ps | `release-1.1` | ecba6a0 |
| scan_clk 100 MHz, shift | met | bank +8.83 ns, top +5.59 ns; flat timing, shift +5.59 ns | `release-1.1` | ecba6a0 |
| Partition utilization | 54% starting | 53.6% at floorplan, 57.1% routed | `release-1.1` (make check-targets) | ecba6a0 |
| Top channels | at most 12 um | 8.064 um | `release-1.1` (make check-targets) | ecba6a0 |
| Outline | 2:1, fixed at RTL freeze | 611.712 x 305.856 um, 187,095.8 um² (goals pass); bank 67.392 x 246.24 um | `release-1.1` | ecba6a0 |
| South-edge pins in the written order | about 2,400 | 2,406 of 2,406 in order | `release-1.1` (make check-targets) | ecba6a0 |
| Layers | bank M1-M5, top M1-M7, M8/M9 power | bank wires M2-M5 only, top M2-M7 | `release-1.1` | ecba6a0 |
| SLVT share | at most 25% | 0% | `release-1.1` (make check-targets) | ecba6a0 |
| Static IR drop | bank 0.75%, top 2.25% | bank 0.264%; top 7.35% at each bank's one current node (tool item), 1.455% (VDD) and 1.347% (VSS) with each bank's current spread, top cells 0.848% (make check-ir-top) | `release-1.1` | ecba6a0 |
| Port-register skew | within 5% of the period (58.8 ps) | bank 18.5 ps, top 31.0 ps; sign-off's clocks check passes | `release-1.1` | ecba6a0 |
| Layer RC correlation | 5% median, 10% per layer | median bank 2.2%, top 2.0%; bank's layers within 3%; top's within 3% except M5 C +16% and M7 C -12% (open) | `release-1.1` (make check-targets) | ecba6a0 |
| Stage margins | extracted within 30 ps of global route | bank: tree +30.8 ps (20), global route +12.9 ps (10), 4.5 ps apart; top: tree +28.1 ps, global route +10.5 ps, 0.3 ps apart; all met | `release-1.1` (make check-targets) | ecba6a0 |
| Coverage | 90% lines and branches | bank 100% and 100%, top 100% and 100% | `release-1.1` | ecba6a0 |
| Mutants | 85% and 70% | bank 93.3% and 95%, top 100% and 100% | `release-1.1` | ecba6a0 |
| Scan shift through every chain (own check) | every chain | 20 of 20 chains on the routed top, 0 flops off a chain | make checks, `release-1.1` | ecba6a0 |
| No control output unknown after reset (own check) | none | 0 in 9 windows | make checks, `release-1.1` | ecba6a0 |
| Flat timing of both levels (own check) | met | func: setup +6.4 ps (SS), hold +29.6 ps (SS), +11.2 ps (FF); shift: setup +5.59 ns, hold +36.2 ps (SS), +12.9 ps (FF) | make flat-timing, `release-1.1` | ecba6a0 |
| Bank abstract against the flat bank (own check) | within 2 ps | every output within 0.0 ps, inputs within 1.8 ps | make check-abstract, `release-1.1` | ecba6a0 |
| Top's Liberty against its own timing (own check) | within 5 ps | 2,751 arcs within 0.01 ps at SS | make views, `release-1.1` | ecba6a0 |
| Cells | about 177,000 placed | 195,120 routed (bank 20,430, top 31,680) | `release-1.1` (make check-targets) | ecba6a0 |

Figures that rest on the SRAMs' typical-only timing view (derated 10%) and
on their estimated power are estimates. The bench's surviving mutants are
the bank's 29, 30 and 97, which change no port of kvms (runs
`bank-signoff-5`, `release-1.0` and `release-1.1`); its mutant 8 the command proved
equivalent. The grant-pointer rule of the arbiter is
stated in the interface document and checked by the bench, which killed the
three survivors on the arbiter's pointers.

One item stays open against the sign-off command itself. Its ir check adds
each bank's power at a single node of the bank's 256 VDD pin shapes, so the
top's figure is the drop of 85 mA through one via stack. The row in
`signoff/pending` starts with `tool:`, and every run from `top-signoff-2` to
`release-1.1` (with signoff 1.6d) read the same figure again (7.3524% and
6.7899% in runs `top-signoff-8` and `-9`, 7.3527% and 6.7901% in `release-1.0`
and `release-1.1`). Our own check
stands in for it: `make check-ir-top` (`scripts/ir_spread.py`) writes the
top's grid from OpenROAD as a SPICE deck with the bump feed points as sources,
spreads each bank's current evenly over the grid nodes on its M5 pins, gives
the top's cells the power of the sign-off run's workload, and solves each rail
with ngspice. On the routed top of run `release-1.1` it reads 1.455% on
VDD and 1.347% on VSS at the banks' pins and 0.848% at the top's own cells,
against 2.25%, and passes. Its failing input (`make check-ir-top-fail`, every bank at
ten times its power) fails on both rails.

## Release

**Release 1.1** is commit ecba6a0, and its release run is `release-1.1`
([runs/release-1.1.rst](runs/release-1.1.rst)): both levels built from an
empty build folder, the sign-off runs, the own checks of `make signoff` and
`make views`. Every figure in the table above is that run's. Against
release 1.0 (commit c3f0479, run `release-1.0`) it changes the RTL of the
descriptor link and the multicast stage (commit 7283226) and the interface
specification; the flow is the same, and the bank's layout and sign-off
figures repeated exactly. The design is released **not signed off**, with
the two open items above:

| Level | sign-off run | `signoff run --release` |
|---|---|---|
| `kvms_bank` | SIGNOFF PASS, 29 passed (plain run) | SIGNOFF PASS, 29 passed |
| `kvms` | SIGNOFF OPEN, 28 passed, ir open (`tool:` row; `--record` run) | SIGNOFF FAIL, 29 passed, ir failed: the release bars allow no open `tool:` item; drc and record pass |

The top was signed off with `--record` and then `--release` (each with its
own `--out`) in place of `make signoff`'s plain run. Of the own checks only
`check-targets` fails, on the top's layer RC at M5 and M7. `make views`
built every hand-off view of both levels, and the top's Liberty at SS agrees
with its own timing within 0.01 ps on all 2,751 port arcs
(`check-abstract-top`). No ECO script or metal-change patch was written for
this release: the RTL change went through a new run of the top.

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
