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

*kvms after placement (run `top-signoff-5`): the eight banks along the north edge, the top's units coloured in the south strip, the bank request registers held at the arbiter (grey).*

The specification is in [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking, sizes and budgets), [doc/interface.rst](doc/interface.rst) (ports,
packets, registers, ordering), [doc/models.rst](doc/models.rst) (protocol
models) and [doc/design_review.rst](doc/design_review.rst). The run records are
in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. The bank partition `kvms_bank` is: its
full sign-off run gives SIGNOFF PASS (run `bank-signoff-5`, commit cb2e97c),
and `signoff run --release` passes as well. Rebuilt from an empty `build/` on
a replaced machine with the flow of eac1634 (run `bank-signoff-6`), it gives
the same 16 recorded figures and passes the release bars again. The top is routed to GDS with the
banks merged. Its fifth full sign-off run (run `top-signoff-5`, flow of
8950d7f to 6bd4797) gives SIGNOFF OPEN (27 checks passed, drc and lvs among them),
with no pin over the slew limit and hold met at every corner; it stays open on:

- setup at SS, -34.5 ps on 7 endpoints (TNS -0.113 ns): the write data from
  the request registers at the west end to `u_bank6` and `u_bank7` at the east
  end, whose last wire reached `u_bank7` at 478 ps of slew after the second ECO
  round's new global route, and a core's credit input into `credits_home`
  (-19.0 ps);
- IR drop as the command models a hardened block (a tool item, see below);
- flat timing, -32.7 ps on the same write data paths, now within 1.8 ps of the
  top's sign-off (51 ps apart in run `top-signoff-4`);
- the stage margins of the top's tree (+19.9 ps against 20) and global route
  (-39.2 ps against 10) and of the bank's global route (-7.6 ps against 10);
- the bank abstract's earliest output arrivals (up to 45.9 ps late against the
  flat bank; every input within 1.7 ps with the committed abstract).

