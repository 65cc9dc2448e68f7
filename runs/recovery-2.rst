Revision C: full-load power and area of both grades traced, and the attempts (record recovery-2)
================================================================================================

Release 2.1's grades (unchanged through release 2.3.1) meet their power and
area bounds but stand above the aims of revision B, full-load
standard-cell power 5% and standard-cell area 2% below release 1.3's
(specification and plan, *Revision C: power and area recovery of both
grades, release 2.4*):

================  ==========================  ===========================
grade             full-load power / aim       area, spares aside / aim
================  ==========================  ===========================
``ntt_engine``    29.17 / 28.34 mW (0.83)     6132.2 / 6085.6 um2 (46.6)
``_1200``         34.03 / 33.91 mW (0.12)     6342.3 / 6344.2 um2 (met)
================  ==========================  ===========================

This record names the references, traces both grades against them by part,
by net and by kind of cell, states the removable parts in mW and um2, and
gives each attempt's expected net saving, written here before its build,
and its measured one. Every build was made at 7 threads with the tools of
this machine; every power figure is the own power script's full-load window
at the typical corner (``signoff/scripts/power_ratios.py --instances``).

Settings per level (review L1)
------------------------------

Each grade now has a settings file of its own (``flow/config_1067.mk``,
``flow/config_1200.mk``) that includes the common ``flow/config.mk``, as
the derived levels' files do, and every stage reads each setting through
make from the level's own file (``flow/settings.mk``): the SRAM settings,
the tree builder's limit and mode (``CLOCK_SKEW_LIMIT``,
``CLOCK_TREE_TIMING_DRIVEN``), the ECO stage's margins, and the floorplan
check's halos and top layer. A margin set in the faster grade's file
(``ECO_SRAM_HOLD_MARGIN = 3``, a trial left out of the commit) read 0, 3, 4
and 0 in the four levels. All four levels rebuilt from commit 3776f0c equal
their digests in ``eco/base`` (``flow/base_digest.py --check``), so the
split changed nothing.

References (review L2)
----------------------

Named before any attempt:

- Release build: each grade's build from this release's sources before any
  attempt, equal to its release 2.1 digest (``build/flow``,
  ``build/flow_1200``).
