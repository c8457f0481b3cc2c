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

*kvms after placement (runs `release-1.2` and `release-1.3`, whose placements are the same): the eight banks along the north edge, the top's units coloured in the south strip, the bank request registers held at the arbiter (grey).*

The specification is in [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking, sizes and budgets), [doc/interface.rst](doc/interface.rst) (ports,
packets, registers, ordering), [doc/models.rst](doc/models.rst) (protocol
models) and [doc/design_review.rst](doc/design_review.rst). The run records are
in [runs/](runs/runs.rst).

## Status

The design is **not signed off**: its top gives SIGNOFF OPEN with one open
item, which lies in the sign-off command, and one own check of the top
fails. The figures below come from the release run `release-1.3` of commit
89cdd1a ([runs/release-1.3.rst](runs/release-1.3.rst)). The top was built
again from synthesis, and the bank's build, whose inputs have not changed
since run `release-1.1`, was kept and signed off again.

The head of main differs from release 1.3 in the top's flow, in the
changes below, and in the `--blocks on` report of
`scripts/layer_fit_interval.py` (commit 1bdc1ed):

- the last ECO round's detailed route (commit b41bb91; see
  `flow/kvms/README.rst`): where the router stops with DRT-1231 (a pin
  without access point), the round takes the wires off the nets of the
  named pins' cells as well and routes again, and at last routes every net
  again. In run `top-signoff-10` (the flow of b41bb91,
  [runs/top-signoff-10.rst](runs/top-signoff-10.rst)) the router stopped so
  twice, first at `core1_data[41]$_DFF_P_/SE`, and the round ended on its
  third attempt with 0 markers.
- the top's routing (commits ca009ba and 616907d): the top's wires stay off
  the banks ([doc/correlation.rst](doc/correlation.rst)).
- the top's layer estimates (commit dd72b27): M3's and M5's capacitance and
  M7's resistance and capacitance are the fit over the final route of run
  `top-signoff-14`, the first whose wires stayed off the banks.
- the top's global-route repair aims 40 ps above the stage's margin
  (commits 94b09f6 and dd72b27).
- the top's global routes (commit ab32648): the taps stage's route keeps
  what overflow the router leaves, and the full routes of the global-route
  and route stages may take 100 extra iterations.

Run `top-signoff-14`, `make signoff` at commit 94b09f6 from an empty build
folder ([runs/top-signoff-14.rst](runs/top-signoff-14.rst)), is the last
finished layout of both levels; the head's flow differs from its flow in
the layer estimates, the repair's aim (30 ps there) and the global routes'
iterations, and no layout of the head's flow has finished (runs `top-signoff-15` and `top-signoff-16`,
[runs/top-signoff-15.rst](runs/top-signoff-15.rst), below). Release 1.3
stays the delivered layout. In run `top-signoff-14`:

- `kvms_bank`: **SIGNOFF PASS**, 29 checks passed: setup +8.7 ps at SS,
  hold +11.6 ps at FF.
- `kvms`: **SIGNOFF OPEN**, 29 checks passed, drc among them; the one open
  item is ir, the `tool:` row (below), which read 7.3524% and 6.7899%
  again. Setup +25.6 ps at SS, hold +10.1 ps at FF, on about 1,023,000 um of
  wire; the last ECO round routed on its first attempt, with no DRT-1231.
