# Hutchinsonite-NTT

Hutchinsonite-NTT is a batched number-theoretic transform engine for a STARK
proof accelerator, taken from SystemVerilog RTL to a hard macro in ASAP7. It
transforms tiles of four 512-point columns over the BabyBear field
(p = 2^31 - 2^27 + 1) in three radix-8 passes between two 128-bit
AXI4-Stream ports, with ten 256x64 memories and about 38,000 to 40,000
standard cells. One RTL builds four levels: `ntt_engine` at 937.5 ps
(1.0667 GHz, for LPDDR5X-8533) and `ntt_engine_1200` at 833.3 ps (1.2 GHz),
both 193.536 x 120.960 um with ten 256x64 SRAM macros, `ntt_engine_square`,
the 937.5 ps engine in a 154.98 um square, and `ntt_engine_256x32`, the
937.5 ps engine with each memory built from two 256x32 SRAM macros in a
196.128 x 122.580 um outline. The square's aspect and the 256x32 level's
macro are their one departures from the requirements.

![Layout of ntt_engine_256x32: cells (red), spare groups (green) and the twenty SRAMs](doc/images/layout_256x32.png)

*`ntt_engine_256x32` in run `signoff-16`: the memories' two macros face a
pin channel, bank pairs abut, and regions of cells stand beside both tables.
The other levels: [ntt_engine](doc/images/layout.png),
[ntt_engine_1200](doc/images/layout_1200.png),
[ntt_engine_square](doc/images/layout_square.png).*

**Release 2.3** is commit 60dea6c. Its release run `signoff-17` (`make
signoff SIGNOFF_ARGS=--release` from a fresh clone) gave `SIGNOFF PASS` for
the three released levels, rebuilt to their digests, with every own script
passing (`ntt_engine_1200` signed off again alone, after the kernel ended
its first sign-off for want of memory). The commits after it mend two CI
steps and add documents. `ntt_engine_256x32` is not signed off: sign-off
refuses to run two of its checks (below), and every own script of it passes
(record `release-2.3`). Every release is described in *Hutchinsonite-NTT releases*, and each stays buildable from
its commit: 2.3 60dea6c, 2.2 c9c0100, 2.1 dc679a1, 2.0 a146bba, 1.3
f14c341, 1.2 dc5e7fd, 1.1 8ea2fe2, 1.0 5a10dc3.

| Figure | Target | `ntt_engine` | `_1200` | `_square` | `_256x32` |
|---|---|---|---|---|---|
| Clock group power, full load | <= 4.29 mW (1200: 5.13; derived: reported) | 3.97 mW | 4.54 mW | 4.31 mW | 4.86 mW |
| Clock skew, sign-off | <= 40 ps | 30.3 ps | 38.6 ps | 33.4 ps | 23.2 ps |
| Standard-cell power, full load | <= 29.83 mW (1200: 35.14) | 29.17 mW | 34.03 mW | 29.45 mW | **30.19 mW (missed)** |
| Release 2.1's power aim | <= 28.34 mW (1200: 33.91) | **29.17 (missed)** | **34.03 (missed)** | - | - |
| Standard-cell area, spares aside | <= 6209.8 um2 (1200: 6418.2) | 6132.2 | 6342.3 | 6141.8 | 6151.8 |
| Release 2.1's area aim | <= 6085.6 um2 (1200: 6344.2) | **6132.2 (missed)** | 6342.3 | - | - |
| Leakage, TT | 10% under release 1.3 (1200: 20%; derived: reported) | 20.3 uW | 33.1 uW | 21.4 uW | 25.3 uW |
| SLVT share | <= 8% (1200: 12%; mission 25%) | 2.7% | 4.8% | 2.5% | 4.0% |
| Worst setup, sign-off | >= +10 ps | +21.3 ps | +18.4 ps | +22.3 ps | +18.9 ps |
| Every ingress input | >= +30 ps | +56.4 ps | +51.0 ps | +52.3 ps | +52.3 ps |
| Hold, sign-off | >= 0 | +2.6 ps | +2.5 ps | +3.4 ps | +1.7 ps |
| Excess hold buffers | <= 5% | 0 of 108 | 0 of 134 | 0 of 110 | 1 of 106 |
| Hold buffers on scan hops / at SRAM inputs | reported | 8 | 21 | 10 | 14 / 86 |
| Clock slew, slow corner | <= 75 ps | 66.1 ps | 65.1 ps | 66.0 ps | 66.5 ps |
| Global-route overflow | none (1200: <= 2 tracks) | **1 track** | 0 | 0 | **1 track** |
| First routing iteration: violations, in band | recorded | 1680, 832 | 1558, 733 | 1869, 1464 | 1591, 822 |
| Tile period / latency | 1536 / 2083 cycles | 2083 | 2083 | 2083 | 2083 |
| Idle, half load / full load | <= 16%, <= 60% | 6.8%, 54.2% | 6.6%, 54.1% | 7.0%, 54.5% | 8.3%, 54.9% |
| Flops behind clock gates | >= 92% | 94.7% | 94.7% | 94.8% | 94.7% |
| Static IR drop | <= 2% per rail | 1.23% | 1.34% | 1.37% | 1.27%, own check |
| Starting utilization / aspect | 53% / 1.6 (square 1.0) | 54.5%, not judged | not judged | 53.1% / 1.0 | 53.2% / 1.6 |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | **OPEN (tool)** |

