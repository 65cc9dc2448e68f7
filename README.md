# Hutchinsonite-NTT

Hutchinsonite-NTT is a batched number-theoretic transform engine for a STARK
proof accelerator. It computes forward and inverse transforms over the
BabyBear field (p = 2^31 - 2^27 + 1) on tiles of four 512-point columns, in
three radix-8 passes, and streams them between two 128-bit AXI4-Stream ports.
This repository takes it from SystemVerilog RTL to a hard macro,
`ntt_engine`, in ASAP7 at 937.5 ps (1.0667 GHz): ten 256x64 SRAMs and about
35,000 placed cells in a 193.5 x 121.0 um block.

![Placement of ntt_engine: SRAM rows on the north and south edges, datapath in the central band](doc/images/layout.png)

*Cells of run `route-2` (red) and the ten SRAMs; ingress on the west edge,
egress on the east edge.*

The block is **not signed off yet**. The table gives each target of the
specification with the figure measured so far and the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, slow corner setup | 937.5 ps, WNS >= 0 | +25.5 ps after routing | `route-2` (sign-off timing group) |
| Hold, fast corner | >= 0 | +6.7 ps after routing | `route-2` (sign-off timing group) |
| Tile period | 6400 / 4 = 1600 cycles | 1536 cycles | bench `test=workload` |
| Tile latency, gap-free | <= 2200 cycles, equal for every tile | 2081 cycles, spread 0 | bench `test=workload` |
| Starting utilization | 53% | 53.0% | `place-3` |
| SLVT share of cells | <= 25% | 13.7% synthesized, 8.9% routed | `first-synthesis`, `route-2` |
| Flops behind clock gates | >= 92% | 95.0% | `first-synthesis` |
| Static IR drop | <= 2% per rail | not measured yet | |
| Idle / full-load standard-cell power | <= 16% | not measured yet | |
| Half-load / full-load standard-cell power | <= 60% | not measured yet | |
| Placed cells | about 50,000 | 34,964 | `place-3` |

Run records are in [runs/](runs/), with the table of all runs in
`runs/runs.csv`. The bench figures come from `signoff run --only bench` at the
commit that settled the held-header echo.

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

Every miss of sign-off stands in `signoff/pending` with its figure. Known
weaknesses of the verification:

- Two mutants of the last mutant run survive, and both are equivalent by
  reasoning: an extra capture enable of output staging whose slots are
  overwritten before they are read (`ntt_output_staging.sv`, `count[1]`
  stuck at 1), and the packet flag update in cycles without a payload beat,
  which no port reads (`ntt_ingress.sv`, `beat_payload` stuck at 1).
- The RTL is built for four lanes only; `LANES` = 2 is not implemented.
