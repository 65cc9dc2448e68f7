# Hutchinsonite-NTT

Hutchinsonite-NTT is a batched number-theoretic transform engine for a STARK
proof accelerator. It computes forward and inverse transforms over the
BabyBear field (p = 2^31 - 2^27 + 1) on tiles of four 512-point columns, in
three radix-8 passes, and streams them between two 128-bit AXI4-Stream ports.
This repository takes it from SystemVerilog RTL to a hard macro in ASAP7, in
two speed grades built from one RTL: `ntt_engine` at 937.5 ps (1.0667 GHz,
for LPDDR5X-8533 memory) and `ntt_engine_1200` at 833.3 ps (1.2 GHz, for
LPDDR5X-9600). Each is a 193.536 x 120.960 um block with ten 256x64 SRAMs and
about 38,000 to 40,000 standard cells, and the two have the same outline, pins
and port behaviour, so that either drops into the same place.

![Layout of ntt_engine, revision B, release 2.1: cells (red), spare groups (green), SRAM rows on the north and south edges](doc/images/layout.png)

*Cells (red), spare cells (green) and the ten SRAMs of `ntt_engine` in run
`signoff-12`; ingress on the west edge, egress on the east edge, 41 spare
groups within 15.8 um of every row position. The faster grade is
[doc/images/layout_1200.png](doc/images/layout_1200.png). `make eco-picture`
draws them.*

