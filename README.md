# Hutchinsonite-NTT

Hutchinsonite-NTT is a batched number-theoretic transform engine for a STARK
proof accelerator. It computes forward and inverse transforms over the
BabyBear field (p = 2^31 - 2^27 + 1) on tiles of four 512-point columns, in
three radix-8 passes, and streams them between two 128-bit AXI4-Stream ports.
This repository takes it from SystemVerilog RTL to a hard macro in ASAP7, in
two speed grades built from one RTL: `ntt_engine` at 937.5 ps (1.0667 GHz,
for LPDDR5X-8533 memory) and `ntt_engine_1200` at 833.3 ps (1.2 GHz, for
LPDDR5X-9600). Each is a 193.536 x 120.960 um block with ten 256x64 SRAMs and
about 39,000 to 41,000 placed cells, and the two have the same outline, pins
and port behaviour, so that either drops into the same place.

![Layout of ntt_engine, revision B: cells (red), spare groups (green), SRAM rows on the north and south edges](doc/images/layout.png)

*Cells (red), spare cells (green) and the ten SRAMs of `ntt_engine` in run
`signoff-10`; ingress on the west edge, egress on the east edge, 41 spare
groups within 15.8 um of every row position. The faster grade is
[doc/images/layout_1200.png](doc/images/layout_1200.png). `make eco-picture`
draws them.*

