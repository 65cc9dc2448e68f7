baseline-1.3
============

Release 1.3's base layouts of both grades, measured before revision B changes
anything, so that every later figure of area, Vt mix, leakage and power has a
"before". ``ntt_engine`` closes at 937.5 ps and ``ntt_engine_1200`` at
833.3 ps. Both carry ten ``fakeram_256x64`` SRAMs, which are counted apart
from the standard cells throughout.

The eco1 and eco2 levels are not measured. The release's own power runs show
that eco2 draws the standard-cell power of its base to within 1 uW in every
window (0.17, 0.12 and 0.06 uW apart in ``ntt_engine``'s full-load, half-load
and idle windows, and 0.36, 0.20 and 0.04 uW in ``ntt_engine_1200``'s).

Inputs and method
-----------------

Every input is taken from release 1.3's build of run ``signoff-9``, commit
f14c341, and nothing in that build was rebuilt or written.

=============================  ==============================================
input                          from release 1.3's build of ``signoff-9``
=============================  ==============================================
layout                         each base level's final DEF
cell sizes and pin directions  the kit's R, L and SL cell LEFs and the SRAM LEF
Vt origin                      each base level's synthesized netlist
leakage at TT                  sign-off's per-instance power table (TT corner)
full-load power                the own power run's activity files, with the
                               views' netlist, parasitics and DEF
=============================  ==============================================

The full-load power by instance was made in this run by rerunning only the
power analysis of ``signoff/scripts/power_ratios.py`` at b89a304 on the
release's own activity files, with ``--activity`` for all three windows and
``--instances``. The windows derived from the current design files are those
of the release (workload 2067 to 11283, half 531 to 9747, idle 1530 to 19531),
and every figure that the script prints equals the release's::

    power: workload: sequential 10.881 mW, combinational 14.662 mW, clock 4.292 mW, standard cells 29.834 mW (SRAM models 30.091 mW, not counted)
    power: workload: 106003 instances in build/census/own/power/workload.instances.tsv, matching the groups
    full load    29.834 mW
    half load    16.232 mW   54.4% of full load (at most 60%)
    idle          2.201 mW    7.4% of full load (at most 16%)
    POWER PASS

    power: workload: sequential 12.465 mW, combinational 18.101 mW, clock 5.126 mW, standard cells 35.691 mW (SRAM models 33.693 mW, not counted)
    full load    35.691 mW
    half load    19.317 mW   54.1% of full load (at most 60%)
    idle          2.464 mW    6.9% of full load (at most 16%)
    POWER PASS

The instance table is held to the report's groups within 0.1 uW, because
the report adds instances up in single precision. Its groups are those of
``report_power``: a cell that drives the clock network (tree buffers and clock
gates) is clock, any other register is sequential, the SRAMs are macros, and
all else is combinational.

``flow/census.py`` at 7ffdb73 then sorted every instance by kind and unit.
The unit is the first component of the instance name (``g_lane[0]``,
``u_butterfly``). A buffer without one is given the unit that most of the
cells it drives belong to, through chains of buffers, and ``top/repair`` when
it drives only ports. Top-level synthesized cells (``_2912_``) are ``top``.
The prefixes found for cells without a unit are these:

=================  ================================================  =============  ===============
kind               prefixes                                          ntt_engine     ntt_engine_1200
=================  ================================================  =============  ===============
clock tree buffer  ``clkbuf_``, ``clkbuf_leaf_``, ``clock_entry``,   616            734
                   ``clock_root``
hold buffer        ``hold``                                          1294           1144
repair buffer      ``rebuffer``, ``load_slew``                       2459 + 62      2817 + 34
repair logic       ``remap`` (logic rebuilt by setup repair)         108            0
port buffer        ``input``, ``output``, ``port_buffer``            137 + 2 + 251  138 + 7 + 276
scan-out gate      ``scan_out_gate_``                                8              8
=================  ================================================  =============  ===============

No ``split``, ``wire``, ``max_length`` or ``gate_sizing`` cells are present.
The census accepts those prefixes too, and it stops with an error on any
other cell that has neither a unit nor a known prefix.

Cells and area
--------------

Standard cells are every placed cell except fill, tap and decap cells, spare
cells and the SRAMs. Every flip-flop is a scan flip-flop. The cell area that
sign-off reports for ``signoff-9`` (6276 and 6540 um²) also counts the spares.

=================  ==========  ==========  ===============  ===============
kind               ntt_engine  area (um²)  ntt_engine_1200  area (um²)
=================  ==========  ==========  ===============  ===============
logic                   26190      2957.1            28734           3187.1
flip-flop, scan          7659      2800.9             7659           2812.4
clock gating              102        26.8              102             26.8
clock tree buffer         616       113.6              734            132.3
hold buffer              1294        81.6             1144             70.4
repair buffer            2521       187.8             2851            212.8
repair logic              108        12.3                0              0.0
port buffer               390        25.8              421             28.0
scan-out gate               8         0.7                8              0.7
tie                        75         3.3               75              3.3
standard cells          38963      6209.8            41728           6473.7
spare                     573        65.8              573             65.8
fill, tap, decap        66457      8341.7            68020           8077.8
SRAM                       10      7022.4               10           7022.4
=================  ==========  ==========  ===============  ===============

SLVT cells
----------

An SLVT cell is one whose master ends in ``_SL``. The share is taken of the
standard cells above (38963 and 41728), so the 40 SLVT spares and the SLVT
decaps are not counted.

==================  =====  ====  ======  ===============  ====  ======
unit                ntt_engine               ntt_engine_1200
------------------  -------------------  -----------------------------
\                   cells  SLVT  SLVT %  cells            SLVT  SLVT %
==================  =====  ====  ======  ===============  ====  ======
u_butterfly         11387  1074     9.4            12217  2193    18.0
g_lane[0]            3521   687    19.5             3997  1357    34.0
g_lane[1]            3489   697    20.0             4075  1142    28.0
g_lane[2]            3556   700    19.7             4032  1148    28.5
g_lane[3]            3494   687    19.7             4058  1133    27.9
u_data_buffer        3496   131     3.7             3432   231     6.7
u_table_store        2330   128     5.5             2195   149     6.8
u_read_crossbar      2722   109     4.0             2792   153     5.5
u_ingress            1913    75     3.9             1768   143     8.1
u_egress              710    33     4.6              761   215    28.3
u_output_staging     1358     4     0.3             1351     5     0.4
u_sequencer           325     2     0.6              323    11     3.4
u_reset                 5     0     0.0                7     0     0.0
top                   492    82    16.7              548   113    20.6
top/repair            165     0     0.0              172     6     3.5
all standard cells  38963  4409   11.32            41728  7999   19.17
==================  =====  ====  ======  ===============  ====  ======

Synthesis placed 4439 SLVT cells in ``ntt_engine`` and 7553 in
``ntt_engine_1200``. Of the SLVT cells in the layouts, 2416 and 4412 are
cells that synthesis had already made SLVT, and the other 1993 and 3587 were
made SLVT by timing repair.

Leakage at TT
-------------

Summed from sign-off's per-instance table at its power corner (TT).

==============  =====  ============  =========  =====  ============  =========
Vt              ntt_engine                      ntt_engine_1200
--------------  ------------------------------  ------------------------------
\               cells  leakage (uW)  nW a cell  cells  leakage (uW)  nW a cell
==============  =====  ============  =========  =====  ============  =========
RVT             26219          3.41      0.130  23549          3.11      0.132
LVT              8335          8.17      0.981  10180         10.60      1.041
SLVT             4409         36.59      8.300   7999         67.16      8.396
standard cells  38963         48.18             41728         80.86
SRAM models        10       1289.0                 10       1289.0
==============  =====  ============  =========  =====  ============  =========

SLVT cells are 11% and 19% of the standard cells and give 76% and 83% of
their leakage. Of that SLVT leakage, 19.56 and 34.94 uW is in the cells that
synthesis made SLVT.

Full-load power
---------------

Power in the full-load window (workload, cycles 2067 to 11283) at the typical
corner, by the power script's groups. The SRAM models are not counted. The
spares (0.054 and 0.061 mW) are part of the standard-cell figure, as in the
script.

==============  =====  ========  =========  ==========  =====  ========  =========  ==========
group           ntt_engine                              ntt_engine_1200
--------------  --------------------------------------  --------------------------------------
\               cells  internal  switching  total (mW)  cells  internal  switching  total (mW)
==============  =====  ========  =========  ==========  =====  ========  =========  ==========
sequential       7700     9.027      1.842      10.881   7700    10.395      2.052      12.465
combinational   31118     4.987      9.640      14.662  33765     6.463     11.576      18.101
clock             718     1.779      2.511       4.292    836     2.219      2.904       5.126
standard cells                                  29.834                                35.691
==============  =====  ========  =========  ==========  =====  ========  =========  ==========

By unit, in mW, with each unit's share of the clock tree:

================  =====  =====  =====  ======  =====  =====  =====  ======
unit              ntt_engine                   ntt_engine_1200
----------------  ---------------------------  ---------------------------
\                 seq.   comb.  clock  total   seq.   comb.  clock  total
================  =====  =====  =====  ======  =====  =====  =====  ======
u_butterfly       4.804  4.207  1.608  10.619  5.445  5.149  2.059  12.653
g_lane[0]         0.673  1.404  0.339   2.417  0.761  1.894  0.315   2.970
g_lane[1]         0.778  1.684  0.283   2.746  0.896  2.102  0.355   3.353
g_lane[2]         0.829  1.691  0.323   2.843  0.890  2.087  0.300   3.278
g_lane[3]         0.758  1.622  0.300   2.680  0.906  2.144  0.302   3.352
u_data_buffer     0.201  2.066  0.329   2.597  0.221  2.292  0.356   2.869
u_read_crossbar   1.074  0.657  0.377   2.108  1.318  0.807  0.472   2.597
u_table_store     0.616  0.442  0.246   1.304  0.727  0.473  0.369   1.569
u_output_staging  0.537  0.163  0.172   0.872  0.609  0.196  0.181   0.985
u_ingress         0.315  0.190  0.162   0.667  0.345  0.219  0.209   0.773
u_egress          0.136  0.278  0.048   0.462  0.162  0.351  0.064   0.576
u_sequencer       0.103  0.027  0.059   0.188  0.121  0.024  0.082   0.226
top               0.000  0.176  0.000   0.176  0.000  0.300  0.000   0.300
top/repair        0.000  0.054  0.046   0.100  0.000  0.062  0.062   0.124
spares            0.053  0.001  0.000   0.054  0.060  0.001  0.000   0.061
u_reset           0.003  0.000  0.000   0.003  0.004  0.001  0.000   0.004
================  =====  =====  =====  ======  =====  =====  =====  ======

Of the buffers that repair added, at full load the hold buffers draw 0.173
and 0.202 mW and the repair buffers 2.415 and 3.070 mW. The clock tree
buffers draw 4.133 and 4.944 mW.

Unit prices
-----------

These figures price the candidate changes below.

=======================================================  ==========  ===============
price                                                    ntt_engine  ntt_engine_1200
=======================================================  ==========  ===============
area a flip-flop (um²)                                       0.3657           0.3672
full-load power a flip-flop, its own (uW)                     1.414            1.620
full-load clock group power a flip-flop (uW)                  0.560            0.669
full-load power a ``u_partial`` flip-flop, its own (uW)       2.250            2.591
leakage an SLVT cell at TT (nW)                               8.300            8.396
leakage an LVT cell at TT (nW)                                0.981            1.041
=======================================================  ==========  ===============

The clock group figure is the whole clock group (tree buffers and clock gates)
divided by the 7659 flip-flops.

Prices of candidate changes
---------------------------

Every entry here is an estimate, derived from the measured figures above. A
negative entry is a saving.

==========================  ==========  ==========  ==============  =====  ==========  ==========  ==============  =====
change                      ntt_engine                                     ntt_engine_1200
--------------------------  ---------------------------------------------  ---------------------------------------------
\                           flip-flops  area (um²)  full load (mW)   SLVT  flip-flops  area (um²)  full load (mW)   SLVT
==========================  ==========  ==========  ==============  =====  ==========  ==========  ==============  =====
(a) partial-product stage         +496      +181.4           +1.39     +2        +496      +183.3           +1.62     +5
(b) synthesis without SLVT           0           0           -0.02  -2416           0           0           -0.03  -4412
(c) no hold buffers                  0       -81.6          -0.173      0           0       -70.4          -0.202      0
==========================  ==========  ==========  ==============  =====  ==========  ==========  ==============  =====

(a) A register of the width of ``u_partial`` (124 bits) in each of the four
lanes of ``g_lane`` adds 496 flip-flops. Area and the flip-flops' own power are
those of the 496 ``u_partial`` flip-flops (181.4 and 183.3 um², 1.116 and
1.285 mW), on the assumption that the new stage toggles as much. The clock
group's 0.560 and 0.669 uW a flip-flop adds 0.28 and 0.33 mW. At the average
flip-flop's power instead the stage would cost 0.98 and 1.14 mW. The SLVT
figure is the SLVT count of the ``u_partial`` flip-flops. Any SLVT cells that
the shorter lane paths let repair give back are not estimated (the lanes
hold 2771 and 4780 SLVT cells with 18.5 and 32.7 uW of leakage).

(b) An upper bound. The SLVT cells that go are those that synthesis made SLVT
and repair kept (2416 and 4412), with 19.56 and 34.94 uW of leakage at TT.
If each becomes an LVT cell of the same footprint, 17.19 and 30.35 uW is
saved, and the full-load figure is that leakage alone. Repair made 1993 and
3587 cells SLVT even with SLVT in the netlist, and would make more without.

(c) An upper bound. Every hold buffer is removed and nothing replaces it.
Their leakage at TT is 0.04 uW in both grades.

Repeating the census
--------------------

You can repeat these figures on a new build of a grade in two commands. The
first reruns the power analysis on the build's own activity and writes
``workload.instances.tsv`` beside ``workload.json``::

    python3 signoff/scripts/power_ratios.py --instances
    python3 flow/census.py build/flow/final/ntt_engine.def \
        --leakage build/signoff/ntt_engine/power/instances.tsv \
        --power build/own/power/workload.instances.tsv \
        --netlist build/flow/synth/ntt_engine.synth.v \
        --json build/census/ntt_engine.json --report build/census/ntt_engine.txt

For ``ntt_engine_1200`` add ``--grade 1200`` to the first command and take
``build/flow_1200``, ``build/signoff/ntt_engine_1200`` and
``build/own_1200/power`` in the second. ``--activity RUN=FILE`` for each of
the three windows skips the netlist simulation when the activity files
already exist. ``--select LABEL=REGEX`` adds a sum over the matching
instances, as was done for the ``u_partial`` flip-flops
(``^g_lane\[\d\]\.u_multiplier\.u_partial\.``) and the hold buffers
(``^hold\d+$``).

Measured and not checked
------------------------

Measured in this run are the cell counts, areas, Vt mix, leakage at TT and
full-load power of both grades. The prices of candidate changes are
estimates. Not checked: the dynamic power that a change of Vt moves (only
leakage is priced in (b)), the power of the clock gates and tree that a new
stage would need beyond the per-flip-flop average, and the eco levels, which
rely on the release's own power runs. The unit of a buffer without one is
that of most of its loads, so a buffer that serves two units is counted whole
in one.