**Release 2.1** is commit dc679a1, revision B of both grades, and
replaces release 2.0 (a146bba) as revision B. Its ports behave as release
2.0's: `m_axis_tlast` on result beats 127, 255, 383 and 511 of a tile, and a
flagged tile's `m_axis_tuser[1]` on every result beat. It keeps the RTL, the
locked bench and cases, the macro names, the outline, every pin's shape,
layer and place, the modes and the limits; the own step `release_abstract`
holds each grade's abstract to release 1.3's. From a fresh clone at the
release commit, `make signoff SIGNOFF_ARGS=--release` (run `signoff-13`)
rebuilt both levels and gave `SIGNOFF PASS` for each under the release bars,
with every own script passing (record
[runs/release-2.1.rst](runs/release-2.1.rst)). The figures in
`runs/signoff.csv` come from run `signoff-12` (`--record` at fa5fc5b, whose
flow and sources for the base levels equal the release commit's), whose
DEFs the release run rebuilt byte for byte.

Release 2.1 traced release 2.0's clock tree and synthesis growth to their
causes (record [runs/clock-tree-2.rst](runs/clock-tree-2.rst)):

- **Clock tree.** The tree builder's skew limit of 25 ps lay below the
  reserve alone that the builder keeps inside its limit for legalizing and
  routing (49 to 52 ps), and the builder's tree swung with whatever
  placement it started from: 614 to 822 buffers over
  the twelve trees built at that limit, with one more level in release
  2.0's. Neither input that changed before the tree (the folded egress and
  the spare flip-flops' chain hops) moves it back alone, and both together
  give release 1.3's tree exactly. One build that changes the limit alone
  took the clock group below release 1.3's in both grades. The builder now
  gets 35 ps, the project's 40 ps less the largest rise seen from its own
  estimate to sign-off's figure.
- **Synthesis.** Renamed and reordered variants of either RTL give the same
  netlist, but synthesis meets the gates in an order that any change of the
  logic draws anew, and six draws of each RTL spread by 552 and 703 cells.
  Release 1.3's netlist was the least of its draws and release 2.0's the
  largest of the folded RTL's; the medians lie 150 cells apart and the
  egress, the only unit that the fold changed, kept 556 cells at both. The
  RTL is unchanged. Synthesis now builds eight draws and keeps the best by
  its own estimate of the layout.
- **Skew.** In releases 1.3 and 2.0 the latest clock pins are the ingress
  flops at the west edge in every measure. In release 2.0's build and in
  the development build `dev4` (39.8 ps) the two ends lie on the same two
  flops, about 1 ps apart each, so the settings after the tree moved skew by
  the 1.9 ps between them. Release 2.1's settings read 30.3 and 38.6 ps, and
  30.2 and 37.3 ps in a build that differs from them after the tree only.
  The specification now states that the 40 ps limit holds sign-off's clock
  skew figure; the plan's own measure is recorded by branch beside it, and
  no SRAM is clocked later.

The tables give release 2.1 against releases 1.3 and 2.0 in both grades, on
every target of the release and of the mission. All columns come from the
same power runs, windows, corner and periods: release 1.3 from run
`signoff-9` (records `baseline-1.3` and `hold-1`), release 2.0 from
`signoff-10`, release 2.1 from `signoff-12`. Each power and area bound is
the better of releases 1.3 and 2.0. `flow/release_table.py` writes the
tables from the figures of `make figures`, kept in `runs/figures/`.

`ntt_engine`

| Figure | Target | 1.3 | 2.0 | 2.1 | met |
|---|---|---|---|---|---|
| Clock group power, full load | <= 4.29 mW | 4.29 mW | 4.68 mW | 3.97 mW (-7.5%) | yes |
| Clock tree cells |  | 616 | 766 | 632 |  |
| Clock skew, sign-off's figure | <= 40 ps | 36.9 ps | 41.9 ps | 30.3 ps | yes |
| Standard-cell power, full load | <= 29.83 mW | 29.83 mW | 30.30 mW | 29.17 mW (-2.2%) | yes |
| Standard-cell power, aim | <= 28.34 mW |  |  | 29.17 mW | **no** |
| Standard-cell area, spares and fill aside | <= 6209.8 um2 | 6209.8 um2 | 6238.2 um2 | 6132.2 um2 (-1.2%) | yes |
| Standard-cell area, aim | <= 6085.6 um2 |  |  | 6132.2 um2 | **no** |
| Standard-cell leakage, TT | 10% below 1.3 | 48.2 uW | 20.0 uW | 20.3 uW (-57.9%) | yes |
| SLVT share of standard cells | <= 8% | 11.3% | 1.9% | 2.7% | yes |
| Worst setup slack, sign-off | >= +10 ps | +3.5 ps | +20.2 ps | +21.3 ps | yes |
| Setup slack of every ingress input | >= +30 ps | +3.5 ps | +55.4 ps | +56.4 ps | yes |
| Hold slack, sign-off | >= 0 | +11.4 ps | +2.1 ps | +2.6 ps | yes |
| Excess hold buffers | <= 5% | 893 of 1294 (69.0%) | 0 of 118 (0.0%) | 0 of 108 (0.0%) | yes |
| Hold buffers on scan hops | reported | 116 | 8 | 8 |  |
| Clock slew at every clock pin, slow corner | <= 75 ps | 65.6 ps | 68.8 ps | 66.1 ps | yes |
| Global-route overflow into detailed routing | none | 0 tracks | 0 tracks | 1 track | **no** |
| First detailed-routing iteration: violations, in the central band | recorded | 1835, 979 | 1732, 896 | 1680, 832 |  |
| Tile latency, gap-free | 2083 cycles in both grades | 2083 | 2083 | 2083 | yes |
| Idle / full-load power | <= 16% | 7.4% | 7.3% | 6.8% | yes |
| Half-load / full-load power | <= 60% | 54.4% | 54.4% | 54.2% | yes |
| Flops behind clock gates | >= 92% | 94.7% | 94.7% | 94.7% | yes |
| SLVT share, mission limit | <= 25% | 11.3% | 1.9% | 2.7% | yes |
| Static IR drop | <= 2% | 1.40% | 1.32% | 1.23% | yes |
| Hold buffers |  | 1294 | 118 | 108 |  |
| Standard cells |  | 38963 | 38579 | 37810 |  |

`ntt_engine_1200`

| Figure | Target | 1.3 | 2.0 | 2.1 | met |
|---|---|---|---|---|---|
| Clock group power, full load | <= 5.13 mW | 5.13 mW | 5.57 mW | 4.54 mW (-11.4%) | yes |
| Clock tree cells |  | 734 | 802 | 623 |  |
| Clock skew, sign-off's figure | <= 40 ps | 34.7 ps | 30.2 ps | 38.6 ps | yes |
| Standard-cell power, full load | <= 35.14 mW | 35.69 mW | 35.14 mW | 34.03 mW (-4.7%) | yes |
| Standard-cell power, aim | <= 33.91 mW |  |  | 34.03 mW | **no** |
| Standard-cell area, spares and fill aside | <= 6418.2 um2 | 6473.7 um2 | 6418.2 um2 | 6342.3 um2 (-2.0%) | yes |
| Standard-cell area, aim | <= 6344.2 um2 |  |  | 6342.3 um2 | yes |
| Standard-cell leakage, TT | 20% below 1.3 | 80.9 uW | 37.5 uW | 33.1 uW (-59.1%) | yes |
| SLVT share of standard cells | <= 12% | 19.2% | 5.9% | 4.8% | yes |
| Worst setup slack, sign-off | >= +10 ps | +11.2 ps | +19.1 ps | +18.4 ps | yes |
| Setup slack of every ingress input | >= +30 ps | +11.2 ps | +53.1 ps | +51.0 ps | yes |
| Hold slack, sign-off | >= 0 | +7.2 ps | +3.3 ps | +2.5 ps | yes |
| Excess hold buffers | <= 5% | 695 of 1144 (60.8%) | 2 of 131 (1.5%) | 0 of 134 (0.0%) | yes |
| Hold buffers on scan hops | reported | 140 | 7 | 21 |  |
| Clock slew at every clock pin, slow corner | <= 75 ps | 65.3 ps | 65.5 ps | 65.1 ps | yes |
| Global-route overflow into detailed routing | <= 2 tracks | 1 track | 2 tracks | 0 tracks | yes |
| First detailed-routing iteration: violations, in the central band | recorded | 1797, 878 | 1578, 754 | 1558, 733 |  |
| Tile latency, gap-free | 2083 cycles in both grades | 2083 | 2083 | 2083 | yes |
| Idle / full-load power | <= 16% | 6.9% | 7.4% | 6.6% | yes |
| Half-load / full-load power | <= 60% | 54.1% | 54.4% | 54.1% | yes |
| Flops behind clock gates | >= 92% | 94.7% | 94.7% | 94.7% | yes |
| SLVT share, mission limit | <= 25% | 19.2% | 5.9% | 4.8% | yes |
| Static IR drop | <= 2% | 1.46% | 1.54% | 1.34% | yes |
| Hold buffers |  | 1144 | 131 | 134 |  |
| Standard cells |  | 41728 | 40641 | 39938 |  |

Release 2.1 misses one target that release 2.0 met and two aims:

- Global routing leaves 1 track of overflow in `ntt_engine` where detailed
  routing starts (none at release 2.0), on one gcell edge at x 87.8 um,
  y 32.5 um: the pin edge of the table store's southern SRAM, where the
  wires into its pins and those crossing over it share the upper horizontal
  layer (capacity 8, usage 9). Two attempts at release 1.3's layer
  adjustments did not remove it: soft blockages before the pin edges of the
  SRAMs without a partner (5 tracks) and a routability target of 0.70 in
  global placement (1 track, at another SRAM's pin edge). Every overflow of
  the trace builds lies at an SRAM edge or in the central band, and where it
  falls follows the placement; no third attempt with a cause to act on was
  found. `ntt_engine_1200` has none (2 tracks at release 2.0). The first
  detailed-routing iteration leaves fewer violations than at releases 1.3
  and 2.0, in the band too, and detailed routing ends without violations.
- Full-load standard-cell power is 29.17 and 34.03 mW, under both bounds
  (29.83 and 35.14 mW) but above the aims of 5% below release 1.3 (28.34 and
  33.91 mW). Standard-cell area is 6132.2 um2 in `ntt_engine`, under its
  bound but above the aim of 2% below release 1.3 (6085.6 um2); the faster
  grade meets its aim (6342.3 against 6344.2 um2). No attempt on the aims
  was made beyond the two fixes above, which took 1.13 and 1.11 mW and
  106.0 and 75.9 um2 off release 2.0.

Timing ranked first and gave nothing: worst setup is +21.3 and +18.4 ps,
every ingress input keeps +56.4 and +51.0 ps, and hold +2.6 and +2.5 ps. The
worst paths of each level by class are in
[runs/release-2.1.rst](runs/release-2.1.rst). Setup is limited in
`ntt_engine` by the output staging's write into a data buffer SRAM and the
butterfly's reductions (+21.3 to +23.8 ps), and in `ntt_engine_1200` by the
port reset into the egress registers and the lane multipliers' partial
products (+18.4 and +19.3 ps). Hold is closest at the table store's SRAM
write-data inputs in both grades (+2.6 and +2.5 ps at the fast corner).

The power runs, at the typical corner from zero-delay activity of the
testbench's runs on the scan-inserted netlist, each grade at its own period
(estimates, run `signoff-12`):

| Run | `ntt_engine`: standard cells / SRAM models | `ntt_engine_1200`: standard cells / SRAM models |
|---|---|---|
| Full load (`test=workload`) | 29.17 / 30.09 mW | 34.03 / 33.69 mW |
| Half load (`test=half`) | 15.82 / 30.04 mW | 18.40 / 33.63 mW |
| Idle (`test=idle`) | 2.00 / 29.98 mW | 2.24 / 33.57 mW |

Of the full-load standard-cell power, the sequential, combinational and clock
groups draw 10.86, 14.34 and 3.97 mW in `ntt_engine` (10.99, 14.63 and 4.68 mW at release
2.0, 10.88, 14.66 and 4.29 mW at release 1.3) and 12.55, 16.94 and 4.54 mW in
`ntt_engine_1200` (12.40, 17.16 and 5.58 mW; 12.47, 18.10 and 5.13 mW).

Release 2.0 (a146bba, runs `signoff-10` and `signoff-11`) stays buildable
from its commit; its record is [runs/release-2.0.rst](runs/release-2.0.rst).

## Revision B

- **Sources.** `rtl/`, `model/`, the bench and the cases are release 1.3's
  eco2 sources byte for byte (record `fold-1`). The case generator writes
  `eco2_segments` beside the other eleven runs, and the bench and its cases
  are locked as release 1.3 built them for eco2.
- **Hold.** The repairs before detailed routing fix only misses larger than
  30 ps and leave every port path alone, because the global-route estimate
  read every port group 12 to 54 ps low against sign-off while every unit and
  clock branch stayed within 7 ps at the median (record `hold-1`). The last
  repair runs in the ECO stage on extracted parasitics, buffers only the
  ends that miss 4 ps, and routes only the changed nets. Hold buffers fell
  from 1,294 and 1,144 at release 1.3 to 108 and 134 (118 and 131 at release
  2.0), and the own step `hold_excess` counts the excess ones in sign-off's
  own timing (at most 5%; release 1.3 had 69.0% and 60.8%, release 2.1 has
  none).
- **Ingress.** The flow's repairs see the ingress budget 30 ps tighter than
  the constraints give it, so that every ingress input keeps 30 ps at
  sign-off.
- **Thresholds.** Synthesis maps to RVT, LVT and SLVT. In the ECO stage,
  before its repairs, every cell whose worst setup path keeps 20 ps goes from
  SLVT to LVT and then from LVT to RVT, with no wire changed, since the flavours
  share one footprint (`flow/vt_recover.tcl`). The SLVT share fell from
  11.3% and 19.2% to 2.7% and 4.8%, and leakage by more than half.
- **Synthesis draws** (release 2.1). Synthesis builds eight draws of the
  order in which it meets the gates and keeps the best by its own estimate
  (`SYNTH_TRIES=8`; draws 3 and 4 stood, 34,291 and 36,281 standard cells).
  A metal revision or spare trial synthesizes its patched sources with the
  base's draw alone, so that its netlist differs from the base's only where
  the patch does (`make print-synth-seed SEED_FROM=build/flow_1200`).
- **Clock tree** (release 2.1). The builder's skew limit is 35 ps in place
  of 25 ps, which lay below its own reserve for legalizing and routing. The
  trees have 632 and 623 cells (616 and 734 at release 1.3, 766 and 802 at
  release 2.0), with the sinks mostly on BUFx4, and the clock plan's rules
  are unchanged.
- **Spares.** The spare groups are placed again by release 1.2's plan, and
  the 41 spare flip-flops are on the scan chains, D tied, the chains 962 or
  963 flops long (record `spare-chains-1`). The chain records name them.
- **Next metal revision.** `eco/base/` holds the digests of both grades'
  routed databases (every instance and every shape of every layer), which
  the own step `base_digest` checks after each sign-off and the metal-revision
  stage checks before it starts. A metal revision is a folder `eco/NAME` of
  patches, built with `REVISION=NAME`. Both spare mapping trials ran on
  release 2.0's `ntt_engine_1200` (record `eco-map-2`). `map_flop` took a
  spare flip-flop in its chain place and an AOI21, and passed sign-off's
  slack, electrical and frozen checks at 833.3 ps. `map_cone` mapped onto
  three XOR2 spares and routed 10 nets on M2 to M4 with every upper layer
  held, but sign-off read its TLAST path at -147.8 ps, which shows that the
  stage's price of a spare gate on a long wire is too low. Neither ships.
  On release 2.1's `ntt_engine_1200`, `map_flop` ran again with the patched
  sources at the base's synthesis draw: it took `spare_17_flop` in its chain
  place, a NOR2 and an OR2, routed 7 nets with every layer above M4 held,
  and passed sign-off's slack, electrical and frozen checks at 833.3 ps (new
  paths at +21.9 ps setup and +21.0 ps hold at their worst; record
  `eco-map-2`). It does not ship.

## Revision A

Revision A is the base of each grade (releases 1.0 and 1.1) with two metal
revisions on it, eco1 (release 1.2) and eco2 (release 1.3). Its six levels
are built and signed off from release 1.3's commit, which holds their
limits: clone this repository, check out f14c341, make `build/` a link to a
folder outside the checkout, and run `make signoff` there (about 112
minutes on 15 cores, run `signoff-9`). Sign-off's lock check compares the
checkout with the lock beside the repository, which now holds revision B's
bench and cases and no longer the limits of the metal-revision levels, so by
that check's definition a sign-off of f14c341 against today's lock fails
there; this was not run. Its layouts and other checks are as release 1.3
recorded them. Releases 1.0 (5a10dc3), 1.1 (8ea2fe2)
and 1.2 (dc5e7fd) stay buildable from their commits.

## Open items

No sign-off item is open in either level, and there is no `tb/pending`.
`signoff/pending` holds one row of the project's own, which sign-off does not
read. Besides the missed target and aims above, these are known:

- The hold repair's last margin is 4 ps in the flow's timing, and sign-off
  reads hold at +2.6 and +2.5 ps, both at the table store's SRAM inputs,
  whose timing sign-off estimates from the SRAM's typical view. A group error
  larger than the one measured in `hold-1` would show as hold buffers that
  the own step counts as excess.
- The starting utilization of `ntt_engine`'s synthesized netlist is 54.5%,
  above the 53% +- 1.5% that sized the outline at release 1.0. The outline is
  now release 1.3's and held there, so the floorplan check reports the figure
  without judging it.
- The spare mapping stage searches up to four gates and 20 cone inputs,
  prices every spare gate at 30 ps, which the `map_cone` trial on revision B
  showed to be far too low for an RVT XOR2 with 12 to 24 um of wire, does not
  handle removed registers or added registers that feed each other, and is
  not chained automatically into the metal-revision stage.
- The metal-revision stage (`REVISION=NAME`) was not run on revision B,
  since no revision is asked for yet. The mapping trials ran its edit and
  route procedures and sign-off's frozen check on revision B.
- The slow Liberty view of `ntt_engine_1200` may read port setup up to 10 ps
  apart from the flat block, which the views check allows.
- Two mutants survive in every level, the two of release 1.0, both
  equivalent by reasoning (run `verification-1`).
- The routed netlist's equality with the RTL is a proof but for 564 of
  23,896 and 580 of 23,898 compare points in the lane multipliers' partial
  products, which
  rest on 20,000 random cycles; scan outputs are compared in functional mode
  only.
- The lane multipliers' partial-product stage was not split or restructured:
  three carry-save variants were slower where it counts (record `lanes-2`).
- The RTL is built for four lanes only; `LANES` = 2 is not implemented
  (record `lanes`).
- The IR drop is fed over the block's own M9 straps; the accelerator's bump
  places were not given.
- The repairs before detailed routing keep the port nets from hold repair,
  which leaves the nets between a port and a data-enable mux open to it; in
  the development build `dev4` three ingress hold buffers went in there.
- The builder's limit does not bound the skew of every placement: with the
  same 35 ps limit the attempt `tr-pins` (record `clock-tree-2`) read
  51.8 ps in `ntt_engine_1200`, from the builder's own estimate of 47.9 ps;
  of the ten trace layouts built at 35 or 40 ps and signed off, two read
  over 40 ps.
  Release 2.1's skew (30.3 and 38.6 ps, 30.2 and 37.3 ps in a build that
  differs after the tree) is a figure of its layouts, held by sign-off, not
  a property of the flow; a new placement must be signed off again.
