# Hutchinsonite-NTT

Hutchinsonite-NTT is a batched number-theoretic transform engine for a STARK
proof accelerator. It computes forward and inverse transforms over the
BabyBear field (p = 2^31 - 2^27 + 1) on tiles of four 512-point columns, in
three radix-8 passes, and streams them between two 128-bit AXI4-Stream ports.
This repository takes it from SystemVerilog RTL to a hard macro in ASAP7, in
two speed grades built from one RTL: `ntt_engine` at 937.5 ps (1.0667 GHz,
for LPDDR5X-8533 memory) and `ntt_engine_1200` at 833.3 ps (1.2 GHz, for
LPDDR5X-9600). Each is a 193.536 x 120.960 um block with ten 256x64 SRAMs and
about 39,000 to 42,000 placed cells, and the two have the same outline, pins
and port behaviour, so that either drops into the same place.

![Layout of ntt_engine_1200: SRAM rows on the north and south edges, datapath in the central band](doc/images/layout_1200.png)

*Cells (red) and the ten SRAMs of `ntt_engine_1200` in run `signoff-1200-2`;
ingress on the west edge, egress on the east edge. The picture of
`ntt_engine` from run `signoff-6` is [doc/images/layout.png](doc/images/layout.png).*

**Release 1.1** is commit 8ea2fe2. From a fresh clone at that commit, `make
signoff SIGNOFF_ARGS=--release` (run `signoff-6`) and `make signoff-1200
SIGNOFF_ARGS=--release` (run `signoff-1200-2`) each gave `SIGNOFF PASS` under
the release bars, and every one of the project's own sign-off scripts passed
(8 for `ntt_engine`, 9 for `ntt_engine_1200`). The recorded figures in
`runs/signoff.csv` come from runs `signoff-5` and `signoff-1200-1`, made from
a fresh clone at b6c9632 with the same layout inputs, and the release runs
rebuilt the same layouts bit for bit. Release 1.0 (commit 5a10dc3, run
`signoff-4`) stays buildable from its commit.