- Logic, repair and hold cells: release 1.3's build of the same grade, made
  from commit f14c341 in a folder of its own (both equal to release 1.3's
  digests), priced by the same power script with release 1.3's own bench
  and cases (revision B changed the egress, so release 1.3's netlist fails
  the present bench's expected results); and the release build's own slack:
  ``flow/slack_trace.tcl`` times every cell of the routed block on extracted
  wires (setup at the slow corner, hold at the fast corner in both modes)
  and ``flow/slack_trace.py`` classes the cells as ``flow/census.py`` does,
  with the repair buffers parted by the repair that named them and
  inverters apart (an inverter that repair named may carry a scan flop's
  QN to the logic, as ``rebuffer749`` does, and is no buffer to remove).
- The tree: the best tree that the tree probe (``make cts-probe``, 4
  threads) finds on the grade's own placement, among the builder settings
  of record ``power-256x32-1`` (the flow's limit of 35 ps; without looking
  at the data paths; sink clusters up to 35 um across, with and without the
  data paths; a limit of 30 ps; buffers up to 100 um apart), priced by the
  probe at the slow corner on placement wires and scaled to the routed
  typical figure by the ratio on the release tree (review L4: 3.968 / 3.274
  = 1.212 for ``ntt_engine``, 4.542 / 3.725 = 1.219 for ``ntt_engine_1200``).
  On ``ntt_engine_1200`` a tree counts only with the builder's estimate
  within its limit (review L5).

The trace
---------

Power by group and part (``flow/power_trace.py --compare``), mW:

==========================================  ==========  ==========  =======  ==========  ==========  =======
part                                        1067, 1.3   1067, 2.1   change   1200, 1.3   1200, 2.1   change
==========================================  ==========  ==========  =======  ==========  ==========  =======
sequential                                  10.881      10.864      -0.017   12.465      12.550      +0.085
combinational                               14.662      14.337      -0.325   18.101      16.936      -1.164
clock                                       4.292       3.968       -0.324   5.126       4.542       -0.584
standard cells                              29.835      29.169      -0.666   35.691      34.028      -1.663
clock: tree buffers                         3.132       2.805       -0.327   3.774       3.223       -0.551
clock: leaf wire                            0.477       0.504       +0.027   0.568       0.564       -0.004
clock: upper wire                           0.403       0.378       -0.025   0.468       0.440       -0.029
combinational: internal and leakage         5.022       4.618       -0.404   6.524       5.730       -0.794
combinational: nets to SRAM inputs, wire    0.362       0.449       +0.087   0.419       0.477       +0.058
combinational: other nets, other pins       5.876       5.817       -0.059   7.033       6.779       -0.254
combinational: other nets, wire             3.141       3.191       +0.051   3.831       3.657       -0.173
sequential: internal and leakage            9.039       8.994       -0.045   10.413      10.377      -0.036
sequential: other nets, other pins          1.094       1.094       +0.001   1.186       1.262       +0.075
sequential: other nets, wire                0.748       0.776       +0.028   0.865       0.912       +0.046
==========================================  ==========  ==========  =======  ==========  ==========  =======

(the SRAM clock, address, enable, write and write data pins and the clock
gates are equal in both releases and left out)

Area and power by kind of cell (``flow/slack_trace.py --compare``), um2 and mW:

=======================  ===================  ===================  ===================  ===================
kind                     1067: 1.3 / 2.1 um2  1067: 1.3 / 2.1 mW   1200: 1.3 / 2.1 um2  1200: 1.3 / 2.1 mW
=======================  ===================  ===================  ===================  ===================
logic                    2957.1 / 2938.6      11.933 / 11.739      3187.1 / 3116.1      14.712 / 13.961
repair logic             12.3 / 45.0          0.045 / 0.168        0.0 / 51.9           0.000 / 0.210
flip-flops (scan)        2800.9 / 2804.9      10.827 / 10.810      2812.4 / 2816.3      12.405 / 12.490
hold buffers             81.6 / 6.4           0.173 / 0.018        70.4 / 8.1           0.202 / 0.026
repair buffers, timing   94.4 / 84.6          1.465 / 1.171        112.5 / 92.1         1.813 / 1.451
repair buffers, limits   5.9 / 9.6            0.058 / 0.114        3.6 / 8.3            0.037 / 0.113
repair inverters         87.5 / 86.7          0.891 / 1.023        96.7 / 93.2          1.220 / 1.055
port buffers             25.8 / 26.0          0.095 / 0.103        28.0 / 27.1          0.115 / 0.120
=======================  ===================  ===================  ===================  ===================

Repair logic is the logic that timing repair built anew in place of
synthesis's cones, so it is judged with the logic: together 2969.4 against
2983.6 um2 and 11.978 against 11.907 mW in ``ntt_engine``, 3187.1 against
3168.0 um2 and 14.712 against 14.171 mW in ``ntt_engine_1200``.

The release build's own slack: cells that keep at least 40 ps of setup at
their outputs and at the drivers of their inputs (the ECO stage's setup
margin of 12 ps and about one buffer or size step at the slow corner) and,
for a buffer, at least 20 ps of hold in both modes:

=========================================  ====================  ====================
part                                       ``ntt_engine``        ``ntt_engine_1200``
=========================================  ====================  ====================
timing repair buffers (not inverters)      43.0 um2, 0.095 mW    40.1 um2, 0.093 mW
cells upsized beyond synthesis's size      13.7 um2, 0.017 mW    14.0 um2, 0.019 mW
=========================================  ====================  ====================

(a buffer's mW is its internal and leakage power; the sizes' mW is an
estimate by the share of area above synthesis's size)

Tree probes (clock group at the slow corner on placement wires; buffers;
builder's estimate of skew):

==============================================  ==========================  ==========================
builder settings (limit 35 ps unless named)     ``ntt_engine``              ``ntt_engine_1200``
==============================================  ==========================  ==========================
release                                         3.274 mW, 632, 28.0 ps      3.725 mW, 623, 36.8 ps
without looking at the data paths               3.440 mW, 717, 33.5 ps      3.923 mW, 716, 37.0 ps
sink clusters up to 35 um                       3.233 mW, 562, 32.6 ps      3.623 mW, 566, 50.4 ps
the same, without looking at the data paths     3.298 mW, 650, 30.4 ps      3.707 mW, 541, 40.7 ps
limit 30 ps                                     3.816 mW, 754, 23.7 ps      4.462 mW, 790, 34.0 ps
buffers up to 100 um apart                      3.274 mW, 632, 28.0 ps      3.725 mW, 623, 36.8 ps
==============================================  ==========================  ==========================

The best tree on ``ntt_engine``'s placement takes sink clusters up to 35 um
across: -0.041 mW at the probe, -0.050 mW scaled, and 3.5 um2 less tree
(99.5 against 96.0 um2). On ``ntt_engine_1200`` every probe tree is over its
limit (the release tree's estimate of 36.8 ps already is) but the 30 ps
limit's, which costs 0.74 mW more, so no tree is a reference that the
grade may take.

Removable parts, and the stop
-----------------------------

Removable, at most, is what stands above a reference: the parts where
release 2.1 exceeds release 1.3 (by part for power, by kind for area, logic
and repair logic together), the own slack's parts, and the best probe tree.
The parts above release 1.3 are signal and leaf-clock wire and the
registers' pins, which revision B's netlist and its placement set, so they
are an upper bound that no attempt is sure to reach.

==========================================  =================================  =================================
part                                        ``ntt_engine``                     ``ntt_engine_1200``
==========================================  =================================  =================================
above release 1.3, power by part            0.194 mW                           0.179 mW
above release 1.3, area by kind             22.0 um2 (logic with repair        8.7 um2 (flip-flops 4.0, limit
                                            logic 14.1, flip-flops 4.0, limit  buffers 4.7)
                                            buffers 3.7, port buffers 0.2)
own slack                                   56.7 um2, 0.112 mW                 54.1 um2, 0.112 mW
best probe tree                             3.5 um2, 0.050 mW                  none within the limit
sum, power / gap                            0.356 / 0.83 mW                    0.291 / 0.12 mW
sum, area / gap                             82.2 / 46.6 um2                    (area met)
==========================================  =================================  =================================

``ntt_engine``'s power: the removable part, 0.356 mW at most, is smaller
than the gap of 0.83 mW, so no attempt is made at that aim, and it stays
missed (signoff/pending). Its area and ``ntt_engine_1200``'s power have a
removable part larger than the gap, so the attempts go ahead; for both the
largest removable cause is the own slack's, the timing repair buffers and
upsized cells on paths that keep large slack once routed.

Attempt 1: recovery on the routed block, both grades
----------------------------------------------------

Cause: timing repair before routing works on estimated wires, and on the
routed block a share of its buffers and upsized cells sit on paths that keep
40 ps of setup or more (the own slack's parts above). Change: the ECO stage
gets a recovery round ahead of its repairs (``flow/area_recover.tcl``): the
non-inverting buffers that timing repair named go where setup keeps 40 ps at
the buffer's output and at its input's driver and hold keeps 20 ps in both
modes (``ECO_RECOVER_MARGIN = 40``, ``ECO_RECOVER_HOLD_MARGIN = 20`` in each
grade's own settings file), then cells are sized down where setup keeps 40
ps, with no change of threshold; the joined and resized nets are routed
again, and the repair rounds that follow mend any slew, setup or hold that
the round leaves. This is no repeat of ``e1`` (record ``recovery-1``),
which sized on placement wires after the tree: the cause here is the routed
block's own slack.

Expected before the build, at the typical corner of the own power script:

- ``ntt_engine``: area -25 to -55 um2 (of the 43.0 um2 of removable buffers,
  some kept back where the joined load breaks a slew limit or the margin,
  and sizing down from 0 to -14 um2); power -0.05 to -0.13 mW (the buffers'
  own 0.095 mW and their input pins, sizing up to 0.02 mW), of which the
  registers give back 0 to +0.01 mW (no register or tree cell changes; their
  data pins see sharper edges). The area aim (46.6 um2) is met only at the
  top of the range.
- ``ntt_engine_1200``: area -25 to -50 um2; power -0.05 to -0.13 mW, the
  registers as above; the power aim (0.12 mW) is met only at the top of the
  range.
- Risks: setup falls toward the 12 ps repair target on paths near the
  margin, hold falls by up to a buffer's delay where a buffer goes (bounded
  by the 20 ps margin), the repair rounds after it may put cells back, and
  the routed nets change global-route overflow only where the ECO's
  incremental routing moves wires (overflow is counted before detailed
  routing, ahead of the ECO, so it stays as built).

Measured (trial builds ``a1``, ``make views GRADE=... RUN=a1``; own power
script on each):

================================  ==================  ==================  ==================  ==================
figure                            ``ntt_engine`` 2.1  ``a1``              ``_1200`` 2.1       ``a1``
================================  ==================  ==================  ==================  ==================
full-load power                   29.169 mW           29.080 (-0.089)     34.028 mW           33.925 (-0.103)
sequential / combinational        10.864 / 14.337     10.897 / 14.208     12.550 / 16.936     12.602 / 16.777
clock                             3.968               3.976               4.542               4.546
standard-cell area, spares aside  6132.2 um2          6102.8 (-29.4)      6342.3 um2          6312.1 (-30.3)
buffers removed                   -                   406 of 408          -                   451 of 451
cells the repairs put in after    -                   139                 -                   182
ECO setup / hold after            +11.6 / -13.5 ps    +12.2 / +4.2 ps     +8.2 / -14.3 ps     +12.1 / +3.9 ps
slew misses left by the ECO       0                   3                   17 before           0
================================  ==================  ==================  ==================  ==================

Within the expected range for area, and at its low end for power. The
registers gave back +0.03 and +0.05 mW, more than expected: a register
whose output buffer went now drives that buffer's loads. Sizing down did
nothing: in the round that removed the buffers, the joined nets had no
wires yet, the timer read -6756 ps, and the repair took its own sizing back
(it saved no area at that slack). Once routed, the removals left -790 ps
(``ntt_engine``) and -1276 ps (``_1200``) of setup and 4092 and 2725 slew
misses, where a removed buffer had carried a large load alone, and the
repair rounds put 139 and 182 cells back; ``ntt_engine`` still ended with 3
slew misses in the ECO's own count. Neither aim is met (``ntt_engine``'s
area by 17.2 um2 short, ``_1200``'s power by 0.015 mW). Not taken.

Attempt 2: sizing on the routed timing first, then the buffers
--------------------------------------------------------------

Cause: the own slack's parts, of which attempt 1 reached only the buffers,
since its sizing ran on nets without wires; the cells upsized beyond
synthesis (13.7 and 14.0 um2 at 40 ps) and any other cell whose path keeps
40 ps. Change: the recovery takes two rounds of the ECO stage, each routed
and extracted before the next: first cells are sized down on the routed
block's extracted timing (thresholds unchanged), then the buffers go as in
attempt 1; the repairs after them get up to three rounds in place of two,
for the slew misses that the removed buffers' loads bring. Settings as in
attempt 1.

Expected before the build, at the typical corner of the own power script:

- ``ntt_engine``: area -30 to -50 um2 (attempt 1's -29.4 um2 and sizing 0 to
  -20 um2); power -0.09 to -0.15 mW (attempt 1's -0.089 mW with the
  registers' +0.03 mW, and sizing 0 to -0.05 mW, the registers 0 to +0.01 mW
  more where their loads get smaller inputs, which lowers them rather).
- ``ntt_engine_1200``: area -30 to -50 um2; power -0.10 to -0.15 mW, which
  meets the aim (0.12 mW) above the middle of the range.
- Risks: as attempt 1; sizing down slows the paths that it touches toward
  the 40 ps margin, so fewer buffers keep their margin in the second round.

Measured (trial builds ``a2``): the repair's own power recovery sized
nothing down on either grade (0.00 um2): with the worst end at +11.7 and
+8.6 ps, under the 40 ps margin, it repaired toward the margin and took
its changes back, so the round only rerouted. The buffers went as in
attempt 1 (406 and 451), and the third repair round cleared
``ntt_engine``'s last slew misses (0 left). Area 6102.7 and 6312.2 um2
(-29.5 and -30.1 um2 against release 2.1). Not taken: it is attempt 1 with
one repair round more.

Attempt 3: buffers, a repair round, then cells sized down by the routed slack
-----------------------------------------------------------------------------

Cause: the same own slack, whose sizing part no attempt has reached (13.7
and 14.0 um2 of cells upsized beyond synthesis at 40 ps, and more cells of
synthesis's own sizes that keep slack). Change: the recovery removes the
buffers as before, then runs a round of repairs for the misses that their
loads bring, and then sizes cells down on the repaired block's extracted
timing by a step of its own, as the threshold swaps are made: every logic
or repair cell whose outputs keep 20 ps (``ECO_RECOVER_SIZE_MARGIN``, the
threshold swaps' margin) takes the next smaller allowed size of its
function and flavor, slackest first, and a swap that leaves its outputs
under 20 ps, or sits on a path that the others pushed under it, is taken
back. Registers, clock cells, hold buffers and ties keep their size.

Expected before the build, at the typical corner of the own power script:

- ``ntt_engine``: area -35 to -60 um2 (the buffers' -29.5 um2 and sizing -5
  to -30 um2: most cells stand at the smallest size that the platform
  allows, so only cells above it can step down); power -0.11 to -0.19 mW
  (the buffers' -0.09 mW, sizing -0.02 to -0.10 mW in the cells' internal
  power and their input pins), the registers 0 to -0.01 mW more, since
  their loads get smaller inputs. The area aim (46.6 um2) is met in the
  upper half of the range.
- ``ntt_engine_1200``: area -35 to -60 um2; power -0.12 to -0.20 mW, which
  meets the aim (0.12 mW) over most of the range.
- Risks: many paths fall toward 20 ps, so sign-off's worst setup may read a
  few ps worse than the flow's +12 ps (the target is +10 ps); hold improves
  where cells get slower.

The first build of attempt 3 stopped in the ECO stage on a fault of the new
step (it shared a variable name with the ECO stage, which runs it in its own
scope), after its sizing round had left 968 slew misses; the step's
variables are its own now, and the sizing round ends with the slew and
capacitance repair on the extracted wires. The figures below are the second
build's.

Measured (trial builds ``a3``, equal byte for byte to the grades' release
builds made after it):

================================  ==================  ==================  ==================  ==================
figure                            ``ntt_engine`` 2.1  ``a3``              ``_1200`` 2.1       ``a3``
================================  ==================  ==================  ==================  ==================
full-load power                   29.169 mW           28.908 (-0.261)     34.028 mW           33.755 (-0.273)
sequential / combinational        10.864 / 14.337     10.881 / 14.054     12.550 / 16.936     12.585 / 16.622
clock                             3.968               3.973               4.542               4.547
half load / idle                  15.816 / 1.998      15.689 / 2.005      18.397 / 2.238      18.264 / 2.241
standard-cell area, spares aside  6132.2 um2          6078.2 (-54.1)      6342.3 um2          6287.0 (-55.3)
SLVT share (census)               2.67%               3.07%               4.77%               5.03%
buffers removed                   -                   406                 -                   451
cells sized down                  -                   1704 of 2533        -                   1674 of 3066
sizing's area                     -                   -24.7 um2           -                   -25.4 um2
cells the repairs put in          -                   168                 -                   196
ECO setup / hold after            +11.6 / -13.5 ps    +12.3 / +4.3 ps     +8.2 / -14.3 ps     +12.2 / +2.3 ps
slew misses left by the ECO       0                   0                   17 before           0
================================  ==================  ==================  ==================  ==================

Area within the expected range (-35 to -60 um2) and power above it (-0.26
and -0.27 mW against -0.11 to -0.19 and -0.12 to -0.20 mW): sizing took
0.17 mW, more than expected, in the cells' internal power and in the
switching of their smaller input pins. The registers gave back +0.017 and
+0.035 mW. ``ntt_engine`` meets its area aim (6078.2 against 6085.6 um2)
and ``ntt_engine_1200`` its power aim (33.755 against 33.91 mW).
``ntt_engine``'s power stays 0.57 mW over its aim (28.908 against 28.34
mW), as the trace's stop foretold. Taken for both grades, subject to the
targets below.

Sign-off of attempt 3, and the slew margin
------------------------------------------

The record run ``signoff-20`` of ``ntt_engine``'s attempt 3 build failed
sign-off's electrical check on four pins at the slow corner, in both modes:
up to 322.1 ps against the limit of 320 ps (``u_data_buffer.g_set[1].
g_bank[3].u_sram._153_/Y``; ``u_egress._0791_/B2`` at 320.2 ps), where the
ECO stage's own extraction had read no pin over the limit. ``signoff-21``
passed ``ntt_engine_1200``'s build. Both runs' own scripts that ran after
the fix below was written read a build that make had already redone with
it (``hold_excess`` and ``base_digest`` failed on a layout that had
changed under them), so neither run stands as a record.

Fix: with the recovery on, the ECO stage's slew repairs keep 5% of the
limit in hand (``repair_design -slew_margin 5``), in the sizing round and in
the repair rounds after it; levels with the recovery off run the same repair
as before, and ``ntt_engine_square`` and ``ntt_engine_256x32`` rebuilt equal
to their digests. The fixed builds (trial ``a3s``, equal byte for byte to
the grades' release builds) keep attempt 3's figures within 1.3 um2:
6079.4 and 6287.9 um2 of standard cells, spares aside (``flow/census.py``).

The record run ``signoff-23`` of ``ntt_engine_1200``'s fixed build failed
hold at one SRAM address input by 0.8 ps at the fast corner, in both modes
(``u_data_buffer.g_request[1].address_set[20]`` to ``g_set[1].g_bank[2]``'s
``addr_in[4]``), which the ECO stage had read at +0.8 ps. ``make
sram-inputs`` on that build compared the 740 SRAM input pins: the flow's
extraction reads up to 1.9 ps more hold than sign-off at the pins that
sign-off keeps under 5 ps, 4.1 ps under 10 ps and 4.4 ps under 20 ps (up to
9.5 ps at pins with 40 ps or more). The recovery's removed buffers and
smaller cells brought these ends closer to zero than before, so the gap,
which the release 2.1 build covered with its slack, now needs a margin.
``ntt_engine_1200``'s own settings file sets the ECO stage's SRAM hold margin
to 4 ps (``ECO_SRAM_HOLD_MARGIN``, as the square's), which the other levels
do not read; the run was stopped and the grade rebuilt.

Record runs, and the targets of the build released
--------------------------------------------------

``signoff-22`` (``ntt_engine``) and ``signoff-24`` (``ntt_engine_1200``,
with its SRAM hold margin) signed the grades' release builds off with
``--record``: ``SIGNOFF PASS`` with every own script passing (11 of 11 and
12 of 12), the floorplan check's chain figures and the scan shift through
all eight chains among them. Figures from ``runs/figures/release-2.4_*.json``
(``make figures``) against release 2.1's (``signoff-12``), held to release
2.1's table and, for overflow and ``ntt_engine_1200``'s area, to release
2.1's own figure (review L3):

============================  ==================================================  ===================  ===================  ===================  ===================
figure                        target                                              ``ntt_engine`` 2.1   ``ntt_engine`` 2.4   ``_1200`` 2.1        ``_1200`` 2.4
============================  ==================================================  ===================  ===================  ===================  ===================
sign-off                      SIGNOFF PASS                                        PASS                 PASS                 PASS                 PASS
worst setup                   >= +10 ps                                           +21.3 ps             +20.2 ps             +18.4 ps             +20.5 ps
every ingress input           >= +30 ps                                           +56.4 ps             +56.7 ps             +51.0 ps             +49.1 ps
hold, both corners and modes  >= 0                                                +2.59 ps             +0.05 ps             +2.49 ps             +4.52 ps
excess hold buffers           <= 5%                                               0 of 108             0 of 114             0 of 134             4 of 155
SLVT share                    <= 8% (1200: 12%)                                   2.7%                 3.1%                 4.8%                 5.0%
clock slew                    <= 75 ps                                            66.1 ps              66.2 ps              65.1 ps              65.2 ps
sign-off skew                 <= 40 ps                                            30.3 ps              28.8 ps              38.6 ps              36.5 ps
global-route overflow         <= 1 track (1200: none)                             1                    1                    0                    0
full-load power               <= 29.83 mW, aim 28.34 (1200: <= 35.14, aim 33.91)  29.169 mW            28.909 mW            34.028 mW            33.761 mW
area, spares aside            <= 6209.8 um2, aim 6085.6 (1200: <= 6344.2)         6132.2 um2           6079.4 um2           6342.3 um2           6289.3 um2
leakage, TT                   10% under release 1.3 (1200: 20%)                   20.3 uW (58% under)  21.6 uW (55% under)  33.1 uW (59% under)  33.7 uW (58% under)
idle / half load              <= 16% / 60%                                        6.8% / 54.2%         6.9% / 54.3%         6.6% / 54.1%         6.6% / 54.1%
flops behind clock gates      >= 92%                                              94.7%                94.7%                94.7%                94.7%
static IR drop                <= 2% per rail                                      1.23%                1.23%                1.34%                1.34%
latency / spread              2083 / 0 cycles                                     2083 / 0             2083 / 0             2083 / 0             2083 / 0
clock group power             reported                                            3.968 mW             3.972 mW             4.542 mW             4.545 mW
hold buffers                  reported                                            108                  114                  134                  155
============================  ==================================================  ===================  ===================  ===================  ===================

The first detailed-routing iteration leaves 1680 and 1558 violations (832
and 733 in the band), as at release 2.1, since revision C changes nothing
before the ECO stage (``make drt-first``). Sign-off's skew is 28.8 and
36.5 ps; with release 2.1's build, which has the same tree and differs after
it, that is two builds each (30.3 and 38.6 ps), all within 40 ps (review
L5). Both abstracts equal release 1.3's (own step ``release_abstract``).

Every target holds for both grades. What the release leaves:

- ``ntt_engine``'s full-load power, 28.909 mW, misses the aim of 28.34 mW
  by 0.57 mW, as the stop above foretold (signoff/pending).
- ``ntt_engine``'s worst hold is +0.05 ps (+2.59 ps at release 2.1), at the
  table store's write data into a table SRAM at the fast corner, where the
  flow's extraction reads more hold than sign-off; it passes, but
  ``ntt_engine`` has no SRAM hold margin in this release, since it passed
  its record run before ``ntt_engine_1200``'s run showed the gap.
- ``ntt_engine_1200`` has 4 hold buffers of 155 that sign-off's timing reads
  as excess (2.6%, within 5%; release 2.1: 0 of 134); where they stand
  was not traced, and the 4 ps SRAM margin is the likely source.
- The three attempts share one cause; the recovery's buffer round takes
  out buffers that carried large loads, and the repairs after it put 168 to
  206 cells back. A selection that prices the joined load was not tried.
