ntt_engine_256x32: full-load power traced by part, and the attempts (record power-256x32-1)
==========================================================================================

Release 2.3's ``ntt_engine_256x32`` draws 30.19 mW of standard-cell power at
full load against the bound of 29.83 mW (release 2.1's: ``ntt_engine`` 2.1
draws 29.17 mW). This record traces the difference of 1.02 mW by part and by
net, separates what the derivative's macros fix from what the implementation
can remove, and gives each attempt with its expected net saving, written here
before its build, and its measured one.

Every figure of the trace comes from the own power script's per-instance
table of the full-load window (``signoff/scripts/power_ratios.py
--instances``, typical corner, the activity files of the release runs, so
both levels take the bench's own runs), on the release builds of both levels
(``build/flow`` at release 2.1, equal to its digest, and
``build/flow_256x32`` at release 2.3, equal to its digest).

The trace
---------

``flow/power_trace.py`` (run in the layout tool's Python on the final DEF)
splits each standard-cell group of the table. A driver's switching power is
that of charging its output net, and it is parted between the net's wire
(the views' SPEF), the SRAM input pins on it and the other pins (typical
Liberty; the SRAM buses take their bus capacitance), by capacitance. Tree
buffers are classed by what they serve below them (walking the tree from
``clk`` as ``flow/clock_trace.py`` does), by level, size, branch (the free
clock or behind a bank gate) and net (leaf or upper). ``--compare`` prints
one level against the other. By group and part, in mW:

==========================================  ===========  ============  =======
part                                        ntt_engine   _256x32       change
                                            2.1          2.3
==========================================  ===========  ============  =======
sequential                                   10.864       10.841       -0.023
combinational                                14.337       14.486       +0.149
clock                                         3.968        4.859       +0.891
clock: SRAM clock pins                        0.131        0.261       +0.131
clock: tree buffers (own)                     2.805        3.510       +0.704
clock: upper wire                             0.378        0.449       +0.070
clock: leaf wire                              0.504        0.489       -0.016
clock: clock gates                            0.150        0.151       +0.001
combinational: SRAM address pins              0.035        0.070       +0.035
combinational: SRAM enable and write pins     0.010        0.021       +0.010
combinational: SRAM write data pins           0.216        0.216        0.000
combinational: nets to SRAM inputs, wire      0.449        0.449        0.000
combinational: other nets, wire               3.191        3.277       +0.085
combinational: other nets, other pins         5.817        5.795       -0.022
combinational: internal and leakage           4.618        4.659       +0.040
sequential: other nets, wire                  0.776        0.804       +0.028
sequential: other nets, other pins            1.094        1.069       -0.025
sequential: internal and leakage              8.994        8.967       -0.026
==========================================  ===========  ============  =======

(a tree buffer's own power is its internal and leakage power and the share
of its net's switching that charges pins other than SRAM clock pins; the
wire shares are counted apart)

Fixed by the macros, floorplan and RTL, 0.29 mW:

- the twenty SRAM clock pins of 25 fF against ten, +0.131 mW;
- the address, enable and write strobe that now reach two macros, +0.045 mW
  (+0.035 address, +0.010 enable and write). The write data reach one macro
  a bit, as before, and cost the same. This is less than the review's upper
  estimate of 0.13 mW, because these nets toggle well under once a cycle;
- signal wire, +0.113 mW (combinational +0.085, sequential +0.028), from
  the frozen floorplan and RTL.

Removable, 0.77 mW, all in the clock tree: tree buffers +0.704 mW and upper
clock wire +0.070 mW. The rest of the difference (+0.04 mW of combinational
internal power, -0.07 mW on other pins and registers) is the netlist and its
repairs, and no attempt takes it up.

The tree by level, size and what it serves (count, own mW, wire mW):

======================  ==================  ==================  ======================
tree buffers            ``ntt_engine`` 2.1  ``_256x32`` 2.3     change
======================  ==================  ==================  ======================
level 4                 16, 0.192, 0.074    7, 0.096, 0.052     -9, -0.096, -0.022
level 5                 109, 0.592, 0.218   62, 0.386, 0.061    -47, -0.206, -0.157
level 6                 418, 1.588, 0.432   112, 0.614, 0.253   -306, -0.975, -0.179
level 7                 52, 0.223, 0.064    578, 1.997, 0.442   +526, +1.774, +0.379
level 8                 30, 0.135, 0.042    80, 0.344, 0.085    +50, +0.209, +0.043
BUFx4                   403, 1.291, 0.388   510, 1.429, 0.321   +107, +0.138, -0.067
BUFx8                   92, 0.572, 0.163    142, 0.708, 0.154   +50, +0.136, -0.009
BUFx12f                 28, 0.254, 0.088    82, 0.638, 0.195    +54, +0.383, +0.107
BUFx16f                 109, 0.688, 0.235   113, 0.734, 0.255   +4, +0.046, +0.020
free branch             124, 0.722, 0.284   176, 1.046, 0.300   +52, +0.324, +0.016
behind bank gates       508, 2.083, 0.590   671, 2.463, 0.626   +163, +0.380, +0.035
leaf nets               505, 1.972, 0.504   666, 2.287, 0.489   +161, +0.316, -0.016
upper nets              127, 0.834, 0.370   181, 1.222, 0.437   +54, +0.389, +0.067
registers only          596, 2.484, 0.745   800, 3.097, 0.788   +204, +0.613, +0.044
SRAMs and registers     26, 0.252, 0.125    27, 0.288, 0.133    +1, +0.035, +0.008
SRAM clock pins only    10, 0.069, 0.005    20, 0.125, 0.005    +10, +0.056, +0.000
======================  ==================  ==================  ======================

Levels 1 and 2 are the trunk's two buffers and level 3 holds 5 and 6
buffers; they change by under 0.01 mW.

What the trace names:

- The tree is one level deeper everywhere. The bank gates sit at level 5
  (77 of 102; ``ntt_engine``: 68 at level 4), 956 sinks lie three buffers
  below their gate against 376, and the leaves stand at level 7 (578)
  where ``ntt_engine``'s stand at level 6 (418). Behind the gates, 428 leaf
  buffers became 576 with 11.6 sinks a leaf net against 15.3 (leaf
  diameter 10.8 against 13.2 um), while the builder's leaf aim (57.8 ps, 32
  pins) is the same in both logs. The free branch pads its registers and
  SRAMs to that depth: its upper buffers rose from 45 to 88 (0.59 to 0.87 mW
  with wire), 29 of them BUFx12f.
- The buffers that serve SRAM clock pins alone are a small share: 20 leaf
  buffers (one BUFx12f a macro at level 8), 0.125 mW against 0.069 mW,
  +0.056 mW; with the 27 buffers that serve SRAMs and registers, 0.41 mW of
  the tree's 3.51 mW. The plan's dedicated SRAM clock branch could remove at
  most the +0.056 mW of the first kind and is not taken (its pins' 0.26 mW
  and their wire stay whatever drives them).
- The clock gates are placed at the centre of their registers by the clock
  plan in both levels, and cost the same (0.150 and 0.151 mW). 24 of the 102
  banks are spread over more than 1.5 times the area (the butterfly's pass
  registers over 40 x 52 um against 17 x 23 um), and they hold 95 of the 163
  extra buffers behind gates; the other 78 banks, spread alike in both
  levels, hold 68 more with smaller leaves.

The removable part, 0.77 mW, is larger than the gap of 0.36 mW, so the
attempts go ahead.

Which setting deepens the tree
------------------------------

``flow/cts_probe.tcl`` builds the tree as the flow's clock tree stage does
(the clock plan, then the builder with the flow's options) on a copy of the
release build's placed database, and prices the clock group at the
full-load activity with placement-estimated wires at the slow corner, the
only corner that the flow loads. It reproduces the release tree (847
buffers, builder's estimate 22.3 ps) and ``m35`` of record
``sram-256x32-1`` (719 buffers) exactly, so it ranks trees on this
placement; its mW are no sign-off figure. Probes, each one option against
the release tree (4.017 mW clock group):

=====================================================  =======  ==========  =========  ========  ========
the builder's settings (its limit at 30 ps unless       buffers  levels of   estimate   slew at   clock
named)                                                           leaves      of skew,   register  group mW
                                                                             ps         ps
=====================================================  =======  ==========  =========  ========  ========
release                                                 847      7, 8        22.3       48.9      4.017
limit 35 ps (``m35``; refused by the limit rule)        719      6, 7        25.3       56.1      3.788
built without looking at the data paths                 671      5, 6        23.7       56.9      3.614
the same, limit 35 ps                                   671      5, 6        23.7       56.9      3.614
sink clusters up to 35 um across (25 um)                592      6, 7        24.0       54.7      3.791
sink clusters up to 30 um across                        772      7, 8, 9     17.0       45.8      4.231
tree cells up to 100 um apart                           701      6, 7        20.1       47.6      4.025
new cells at half or all of their load limit            847      7, 8        22.3       48.9      4.017
slew aim scaled by 0.8                                  847      7, 8        22.3       48.9      4.017
sinks' insertion delays ignored                         1102     8, 9, 10    166.4      43.1      4.177
=====================================================  =======  ==========  =========  ========  ========

(``make cts-probe MEMORY=256x32 PROBE=NAME CLOCK_TREE_OPTIONS=...`` at 4
threads; tools/README.rst gives the builder's option for each row)

The release tree is timing-driven: the builder looks at the data paths
while it balances, and on this placement that put the bank gates and the
leaves one level deeper than ``ntt_engine``'s tree. Built without looking
at the data paths, the same placement takes a tree of ``ntt_engine``'s
depth (gates at levels 4 and 5, leaves at 5 and 6), whose estimate of 23.7
ps is the same at 30 and 35 ps, so the limit does not bind it. A larger
cluster diameter makes fewer but larger leaf buffers (132 BUFx12f) and saves
half as much; the other options move nothing or add buffers.

Attempt 1: the tree built without looking at the data paths
-----------------------------------------------------------

Cause: the extra level of the timing-driven tree (the largest removable
part). Change: this level's builder builds without looking at the data
paths, at its limit of 30 ps (the setting is in tools/tools.mk).

Expected before the build: the clock group 0.40 mW lower (the probe's
-0.403 mW), of which the registers give back up to 0.05 mW through clock
edges up to 8 ps slower (the probe's largest register slew 56.9 against
48.9 ps; ``m35``'s 56.1 ps cost its registers 0.10 mW against a clock saving
of 0.27 mW), so a net saving of 0.30 to 0.40 mW, full load 29.8 to 29.9 mW.
Risks: setup and hold move, since the tree no longer helps the data paths;
hold buffers may rise at the SRAM inputs; the builder's rise to sign-off's
skew is measured again.

Measured: the level's release build with this setting (``build/flow_256x32``,
whose final DEF equals the trial ``a1``'s byte for byte) draws 29.715 mW at
full load, a net saving of 0.471 mW, above the expected 0.30 to 0.40 mW. By
group (own power script, full-load window):

=============  ==================  ==================  ==================  =======
group          ``ntt_engine`` 2.1  ``_256x32`` 2.3     ``_256x32`` 2.3.1   change
=============  ==================  ==================  ==================  =======
sequential     10.864 mW           10.841 mW           10.855 mW           +0.014
combinational  14.337 mW           14.486 mW           14.494 mW           +0.008
clock          3.968 mW            4.859 mW            4.366 mW            -0.493
standard cells 29.169 mW           30.186 mW           29.715 mW           -0.471
=============  ==================  ==================  ==================  =======

The registers gave back 0.014 mW through their slower edges, less than
expected. The tree has 669 buffers (671 routed with the two trunk buffers):
the gates stand at levels 3 to 5 (70 at level 4) and the registers at
levels 5 to 7, as in ``ntt_engine``. Against ``ntt_engine`` 2.1 the clock
group now carries +0.398 mW: the SRAM clock pins +0.131 mW (fixed), the
tree's buffers +0.215 mW and its upper wire +0.049 mW, with 20 buffers that
serve SRAM clock pins alone at 0.124 mW (+0.056 mW). Combinational power is
+0.157 mW: SRAM address, enable and write pins +0.045 mW and signal wire
+0.104 mW (fixed), the rest +0.008 mW.

Sign-off's figures of the build (run ``signoff-18``, ``--record``, and
``h15``, which differs from it after the tree only: the flow's hold margin
before detailed routing at -15 ps in place of -30 ps):

===================================  =============  ==============  ==============
figure                               release 2.3    2.3.1           ``h15``
===================================  =============  ==============  ==============
builder's estimate of skew           22.3 ps        23.7 ps         23.7 ps
sign-off's clock skew                23.2 ps        29.4 ps         27.5 ps
rise from the estimate               +0.9 ps        +5.7 ps         +3.8 ps
worst setup, slow corner             +18.9 ps       +16.8 ps        +21.4 ps
hold, both corners and modes         +1.7 ps        +2.6 ps         +2.4 ps
clock latency, slow corner           305 ps         283 ps          283 ps
global-route overflow                1 track        2 tracks        1 track
sign-off power (macros 60.97 mW)     87.92 mW       87.47 mW        not run
static drop, VDD / VSS               1.27 / 1.27%   1.19 / 1.05%    not run
===================================  =============  ==============  ==============

(release 2.3's power and drop: its build signed off under the corrected
limits in run ``so_rel23``, which failed the record check alone, since
``runs/signoff.csv`` held no power figure for the level)

The rise stays under the 8.3 ps that set the limit rule on this floorplan,
so the limit of 30 ps stands. The worst setup is lower by 2.1 ps and stays
above +10 ps; timing, which ranks before power, holds every target.

No second attempt
-----------------

Attempt 1 meets the bound with 0.115 mW to spare, so no second attempt was
built. The trace of the new build leaves 0.26 mW removable against
``ntt_engine`` 2.1, spread over sizes and levels: 48 more BUFx8 and 25 more
BUFx12f in place of 26 BUFx4 and 8 BUFx16f (+0.215 mW), the upper wire
(+0.049 mW) and the twenty SRAM leaf buffers (+0.056 mW, one a macro, of
which a shared buffer a memory could save at most half). Two probes on the
new tree, the leaf buffer fixed to BUFx4 or to BUFx8, added buffers and
power (1129 buffers, 4.000 mW; 749 buffers, 4.062 mW; the release probe
3.614 mW), so no setting that the probes found takes the rest.

The record run ``signoff-18`` (``bash signoff/run.sh 256x32 --record -j 7``
at commit adf60ce, whose build inputs the release keeps), excerpt::

    PASS  slack        36 of 36 items passed, 149 s
    PASS  clocks       10 of 10 items passed, 457 s
    PASS  power        3 of 3 items passed, 596 s
    PASS  ir           2 of 2 items passed, 686 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ntt_engine_256x32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CLOCK SLEW PASS: 6 corners and modes
    VIEWS PASS: layout, flat, ports
    HOLD EXCESS PASS: 0 of 93 hold buffers (0.0%) are excess
    base digest: PASS, build/flow_256x32/final/ntt_engine.def equals eco/base/ntt_engine_256x32.digest
    own scripts: 11 passed, 0 failed

Its process tree (sign-off and own scripts) peaked at 12.2 GB resident
(``flow/tree_memory.py``, sampled once a second); release 2.3's build signed
off alone (``so_rel23``) peaked at 11.7 GB. The figures of the release table
are ``runs/figures/release-2.3.1_ntt_engine_256x32.json`` (``make figures``);
against release 2.1's ``ntt_engine`` (``flow/derived_table.py``) every
target is met but the overflow (2 tracks).

Skew by branch
--------------

Sign-off's skew at the slow corner in the functional mode
(``flow/clock_branches.py`` on the flow's final arrivals and sign-off's sink
rows):

- release 2.3.1 (``signoff-18``), 29.4 ps: earliest 264.2 ps on
  ``u_butterfly.u_rotate_even.g_split.u_reduction`` (with the rotation's
  result registers and two free registers within 5 ps), latest 293.6 ps on
  ``u_ingress.u_beat_gate`` (with a lane multiplier's partial products,
  read crossbar slots, the table store's write data and 48 free registers
  within 5 ps);
- ``h15``, 27.5 ps: the same earliest branch at 265.3 ps, latest 292.7 ps on
  a lane multiplier's bypass flag on the free clock, with the ingress beat
  gate within 5 ps.

No SRAM is at either end, and no SRAM is clocked later than the tree gives.

Checked and not checked
-----------------------

- ``h15`` was signed off for clocks and slack alone, and its power, drop and
  own scripts were not run. ``a1`` (the trial of attempt 1, equal to the
  release build) was signed off for slack, clocks, electrical, power and
  drop; its first build was rebuilt with the release tree's options by a
  make call that did not name the trial's setting, and built again with it
  before any figure was taken.
- The probes price the clock group at the slow corner with placement
  estimates; only the routed builds' figures are compared with the bound.
- The SRAM inputs' extraction gap (``make sram-inputs``) on the new tree:
  the flow's extraction reads the SRAM clock pins 1.36 to 2.56 ps earlier
  than sign-off's (3.5 to 5.2 ps on release 2.3's tree), hold at the 840
  SRAM inputs differs by a median of +1.36 ps (flow less sign-off), and
  the worst reads +3.87 ps in the flow and +2.56 ps in sign-off. No SRAM
  clock branch was built, so no SRAM hold margin was set.