**Release 2.0** is commit a146bba, revision B of both grades: the next full
mask set after revision A (releases 1.0 to 1.3). It folds revision A's two
metal revisions into the sources, so that the ports behave as release 1.3's
eco2 levels did (`m_axis_tlast` on result beats 127, 255, 383 and 511 of a
tile, a flagged tile's `m_axis_tuser[1]` on every result beat). It repairs
hold only where sign-off's timing needs it, raises every cell's threshold
that timing allows after routing, and puts the spare flip-flops on the scan
chains. It keeps the macro names, the outline, every pin's shape, layer and
place, the modes and the limits, so that a revision B macro drops into a
revision A macro's place; the own step `release_abstract` holds each grade's
abstract to release 1.3's. From a fresh clone at the release commit,
`make signoff SIGNOFF_ARGS=--release` (run `signoff-11`) rebuilt both levels
and gave `SIGNOFF PASS` for each under the release bars, with every own
script passing. The figures in `runs/signoff.csv` come from run `signoff-10`
(`--record` at 3804d65), whose DEFs the release run rebuilt byte for
byte. Revision A's six levels are built from release 1.3's commit (see
*Revision A* below).

The table gives revision B against release 1.3 on every target of the
revision and of the mission. Both columns come from the same power runs,
windows, corner and periods: release 1.3 from its release build (run
`signoff-9`, measured in records `baseline-1.3` and `hold-1`), revision B
from run `signoff-10`. `flow/revision_table.py` writes it from the figures of
`make figures`, kept in `runs/figures/`.

| Figure | Target | `ntt_engine` 1.3 | `ntt_engine` B | met | `ntt_engine_1200` 1.3 | `ntt_engine_1200` B | met |
|---|---|---|---|---|---|---|---|
| Standard-cell power, full load | <= 28.34 mW / <= 33.91 mW | 29.83 mW | 30.30 mW (+1.6%) | **no** | 35.69 mW | 35.14 mW (-1.5%) | **no** |
| Standard-cell leakage, TT | 10% lower / 20% lower | 48.2 uW | 20.0 uW (-58.6%) | yes | 80.9 uW | 37.5 uW (-53.6%) | yes |
| SLVT share of standard cells | <= 8% / <= 12% | 11.3% | 1.9% | yes | 19.2% | 5.9% | yes |
| Standard-cell area, spares and fill aside | 2% lower | 6209.8 um2 | 6238.2 um2 (+0.5%) | **no** | 6473.7 um2 | 6418.2 um2 (-0.9%) | **no** |
| Worst setup slack, sign-off | >= +10 ps | +3.5 ps | +20.2 ps | yes | +11.2 ps | +19.1 ps | yes |
| Setup slack of every ingress input | >= +30 ps | +3.5 ps | +55.4 ps | yes | +11.2 ps | +53.1 ps | yes |
| Excess hold buffers | <= 5% | 893 of 1294 (69.0%) | 0 of 118 (0.0%) | yes | 695 of 1144 (60.8%) | 2 of 131 (1.5%) | yes |
| Hold buffers on scan hops | reported | 116 | 8 |  | 140 | 7 |  |
| Global-route overflow into detailed routing | none | 0 tracks | 0 tracks | yes | 1 tracks | 2 tracks | **no** |
| First detailed-routing iteration: violations, in the central band | recorded | 1835, 979 | 1732, 896 |  | 1797, 878 | 1578, 754 |  |
| Hold slack, sign-off | >= 0 | +11.4 ps | +2.1 ps | yes | +7.2 ps | +3.3 ps | yes |
| Idle / full-load power | <= 16% | 7.4% | 7.3% | yes | 6.9% | 7.4% | yes |
| Half-load / full-load power | <= 60% | 54.4% | 54.4% | yes | 54.1% | 54.4% | yes |
| Flops behind clock gates | >= 92% | 94.7% | 94.7% | yes | 94.7% | 94.7% | yes |
| SLVT share, mission limit | <= 25% | 11.3% | 1.9% | yes | 19.2% | 5.9% | yes |
| Static IR drop | <= 2% | 1.40% | 1.32% | yes | 1.46% | 1.54% | yes |
| Clock slew at every clock pin, slow corner | <= 75 ps | 65.6 ps | 68.8 ps | yes | 65.3 ps | 65.5 ps | yes |
| Clock skew, slow corner | <= 40 ps | 36.9 ps | 41.9 ps | **no** | 34.7 ps | 30.2 ps | yes |
| Tile latency, gap-free | <= 2200 cycles, equal in both grades | 2083 | 2083 | yes | 2083 | 2083 | yes |
| Hold buffers |  | 1294 | 118 |  | 1144 | 131 |  |
| Standard cells |  | 38963 | 38579 |  | 41728 | 40641 |  |

The release 1.3 column is its bases'. Its eco2 levels had recovered the
ingress in metal (+5.7 and +14.4 ps worst setup, +41.1 and +33.3 ps into
`u_ingress.mode`) and drew the bases' power to within 1 uW.

Revision B misses four targets. Power, area and overflow each had three
attempts:

- Full-load standard-cell power is 30.30 mW in `ntt_engine` (+1.6%) and
  35.14 mW in `ntt_engine_1200` (-1.5%), against 5% below release 1.3.
  Leakage is under 0.1% of it, so the threshold raise that cut leakage by
  more than half moved the total by the internal power of the raised cells
  alone. The clock group grew by about 0.4 mW: the tree builder made 766 and
  802 buffers for the same 7,710 sinks against 614 and 734 at release 1.3,
  with smaller leaf clusters, for reasons not traced. The attempts were
  synthesis to RVT and LVT only (`dev2`, 30.31 and 35.24 mW), a denser
  placement (`e5`, 30.07 mW in `ntt_engine`) and the flow of release 2.0
  (records `recovery-1`, `route-8`). Power ranked above leakage, SLVT share
  and area, and gave way only to timing.
- Standard-cell area is 6238.2 um2 in `ntt_engine` (+0.5%) and 6418.2 um2
  in `ntt_engine_1200` (-0.9%), against 2% below release 1.3. Synthesis of
  the folded RTL gives 34,953 cells against 34,247 for release 1.3's RTL with
  the same script, although the fold changes two lines of the egress, and
  sizing recovery after the tree (`e1`) and synthesis to two thresholds
  (`dev2`) gave no smaller layout.
- Global routing leaves 2 tracks of overflow in `ntt_engine_1200` (none in
  `ntt_engine`), one each on two gcell edges at x 108.87 um in the central
  band, where every build that overflowed had its overflow. Three placement
  attempts moved it or added to it (record `route-8`). The first
  detailed-routing iteration leaves fewer violations than at release 1.3, in
  the band too, and detailed routing ends without violations.
- Clock skew at the slow corner is 41.9 ps in `ntt_engine`, against the
  project's 40 ps (30.2 ps in `ntt_engine_1200`). Sign-off's port skew
  check, which allows 46.9 ps, passes (26.3 ps at the port registers).
  The development build `dev4`, with the same clock tree before routing,
  read 39.8 ps. The cause of the rise was not traced, and no attempt was
  made on it.

The worst paths of each level by class are in
[runs/release-2.0.rst](runs/release-2.0.rst). Setup is limited in both grades
by the lane multipliers' partial products (+20.2 ps in `ntt_engine`, +19.1 ps
in `ntt_engine_1200`), followed by the port reset into the egress registers
(+23.1 and +19.4 ps). Every ingress input keeps at least +55.4 ps and
+53.1 ps. Hold is closest at the table store's SRAM inputs in both grades
(+2.1 ps and +3.3 ps at the fast corner, from the address and write-data
registers).