- `make signoff` ended with exit 2, where `check-targets` fails on two items of
  the top, its global-route stage margin (+8.3 ps after repair, margin
  10 ps) and its layer RC (M7 C -10%, M5 C -12%, M7 R +14%, M3 C -7%, the
  others within 1%). The top's extraction stands 17.3 ps from its global
  route (within 30). The other own checks pass: scan shift through all 20
  chains of the routed top, no unknown control output after reset, flat
  timing of both levels (func: setup +8.7 ps at SS, hold +10.1 ps at FF;
  shift: setup +5.47 ns), the bank's abstract within 2 ps of the flat bank
  at every port, `make check-ir-top` (1.454% on VDD, 1.347% on VSS, 0.851%
  at the top's cells) and `test-access-point-nets`, and each check's
  failing input fails.

Every figure below is release 1.3's.

- `kvms_bank`: **SIGNOFF PASS**, 29 checks passed: setup +8.8 ps at SS,
  hold +11.2 ps at FF.
- `kvms`: **SIGNOFF OPEN**, 28 checks passed (its `--record` run): setup
  +29.0 ps at SS, hold +7.7 ps at FF, no pin over a slew limit, every port
  register within 35.5 ps of their mean. The one open item is ir, a `tool:`
  row (below). Flat timing of both levels passes in both modes, and the
  bank's abstract is within 2 ps of the flat bank at every port. Every stage
  of both levels meets its setup margin, and the top's extraction stands
  16.7 ps from its global route (within 30).

Open, each in `signoff/pending` with its best figure and cause, except the
last two:

- ir at the top as the command models a hardened block: 7.35% on VDD at one
  node of `u_bank7` against 2.25%. The command adds each bank's current at
  one node of its pins; our own check, which spreads it over the pins,
  stands in and passes at 1.455% (below).
- layer RC correlation of the top, an own check: in release 1.3 M7's
  estimated capacitance stands 21% below its extraction (0.0719 against
  0.0907 fF/um), against 10%; the best figure reached is -11% (runs
  `release-1.0` and `release-1.2`). M5 reads -8% and the other ten figures
  are within 2%, and the median net-delay error passes at 2.1%. Run
  `top-signoff-10` (the flow of b41bb91) read M7 -16% and M5 -7%. The cause:
  the top's M6 over the banks' south edge has 20% less capacitance than in
  the strip, and the fit, with one value a layer, answers on M7, on which
  those nets climb, so M7's fitted value moved with each route's share over
  the banks. The head keeps the top's wires off the banks and fits M5 and
  M7 to the nets of an earlier route that stay off them. On the route stage's
  extraction of run `top-signoff-14`, the first route under that rule to be
  extracted, M7 reads -1% and M5 -26%, M3 -11%, the other layers within 4%;
  on that run's final route, which check-targets judges, M7 C reads -10%
  (within the -11% stated before) but M5 C -12% and M7 R +14% (M3 C -7%,
  the others within 1%). M5's fit moved 15% between the route stage and the
  final route of the one placement (0.1622 to 0.1376 fF/um); M7 carries
  0.7% of the top's wire. The head sets M3, M5 and M7 to that final route's
  fit; no route made with those estimates has been extracted yet.
- the top's global-route stage margin under the head's flow: in run
  `top-signoff-14` the stage read +8.3 ps after its repair (margin 10 ps),
  where release 1.3 read +12.3 ps. With the top's wires off the banks, the
  route by resistance after the repair moved the worst path by -31.8 ps
  from the repair's +40.1 ps (-28.2 ps from +20.1 ps in run
  `top-signoff-13`). The head's repair aims 40 ps above the margin, with
  the new layer estimates; in run `top-signoff-16` (commit ab32648) the
  stage read +41.9 ps after its repair, the route by resistance moving the
  worst path by -8.2 ps, but that run did not reach its final layout, so
  the item stays open until a finished layout meets it.
- the bank's tree and ECO stages do not repair setup again after hold
  repair, as the top's stages and the bank's global-route stage do (see
  `flow/README.rst`). In the bank's build its hold repairs left setup at
  +30.8 ps at the tree (margin 20 ps) and +10.2 and +9.3 ps in the ECO
  rounds (whose setup repair aims at 5 ps), so no stage missed its margin;
  the guard was not added there, since it would rebuild the bank from its
  tree and the top after it.
- `make signoff` at the head has not run to its end: run `top-signoff-15`
  stopped in the top's taps stage with GRT-0116 (overflow left after the
  router's extra iterations), and run `top-signoff-16` (commit ab32648,
  whose flow is the head's) was stopped in the top's route stage, after
  its global-route stage had met its margin (+41.9 ps at SS after repair,
  margin 10 ps).

