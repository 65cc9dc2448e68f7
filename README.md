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

**Release 1.3** is commit f14c341. It adds eco2, the second metal revision
of both grades, on each grade's eco1 routed database as released in 1.2:
`m_axis_tlast` now closes each 128-beat segment of a tile's results
(positions 127, 255, 383 and 511), and one hold buffer on an ingress input is
bypassed to recover the setup that release 1.2 lost there. The project now
has six levels: `ntt_engine` and `ntt_engine_1200` (the base of each grade),
`ntt_engine_eco1` and `ntt_engine_1200_eco1` (eco1 on each), and
`ntt_engine_eco2` and `ntt_engine_1200_eco2` (eco2 on eco1). From a fresh
clone at the release commit, `make signoff SIGNOFF_ARGS=--release` (run
`signoff-9`) rebuilt all six levels and gave `SIGNOFF PASS` for each under
the release bars, with every own sign-off script passing. The figures in
`runs/signoff.csv` come from run `signoff-7` (`--record`, release 1.2) for
the base and eco1 levels (the release run's bases equal their committed
digests, and its eco1 DEFs those of release 1.2 byte for byte), and from run
`eco2-1` (`--record` at 3e93d06) for the eco2 levels, whose DEFs the release
run rebuilt byte for byte. Releases 1.0 (5a10dc3),
1.1 (8ea2fe2) and 1.2 (dc5e7fd) stay buildable from their commits.

| Target | Limit | `ntt_engine` | `ntt_engine_1200` | `ntt_engine_eco1` | `ntt_engine_1200_eco1` | `ntt_engine_eco2` | `ntt_engine_1200_eco2` |
|---|---|---|---|---|---|---|---|
| Setup, slow corner (SS, 0.63 V, 100 C, 5% OCV), both modes | >= 0 at the grade's period, 28 ps uncertainty | +3.5 ps at 937.5 ps | +11.2 ps at 833.3 ps | +3.5 ps | +11.2 ps | +5.7 ps | +14.4 ps |
| Hold, fast and slow corners, both modes | >= 0, 8 ps uncertainty | +11.4 ps | +7.2 ps | +11.4 ps | +7.2 ps | +11.4 ps | +7.2 ps |
| Port budgets | inputs 420 ps, `s_axis_tready` 420 ps, egress 375 ps | met | met | met | met | met | met |
| Tile period | 1600 cycles | 1536 | 1536 | 1536 | 1536 | 1536 | 1536 |
| Tile latency, gap-free | <= 2200 cycles, equal for every tile | 2083, spread 0 | 2083, spread 0 | 2083, spread 0 | 2083, spread 0 | 2083, spread 0 | 2083, spread 0 |
| `m_axis_tlast` on result beats | as the interface specification gives for the revision | 511 | 511 | 511 | 511 | 127, 255, 383, 511 | 127, 255, 383, 511 |
| Flag `m_axis_tuser[1]` of a flagged tile | as the interface specification gives for the revision | last result beat | last result beat | every result beat | every result beat | every result beat | every result beat |
| Outline, pins and pin order | 193.536 x 120.960 um, those of `ntt_engine` | reference | equal | equal | equal | equal | equal |
| Metal-only change on the revision before | no cell added, removed, resized or moved; no wire on M5 and above changed | | | 0 cells, 2 nets, M1 to M3 | 0 cells, 2 nets, M1 to M4 | 0 cells, 5 nets, M1 to M4 | 0 cells, 5 nets, M1 to M4 |
| Spare cells | about 1% of the cells, every row position within 20 um of a group | 573 (1.45%), 15.5 um | 573 (1.35%), 15.8 um | 573, none used | 573, 1 tie cell used | 573, 1 tie cell used | 573, 2 tie cells used |
| SLVT share of cells | <= 25% | 11.3% | 19.0% | 11.3% | 19.0% | 11.3% | 19.0% |
| Flops behind clock gates | >= 92% | 94.7% | 94.7% | 94.7% | 94.7% | 94.7% | 94.7% |
| Static IR drop, each rail | <= 2% | 1.40% | 1.46% | 1.40% | 1.46% | 1.40% | 1.46% |
| Idle / full-load standard-cell power | <= 16% | 7.4% | 6.9% | 7.4% | 6.9% | 7.4% | 6.9% |
| Half-load / full-load standard-cell power | <= 60% | 54.4% | 54.1% | 54.4% | 54.1% | 54.4% | 54.1% |
| Clock slew at every clock pin | <= 75 ps | 65.6 ps | 65.3 ps | 65.6 ps | 65.3 ps | 65.6 ps | 65.3 ps |
| Clock skew at the slow corner | <= 40 ps | 36.9 ps | 34.7 ps | 36.9 ps | 34.7 ps | 36.9 ps | 34.7 ps |
| Global-route overflow into detailed routing | none (own aim) | 0 | 1 track (open) | 0 | 1 track (open) | 0 | 1 track (open) |
| Placed cells | about 39,000 | 39,536 | 42,301 | 39,536 | 42,301 | 39,536 | 42,301 |