- The own power script failed on one trace build (`tr-hold15`'s
  `ntt_engine_1200`): the power analysis stops at an instance
  `$unnamedudp1` that the simulation wrote into the activity file for a
  primitive of a cell model (STA-0169). Release 2.1's runs pass; the cause
  was not traced.
- The trace builds of record `clock-tree-2` were signed off for timing,
  clocks, electrical rules and placement only, and `tr-clone`'s builder
  option made no gate copy, for reasons not looked into.
- The development builds (`hb`, `s`, `e` and `dev` runs of record
  `recovery-1`) were not signed off, but for `dev2` to `dev5`; two scratch
  builds (`e2`, `e5`) were partly overwritten by a make call at another
  thread count after their figures were read.

## Documents

- [doc/specification.rst](doc/specification.rst): units, bank map, schedule,
  latency, egress rules, clocking and the clock plan, hold repair and
  thresholds, reset, floorplan, spare cells, metal revisions of revision B,
  the mapping onto spare cells and the revision history.
- [doc/interface.rst](doc/interface.rst): ports, packets, framing, TLAST and
  flags, timing at the ports and reset, as the bench and the model read them.
- [doc/integration.rst](doc/integration.rst): revision B, views, pins, power
  runs, scan chains and port budgets for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases
  and what covers each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine, one module per file; `ntt_pkg.sv` first |