Hold passes at every corner of both levels, every check of the bench,
coverage and mutants passes, and layer RC and net delay pass at both levels.
The RTL was frozen at commit 116d285 and changed once since, at ebc1aae, for
two findings of the design review (R14, R16) shown by failing tests (see the
plan's section on RTL freeze and outline). Every open item stands in
`signoff/pending` with its figure.

The top's next run, `top-signoff-6` (flow of eac1634), had reached the first
ECO round's detailed route when this status was written, with no verdict yet
(`runs/top-signoff-6.rst`, partial). Its tree now meets the stage margin
(+38.5 ps against 20, with `credits_home` clocked three delay stages late);
global route reads -45.9 ps after repair and the routed extraction -188.1 ps
on the write data, which the first ECO round's setup repair brought to
+28.5 ps in its own view before its hold repair, without a setup margin, put
a 64 ps delay cell on `wr_valid`'s path into the write buffer's clock gates
(-20.5 ps). The committed ECO differs from that run's in that point: hold
repair now keeps the setup margin and setup is repaired once more after it,
so a new `make` redoes the ECO from the routed database. That repair, run
beside the round on the same inputs, reads +28.5 ps of setup in its own view
with hold met (+15.0 ps at FF); it has not been routed and extracted yet. The
record gives what comes next.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Line rate, sustained workload (7 entries) | at least 95% | 98.94% | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| First line after descriptor | at most 16 cycles | 15 | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| kv_clk 850 MHz setup at SS, bank | met | +4.4 ps | `bank-signoff-5` | cb2e97c |
| Hold at SS, TT and FF, bank | met | +25.2 ps (SS), +19.0 ps (TT), +11.3 ps (FF) | `bank-signoff-5` | cb2e97c |
| kv_clk setup at SS, top | met | -34.5 ps on 7 endpoints: open | `top-signoff-5` | 6bd4797 |
| Hold at SS, TT and FF, top | met | +13.3 ps (SS), +18.3 ps (TT), +6.6 ps (FF) | `top-signoff-5` | 6bd4797 |
| Placed setup WNS at SS | no worse than -59 ps | bank +25.8 ps, top +34.7 ps (+32.5 ps in `top-signoff-6`) | `bank-signoff-4`, `top-signoff-5`, `top-signoff-6` | 2f3d862, 6bd4797, eac1634 |
| scan_clk 100 MHz, shift | met | top +5.50 ns | `top-signoff-5` | 6bd4797 |
| Partition utilization | 54% starting | 53.6% at floorplan, 57.1% routed | `bank-signoff-5` (make check-targets) | cb2e97c |
| Top channels | at most 12 um | 8.064 um | `top-signoff-5` (make check-targets) | 6bd4797 |
| Outline | 2:1, fixed at RTL freeze | 611.712 x 305.856 um, 187,095.8 um² (goals pass) | `top-signoff-5` | 6bd4797 |
| South-edge pins in the written order | about 2,400 | 2,406 of 2,406 in order | `top-signoff-5` (make check-targets) | 6bd4797 |
| Layers | bank M1-M5, top M1-M7, M8/M9 power | bank wires M2-M5 only | `bank-signoff-5` | cb2e97c |
| SLVT share | at most 25% | 0% | `top-signoff-5` (make check-targets) | 6bd4797 |
| Static IR drop | bank 0.75%, top 2.25% | bank 0.264%; top 7.35% at each bank's one current node (tool item), 1.46% (VDD) and 1.35% (VSS) with each bank's current spread, top cells 0.80% (make check-ir-top) | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| Port-register skew | within 5% of the period | bank 19.5 ps, top 21.9 ps | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| Layer RC correlation | 5% median, 10% per layer | median bank 2.2%, top 2.0%; bank's layers within 4%, top's within 8% | `top-signoff-5` (make check-targets) | 6bd4797 |
| Stage margins | extracted within 30 ps of global route | bank +12.0 ps, top +4.7 ps; top +19.9 ps after the tree (margin 20) and -39.2 ps at global route (10), bank -7.6 ps at global route (10): open; in `top-signoff-6` (partial) the top's tree +38.5 ps (met), global route -45.9 ps, extracted before the ECO -188.1 ps | `top-signoff-5` (make check-targets), `top-signoff-6` (stage reports) | 6bd4797, eac1634 |
| Coverage | 90% lines and branches | bank 100% and 100%, top 100% and 100% | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| Mutants | 85% and 70% | bank 93.3% and 95%, top 100% and 100% | `bank-signoff-5`, `top-signoff-5` | 6bd4797 |
| Scan shift through every chain (own check) | every chain | 20 of 20 chains on the routed top, 0 flops off a chain | make check-scan-bank, check-scan-top, `top-signoff-5` | 6bd4797 |
| No control output unknown after reset (own check) | none | 0 in 9 windows | make check-x-reset, `top-signoff-5` | 6bd4797 |
| Flat timing of both levels (own check) | met | func: setup at SS -32.7 ps on 6 endpoints (open), hold +13.3 ps (SS) and +4.6 ps (FF); shift: met | make flat-timing, `top-signoff-5` | 6bd4797 |
| Bank abstract against the flat bank (own check) | within 2 ps | inputs within 1.7 ps, outputs' earliest arrival up to 45.9 ps late (open) | make check-abstract, views of `bank-signoff-5` | c46b30e |
| Cells | about 177,000 placed | 195,621 routed (bank 20,428, top 32,197) | `top-signoff-5` (make check-targets) | 6bd4797 |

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
`top-signoff-5` (with signoff 1.6d) read the same figure again. Our own check
stands in for it: `make check-ir-top` (`scripts/ir_spread.py`) writes the
top's grid from OpenROAD as a SPICE deck with the bump feed points as sources,
spreads each bank's current evenly over the grid nodes on its M5 pins, gives
the top's cells the power of the sign-off run's workload, and solves each rail
with ngspice. On the routed top of run `top-signoff-5` it reads 1.46% on VDD
and 1.35% on VSS at the banks' pins and 0.80% at the top's own cells, against
2.25%, and passes. Its failing input (`make check-ir-top-fail`, every bank at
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
