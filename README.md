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

![Layout of ntt_engine: cells (red), spare groups (green) and the ten SRAMs](doc/images/layout.png)

*`ntt_engine` of release 2.6 in run `signoff-27`: the memories face pin
channels, the bank pairs abut, and the band between the two SRAM rows holds
the lanes. The other levels, same run: [ntt_engine_1200](doc/images/layout_1200.png),
[ntt_engine_square](doc/images/layout_square.png),
[ntt_engine_256x32](doc/images/layout_256x32.png).*

**Release 2.6** adds the SRAM check guard. The SRAM macros' single typical
view stands in at the slow and the fast corner, and their setup and hold
checks now take 10% either way, as their delays did (specification, SRAM
check guard). Every level was laid out once more by its ECO stage on its
unchanged routed block, which closes the SRAM inputs against the guard:
revision D of both grades, and the derived levels (record `sram-guard-1`).
`ntt_engine` draws 28.92 mW at full load in 6083.4 um2 of standard cells,
which meets release 2.1's area aim but not its power aim; `ntt_engine_1200`
draws 33.77 mW in 6290.6 um2, which meets its power aim. Release 2.6 is
commit 53064d8 (tag `release-2.6`, CI 47 of 47); its record runs are
`signoff-27`, and its release run `signoff-28` (`make signoff
SIGNOFF_ARGS=--release` from a fresh clone, alone on the machine) gave
`SIGNOFF PASS` for all four levels with every own script passing and every
routed DEF equal to its digest (record `release-2.6`). Release 2.5 (commit 51fae7a, tag `release-2.5`, release
run `signoff-26`) wrote down six port behaviours in the interface
specification, on release 2.4's layouts; release 2.4 (080b53f, tag
`release-2.4`) is revision C, the area and power recovery of both grades.
Every release is described in *Hutchinsonite-NTT releases*, and each stays
buildable from its commit: 2.6 53064d8, 2.5 51fae7a, 2.4 080b53f, 2.3.1 ee7a61f, 2.3
60dea6c, 2.2 c9c0100, 2.1 dc679a1, 2.0 a146bba, 1.3 f14c341, 1.2 dc5e7fd,
1.1 8ea2fe2, 1.0 5a10dc3.

| Figure | Target | `ntt_engine` | `_1200` | `_square` | `_256x32` |
|---|---|---|---|---|---|
| Clock group power, full load | <= 4.29 mW (1200: 5.13; derived: reported) | 3.98 mW | 4.55 mW | 4.31 mW | 4.37 mW |
| Clock skew, sign-off | <= 40 ps | 28.6 ps | 39.5 ps | 33.4 ps | 29.4 ps |
| Standard-cell power, full load | <= 29.83 mW (1200: 35.14) | 28.92 mW | 33.77 mW | 29.45 mW | 29.72 mW |
| Release 2.1's power aim | <= 28.34 mW (1200: 33.91) | **28.92 (missed)** | 33.77 (met) | - | - |
| Standard-cell area, spares aside | <= 6209.8 um2 (1200: 6418.2) | 6083.4 | 6290.6 | 6143.0 | 6138.6 |
| Release 2.1's area aim | <= 6085.6 um2 (1200: 6344.2) | 6083.4 (met) | 6290.6 (met) | - | - |
| Leakage, TT | 10% under release 1.3 (1200: 20%; derived: reported) | 21.6 uW | 33.8 uW | 21.4 uW | 22.4 uW |
| SLVT share | <= 8% (1200: 12%; mission 25%) | 3.1% | 5.1% | 2.5% | 3.0% |
| Worst setup, sign-off | >= +10 ps | +20.0 ps | +18.3 ps | +22.3 ps | +16.8 ps |
| Worst setup at an SRAM input (estimate) | >= +10 ps | +39.5 ps | +25.3 ps | +32.3 ps | +32.0 ps |
| Every ingress input | >= +30 ps | +56.5 ps | +50.3 ps | +53.5 ps | +50.3 ps |
| Hold, sign-off | >= 0 | +3.3 ps | +3.3 ps | +3.4 ps | +2.7 ps (SRAM input, estimate) |
| Hold at an SRAM input (estimate) | >= 0 | +6.8 ps | +7.3 ps | +5.0 ps | +2.7 ps |
| Excess hold buffers | <= 5% | 1 of 163 | 0 of 168 | 0 of 128 | 1 of 113 |
| Hold buffers on scan hops | reported | 10 | 22 | 10 | 22 |
| Clock slew, slow corner | <= 75 ps | 66.1 ps | 65.2 ps | 66.0 ps | 66.0 ps |
| Global-route overflow | none (1200: <= 2 tracks) | **1 track** | 0 | 0 | **2 tracks** |
| First routing iteration: violations, in band | recorded | 1680, 832 | 1558, 733 | 1869, 1464 | 1564, 776 |
| Tile period / latency | 1536 / 2083 cycles | 2083 | 2083 | 2083 | 2083 |
| Idle, half load / full load | <= 16%, <= 60% | 6.9%, 54.3% | 6.6%, 54.1% | 7.0%, 54.5% | 7.6%, 54.5% |
| Flops behind clock gates | >= 92% | 94.7% | 94.7% | 94.8% | 94.7% |
| Static IR drop | <= 2% per rail | 1.24% | 1.34% | 1.37% | 1.19% |
| Starting utilization / aspect | 53% / 1.6 (square 1.0) | 54.5%, not judged | not judged | 53.1% / 1.0 | 53.2% / 1.6 |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |

