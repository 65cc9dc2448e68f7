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

![Layout of ntt_engine: SRAM rows on the north and south edges, datapath in the central band](doc/images/layout.png)

*Cells (red) and the ten SRAMs of `ntt_engine` in run `signoff-7`; ingress on
the west edge, egress on the east edge. The faster grade is
[doc/images/layout_1200.png](doc/images/layout_1200.png).*

**Release 1.2** is commit dc5e7fd. It adds spare cells to the base
layers of both grades and a metal-only ECO, eco1, on each grade's routed
base, which puts a flagged tile's `m_axis_tuser[1]` on every result beat. The
project now has four levels: `ntt_engine` and `ntt_engine_1200` (the base of
each grade) and `ntt_engine_eco1` and `ntt_engine_1200_eco1` (eco1 on each).
From a fresh clone at the release commit, `make signoff SIGNOFF_ARGS=--release`
(run `signoff-8`) rebuilt all four levels and gave `SIGNOFF PASS` for each
under the release bars, with every own sign-off script passing. The figures
in `runs/signoff.csv` come from run `signoff-7` (`--record`, a fresh clone
at 65b4f15), whose layouts the release run rebuilt bit for bit.
Releases 1.0 (5a10dc3) and 1.1 (8ea2fe2) stay buildable from their commits.

| Target | Limit | `ntt_engine` | `ntt_engine_1200` | `ntt_engine_eco1` | `ntt_engine_1200_eco1` |
|---|---|---|---|---|---|
| Setup, slow corner (SS, 0.63 V, 100 C, 5% OCV), both modes | >= 0 at the grade's period, 28 ps uncertainty | +3.5 ps at 937.5 ps | +11.2 ps at 833.3 ps | +3.5 ps | +11.2 ps |
| Hold, fast and slow corners, both modes | >= 0, 8 ps uncertainty | +11.4 ps | +7.2 ps | +11.4 ps | +7.2 ps |
| Port budgets | inputs 420 ps, `s_axis_tready` 420 ps, egress 375 ps | met | met | met | met |
| Tile period | 1600 cycles | 1536 | 1536 | 1536 | 1536 |
| Tile latency, gap-free | <= 2200 cycles, equal for every tile | 2083, spread 0 | 2083, spread 0 | 2083, spread 0 | 2083, spread 0 |
| Flag `m_axis_tuser[1]` of a flagged tile | as the interface specification gives for the revision | last result beat | last result beat | every result beat | every result beat |
| Outline, pins and pin order | 193.536 x 120.960 um, those of `ntt_engine` | reference | equal | equal | equal |
| Metal-only change on the base | no cell added, removed, resized or moved; no wire on M5 and above changed | | | 0 cells, 2 nets, M1 to M4 only | 0 cells, 2 nets, M1 to M4 only |
| Spare cells | about 1% of the cells, every row position within 20 um of a group | 573 (1.45%), 15.5 um | 573 (1.35%), 15.8 um | 573, none used | 573, 1 tie cell used |
| SLVT share of cells | <= 25% | 11.3% | 19.0% | 11.3% | 19.0% |
| Flops behind clock gates | >= 92% | 94.7% | 94.7% | 94.7% | 94.7% |
| Static IR drop, each rail | <= 2% | 1.40% | 1.46% | 1.40% | 1.46% |
| Idle / full-load standard-cell power | <= 16% | 7.4% | 6.9% | 7.4% | 6.9% |
| Half-load / full-load standard-cell power | <= 60% | 54.4% | 54.1% | 54.4% | 54.1% |
| Clock slew at every clock pin | <= 75 ps | 65.6 ps | 65.3 ps | 65.6 ps | 65.3 ps |
| Clock skew at the slow corner | <= 40 ps | 36.9 ps | 34.7 ps | 36.9 ps | 34.7 ps |
| Global-route overflow into detailed routing | none (own aim) | 0 | 1 track (open) | 0 | 1 track (open) |
| Placed cells | about 39,000 | 39,536 | 42,301 | 39,536 | 42,301 |

Both grades are limited first by the ingress inputs. In `ntt_engine` a
91 ps hold buffer sits behind the `s_axis_tuser` port buffer, which leaves
+3.5 ps to `u_ingress.mode`, and the lane multipliers' partial products
follow at +14.3 ps. In `ntt_engine_1200` the same input path has +11.2 ps,
and the lane multipliers follow at +14.4 ps. Hold is closest on a scan path
of the read crossbar in `ntt_engine` (+11.4 ps) and on the butterfly's held
rotation in `ntt_engine_1200` (+7.2 ps). The ECO levels have their bases'
worst paths. [runs/release-1.2.rst](runs/release-1.2.rst) gives
the worst endpoints of each path class of every level, with lines of the
reports.

