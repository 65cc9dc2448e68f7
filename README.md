# Hutchinsonite-NTT

Hutchinsonite-NTT is a batched number-theoretic transform engine for a STARK
proof accelerator, taken from SystemVerilog RTL to a hard macro in ASAP7. It
transforms tiles of four 512-point columns over the BabyBear field
(p = 2^31 - 2^27 + 1) in three radix-8 passes between two 128-bit
AXI4-Stream ports, with ten 256x64 SRAMs and about 38,000 to 40,000 standard
cells. One RTL builds three levels: `ntt_engine` at 937.5 ps (1.0667 GHz, for
LPDDR5X-8533) and `ntt_engine_1200` at 833.3 ps (1.2 GHz, for LPDDR5X-9600),
both 193.536 x 120.960 um with the same pins, and `ntt_engine_square`, the
937.5 ps engine in a square outline of 154.98 x 154.98 um for the
accelerator's square engine slots. The square's aspect of 1.0 replaces the
requirements' aspect of 1.6, which is its one departure from the
requirements.

![Layout of ntt_engine_square: cells (red), spare groups (green) and the ten SRAMs](doc/images/layout_square.png)

*`ntt_engine_square` in run `signoff-14`: cells (red), spare groups (green)
and the SRAM rows on the north and south edges, ingress on the west edge and
egress on the east edge. The two grades' outline is shown in
[doc/images/layout.png](doc/images/layout.png) and
[doc/images/layout_1200.png](doc/images/layout_1200.png).*

**Release 2.2** is commit c9c0100. Its release run `signoff-15` (`make
signoff SIGNOFF_ARGS=--release` from a fresh clone) gave `SIGNOFF PASS` for
all three levels with every own script passing (record `release-2.2`). It adds
`ntt_engine_square` to release 2.1's two grades (commit dc679a1), whose
figures come from run `signoff-12`. Every release, with release 2.1's tables
against releases 1.3 and 2.0, is described in *Hutchinsonite-NTT releases*.
Each stays buildable from its commit: 2.2 c9c0100, 2.1
dc679a1, 2.0 a146bba, 1.3 f14c341, 1.2 dc5e7fd, 1.1 8ea2fe2, 1.0 5a10dc3.

| Figure | Target | `ntt_engine` | `ntt_engine_1200` | `ntt_engine_square` |
|---|---|---|---|---|
| Clock group power, full load | <= 4.29 mW (1200: <= 5.13 mW; square: reported) | 3.97 mW | 4.54 mW | 4.31 mW |
| Clock skew, sign-off's figure | <= 40 ps | 30.3 ps | 38.6 ps | 33.4 ps |
| Standard-cell power, full load | <= 29.83 mW (1200: <= 35.14 mW) | 29.17 mW | 34.03 mW | 29.45 mW |
| Standard-cell power, aim | <= 28.34 mW (1200: <= 33.91 mW) | **29.17 mW (missed)** | **34.03 mW (missed)** | release 2.1 aim, not a target |
| Standard-cell area, spares and fill aside | <= 6209.8 um2 (1200: <= 6418.2 um2) | 6132.2 um2 | 6342.3 um2 | 6141.8 um2 |
| Standard-cell area, aim | <= 6085.6 um2 (1200: <= 6344.2 um2) | **6132.2 um2 (missed)** | 6342.3 um2 | release 2.1 aim, not a target |
| Standard-cell leakage, TT | 10% below release 1.3 (1200: 20% below; square: reported) | 20.3 uW (-57.9%) | 33.1 uW (-59.1%) | 21.4 uW |
| SLVT share of standard cells | <= 8% (1200: <= 12%) | 2.7% | 4.8% | 2.5% |
| Worst setup slack, sign-off | >= +10 ps | +21.3 ps | +18.4 ps | +22.3 ps |
| Setup slack of every ingress input | >= +30 ps | +56.4 ps | +51.0 ps | +52.3 ps |
| Hold slack, sign-off | >= 0 | +2.6 ps | +2.5 ps | +3.4 ps |
| Excess hold buffers | <= 5% | 0 of 108 (0.0%) | 0 of 134 (0.0%) | 0 of 110 (0.0%) |
| Hold buffers on scan hops | reported | 8 | 21 | 10 |
| Clock slew at every clock pin, slow corner | <= 75 ps | 66.1 ps | 65.1 ps | 66.0 ps |
| Global-route overflow into detailed routing | none (1200: <= 2 tracks) | **1 track (missed)** | 0 tracks | 0 tracks |
| First detailed-routing iteration: violations, in the central band | recorded | 1680, 832 | 1558, 733 | 1869, 1464 |
| Tile latency, gap-free | 2083 cycles | 2083 | 2083 | 2083 |
| Idle / full-load power | <= 16% | 6.8% | 6.6% | 7.0% |
| Half-load / full-load power | <= 60% | 54.2% | 54.1% | 54.5% |
| Flops behind clock gates | >= 92% | 94.7% | 94.7% | 94.8% |
| SLVT share, mission limit | <= 25% | 2.7% | 4.8% | 2.5% |
| Static IR drop | <= 2% | 1.23% | 1.34% | 1.37% |
| Starting utilization / aspect | 53% +- 1.5% / 1.6, not judged (square: 53% / 1.0) | 54.5%, not judged / 1.6 | not judged / 1.6 | 53.1% / 1.000 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The figures of both grades come from run `signoff-12` and those of the
square from run `signoff-14`, whose DEFs the release runs `signoff-13` and
`signoff-15` rebuilt byte for byte. The square holds release 2.1's bounds of
`ntt_engine`; it draws 0.28 mW more than `ntt_engine`, all in the clock tree,
whose builder limit is 30 ps on this outline (record `square-1`). Its
setup is closest in the lane multipliers' product, reduction and remainder
stages (+22.3 to +23.5 ps), and its hold on scan hops in ingress and the
sequencer (+3.4, +4.2 ps). Power is estimated at the typical corner from the
testbench's runs, each level at its own period.