| `eco/` | The script that makes a metal revision's sources from `eco/NAME` patches, the digests of revision B's routed databases (`eco/base/`), and the spare mapping trials (`eco/trials/`, not shipped) |
| `tb/` | Top-level bench, four-state reset bench, simulation models of the SRAM and clock-gate cells (locked) |
| `model/` | Python reference model and its tests |
| `tests/` | Case generator and generated cases (locked), unit benches, CI driver, own checks' bad inputs (`tests/cases/own/`) |
| `constraints/` | SDC of both modes (`func`, `shift`) |
| `flow/` | Flow settings, floorplan, pin, grid, spare, scan, clock tree, hold, routing and ECO hooks, the threshold raise, the metal-revision stage with its spare mapping, views, checks, census and figures, and the clock tree and synthesis trace (`clock_trace.py`, `clock_branches.py`, `clock_power.py`, `synth_spread.sh`) |
| `signoff/` | Sign-off configuration, locked limits, release 1.3's abstract (`signoff/reference/`), own scripts |
| `tools/` | Everything specific to the synthesis, place-and-route, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `runs/` | Run table, records and the figures behind the release table (`runs/figures/`) |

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

runs what CI runs on every landing (about 15 minutes): the model's tests, the
arithmetic unit benches, the check that both grades' design files list the
same sources, `signoff run --only lock,design,bench,coverage,mutants`, the
four-state reset check and the gated-flop and SLVT check, the flow through
global placement with its floorplan and scan checks, each own check on its
bad input from `tests/cases/own/` (the bench on three bad egresses among
them), the scan shift on the placed netlist, equivalence of the placed
netlist with the RTL, `signoff run --early` on the placed DEF, and for
`ntt_engine_1200` the bench at 833.3 ps and `signoff run --early` on its
synthesized netlist. It ends with a line `N passed, N failed`. The goals wait
for `make signoff`, because the die area goal needs the layout.