Against release 1.1, the bases carry 573 spare cells each and lost setup
slack on the ingress inputs (record `base-1`): `ntt_engine` has +3.5 ps of
setup against +27.2 ps and `ntt_engine_1200` +11.2 ps against +16.8 ps. The
overflow into detailed routing fell from 2 tracks to 1 in the faster grade,
and `ntt_engine`, which release 1.1 counted at 1 track, has none: that count
came from a stale entry of the router's report (record `overflow-trace-1`).

The power runs, at the typical corner from zero-delay activity of the
testbench's runs on the scan-inserted netlist, each grade at its own period
(estimates, run `signoff-7`):

| Run | `ntt_engine`: standard cells / SRAM models | `ntt_engine_1200`: standard cells / SRAM models |
|---|---|---|
| Full load (`test=workload`) | 29.83 / 30.09 mW | 35.69 / 33.69 mW |
| Half load (`test=half`) | 16.23 / 30.04 mW | 19.32 / 33.63 mW |
| Idle (`test=idle`) | 2.20 / 29.98 mW | 2.46 / 33.57 mW |

The eco1 levels draw the standard-cell power of their bases in all three runs
to within 1 uW (29.834 and 35.691 mW at full load).

## The metal-only ECO

![ntt_engine_1200_eco1: spare groups (green), the ECO's two nets (cyan) and the moved pin's gate](doc/images/eco1_1200.png)

*Spare groups (green) of `ntt_engine_1200_eco1` in run `signoff-7`, with the
two nets that eco1 changed (cyan): the tie net of `spare_13_tie_low` now also
feeds `u_egress._0434_/B2`, and `net914` lost that pin. The gate is in the
zoomed picture [doc/images/eco1_1200_zoom.png](doc/images/eco1_1200_zoom.png);
`ntt_engine_eco1` is [doc/images/eco1.png](doc/images/eco1.png).*

`make views REVISION=eco1` (with `GRADE` as for the base) applies
`eco/eco1/*.patch` to a copy of the RTL, model and bench under `build/eco1/src`,
synthesizes it, checks the routed base against the digest that its sign-off
committed (`eco/base/`), finds the edit from the two synthesized netlists and
applies it to the base's routed database. It moves one input pin of the gate
ahead of the `m_axis_tuser[1]` flop, cuts the old net off that pin, routes
only the new net on M2 to M4 with every other wire held, and writes the
database, DEF, GDS and views. The specification describes the steps
(section *Metal-only ECO*).

| Figure | `ntt_engine_eco1` | `ntt_engine_1200_eco1` |
|---|---|---|
| Edit | `u_egress._0434_/B2` to the existing net `u_egress._0010_`, 1.3 um away | `u_egress._0434_/B2` tied low from `spare_13_tie_low`, 15.2 um away |
| Spare cells used | none | 1 (`spare_13_tie_low`) |
| Nets rerouted | 2 | 2 |
| Cells added, removed, resized, moved | 0 | 0 |
| Layers changed | M1 to M3, V1 and V2 | M1 to M4, V1 to V3 |
| Masks held | M5 to M9 with the vias that land on them, every cell and fill | the same |

Sign-off's frozen check holds each ECO level to its base's layers, pins, pin
order, outline, clock tree and M5 to M9, and the ECO's own goals hold the cell
figures at 0 and the rerouted nets at 2. The ECO levels keep the macro names
`ntt_engine` and `ntt_engine_1200`, and their LEFs equal their bases'.

## Open items

No sign-off item is open in any level, and there is no `tb/pending`.
`signoff/pending` holds one row of the project's own, which sign-off does not
read. Known weaknesses and targets of the project's own that are not met:

- Global routing leaves 1 track of overflow in `ntt_engine_1200` where
  detailed routing starts, against an aim of none: an M6 gcell edge in the
  central band at x 152.76 um, y 58.1 to 58.7 um, beside the M5 supply straps
  (the row in `signoff/pending`, traced by `make overflow-trace GRADE=1200`).
  Releases 1.0 and 1.1 made seven attempts on this kind of overflow
  (`route-6`, `route-7`), each moving it or making it worse. Detailed routing
  ends without violations.
- `ntt_engine` has +3.5 ps of setup, limited by a 91 ps hold buffer on the
  `s_axis_tuser` input path, which the flow's hold repair put in although
  sign-off reads at least +49 ps of hold on those inputs (record `base-1`).
  Taking it out would change the base layers that eco1 starts from.
- The ECO stage changes one pin per changed register. eco1 needs no new gate,
  so the spare gates and flip-flops were not used, and a change that needs
  one stops the stage; mapping onto spare gates is not written.