## Open items

No sign-off item is open in any level. Besides the missed figures above,
these are known:

- `ntt_engine`'s overflow of 1 track sits at the table store's southern SRAM pin edge (x 87.8, y 32.5 um); two attempts did not remove it.
- Hold is closest at the table store's SRAM inputs, whose timing rests on the SRAM's typical view. In the square the flow's extraction reads them up to 3.2 ps high against sign-off, so its ECO pads them 4 ps more than the rest.
- The square's 30 ps builder limit rests on two placements (35 ps ran past its limit to 43.1 ps in run `sq2`), and the base's 35 ps limit gave 51.8 ps in `tr-pins`, so a new placement must be signed off again.
- The square's abstract is held to `ntt_engine`'s pins and its limits, and `release_abstract` does not apply to it.
- `ntt_engine`'s starting utilization is 54.5%, reported and not judged, since its outline is release 1.3's.
- The spare mapping stage prices a spare gate too low on long wires (`map_cone`), and the metal-revision stage was not run on revision B.
- The slow Liberty view of `ntt_engine_1200` may read port setup up to 10 ps from the flat block.
- Two mutants survive, both equivalent by reasoning (`verification-1`), and about 570 of 23,900 compare points rest on 20,000 random cycles.
- The RTL is built for four lanes only, and the IR drop is fed over the block's own M9 straps.
- Nets between a port and a data-enable mux stay open to hold repair, and the own power script failed once on a trace build (`tr-hold15`, STA-0169), cause not traced.

## Tools

The project needs the installed `signoff` command (sign-off), the
OpenROAD-flow-scripts tree in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Verilator and Python 3. The synthesis, place-and-route, simulation and
equivalence tools, and which of them runs each step, are listed in
[tools/README.rst](tools/README.rst).

## Build

Make `build/` a link to a folder outside the checkout first.

```
make ci
```

runs what CI runs on every landing (34 steps, about 9 minutes): the model
and unit benches, sign-off's function checks, the reset and gated-flop
checks, each own check on its bad input, the flow through global placement
of `ntt_engine` and `ntt_engine_square` with the floorplan checks, scan
shift and equivalence on the placed netlist, and the early sign-off of every
level. It ends with a line `N passed, N failed`.

```
make signoff
```

rebuilds the three levels from a clean checkout at 7 threads, signs each
off with its own scripts after it (`signoff/run_all.sh`: netlist figures,
floorplan, reset, scan shift, clock slew, views, power ratios, excess hold
buffers, abstracts and digests) and ends with each level's verdict. It took
58 minutes on 15 cores (run `signoff-15`). `SIGNOFF_ARGS=--record`
records the figures in `runs/signoff.csv`.

For work on one level, every stage target (`make place`, `cts`, `route`,
`eco`, `final`, `views`) takes the level's variable below. Keep `THREADS=7`,
because the stages' stamps hold it and placement follows the thread count.

| Level | Variable | Build folder | Sign-off alone |
|---|---|---|---|
| `ntt_engine` | `GRADE=1067` (default) | `build/flow/` | `make signoff-1067` |
| `ntt_engine_1200` | `GRADE=1200` | `build/flow_1200/` | `make signoff-1200` |
| `ntt_engine_square` | `OUTLINE=square` | `build/flow_square/` | `make signoff-square` |

The last two build `ntt_engine` first, because sign-off compares their
abstracts with its own. After a sign-off, `make figures`, `drt-first` and
`eco-picture` give the level's figures, first-iteration violations and
picture. A metal
revision is built with `REVISION=NAME` from the patches in `eco/NAME`, and
`make eco-map-trial TRIAL=map_flop` runs a spare mapping trial.

## Documents

- [doc/specification.rst](doc/specification.rst): units, schedule, clocking, hold repair, floorplan, spares, metal revisions.
- [doc/interface.rst](doc/interface.rst): ports, packets, framing, flags, port timing and reset.
- [doc/integration.rst](doc/integration.rst): views, pins, power runs, scan chains and port budgets.
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each.
- [doc/releases.rst](doc/releases.rst): every release, release 2.1's tables against releases 1.3 and 2.0, revision B's changes and how to build revision A.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine, one module per file |
| `eco/` | Metal-revision patches, revision B's digests, spare mapping trials |
| `tb/` | Benches and cell simulation models (locked) |
| `model/` | Python reference model and its tests |
| `tests/` | Case generator and cases (locked), unit benches, CI driver |
| `constraints/` | SDC of both modes |
| `flow/` | Flow settings, layout scripts, checks and figures |
| `signoff/` | Sign-off configuration, locked limits, own scripts |
| `tools/` | Everything specific to the synthesis, place-and-route, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `runs/` | Run table, records and the figures behind the release tables |