Figures come from the record runs `signoff-27` of release 2.6, whose DEFs
the release runs rebuild byte for byte; release 2.4's stand in the release
document, and release 2.1's grades (run `signoff-12`) in record
`recovery-2`. Setup and hold at an SRAM input rest on the macros' typical
view, widened by the 10% guard, and are estimates; every other worst
figure above lies away from the SRAMs, but for the 256x32 level's hold.
Power is estimated at the typical corner from the bench's runs. The 256x32
level's SRAMs count at their Liberty power with nothing added (sign-off:
3.00 to 3.08 mW each, 87.47 mW in all with 60.97 mW in the macros), where
the other levels add 3 mW, so its drop (1.19% VDD, 1.05% VSS) is not
comparable with theirs. Its skew is 29.4 ps, and 27.5 ps in a build that
differs after the tree only (builder's estimate 23.7 ps). Its worst setup is
a lane multiplier's partial to product (+16.8 ps); its worst hold the table
store's write data at a twiddle table SRAM (+2.7 ps, guarded).

## Open items

- `ntt_engine` draws 28.92 mW at full load, 0.58 mW over release 2.1's aim of 28.34 mW. The trace found at most 0.356 mW removable against the gap of 0.83 mW (record `recovery-2`), so no attempt was aimed at it; the recovery made for the other aims took 0.26 mW.
- Setup and hold at the SRAM inputs rest on the macros' typical view, widened by the 10% guard of release 2.6, and are estimates: the kit has no slow or fast SRAM view. The 256x32 level's worst hold (+2.7 ps) is such a figure.
- `ntt_engine_1200`'s sign-off skew rose from 36.5 to 39.5 ps in release 2.6's ECO, 0.5 ps under its target; where it rose was not traced. Its worst setup fell from +20.5 to +18.3 ps, at an egress data register from `rst_n`.
- Both `ntt_engine` (1 track) and `ntt_engine_256x32` (2 tracks; 1 at release 2.3 and in a build that differs after the tree) leave overflow at global route after three attempts each, at an SRAM pin edge and at an M5 strap column under the twiddle table; detailed routing ends clean.
- `ntt_engine_256x32` meets its power bound by 0.11 mW (29.72 mW). Against `ntt_engine`, 0.29 mW is fixed by its macros, floorplan and RTL, and 0.26 mW of its tree stays, spread over buffer sizes, with no setting found that removes it.
- The flow's extraction reads the 256x32 level's SRAM clock pins 1.4 to 2.6 ps earlier than sign-off's, a difference of the two extractors. No SRAM pad was added, since the ECO's 4 ps margin covers it; sign-off holds +2.7 ps there with the guard.
- The tree limits of the square and the 256x32 level rest on their placements, so a new placement must be signed off again.
- `ntt_engine`'s utilization is not judged (release 1.3's outline).
- The mapping stage prices a spare gate too low on long wires, and the metal-revision stage was not run on revisions B to D. The spare mapping trials (`make eco-map-trial`, which do not ship) time their edits on the functional constraints alone, without the SRAM check guard, though sign-off of a trial reads it.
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

rebuilds the four levels from a clean checkout at 7 threads, signs them off
with their own scripts as many at a time as memory allows, two on this
47 GB machine (`signoff/run_all.sh`, which logs each level's peak memory,
13.6 to 14.9 GB in run `signoff-19`), and ends with each level's verdict
(72 to 125 minutes two at a time in runs `signoff-25`, `signoff-26` and
`signoff-28`; 180 minutes one at a time in run `signoff-19`).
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