Figures come from runs `signoff-12` (grades), `signoff-14` (square) and
`signoff-16` (256x32), whose DEFs the release runs rebuilt byte for byte.
Power is estimated at the typical corner from the bench's runs. The 256x32
level's SRAMs count at their Liberty power (3.00 to 3.08 mW each), where the
other levels add 3 mW. Its skew is 23.2 ps, and 22.8 ps in a build that
differs after the tree only. Its worst setup is the port reset to egress
(+18.9 ps), then the lane multipliers (+21.2 ps); its worst hold the data
buffer's address at bank 1's SRAMs (+1.7 ps), then the coset table's write
data (+3.2 ps).

## Open items

- Sign-off refuses the locked macro power of 0 mW of `ntt_engine_256x32` ("must be a macro of the layout, with a power above zero") and stops its power and drop checks. They stay open under `tool:` rows (`SIGNOFF OPEN`, and `SIGNOFF FAIL` under the release bars, which take no pending row), and the own drop check stands in (IR row).
- Full-load power of `ntt_engine_256x32` is 30.19 mW against 29.83 mW, mostly in its tree of 847 cells (632 in `ntt_engine`, +0.89 mW). A tree limit of 35 ps (717 buffers) still drew 30.02 mW, and no other attempt was made.
- Both `ntt_engine` and `ntt_engine_256x32` leave 1 track of overflow after three attempts each, at an SRAM pin edge and at an M5 strap column under the twiddle table.
- The flow's extraction reads the 256x32 level's SRAM clock pins 3.5 to 5.2 ps earlier than sign-off's, a difference of the two extractors. No margin was added, since sign-off holds +1.7 ps there.
- The tree limits of the square and the 256x32 level rest on their placements, so a new placement must be signed off again.
- Hold is closest at the SRAM inputs, whose timing rests on a typical-only view. `ntt_engine`'s utilization is not judged (release 1.3's outline).
- The mapping stage prices a spare gate too low on long wires, and the metal-revision stage was not run on revision B.
- Two mutants survive, equivalent by reasoning, and about 570 of 24,000 compare points rest on random cycles. The RTL is built for four lanes only.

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

runs what CI runs on every landing (47 steps, about 17 minutes) and
ends with a line `N passed, N failed`.

```
make signoff
```

rebuilds the four levels from a clean checkout at 7 threads, signs each off
with its own scripts (`signoff/run_all.sh`) and ends with each level's
verdict (73 minutes on 15 cores, run `signoff-17`).
`SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`.

Every stage target (`make place`, `cts`, `route`, `eco`, `final`, `views`)
takes the level's variable. Keep `THREADS=7`, since the stages' stamps and
the placement follow it.

| Level | Variable | Build folder | Sign-off alone |
|---|---|---|---|
| `ntt_engine` | `GRADE=1067` (default) | `build/flow/` | `make signoff-1067` |
| `ntt_engine_1200` | `GRADE=1200` | `build/flow_1200/` | `make signoff-1200` |
| `ntt_engine_square` | `OUTLINE=square` | `build/flow_square/` | `make signoff-square` |
| `ntt_engine_256x32` | `MEMORY=256x32` | `build/flow_256x32/` | `make signoff-256x32` |

After a sign-off, `make figures`, `drt-first`, `eco-picture`, `ir-drop`
and `sram-inputs` give the level's figures, first-iteration violations,
picture, drop and SRAM-input comparison.

## Documents

- [doc/specification.rst](doc/specification.rst): units, schedule, clocking, hold repair, floorplans, spares, metal revisions.
- [doc/interface.rst](doc/interface.rst): ports, packets, framing, flags, port timing and reset.
- [doc/integration.rst](doc/integration.rst): views, pins, power runs, scan chains and port budgets.
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each.
- [doc/releases.rst](doc/releases.rst): every release and its tables.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The engine, one module per file |
| `tb/`, `tests/` | Benches and cell models (locked), cases, SRAM model, unit benches, CI driver |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC of both modes |
| `flow/` | Flow settings, layout scripts, checks and figures |
| `signoff/` | Sign-off configuration, locked limits, own scripts |
| `eco/` | Metal-revision patches, digests of the routed bases, spare trials |
| `tools/` | All that is specific to the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | Run table, records and the figures behind the tables |
