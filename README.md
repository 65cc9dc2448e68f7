# Hutchinsonite-NTT

Hutchinsonite-NTT is a batched number-theoretic transform engine for a STARK
proof accelerator. It computes forward and inverse transforms over the
BabyBear field (p = 2^31 - 2^27 + 1) on tiles of four 512-point columns, in
three radix-8 passes, and streams them between two 128-bit AXI4-Stream ports.
This repository takes it from SystemVerilog RTL to a hard macro,
`ntt_engine`, in ASAP7 at 937.5 ps (1.0667 GHz): ten 256x64 SRAMs and about
37,000 placed cells in a 193.536 x 120.960 um block.

![Placement of ntt_engine: SRAM rows on the north and south edges, datapath in the central band](doc/images/layout.png)

*Cells (red) and the ten SRAMs of run `signoff-4`; ingress on the west edge,
egress on the east edge.*

**Release 1.0** is commit 5a10dc3. Run `signoff-4`, a `make signoff
SIGNOFF_ARGS=--record` from a fresh clone at that commit, gave `SIGNOFF PASS`
at every check of the sign-off command, at the limits as they now stand, and
all eight of the project's own sign-off scripts passed. The table gives each
target of the specification against its figure in that run.

| Target | Limit | Measured in `signoff-4` |
|---|---|---|
| Setup, slow corner (SS, 0.63 V, 100 C, 5% OCV), both modes | >= 0 at 937.5 ps, 28 ps uncertainty | +33.2 ps |
| Hold, fast and slow corners, both modes | >= 0, 8 ps uncertainty | +9.8 ps |
| Port budgets | inputs 420 ps, `s_axis_tready` 420 ps, egress 375 ps | met (sign-off `slack`, `sdc`) |
| Tile period | 6400 / 4 = 1600 cycles | 1536 cycles |
| Tile latency, gap-free | <= 2200 cycles, equal for every tile | 2081 cycles, spread 0 |
| Starting utilization | 53% | 52.9% |
| Die area, outline fixed at RTL freeze | <= 23,410.2 um2 | 23,410.1 um2 |
| SLVT share of cells | <= 25% | 12.0% |
| Flops behind clock gates | >= 92% | 95.0% |
| Static IR drop, each rail, 3 mW a macro | <= 2% | 1.16% (estimate) |
| Idle / full-load standard-cell power | <= 16% | 7.4% (2.04 of 27.59 mW) |
| Half-load / full-load standard-cell power | <= 60% | 54.7% (15.08 of 27.59 mW) |
| Clock slew at every clock pin, every corner and mode | <= 75 ps | 65.7 ps worst, slow corner |
| Placed cells | about 39,000 (corrected from 50,000 after the first synthesis) | 36,529 |

The power runs, all at the typical corner from zero-delay activity of the
testbench's runs on the scan-inserted netlist (estimates):

| Run | Standard cells | SRAM models | Total |
|---|---|---|---|
| Full load (`test=workload`) | 27.59 mW | 30.09 mW | 57.68 mW |
| Half load (`test=half`) | 15.08 mW | 30.04 mW | 45.12 mW |
| Idle (`test=idle`) | 2.04 mW | 29.98 mW | 32.02 mW |

Clock tree, from the final stage reports: insertion delay 289 to 320 ps and
skew 30.4 ps at the slow corner, 167 to 182 ps and 15.9 ps at
the fast corner, 671 tree buffers and 957 hold buffers. Sign-off reads
26.8 ps of skew and 3.52 mW of clock power.

Run records are in [runs/](runs/), with the table of all runs in
`runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.
Timing through the SRAMs and the IR drop rest on the SRAM's single Liberty
view and the specification's 3 mW a macro, so they are estimates. Glitch
power is not counted, since activity comes from zero-delay simulation.

**RTL freeze.** The RTL is frozen at commit 91a1acb. The outline that 53%
starting utilization at aspect 1.6 gives, from the first synthesis (run
`first-synthesis`, derived in the floorplan record), is a die of 193.536 x
120.960 um with the core 1.08 um inside it, and the limits hold it there.
Later changes go in as scripts on the routed database (the ECO stage).

## What changed for release 1.0

- The clock tree is built to a plan in the specification: bank gates moved
  beside their banks, a trunk from the `clk` pin to a root at the registers'
  centre, LVT buffers in clusters of 32, a 25 ps skew target for the builder,
  a double-width rule on trunk and branch nets, and a 75 ps slew limit that
  `make signoff` checks at every clock pin (runs `clock-1`, `clock-slew-1`).
- Each scan chain runs through one clock gate's flops at a time, which, with
  the band changes below, took the hold buffers from 3,452 in `signoff-2` to
  957 (`scan-order-1`).
  The 12 ps hold margin of repair is the global-route estimate's measured
  optimism against sign-off, at most 9.6 ps (`hold-margin-1`).
- The flow's timer clocks every flop and SRAM in shift mode as sign-off does
  (`shift-clocks-1`); the written shift constraints hold the flops' scan
  enables so that OpenSTA does too (`views-1`).
- The band takes the data-flow order with egress's read mux next to the read
  crossbar, and global routing starts detailed routing with 1 track of
  overflow against 33 (`place-4`, `route-6`).
- An ECO stage between routing and the final database repairs what routing
  left on extracted parasitics and routes the touched nets again; in
  `signoff-4` it found nothing to fix.
- `make views` also writes each scan chain's order, and `make signoff` reads
  the views back as an integrator would (`views-1`). Every own check has been
  seen to fail on a bad input (`tests/cases/own/`, `own-checks-1`), and the
  scan and unit benches run on the team's simulator.

## Open items

There is no `signoff/pending` or `tb/pending`: no sign-off item is open.
Known weaknesses and targets of the project's own that are not met:

- Global routing leaves 1 track of overflow on one gcell edge, on the row of
  the clock trunk, where detailed routing starts, against an aim of none.
  Detailed routing ends without violations (`route-6`).
- Two mutants survive, and both are equivalent by reasoning
  (run `verification-1`): an extra capture enable of output staging
  whose slots are overwritten before they are read, and the packet flag
  update in cycles without a payload beat, which no port reads.
- The routed netlist's equality with the RTL is a proof except for 409 of
  20,938 compare points in the lane multipliers' partial products, which rest on
  20,000 random cycles; scan outputs are compared in functional mode only.
- The RTL is built for four lanes only; `LANES` = 2 is not implemented
  (record `lanes`).
- The IR drop is fed over the block's own M9 straps; the accelerator's bump
  places were not given.
- The lock check reads N/A in a clone that has no copy of the locked limits
  beside it; the limits in `signoff/` are the locked ones.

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

runs what CI runs on every landing (about 4 minutes on 8 threads): the
model's tests, the arithmetic unit benches, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check and the
gated-flop and SLVT check, the flow through global placement with its
floorplan and scan checks, each own check on its bad input from
`tests/cases/own/`, the scan shift on the placed netlist, equivalence of the
placed netlist with the RTL, and `signoff run --early` on the placed DEF. It
ends with a line `N passed, N failed`. The goals wait for `make signoff`,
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