The RTL was frozen at commit 116d285 and changed three times since, each
time in top-level units only, for findings of the design review shown by
failing tests: at ebc1aae for R14 and R16, and at 7283226 and e4365b9 for
R4 (a `core_enable` write drops its cores once it is accepted, in whichever
entry of the link it waits, judged against the value that the writes ahead
of it leave, so a `credit_init` write that waits for a stuck core does not
hang the link; see the plan's section on RTL freeze and outline).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Line rate, sustained workload (7 entries) | at least 95% | 98.94% | `release-1.3` | 89cdd1a |
| First line after descriptor | at most 16 cycles | 15 | `release-1.3` | 89cdd1a |
| kv_clk 850 MHz setup at SS, bank | met | +8.8 ps | `release-1.3` | 89cdd1a |
| Hold at SS, TT and FF, bank | met | +28.1 ps (SS), +19.3 ps (TT), +11.2 ps (FF) | `release-1.3` | 89cdd1a |
| kv_clk setup at SS, top | met | +29.0 ps (flat timing +8.8 ps, the bank's own path inside the top) | `release-1.3` | 89cdd1a |
| Hold at SS, TT and FF, top | met | +24.5 ps (SS), +15.5 ps (TT), +7.7 ps (FF) | `release-1.3` | 89cdd1a |
| Placed setup WNS at SS | no worse than -59 ps | bank +25.8 ps, top +65.5 ps | `release-1.3` | 89cdd1a |
| scan_clk 100 MHz, shift | met | bank +8.83 ns, top +5.45 ns; flat timing, shift +5.45 ns | `release-1.3` | 89cdd1a |
| Partition utilization | 54% starting | 53.6% at floorplan, 57.1% routed | `release-1.3` (make check-targets) | 89cdd1a |
| Top channels | at most 12 um | 8.064 um | `release-1.3` (make check-targets) | 89cdd1a |
| Outline | 2:1, fixed at RTL freeze | 611.712 x 305.856 um, 187,095.8 um² (goals pass); bank 67.392 x 246.24 um | `release-1.3` | 89cdd1a |
| South-edge pins in the written order | about 2,400 | 2,406 of 2,406 in order | `release-1.3` (make check-targets) | 89cdd1a |
| Layers | bank M1-M5, top M1-M7, M8/M9 power | bank wires M2-M5 only, top M2-M7 | `release-1.3` | 89cdd1a |
| SLVT share | at most 25% | 0% | `release-1.3` (make check-targets) | 89cdd1a |
| Static IR drop | bank 0.75%, top 2.25% | bank 0.264%; top 7.35% at each bank's one current node (tool item), 1.455% (VDD) and 1.347% (VSS) with each bank's current spread, top cells 0.848% (make check-ir-top) | `release-1.3` | 89cdd1a |
| Port-register skew | within 5% of the period (58.8 ps) | bank 18.5 ps, top 35.5 ps; sign-off's clocks check passes | `release-1.3` | 89cdd1a |
| Layer RC correlation | 5% median, 10% per layer | median bank 2.2%, top 2.1%; bank's layers within 3%; top's within 2% except M5 C -8% and M7 C -21% (open; best -11%, `release-1.0` and `release-1.2`) | `release-1.3` (make check-targets) | 89cdd1a |
| Stage margins | extracted within 30 ps of global route | bank: tree +30.8 ps (20), global route +12.9 ps (10), 4.5 ps apart, met; top: tree +32.9 ps (20), global route +12.3 ps (10), 16.7 ps apart, met | `release-1.3` (make check-targets) | 89cdd1a |
| Coverage | 90% lines and branches | bank 100% and 100%, top 100% and 100% | `release-1.3` | 89cdd1a |
| Mutants | 85% and 70% | bank 93.3% and 95%, top 100% and 100% | `release-1.3` | 89cdd1a |
| Scan shift through every chain (own check) | every chain | 20 of 20 chains on the routed top, 0 flops off a chain | make checks, `release-1.3` | 89cdd1a |
| No control output unknown after reset (own check) | none | 0 in 9 windows | make checks, `release-1.3` | 89cdd1a |
| Flat timing of both levels (own check) | met | func: setup +8.8 ps (SS), hold +24.5 ps (SS), +7.7 ps (FF); shift: setup +5.45 ns, hold +24.5 ps (SS), +7.7 ps (FF) | make flat-timing, `release-1.3` | 89cdd1a |
| Bank abstract against the flat bank (own check) | within 2 ps | every output within 0.0 ps, inputs within 1.8 ps | make check-abstract, `release-1.3` | 89cdd1a |
| Top's Liberty against its own timing (own check) | within 5 ps | 2,751 arcs within 0.01 ps at SS | make views, `release-1.3` | 89cdd1a |
| Cells | about 177,000 placed | 195,998 routed (bank 20,430, top 32,558) | `release-1.3` (make check-targets) | 89cdd1a |

Figures that rest on the SRAMs' typical-only timing view (derated 10%) and
on their estimated power are estimates. The bench's surviving mutants are
the bank's 29, 30 and 97, which change no port of kvms (runs
`bank-signoff-5` and `release-1.0` to `release-1.3`); its mutant 8 the command proved
equivalent. The grant-pointer rule of the arbiter is
stated in the interface document and checked by the bench, which killed the
three survivors on the arbiter's pointers.

One item stays open against the sign-off command itself. Its ir check adds
each bank's power at a single node of the bank's 256 VDD pin shapes, so the
top's figure is the drop of 85 mA through one via stack. The row in
`signoff/pending` starts with `tool:`, and every run from `top-signoff-2` to
`release-1.3` (with signoff 1.6d) read the same figure again (7.3524% and
6.7899% in runs `top-signoff-8` and `-9`, 7.3527% and 6.7901% in `release-1.0`
to `release-1.3`). Our own check
stands in for it: `make check-ir-top` (`scripts/ir_spread.py`) writes the
top's grid from OpenROAD as a SPICE deck with the bump feed points as sources,
spreads each bank's current evenly over the grid nodes on its M5 pins, gives
the top's cells the power of the sign-off run's workload, and solves each rail
with ngspice. On the routed top of run `release-1.3` it reads 1.455% on
VDD and 1.347% on VSS at the banks' pins and 0.848% at the top's own cells,
against 2.25%, and passes. Its failing input (`make check-ir-top-fail`, every bank at
ten times its power) fails on both rails.

## Release

**Release 1.3** is commit 89cdd1a, and its release run is `release-1.3`
([runs/release-1.3.rst](runs/release-1.3.rst)): the top built again from
synthesis with its folder emptied, the bank's build of run `release-1.1`
kept (its inputs are unchanged), the sign-off runs of both levels, the own
checks of `make signoff` and `make views`. Every figure in the table above
is that run's. Against release 1.2 (commit 7514e1b, run `release-1.2`) it
changes only the top's global-route stage (commits e6051a6 and 89cdd1a):
its repair aims 10 ps above the stage's margin, and setup is repaired again
whenever a hold repair leaves it under that target. The design and every
margin, limit, constraint and timing exception are release 1.2's. The
design is released **not signed off**, with the open items above:

| Level | sign-off run | `signoff run --release` |
|---|---|---|
| `kvms_bank` | SIGNOFF PASS, 29 passed (plain run) | SIGNOFF PASS, 29 passed |
| `kvms` | SIGNOFF OPEN, 28 passed, ir open (`tool:` row; `--record` run) | SIGNOFF FAIL, 29 passed, ir failed: the release bars allow no open `tool:` item; drc and record pass |

The top was signed off with `--record` and then `--release` (each with its
own `--out`) in place of `make signoff`'s plain run. Of the own checks only
`check-targets` fails, on the top's layer RC at M7. `make views` built every hand-off view of both levels, and the top's Liberty at SS agrees with its own timing within 0.01 ps on all 2,751 port arcs (`check-abstract-top`). No ECO
script or metal-change patch was written for this release or is kept in
the tree: the flow change went through a new run of the top.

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
| `make test-access-point-nets` | on the placed top, the last ECO round's reading of the router's DRT-1231 lines (a pin without access point): a register's line gives every net of that register, and a line that names no cell fails |
| `make views`, `make check-abstract-top-fail` | the hand-off views of both levels under `build/views` (GDS, LEF, Liberty, netlist, SPEF, SDC of each mode, databases, technology set-up and cell lists), with the top's Liberty checked against its own timing, and that check's failing inputs |

`build/` holds every result. Stages are redone when the content of their inputs
changes, so a kept `build/` survives a fresh checkout.