- The old net of each ECO edit keeps a stub of wire that no longer reaches the
  moved pin (on M4 and M5 in `ntt_engine_1200_eco1`).
- The slow Liberty view of `ntt_engine_1200` asks 5.2 ps more setup of
  `s_axis_tuser` and `s_axis_tlast` than the flat block at release 1.1
  (`views-2`); the views check still allows a view to be pessimistic by up
  to 10 ps.
- The lane multipliers' partial-product stage was not split. The lanes hold
  4,331 of the faster grade's 8,039 SLVT cells (run `signoff-8`), against
  4,239 of 7,225 at release 1.1.
- Two mutants survive in every level, the two of release 1.0, both
  equivalent by reasoning (run `verification-1`, record `eco1-function`).
- The routed netlist's equality with the RTL is a proof but for 400 to 570
  of 23,860 compare points in the lane multipliers' partial products, which
  rest on 20,000 random cycles; the number depends on the proof's time budget.
  Scan outputs are compared in functional mode only.
- The RTL is built for four lanes only; `LANES` = 2 is not implemented
  (record `lanes`).
- The IR drop is fed over the block's own M9 straps; the accelerator's bump
  places were not given.

## Documents

- [doc/specification.rst](doc/specification.rst): units, bank map, schedule,
  latency, clocking and the clock plan, reset, floorplan, spare cells, the
  eco1 revision and the metal-only ECO.
- [doc/interface.rst](doc/interface.rst): ports, packets, framing, timing at
  the ports and reset, as the bench and the model read them.
- [doc/integration.rst](doc/integration.rst): revisions, views, pins, power
  runs, scan chains and port budgets for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases
  and what covers each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine, one module per file; `ntt_pkg.sv` first (the base RTL, locked) |
| `eco/` | The ECO eco1 as patches of the RTL, model and bench, the script that applies them, and the digests of the routed bases |
| `tb/` | Top-level bench, four-state reset bench, simulation models of the SRAM and clock-gate cells |
| `model/` | Python reference model and its tests |
| `tests/` | Case generator and generated cases, unit benches, CI driver, own checks' bad inputs (`tests/cases/own/`) |
| `constraints/` | SDC of both modes (`func`, `shift`) |
| `flow/` | Flow settings, floorplan, pin, grid, spare, scan, clock tree, routing and ECO hooks, the metal-only ECO stage, views, checks |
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

runs what CI runs on every landing (about 10 minutes): the
model's tests, the arithmetic unit benches, the check that both grades' design
files list the same sources, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check and the
gated-flop and SLVT check, the flow through global placement with its
floorplan and scan checks, each own check on its bad input from
`tests/cases/own/`, the scan shift on the placed netlist, equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF, for
`ntt_engine_1200` the bench at 833.3 ps and `signoff run --early` on its
synthesized netlist, and for eco1 the patched sources, model and bench,
coverage and mutants, and `signoff run --early` of both ECO levels on their
synthesized netlists. It ends with a line `N passed, N failed`. The goals
wait for `make signoff`, because the die area goal needs the layout.

```
make signoff
```

rebuilds every level from the checkout and signs it off with the own scripts
after it (`signoff/run_all.sh`): both grades side by side at 7 threads, then
both ECOs, then sign-off of the two bases and of the two ECO levels, two at a
time. It ends with each level's verdict, and `make signoff
SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`. The whole
run took 81 minutes on 15 cores (run `signoff-8`). Make `build/` a link to a folder outside
the checkout first.

For work on one level, every stage target (`make place`, `cts`, `route`,
`eco`, `final`, `views`) takes `GRADE=1067` (the default) or `GRADE=1200`,
and `REVISION=base` (the default) or `REVISION=eco1`:

| Level | Build folder | Sign-off alone |
|---|---|---|
| `ntt_engine` | `build/flow/` | `make signoff-1067` |
| `ntt_engine_1200` | `build/flow_1200/` | `make signoff-1200` |
| `ntt_engine_eco1` | `build/eco1/flow/` | `make signoff-eco1` |
| `ntt_engine_1200_eco1` | `build/eco1/flow_1200/` | `make signoff-1200-eco1` |

The faster grade is the same RTL clocked at 833.3 ps in the same outline with
the same pins. Its views are named `ntt_engine_1200` throughout (file names,
LEF macro, GDS top cell, Liberty cell and netlist module), and sign-off holds
its outline, pins and pin order to the routed `ntt_engine`, so its targets
build `ntt_engine` first. Its design file, `design_1200.json`, must list the
same files as `design.json`, which `make check-designs` checks. An ECO level
keeps the macro name of its grade. It starts from its grade's routed base,
which must equal the digest in `eco/base/`, and `ECO_BASE_COMMIT` in the
Makefile names the commit whose flow built that base.