The power runs, at the typical corner from zero-delay activity of the
testbench's runs on the scan-inserted netlist, each grade at its own period
(estimates, run `signoff-10`):

| Run | `ntt_engine`: standard cells / SRAM models | `ntt_engine_1200`: standard cells / SRAM models |
|---|---|---|
| Full load (`test=workload`) | 30.30 / 30.09 mW | 35.14 / 33.69 mW |
| Half load (`test=half`) | 16.48 / 30.04 mW | 19.13 / 33.63 mW |
| Idle (`test=idle`) | 2.20 / 29.98 mW | 2.59 / 33.57 mW |

Of the full-load standard-cell power, the sequential, combinational and clock
groups draw 10.99, 14.63 and 4.68 mW in `ntt_engine` (10.88, 14.66 and
4.29 mW at release 1.3) and 12.40, 17.16 and 5.58 mW in `ntt_engine_1200`
(12.47, 18.10 and 5.13 mW).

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
  from 1,294 and 1,144 to 118 and 131, and the own step `hold_excess` counts
  the excess ones in sign-off's own timing (at most 5%; release 1.3 had
  69.0% and 60.8%).
- **Ingress.** The flow's repairs see the ingress budget 30 ps tighter than
  the constraints give it, so that every ingress input keeps 30 ps at
  sign-off.
- **Thresholds.** Synthesis maps to RVT, LVT and SLVT. In the ECO stage,
  before its repairs, every cell whose worst setup path keeps 20 ps goes from
  SLVT to LVT and then from LVT to RVT, with no wire changed, since the flavours
  share one footprint (`flow/vt_recover.tcl`). The SLVT share fell from
  11.3% and 19.2% to 1.9% and 5.9%, and leakage by more than half.
- **Spares.** The spare groups are placed again by release 1.2's plan, and
  the 41 spare flip-flops are on the scan chains, D tied, the chains 962 or
  963 flops long (record `spare-chains-1`). The chain records name them.
- **Next metal revision.** `eco/base/` holds the digests of both grades'
  routed databases (every instance and every shape of every layer), which
  the own step `base_digest` checks after each sign-off and the metal-revision
  stage checks before it starts. A metal revision is a folder `eco/NAME` of
  patches, built with `REVISION=NAME`. Both spare mapping trials ran on
  revision B's `ntt_engine_1200` (record `eco-map-2`). `map_flop` took a
  spare flip-flop in its chain place and an AOI21, and passed sign-off's
  slack, electrical and frozen checks at 833.3 ps. `map_cone` mapped onto
  three XOR2 spares and routed 10 nets on M2 to M4 with every upper layer
  held, but sign-off read its TLAST path at -147.8 ps, which shows that the
  stage's price of a spare gate on a long wire is too low. Neither ships.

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
read. Besides the four missed targets above, these are known:

- The hold repair's last margin is 4 ps in the flow's timing, and sign-off
  reads hold at +2.1 and +3.3 ps, both at the table store's SRAM inputs,
  whose timing sign-off estimates from the SRAM's typical view. A group error
  larger than the one measured in `hold-1` would show as hold buffers that
  the own step counts as excess.
- The starting utilization of `ntt_engine`'s synthesized netlist is 54.7%,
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
- The routed netlist's equality with the RTL is a proof but for 580 and 574
  of 23,897 compare points in the lane multipliers' partial products, which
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
| `flow/` | Flow settings, floorplan, pin, grid, spare, scan, clock tree, hold, routing and ECO hooks, the threshold raise, the metal-revision stage with its spare mapping, views, checks, census and figures |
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
figures in `runs/signoff.csv`. The whole run took 42 minutes on 15 cores
(run `signoff-11`). Make `build/` a link to a folder outside the checkout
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