| Target | Limit | `ntt_engine`, run `signoff-6` | `ntt_engine_1200`, run `signoff-1200-2` |
|---|---|---|---|
| Setup, slow corner (SS, 0.63 V, 100 C, 5% OCV), both modes | >= 0 at the grade's period, 28 ps uncertainty | +27.2 ps at 937.5 ps | +16.8 ps at 833.3 ps |
| Hold, fast and slow corners, both modes | >= 0, 8 ps uncertainty | +12.1 ps | +8.7 ps |
| Port budgets | inputs 420 ps, `s_axis_tready` 420 ps, egress 375 ps | met (sign-off `slack`, `sdc`) | met (sign-off `slack`, `sdc`) |
| Tile period | 6400 / 4 = 1600 cycles | 1536 cycles | 1536 cycles |
| Tile latency, gap-free | <= 2200 cycles, equal for every tile | 2083 cycles, spread 0 | 2083 cycles, spread 0 |
| Read-to-write distance | <= 40 cycles | 26 cycles | 26 cycles |
| Outline | 193.536 x 120.960 um, fixed at RTL freeze | 193.536 x 120.960 um | 193.536 x 120.960 um |
| Pins, pin order and outline of `ntt_engine` | equal | (reference) | equal (sign-off `frozen`); LEF differs in the name alone |
| Starting utilization | 53% at RTL freeze | 54.5% | 55.4% (not judged: the outline is `ntt_engine`'s) |
| SLVT share of cells | <= 25% | 10.5% | 17.3% |
| Flops behind clock gates | >= 92% | 95.2% | 95.2% |
| Static IR drop, each rail | <= 2% | 1.16% at 3 mW a macro (estimate) | 1.58% at 3.375 mW a macro (estimate) |
| Idle / full-load standard-cell power | <= 16% | 7.4% (2.21 of 29.96 mW) | 6.2% (2.19 of 35.37 mW) |
| Half-load / full-load standard-cell power | <= 60% | 54.4% (16.30 of 29.96 mW) | 53.8% (19.02 of 35.37 mW) |
| Clock slew at every clock pin, every corner and mode | <= 75 ps | 65.5 ps worst, slow corner | 65.8 ps worst, slow corner |
| Clock skew (clock plan, after routing) | <= 40 ps at the slow corner | 30.8 ps (sign-off) | 29.6 ps (sign-off) |
| Placed cells | about 39,000 | 38,813 | 41,656 |

Against release 1.0 (run `signoff-4`), `ntt_engine` now has +27.2 ps of
setup slack against +33.2 ps, +12.1 ps of hold against +9.8 ps, 38,813 placed
cells against 36,529, 29.96 mW of standard-cell power at full load against
27.59 mW, and a latency of 2083 cycles against 2081, for the same outline,
pins and limits (record `release-1.1`).

The power runs, all at the typical corner from zero-delay activity of the
testbench's runs on the scan-inserted netlist, each grade at its own period
(estimates):

| Run | `ntt_engine`: standard cells / SRAM models / total | `ntt_engine_1200`: standard cells / SRAM models / total |
|---|---|---|
| Full load (`test=workload`) | 29.96 / 30.09 / 60.05 mW | 35.37 / 33.69 / 69.06 mW |
| Half load (`test=half`) | 16.30 / 30.04 / 46.33 mW | 19.02 / 33.63 / 52.65 mW |
| Idle (`test=idle`) | 2.21 / 29.98 / 32.19 mW | 2.19 / 33.57 / 35.76 mW |

Sign-off reads a clock insertion delay of 294 ps and 3.8 mW of clock power in
`ntt_engine`, and 317 ps and 4.5 mW in `ntt_engine_1200`. The final stage
reports of the same databases (builds `dev2` and `dev2-1200`, whose final DEFs
equal the release runs') count 1,035 and 1,179 hold buffers.

Run records are in [runs/](runs/), with the table of all runs in
`runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.
Timing through the SRAMs and the IR drop rest on the SRAM's single Liberty
view and the specification's SRAM power, so they are estimates. Glitch power
is not counted, since activity comes from zero-delay simulation.

**RTL freeze.** The RTL was frozen at commit 91a1acb, and the outline that
53% starting utilization at aspect 1.6 gave then (run `first-synthesis`) is
held by the limits of both grades. Release 1.1 changed the RTL for the
reasons that run `first-1200` gives, in commit ce3e96f, and both grades take
that change.

## What changed for release 1.1

- Run `first-1200` placed release 1.0's netlist at 833.3 ps: 50 endpoints
  failed, led by the butterfly's carry-save trees (-180 ps), and repair alone
  closed it only by taking SLVT from 12% to 22.3% of the cells.
- The lane multiplier has five stages and the butterfly ten. The butterfly's
  constant multipliers register their trees at four rows, and its first-half
  units split the reduction. The read-to-write distance is 26 cycles and the
  latency 2083 cycles in both grades (2081 at release 1.0).
- The ingress keeps the beat index's increment and end test a cycle ahead and
  decides `s_axis_tready` from the present mode and the raw port bits. The
  port reset enters the egress outputs through their last gate, and its gates
  in egress sit in the east flank with the output registers.
- Both grades keep release 1.0's scan pin heights, so that pins and pin order
  are the same in every build (runs `dev1`, `dev2`). Sign-off's frozen check
  holds `ntt_engine_1200` to the routed `ntt_engine`'s pins, pin order and
  outline, and an own script compares the two LEFs.
- The 12 ps hold margin of repair was measured again on the faster grade's
  block: flop endpoints read at most 14.6 ps optimistic at global route, 10.5
  ps at the 99th percentile (`hold-margin-2`).
- The views check judges a Liberty view by the sign of its error at the ports
  (`views-2`), and the floorplan check judges the starting utilization of
  `ntt_engine` alone.

## Open items

No sign-off item is open in either grade, and there is no `tb/pending`.
`signoff/pending` holds one row of the project's own, which sign-off does not
read. Known weaknesses and targets of the project's own that are not met:

- Global routing leaves 1 track of overflow in `ntt_engine` and 2 in
  `ntt_engine_1200` where detailed routing starts, against an aim of none
  (the row in `signoff/pending`). Release 1.0 made five attempts on the same
  kind of overflow (`route-6`) and release 1.1 two more (`route-7`), and each
  moved it or made it worse. Detailed routing ends without violations in
  both.
- The slow Liberty view of `ntt_engine_1200` asks 5.2 ps more setup of
  `s_axis_tuser` and `s_axis_tlast` than the flat block (`views-2`): safe,
  but a top timed with it sees that much less slack there.
- The lane multipliers' partial-product stage was not split. It holds 4,239
  of the faster grade's 7,225 SLVT cells (28% of the lanes' cells).
- Two mutants survive in both grades, the two of release 1.0, both
  equivalent by reasoning (run `verification-1`).
- The routed netlist's equality with the RTL is a proof but for a number of
  compare points in the lane multipliers' partial products, which rest on
  20,000 random cycles. The number depends on the proof's time budget, so it
  moves between runs of one netlist: 409 of 20,938 in `signoff-4` and 738 in
  a clean rebuild of release 1.0 at 2dcc050, and 402 to 562 of 23,860 in the
  builds of release 1.1 (`dev1`, `dev1-1200`, `dev2`, `dev2-1200`). Scan
  outputs are compared in functional mode only.
- The RTL is built for four lanes only; `LANES` = 2 is not implemented
  (record `lanes`).
- The IR drop is fed over the block's own M9 straps; the accelerator's bump
  places were not given.

## Documents

- [doc/specification.rst](doc/specification.rst): units, bank map, schedule,
  latency, clocking and the clock plan, reset and floorplan.
- [doc/interface.rst](doc/interface.rst): ports, packets, framing, timing at
  the ports and reset, as the bench and the model read them.
- [doc/integration.rst](doc/integration.rst): views, pins, power runs, scan
  chains and port budgets for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases
  and what covers each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine, one module per file; `ntt_pkg.sv` first |
| `tb/` | Top-level bench, four-state reset bench, simulation models of the SRAM and clock-gate cells |
| `model/` | Python reference model and its tests |
| `tests/` | Case generator and generated cases, unit benches, CI driver, own checks' bad inputs (`tests/cases/own/`) |
| `constraints/` | SDC of both modes (`func`, `shift`) |
| `flow/` | Flow settings, floorplan, pin, grid, scan, clock tree, routing and ECO hooks, views, checks |
| `signoff/` | Sign-off configuration, locked limits, own scripts |
| `tools/` | Everything specific to the synthesis, place-and-route, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `runs/` | Run table and records |

## Tools

The project needs the installed `signoff` command (sign-off), the
OpenROAD-flow-scripts tree in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Verilator and Python 3. The synthesis, place-and-route, simulation and
equivalence tools, and which of them runs each step, are listed in
[tools/README.rst](tools/README.rst).

## Test

```
make ci
```

runs what CI runs on every landing (about 6 minutes on 8 threads): the
model's tests, the arithmetic unit benches, the check that both grades' design
files list the same sources, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check and the
gated-flop and SLVT check, the flow through global placement with its
floorplan and scan checks, each own check on its bad input from
`tests/cases/own/`, the scan shift on the placed netlist, equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF, and for
`ntt_engine_1200` the bench at 833.3 ps and `signoff run --early` on its
synthesized netlist. It ends with a line `N passed, N failed`. The goals wait for `make signoff`,
because the die area goal needs the layout.

`make place`, `make cts`, `make route`, `make eco`, `make final`, `make
views` and `make signoff` build the later stages into `build/flow/`; `make
signoff` runs the whole sign-off on the routed block and then the own
scripts, and `make signoff SIGNOFF_ARGS=--record` records its figures in
`runs/signoff.csv`. Make `build/` a link to a folder outside the checkout
before a full build.

The faster grade, `ntt_engine_1200`, is the same RTL clocked at 833.3 ps in
the same outline with the same pins. Every target builds it with `GRADE=1200`,
into `build/flow_1200/` with the own scripts' output in `build/own_1200/`, and

```
make signoff-1200
```

signs it off, as `make signoff GRADE=1200` does. Its hand-off views are named
`ntt_engine_1200` throughout (file names, LEF macro, GDS top cell, Liberty
cell and netlist module), and its LEF must equal that of `ntt_engine` in
everything but that name. `make signoff-1200` therefore builds the routed
`ntt_engine` and its views in `build/flow/` first, since sign-off holds the
outline, pins and pin order to `build/flow/final/ntt_engine.def` and an own
script compares the two LEFs. The design file of the grade,
`design_1200.json`, must list the same files as `design.json`, which `make
check-designs` checks in CI and before every synthesis of that grade.