```
make signoff
```

rebuilds both levels from the checkout, side by side at 7 threads, and signs
each off with the own scripts after it (`signoff/run_all.sh`). It ends with
each level's verdict, and `make signoff SIGNOFF_ARGS=--record` records the
figures in `runs/signoff.csv`. The whole run took 46 minutes on 15 cores
(run `signoff-13`). Make `build/` a link to a folder outside the checkout
first. The own scripts after sign-off are the netlist figures, the
floorplan and spare checks, the reset checks on the RTL and the netlist, the
scan shift through every chain, the clock slew, the views, the power ratios,
the excess hold buffers, the faster grade's abstract against `ntt_engine`'s,
each abstract against release 1.3's, and each routed database against its
digest in `eco/base/`.

For work on one level, every stage target (`make place`, `cts`, `route`,
`eco`, `final`, `views`) takes `GRADE=1067` (the default) or `GRADE=1200`;
keep `THREADS=7`, since the stages' stamps hold it and placement follows the
thread count:

| Level | Build folder | Sign-off alone |
|---|---|---|
| `ntt_engine` | `build/flow/` | `make signoff-1067` |
| `ntt_engine_1200` | `build/flow_1200/` | `make signoff-1200` |

After a sign-off, `make figures` (with `GRADE`) writes the level's figures
against revision B's targets, `make drt-first` counts the detailed router's
violations after its first iteration, `make eco-picture` draws the layout
with its spare groups, and `make eco-map-trial TRIAL=map_cone` or
`TRIAL=map_flop` runs a spare mapping trial on the faster grade.

The faster grade is the same RTL clocked at 833.3 ps in the same outline with
the same pins. Its views are named `ntt_engine_1200` throughout (file names,
LEF macro, GDS top cell, Liberty cell and netlist module), and sign-off holds
its outline, pins and pin order to the routed `ntt_engine`, so its targets
build `ntt_engine` first. Its design file, `design_1200.json`, must list the
same files as `design.json`, which `make check-designs` checks. A metal
revision `REVISION=NAME` starts from its grade's routed base, which must
equal the digest in `eco/base/`, and keeps the macro name of its grade.