The bases and eco1 are limited first by the ingress inputs. In `ntt_engine`
a 91 ps hold buffer (`hold5191`) sits behind the `s_axis_tuser` port buffer
and leaves +3.5 ps to `u_ingress.mode`, and in `ntt_engine_1200` a second
hold buffer (`hold6082`) leaves +11.2 ps to `u_ingress.mode[1]`. eco2
bypasses both. `ntt_engine_eco2` is then limited by the `s_axis_tvalid`
paths into `u_ingress.beat_data` (+5.7 ps), which pass another hold buffer
whose driver net runs up to M7 and cannot be rerouted in a metal revision,
and the lane multipliers' partial products follow at +14.3 ps.
`ntt_engine_1200_eco2` is limited by the lane multipliers (+14.4 ps). Hold is
closest on a scan path of the read crossbar in the 937.5 ps grade (+11.4 ps)
and on the butterfly's held rotation in the 833.3 ps grade (+7.2 ps), in
every revision. [runs/release-1.3.rst](runs/release-1.3.rst) gives the worst
endpoints of each path class of every level, with lines of the reports.

The ingress loss of release 1.2 was traced to the flow's hold repair after
global routing (record `ingress-1`): in `ntt_engine` the global-route estimate
priced one 78 um clock net at 36.9 ps against 13.1 ps once extracted, so the
flow saw the ingress registers clocked 35 to 45 ps late and repaired hold
misses that sign-off does not see. Without `hold5191`, sign-off reads +38.7 ps
of hold on the `s_axis_tuser` paths at the fast corner (the +49 ps that
release 1.2 quoted was the `s_axis_tvalid` hold, read with the buffer in). The
fix for the flow is planned for the next all-layer revision (specification,
section *Ingress timing*); the flow that builds the released bases is
unchanged.

The power runs, at the typical corner from zero-delay activity of the
testbench's runs on the scan-inserted netlist, each grade at its own period
(estimates, run `signoff-7`):

| Run | `ntt_engine`: standard cells / SRAM models | `ntt_engine_1200`: standard cells / SRAM models |
|---|---|---|
| Full load (`test=workload`) | 29.83 / 30.09 mW | 35.69 / 33.69 mW |
| Half load (`test=half`) | 16.23 / 30.04 mW | 19.32 / 33.63 mW |
| Idle (`test=idle`) | 2.20 / 29.98 mW | 2.46 / 33.57 mW |

The eco1 and eco2 levels draw the standard-cell power of their bases in all
three runs to within 1 uW (29.835 and 35.691 mW at full load in eco2, run
`eco2-1`).

## The metal revisions

