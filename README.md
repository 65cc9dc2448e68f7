# Hutchinsonite-NTT

Hutchinsonite-NTT is a batched number-theoretic transform engine for a STARK
proof accelerator. It computes forward and inverse transforms over the
BabyBear field (p = 2^31 - 2^27 + 1) on tiles of four 512-point columns, in
three radix-8 passes, and streams them between two 128-bit AXI4-Stream ports.
This repository takes it from SystemVerilog RTL to a hard macro,
`ntt_engine`, in ASAP7 at 937.5 ps (1.0667 GHz): ten 256x64 SRAMs and about
39,000 placed cells in a 193.536 x 120.960 um block.

![Placement of ntt_engine: SRAM rows on the north and south edges, datapath in the central band](doc/images/layout.png)

*Cells (red) and the ten SRAMs of run `signoff-2`; ingress on the west edge,
egress on the east edge.*

The block is **signed off**: run `signoff-2`, a `make signoff` from a fresh
clone at commit 39c91cd, gave `SIGNOFF PASS` at every check, and all six of
the project's own sign-off scripts passed. The table gives each target of the
specification against its figure in that run.

| Target | Limit | Measured in `signoff-2` |
|---|---|---|
| Setup, slow corner (SS, 0.63 V, 100 C, 5% OCV), both modes | >= 0 at 937.5 ps, 28 ps uncertainty | +20.1 ps |
| Hold, fast and slow corners, both modes | >= 0, 8 ps uncertainty | +9.5 ps |
| Tile period | 6400 / 4 = 1600 cycles | 1536 cycles |
| Tile latency, gap-free | <= 2200 cycles, equal for every tile | 2081 cycles, spread 0 |
| Starting utilization | 53% | 52.9% |
| SLVT share of cells | <= 25% | 10.8% |
| Flops behind clock gates | >= 92% | 95.0% |
| Static IR drop, each rail, 3 mW a macro | <= 2% | 1.31% (estimate) |
| Idle / full-load standard-cell power | <= 16% | 7.0% (1.86 of 26.75 mW) |
| Half-load / full-load standard-cell power | <= 60% | 54.5% (14.58 of 26.75 mW) |
| Placed cells | about 39,000 (corrected from 50,000 after the first synthesis) | 39,001 |

Run records are in [runs/](runs/), with the table of all runs in
`runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.
Timing through the SRAMs and the IR drop rest on the SRAM's single Liberty
view and the specification's 3 mW a macro, so they are estimates. Glitch
power is not counted, since activity comes from zero-delay simulation.

**RTL freeze.** The RTL is frozen at commit 91a1acb. The outline that 53%
starting utilization at aspect 1.6 gives, from the first synthesis (run
`first-synthesis`, derived in `runs/floorplan.rst`), is a die of 193.536 x
120.960 um with the core 1.08 um inside it. Later changes go in as ECOs on
the routed database.

## Documents

- [doc/specification.rst](doc/specification.rst): units, bank map, schedule,
  latency, clocking, reset and floorplan.
- [doc/interface.rst](doc/interface.rst): ports, packets, framing, timing at
  the ports and reset, as the bench and the model read them.
- [doc/integration.rst](doc/integration.rst): views, pins, power and port
  budgets for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases
  and what covers each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine, one module per file; `ntt_pkg.sv` first |
| `tb/` | Top-level bench, four-state reset bench, simulation models of the SRAM and clock-gate cells |
| `model/` | Python reference model and its tests |
| `tests/` | Case generator and generated cases, unit benches, CI driver, own checks' inputs |
| `constraints/` | SDC of both modes (`func`, `shift`) |
| `flow/` | Flow settings, floorplan, pin, grid, scan and clock hooks, checks |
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
lock,design,bench,goals,coverage,mutants`, the four-state reset check and the
gated-flop and SLVT check, the flow through global placement with its
floorplan and scan checks, equivalence of the placed netlist with the RTL,
and `signoff run --early` on the placed DEF. It ends with a line
`N passed, N failed`.

`make place`, `make final`, `make views` and `make signoff` build the later
stages into `build/flow/`; `make signoff` runs the whole sign-off on the
routed block. Make `build/` a link to a folder outside the checkout before a
full build.

## Open items

No sign-off item is open, so there is no `signoff/pending` or `tb/pending`. Known weaknesses
of the verification:

- Two mutants survive, and both are equivalent by reasoning
  (`runs/verification-1.rst`): an extra capture enable of output staging
  whose slots are overwritten before they are read, and the packet flag
  update in cycles without a payload beat, which no port reads.
- The routed netlist's equality with the RTL is a proof except for 731 of
  20,938 compare points in the lane multipliers' partial products, which rest
  on 20,000 random cycles; scan outputs are compared in functional mode only.
- The RTL is built for four lanes only; `LANES` = 2 is not implemented
  (`runs/lanes.rst`).
- The IR drop is fed over the block's own M9 straps; the accelerator's bump
  places were not given.