![ntt_engine_1200_eco2: spare groups (green), eco2's five nets (cyan)](doc/images/eco2_1200.png)

*Spare groups (green) of `ntt_engine_1200_eco2` in run `eco2-1`, with the five
nets that eco2 changed (cyan): along the south edge the readout counter's carry
net runs 50 um east to the head of the TLAST route (`rebuffer3234`), and in the
west flank the tie net of `spare_08_tie_low` drops to the bypassed `hold6082`.
The zoomed picture [doc/images/eco2_1200_zoom.png](doc/images/eco2_1200_zoom.png)
shows that tie cell and `hold6082` (yellow) in the west flank;
`ntt_engine_eco2` is [doc/images/eco2.png](doc/images/eco2.png), with its
ingress bypass in [doc/images/eco2_zoom.png](doc/images/eco2_zoom.png), and
eco1's pictures are [doc/images/eco1_1200.png](doc/images/eco1_1200.png) and
[doc/images/eco1.png](doc/images/eco1.png). `make eco-picture REVISION=eco2
GRADE=1200` draws them (`PICTURE_AREA` in um for a zoom).*

`make views REVISION=eco1` and `make views REVISION=eco2` (with `GRADE` as
for the base) apply the patches of `eco/eco1/` (and then `eco/eco2/`) to a
copy of the RTL, model and bench under `build/eco1/src` or `build/eco2/src`,
synthesize it, check the start against its committed digest, find the edit
from the two synthesized netlists and apply it to the start's routed
database. Each edit moves or ties one input pin, cuts the old net off it,
routes only the changed nets on M2 to M4 with every other wire held, and
writes the database, DEF, GDS and views. eco1 starts from the grade's base
(digests in `eco/base/`), and eco2 from eco1 as released (digests in
`eco/eco1/`). eco2 changes the ECO stage, so eco1 is built by the stage of
its own release commit, dc5e7fd, unpacked under `build/eco_start`. The
specification describes the steps (sections *Metal-only ECO*, *Revision
eco2*, *Ingress timing* and *Second metal revision*).

| Figure | `ntt_engine_eco1` | `ntt_engine_1200_eco1` | `ntt_engine_eco2` | `ntt_engine_1200_eco2` |
|---|---|---|---|---|
| Functional edit | `u_egress._0434_/B2` to the existing net `u_egress._0010_`, 1.3 um | `u_egress._0434_/B2` tied low from `spare_13_tie_low`, 15.2 um | `u_sequencer.u_egress_stage._035_/A` to the carry net `_021_`, 0.3 um | `rebuffer3234/A` to the carry net `_021_`, 49.6 um |
| Timing edit | | | `hold5191` bypassed, its input tied from `spare_16_tie_low`, 6.5 um | `hold6082` bypassed, its input tied from `spare_08_tie_low`, 5.7 um |
| Spare cells used (kind, distance) | none | TIELOx1, 15.2 um | TIELOx1, 6.5 um | TIELOx1, 5.7 um (and eco1's) |
| Nets rerouted against the revision before | 2 | 2 | 5 | 5 |
| Cells added, removed, resized, moved | 0 | 0 | 0 | 0 |
| Masks changed against the revision before | M1 to M3, V1 and V2 | M1 to M4, V1 to V3 | M1 to M4, V1 to V3 | M1 to M4, V1 to V3 |
| Masks held | M5 to M9 with the vias that land on them, every cell and fill | the same | the same | the same |
| Ingress setup, slow corner (worst into `u_ingress.mode`) | +3.5 ps | +11.2 ps | +41.1 ps | +33.3 ps |
| Ingress hold, fast corner (worst into `u_ingress.mode`) | +67.5 ps | +37.7 ps | +41.9 ps | +27.1 ps |
| TLAST path setup, slow corner (`u_egress.last_d[1]`) | +247.7 ps | +214.6 ps | +144.3 ps | +94.7 ps |

Sign-off's frozen check holds each ECO level to the layers of the revision it
starts from: base layers, pins, pin order, outline, clock tree and M5 to M9.
The revisions' own goals hold the cell figures at 0 and the rerouted nets at
2 (eco1) and 5 (eco2). Every revision keeps the macro names `ntt_engine` and
`ntt_engine_1200`, and its LEF equals its base's.

The stage also maps a change that no single pin edit gives onto spare gates
and flip-flops (`flow/eco_map.py`, specification section *Mapping onto spare
cells*). eco2 did not need it. Two scratch edits on `ntt_engine_1200_eco1`,
which do not ship, exercised it at 833.3 ps (record `eco-map-1`): a parity
term of three XOR2 and an SLVT NAND2 spare, and a new register on a spare
SDFHx1 with an OAI21, each passing sign-off's slack, electrical and frozen
checks.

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
- The bases and eco1 keep the ingress setup that release 1.2 lost (+3.5 ps
  in `ntt_engine`, +11.2 ps in `ntt_engine_1200`), since their layers are
  released; eco2 recovers it in metal. The flow fix (hold repair of the port
  inputs on extracted parasitics) waits for the next all-layer revision
  (record `ingress-1`). Why the 1.2 clock tree has the 78 um net behind the
  gap, and why the faster grade's repair took a second buffer, was not traced.
- `ntt_engine_eco2` is limited by eleven `s_axis_tvalid` paths at +5.7 ps,
  which pass `hold5268`, whose driver net runs up to M7 and cannot be
  rerouted in a metal revision.
- The spare mapping stage searches up to four gates and 20 cone inputs, counts
  every new gate against the endpoint's worst slack when it picks SLVT spares,
  and does not handle removed registers or added registers that feed each
  other. It was exercised on two scratch edits of the faster grade alone, and
  no routed trial used an INV, BUF, AND2, OR2, NOR2, AOI21 or AO22 spare. Its
  per-path slacks come from a session on sign-off's parasitics, while sign-off
  itself judged each trial's slack, electrical and frozen checks. The mapping
  is a stage of its own: the revision's stage stops on a change that no pin
  edit gives, and the mapping is then run and applied in the same session.
- A used spare flip-flop stays off the chains and keeps its spare name, so the
  scan shift check does not count it, and the project reports no stuck-at
  fault coverage that would name it; its logic is left to the functional bench.
- The old net of each ECO edit keeps a stub of wire that no longer reaches the
  moved pin (on M4 and M5 in `ntt_engine_1200_eco1`, on M4 and above under an
  upper via in both eco2 levels).
- In eco2, TLAST does not tell the four segments of a tile apart, and a reset
  during readout leaves the open segment without its TLAST; the interface
  specification tells a receiver to count segments and to drop an open one on
  reset.
- Neither mutant draw of sign-off holds a mutant of eco2's new compare; the
  negative cases `eco2_last_511_only` and `eco2_segment_early` and the TLAST
  monitor cover it (record `eco2-function`).
- The slow Liberty view of `ntt_engine_1200` asks 5.2 ps more setup of
  `s_axis_tuser` and `s_axis_tlast` than the flat block at release 1.1
  (`views-2`); the views check still allows a view to be pessimistic by up
  to 10 ps.
- The lane multipliers' partial-product stage was not split. The lanes hold
  4,331 of the faster grade's 8,039 SLVT cells (run `signoff-8`), against
  4,239 of 7,225 at release 1.1.
- Two mutants survive in every level, the two of release 1.0, both
  equivalent by reasoning (run `verification-1`, records `eco1-function` and
  `eco2-function`).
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
  revisions eco1 and eco2, the metal-only ECO, the ingress timing and the
  mapping onto spare cells.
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
| `eco/` | The revisions eco1 and eco2 as patches of the RTL, model and bench, eco2's ingress edits, the script that applies them, the digests of the routed bases and of eco1, and the spare mapping trials (`eco/trials/`, not shipped) |
| `tb/` | Top-level bench, four-state reset bench, simulation models of the SRAM and clock-gate cells |
| `model/` | Python reference model and its tests |
| `tests/` | Case generator and generated cases, unit benches, CI driver, own checks' bad inputs (`tests/cases/own/`) |
| `constraints/` | SDC of both modes (`func`, `shift`) |
| `flow/` | Flow settings, floorplan, pin, grid, spare, scan, clock tree, routing and ECO hooks, the metal revisions' stage with its timing edits and spare mapping, views, checks |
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

runs what CI runs on every landing (about 15 minutes): the
model's tests, the arithmetic unit benches, the check that both grades' design
files list the same sources, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check and the
gated-flop and SLVT check, the flow through global placement with its
floorplan and scan checks, each own check on its bad input from
`tests/cases/own/`, the scan shift on the placed netlist, equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF, for
`ntt_engine_1200` the bench at 833.3 ps and `signoff run --early` on its
synthesized netlist, and for eco1 and eco2 the patched sources, model and
bench, coverage and mutants, the bench failing on the bad egresses of each
revision, and `signoff run --early` of all four revision levels on their
synthesized netlists. It ends with a line `N passed, N failed`. The goals
wait for `make signoff`, because the die area goal needs the layout.

```
make signoff
```

rebuilds every level from the checkout and signs it off with the own scripts
after it (`signoff/run_all.sh`): both grades side by side at 7 threads, then
eco1 and eco2 of both grades while the bases are signed off, and each level
signed off as soon as it is built, two at a time. It ends with each level's
verdict, and `make signoff SIGNOFF_ARGS=--record` records the figures in
`runs/signoff.csv`. The whole run took 112 minutes on 15 cores (run
`signoff-9`). Make `build/` a link to a folder outside the checkout first.

For work on one level, every stage target (`make place`, `cts`, `route`,
`eco`, `final`, `views`) takes `GRADE=1067` (the default) or `GRADE=1200`,
and `REVISION=base` (the default), `REVISION=eco1` or `REVISION=eco2`:

| Level | Build folder | Sign-off alone |
|---|---|---|
| `ntt_engine` | `build/flow/` | `make signoff-1067` |
| `ntt_engine_1200` | `build/flow_1200/` | `make signoff-1200` |
| `ntt_engine_eco1` | `build/eco1/flow/` | `make signoff-eco1` |
| `ntt_engine_1200_eco1` | `build/eco1/flow_1200/` | `make signoff-1200-eco1` |
| `ntt_engine_eco2` | `build/eco2/flow/` | `make signoff-eco2` |
| `ntt_engine_1200_eco2` | `build/eco2/flow_1200/` | `make signoff-1200-eco2` |

The faster grade is the same RTL clocked at 833.3 ps in the same outline with
the same pins. Its views are named `ntt_engine_1200` throughout (file names,
LEF macro, GDS top cell, Liberty cell and netlist module), and sign-off holds
its outline, pins and pin order to the routed `ntt_engine`, so its targets
build `ntt_engine` first. Its design file, `design_1200.json`, must list the
same files as `design.json`, which `make check-designs` checks. A revision
level keeps the macro name of its grade. eco1 starts from its grade's routed
base, which must equal the digest in `eco/base/` (`ECO_BASE_COMMIT` in the
Makefile names the commit whose flow built that base), and eco2 from eco1,
which must equal the digest in `eco/eco1/` (`ECO1_COMMIT` names the commit
whose ECO stage builds it).
