Revision B's clock tree and synthesis growth (record clock-tree-2)
==================================================================

Release 2.0 (run ``signoff-10``) has 766 and 802 clock tree cells for the
same 7,710 sinks against 616 and 734 at release 1.3 (run ``signoff-9``), a
clock group of 4.684 and 5.575 mW against 4.292 and 5.126 mW, and a clock skew
of 41.9 ps in ``ntt_engine``; and synthesis of the folded RTL gave 34,953
cells against 34,247 for release 1.3's RTL through the same script. This
record traces both, names the causes that a build changing one input alone
showed, and gives the fixes of release 2.1. Every build below was made at 7
threads with the tools of this machine (the layout tool's log names its
version and source sum, the same in every build, release 1.3's included).

Builds
------

Each trace build changes one input of release 2.0's flow in a checkout of
its own (``tools/README.rst`` gives each build's tool options), and is built with ``make GRADE=... THREADS=7`` to the tree stage or,
where sign-off figures are given, to the views, then signed off with
``signoff run --only parasitics,slack,clocks,electrical,placement`` and the
own power script (``make power``).

.. list-table::
   :header-rows: 1

   * - Build
     - Input changed against release 2.0
     - Tree buffers that the builder made, 1067 / 1200
     - Of them driving sinks
     - Builder's own skew estimate after the tree, ps
   * - release 1.3 (``signoff-9``)
     - release 1.3's commit f14c341
     - 614 / 732
     - 524 / 620
     - 41.4 / 34.7
   * - release 2.0 (``signoff-10``)
     - none
     - 764 / 800
     - 642 / 669
     - 42.7 / 30.2
   * - ``tr-rtl``
     - ``rtl/ntt_egress.sv`` of f14c341: release 1.3's netlist
     - 716 / 716
     - 610 / 607
     - 35.9 / 39.3
   * - ``tr-spares``
     - ``flow/spares.tcl`` of f14c341: spare flops off the chains
     - 822 / 772
     - 691 / 632
     - 34.5 / 23.4
   * - ``tr-both``
     - both of the above
     - 614 / 732
     - 524 / 620
     - 41.4 / 34.7
   * - ``tr-hold12``
     - ``HOLD_SLACK_MARGIN=12``, release 1.3's
     - 764 / 800
     - 642 / 669
     - 42.7 / 30.2
   * - ``tr-notiming``
     - the builder told to build without looking at the data paths
     - 748 / 780
     - 627 / 648
     - 43.7 / 28.6
   * - ``tr-clone``
     - the builder allowed to copy clock gates
     - 764 / 800
     - 642 / 669
     - 42.7 / 30.2
   * - ``tr-skew40``
     - the builder's skew limit at 40 ps in place of 25
     - 659 / 671
     - 562 / 564
     - 39.4 / 26.6
   * - ``tr-tries25``
     - ``SYNTH_TRIES=8``: eight synthesis draws, the best kept
     - 752 / 788
     - 644 / 655
     - 23.7 / 34.0
   * - ``tr-tries40``
     - ``SYNTH_TRIES=8`` and the builder's limit at 40 ps
     - 630 / 621
     - 531 / 511
     - 28.0 / 36.8
   * - ``tr-tries35``
     - ``SYNTH_TRIES=8`` and the builder's limit at 35 ps: release 2.1's
       settings
     - 630 / 621
     - 531 / 511
     - 28.0 / 36.8

``tr-both`` builds release 1.3's tree again: the same count, leaf nets,
buffer sizes and levels in both grades (its clock wire is within 0.3% of
release 1.3's, from the repairs after the tree, which changed since). The
layout tool is deterministic at a fixed thread count, and nothing outside
these two inputs took part in the change. ``tr-tries35`` gives the same
routed DEFs, byte for byte, as ``tr-tries40``.

The tree, release 1.3 against release 2.0
-----------------------------------------

``flow/clock_trace.py`` walks the tree of a database from the ``clk`` port
through the trunk, the tree's buffers and the 102 bank gates to every
register and SRAM clock pin; ``flow/clock_tree_tables.py`` prints the tables
(after the tree stage, ``4_1_cts.odb``, with half-perimeter wire; routed, the
final DEF). The tree stage's later repairs put no cell on a clock net: the
count is the builder's plus the two trunk buffers in every build.

``ntt_engine``:

=====  =====  =======  =========  ============  ================  ===============  ===============  ======
build  sinks  buffers  leaf nets  sinks a leaf  leaf diameter um  wire a sink, um  wire a sink, um  levels
                                                                  (placed)         (routed)
=====  =====  =======  =========  ============  ================  ===============  ===============  ======
1.3     7710      616        499          15.5              11.8             1.83             2.42       7
2.0     7710      766        612          12.6              11.1             2.08             2.63       8
=====  =====  =======  =========  ============  ================  ===============  ===============  ======

=====  =========  =========  ========  ========
build  BUFx4      BUFx8      BUFx12f   BUFx16f
=====  =========  =========  ========  ========
1.3    259 (254)  148 (142)  99 (75)   110 (28)
2.0    359 (354)  188 (172)  102 (59)  117 (27)
=====  =========  =========  ========  ========

(in brackets: those that drive sinks)

=====  =  =  =  ==  ==  ===  ===  ==
level  1  2  3  4   5   6    7    8
=====  =  =  =  ==  ==  ===  ===  ==
1.3    1  1  4  18  92  395  105  0
2.0    1  1  3  15  43  259  408  36
=====  =  =  =  ==  ==  ===  ===  ==

=====  ===  ===  ====  =====  =====  =====  =====  =====
sinks  1-4  5-8  9-12  13-16  17-20  21-24  25-28  29-32
=====  ===  ===  ====  =====  =====  =====  =====  =====
1.3     65   93    48     90     55     44     32     72
2.0     70  111   152    138     68     28     18     27
=====  ===  ===  ====  =====  =====  =====  =====  =====

(leaf nets by the sinks that each drives)

``ntt_engine_1200``:

=====  =====  =======  =========  ============  ================  ===============  ===============  ======
build  sinks  buffers  leaf nets  sinks a leaf  leaf diameter um  wire a sink, um  wire a sink, um  levels
                                                                  (placed)         (routed)
=====  =====  =======  =========  ============  ================  ===============  ===============  ======
1.3     7710      734        596          12.9              11.0             1.99             2.54       8
2.0     7710      802        616          12.5              11.0             2.08             2.63       8
=====  =====  =======  =========  ============  ================  ===============  ===============  ======

=====  =========  =========  =========  ========
build  BUFx4      BUFx8      BUFx12f    BUFx16f
=====  =========  =========  =========  ========
1.3    345 (335)  141 (124)  123 (102)  125 (35)
2.0    314 (287)  206 (181)  160 (121)  122 (27)
=====  =========  =========  =========  ========

=====  =  =  =  =  ==  ===  ===  ==
level  1  2  3  4  5   6    7    8
=====  =  =  =  =  ==  ===  ===  ==
1.3    1  1  1  4  16  98   521  92
2.0    1  1  6  7  55  118  530  84
=====  =  =  =  =  ==  ===  ===  ==

=====  ===  ===  ====  =====  =====  =====  =====  =====
sinks  1-4  5-8  9-12  13-16  17-20  21-24  25-28  29-32
=====  ===  ===  ====  =====  =====  =====  =====  =====
1.3     69  109   131    138     74     33      7     35
2.0     80  149   105    108     94     32     19     29
=====  ===  ===  ====  =====  =====  =====  =====  =====

In ``ntt_engine`` the tree of release 2.0 has one more level, and its leaves
are smaller: 152 leaf nets of 9 to 12 sinks against 48, and 27 full ones (29
to 32 sinks) against 72. Leaf diameters are alike (11.1 against 11.8 um), so
the clusters were not cut by the 25 um bound. The ingress stage gate's 128
flops stand in the same 5 um wide column in both builds, yet took 12 leaves
of 10 to 11 sinks, all but one on BUFx4, against 5 of 23 to 30 on
BUFx12f. Of the 150
extra buffers, 126 are under gates with 64 sinks or more. In
``ntt_engine_1200`` the count grew less (68) and the mix moved from BUFx4
to BUFx8 and BUFx12f.

Each gate drove 3.98 leaf nets on average at release 1.3 and 5.20 at
release 2.0 in ``ntt_engine`` (5.00 and 5.22 in ``ntt_engine_1200``). The
gates' sinks as placed spread a little more in revision B: the mean
half perimeter of a gate's sinks grew from 49.6 to 52.5 um (``ntt_engine``)
and from 49.7 to 54.4 um, and the mean distance from a gate to its sinks from
14.5 to 14.7 um and from 14.2 to 14.8 um. The gates that gained most leaves
are the table store's lane and current gates (sinks' box 31 x 60 um at 1.3,
56 x 111 um at 2.0) and the read crossbar's lane gate, whose 124 to 248 flops
the placer spread over the die's height.

The builder's log gives the buffers it made and those that drive sinks,
above; the rest are the levels that reach and balance the branches. Net
repair is always part of the build and has no count of its own, and no dummy
loads were added in any build. ``tools/README.rst`` names the log lines.

Every input that differs before the tree
----------------------------------------

Between release 1.3's and release 2.0's builds, the inputs of the stages up
to the tree differ in two files only (``git diff f14c341 a146bba``): the
egress RTL, through the synthesized netlist, and ``flow/spares.tcl``, which
since revision B puts the 41 spare flops into the scan chains after the
first global placement. The constraints, the floorplan, pin, region, scan
and tree scripts are the same; the placement that the builder starts from,
the placed gates and the trunk and root follow from the two. The hold margin
changed too, but it acts after the tree (``tr-hold12``: the same tree).

- Netlist alone (``tr-rtl``): 716 and 716 buffers. The faster grade falls
  below release 1.3's 732, the slower stays 102 above its 614.
- Spare hops alone (``tr-spares``): 822 and 772, more than release 2.0 in
  ``ntt_engine``.
- Both (``tr-both``): release 1.3's tree exactly.
- Timing-driven building (``tr-notiming``) and gate copies (``tr-clone``)
  moved the count by 16 and 20 buffers, or not at all.

No input alone moves the count back in both grades, so neither the fold nor
the spare hops is the cause: the count swings with whatever placement the
builder starts from. What makes it swing is the builder's limit.

The builder's limit
-------------------

The builder's skew limit bounds all skew, the tree's own and a reserve for
what cells, legalizing and routing may add, which the builder keeps back
inside the limit (49 to 52 ps on this block, by its own note, which adds
that a limit of about 61 ps leaves room). The limit of 25 ps, chosen to leave room for routing, lies below
the reserve alone. Over the twelve trees built at 25 ps the
builder's own skew estimate ended between 23.4 and 43.7 ps, and the count
swung from 614 to 822 buffers. One build that changes the limit alone
(``tr-skew40``) takes the clock group power below release 1.3's in both
grades, and the count from 766 and 802 to 661 and 673, within 45 cells of
release 1.3's in ``ntt_engine`` and below it in the faster grade:

.. list-table::
   :header-rows: 1

   * - Build
     - Tree cells with the trunk's two, 1067 / 1200
     - Clock group, full load (mW)
     - Standard cells, full load (mW)
     - Sign-off clock skew (ps)
   * - release 1.3
     - 616 / 734
     - 4.292 / 5.126
     - 29.834 / 35.691
     - 36.9 / 34.7
   * - release 2.0
     - 766 / 802
     - 4.684 / 5.575
     - 30.30 / 35.14
     - 41.9 / 30.2
   * - ``tr-skew40``
     - 661 / 673
     - 4.039 / 4.844
     - 29.414 / 34.236
     - 44.4 / 25.9

The skew of ``tr-skew40``'s ``ntt_engine`` rose to 44.4 ps against its own
estimate of 39.4 ps: at 40 ps the builder uses the whole limit and routing
adds to it. Release 2.1 sets the limit to 35 ps, the project's 40 ps less
that rise (+5.0 ps, the largest over the trace builds that were signed off).

Clock power by part
-------------------

``flow/clock_power.py`` splits the clock group of the own power script's
per-instance table (``--instances``, the full-load window): internal and
leakage power of each tree buffer size and of the gates, and the switching
power of each clock net, parted between its load pins (typical Liberty) and
its wire (the views' SPEF) by their capacitance. Release 1.3's table is that
of record ``baseline-1.3``; release 2.0's was made the same way on its own
activity files.

============================  ==============  ==============  ==============  ==============
part, cells: mW               1.3, 1067       2.0, 1067       1.3, 1200       2.0, 1200
============================  ==============  ==============  ==============  ==============
tree buffers BUFx16f          110: 0.787      117: 0.853      125: 1.057      122: 1.024
tree buffers BUFx12f          99: 1.004       102: 1.006      123: 0.837      160: 1.214
tree buffers BUFx8            148: 0.639      188: 0.867      141: 0.752      206: 1.118
tree buffers BUFx4            259: 0.833      359: 0.880      345: 1.275      314: 1.008
clock gates ICGx1             102: 0.149      102: 0.150      102: 0.168      102: 0.170
clock wire                    0.880           0.927           1.036           1.041
clock group                   4.292           4.684           5.126           5.575
============================  ==============  ==============  ==============  ==============

(each buffer size: internal, leakage and the pin share of the nets it drives)

The extra cost is in the buffers, not in the wire (+0.047 and +0.005 mW) or
the gates. In ``ntt_engine`` 150 more buffers, 100 of them BUFx4, cost
0.39 mW; in ``ntt_engine_1200`` 68 more cost 0.45 mW, because 37 BUFx12f and
65 BUFx8 replaced 31 BUFx4 (+0.377 and +0.366 mW against -0.267 mW). A count
alone does not price the faster grade's tree.

Skew: the branches at both ends
-------------------------------

``flow/clock_branches.py`` gives, for each measure, the skew and the branch
(the gate that clocks a pin, or ``clk``) of the earliest and latest pins.
Sign-off's figure is the largest spread over every mode and corner of the
sink rows of its timing (register clock pins, derated; here always the slow
corner). The plan's measure is the late arrival at every register and SRAM
clock pin without derates at the slow corner, from the stage report on the
routed database (``flow/report.tcl``, which now lists each pin's arrival and
branch).

.. list-table::
   :header-rows: 1

   * - Build
     - Measure
     - Skew (ps)
     - Earliest pin, branch (ps)
     - Latest pin, branch (ps)
   * - release 1.3, ``ntt_engine``
     - sign-off
     - 36.9
     - ``u_table_store.convert_word_d[24]``, convert gate (271.0)
     - ``u_ingress.beat_data[112]``, ingress beat gate (307.8)
   * - 
     - plan
     - 39.7
     - ``u_butterfly.u_rotate_even.g_split.u_reduction.q[2]`` (277.7)
     - ``u_ingress.beat_data[112]``, ingress beat gate (317.4)
   * - release 2.0, ``ntt_engine``
     - sign-off
     - 41.9
     - ``g_lane[2].u_multiplier.multiply_valid[3]``, ``clk`` (281.0)
     - ``u_ingress.beat_data[118]``, ingress beat gate (323.0)
   * - 
     - plan
     - 43.5
     - ``spare_07_flop``, ``clk`` (287.3)
     - ``u_ingress.beat_data[118]``, ingress beat gate (330.8)
   * - ``dev4``, ``ntt_engine``
     - sign-off
     - 39.8
     - ``g_lane[2].u_multiplier.multiply_valid[3]``, ``clk`` (282.2)
     - ``u_ingress.beat_data[118]``, ingress beat gate (322.0)
   * - 
     - plan
     - 41.7
     - ``g_lane[0].u_multiplier.multiply_valid[3]``, ``clk`` (288.1)
     - ``u_ingress.beat_data[118]``, ingress beat gate (329.9)
   * - release 1.3, ``ntt_engine_1200``
     - sign-off
     - 34.7
     - ``spare_07_flop``, ``clk`` (301.1)
     - ``u_ingress.beat_data[125]``, ingress beat gate (335.8)
   * - release 2.0, ``ntt_engine_1200``
     - sign-off
     - 30.2
     - ``u_data_buffer.g_request[0].upper_set[2]``, request gate 0 (291.2)
     - ``u_ingress.beat_data[68]``, ingress beat gate (321.4)

``dev4`` was rebuilt for this record from commit 2312257, at which it was
made (hold repair before routing at -15 ps), and read 39.8 ps as it did
then; its tree before routing equals release 2.0's (the same 766 buffers,
leaf nets and wire). Both builds have their latest pin on the same flop of
the ingress beat gate and their earliest on the same lane flop of the free
clock: dev4's late end is 1.0 ps earlier and its early end 1.2 ps later.
Settings after the tree moved both ends by a picosecond each, and the 1.9 ps
between the two builds is that, not a change of branch.

Both measures by branch, for the three branches with the latest pins and
the two others with the earliest, in release 2.0 and 2.1 (each branch's
earliest to latest pin; ``flow/clock_branches.py --json``; release 2.1's
from ``tr-tries40``, whose layouts equal ``signoff-12``'s byte for byte):

.. list-table::
   :header-rows: 1

   * - Build
     - Branch
     - Pins
     - Sign-off, ps
     - Plan, ps
   * - 2.0, ``ntt_engine``
     - ``u_ingress.u_beat_gate.u_icg``
     - 130
     - 314.8 to 323.0
     - 323.3 to 330.8
   * -
     - ``clk``
     - 406
     - 281.0 to 311.9
     - 287.3 to 318.7
   * -
     - ``u_ingress.u_stage_gate.u_icg``
     - 128
     - 299.5 to 309.8
     - 308.9 to 319.6
   * -
     - ``g_lane[3].u_multiplier.u_bypass_4.u_gate.u_icg``
     - 32
     - 283.5 to 284.4
     - 292.6 to 293.6
   * -
     - ``g_lane[0].u_multiplier.u_bypass_4.u_gate.u_icg``
     - 32
     - 284.7 to 285.5
     - 294.2 to 295.2
   * - 2.1, ``ntt_engine``
     - ``clk``
     - 406
     - 271.9 to 299.9
     - 277.3 to 307.7
   * -
     - ``u_read_crossbar.u_lane_gate.u_icg``
     - 128
     - 275.6 to 298.7
     - 283.1 to 308.1
   * -
     - ``u_data_buffer.g_request[0].u_gate.u_icg``
     - 40
     - 280.1 to 297.1
     - 287.1 to 305.8
   * -
     - ``u_butterfly.u_rotate_even.u_partial.u_gate.u_icg``
     - 248
     - 269.6 to 277.1
     - 275.7 to 284.3
   * -
     - ``u_output_staging.g_pair[0].g_column[1].g_half[0].u_gate.u_icg``
     - 128
     - 271.9 to 276.0
     - 279.8 to 284.6
   * - 2.0, ``ntt_engine_1200``
     - ``u_ingress.u_beat_gate.u_icg``
     - 130
     - 313.8 to 321.4
     - 322.7 to 331.2
   * -
     - ``u_ingress.u_stage_gate.u_icg``
     - 128
     - 306.9 to 316.7
     - 315.9 to 325.6
   * -
     - ``clk``
     - 406
     - 291.7 to 311.2
     - 296.4 to 318.5
   * -
     - ``u_data_buffer.g_request[0].u_gate.u_icg``
     - 40
     - 291.2 to 303.1
     - 300.2 to 308.8
   * -
     - ``g_lane[0].u_multiplier.u_reduction.u_gate.u_icg``
     - 62
     - 292.2 to 300.7
     - 300.6 to 309.4
   * - 2.1, ``ntt_engine_1200``
     - ``u_ingress.u_stage_gate.u_icg``
     - 128
     - 293.1 to 302.6
     - 301.4 to 310.8
   * -
     - ``u_ingress.u_beat_gate.u_icg``
     - 130
     - 295.2 to 300.2
     - 304.5 to 308.9
   * -
     - ``clk``
     - 406
     - 278.1 to 297.5
     - 282.5 to 305.1
   * -
     - ``u_butterfly.u_rotate_even.g_split.u_reduction.u_gate.u_icg``
     - 62
     - 264.0 to 265.2
     - 270.5 to 271.9
   * -
     - ``g_lane[1].u_multiplier.u_partial.u_gate.u_icg``
     - 124
     - 267.4 to 283.5
     - 274.3 to 292.7

In release 1.3, 2.0 and ``dev4`` the latest pins of every measure are
ingress flops, in a 5 um wide column up to 95 um tall at the west edge,
90 um from the root. At the tree stage of release 2.0 the clock reaches
their gates at 198 and 209 ps, about the median of the 102 gates (213 ps),
and their flops still end last. The plan's measure read 1.6 to 4.6 ps above
sign-off's on these trees. The SRAM clock pins are at neither end of it in
any of these builds, so the two measures differ by derates and corner
arrivals, not by the SRAMs.

Synthesis
---------

``flow/synth_spread.sh f14c341 3 6`` builds, for release 1.3's RTL and for
the folded RTL, three function-neutral variants (``flow/rtl_variant.py``:
every signal declared on a line of its own renamed, each run of such lines
shuffled; 284 signals renamed) and six draws of synthesis (``SYNTH_SEED`` 0
to 5, one draw each), in both grades, and ``flow/synth_units.py`` counts
their cells by unit and kind (run ``spread-1``). Each variant ran the locked
bench on case ``random_1`` and gave its RTL's own result line for line
(release 1.3's RTL fails that case, as it should: its egress has revision
A's rules).

The variants gave the same netlists as their RTL, names aside, in both
grades: synthesis does not draw by names or declaration order. The draws
move the netlist by about 2%:

.. list-table::
   :header-rows: 1

   * - Standard cells (SRAMs aside): least / median / largest of six draws
     - Release 1.3's RTL
     - Folded RTL
   * - ``ntt_engine``, all units
     - 34,237 / 34,356 / 34,789
     - 34,240 / 34,506 / 34,943
   * - ``ntt_engine``, lanes (each)
     - 3,285 to 3,401
     - 3,299 to 3,439
   * - ``ntt_engine``, butterfly
     - 10,634 / 10,757 / 10,963
     - 10,642 / 10,798 / 11,018
   * - ``ntt_engine``, egress
     - 555 / 556 / 560
     - 554 / 556 / 558
   * - ``ntt_engine_1200``, all units
     - 35,774 / 36,496 / 36,760
     - 36,281 / 36,628 / 36,958

Release 1.3's netlist (34,237 without the SRAMs) was the least of its RTL's
six draws, and release 2.0's (34,943) the largest of the folded RTL's. The
fold's cost is the gap between the medians, 150 cells (+0.4%) and 132 in the
faster grade, well inside either spread, and none of it is in the egress,
which the fold changed and which kept 556 cells at the median. The growth
has no RTL cause, and the RTL is unchanged.

Synthesis has its own means against the draw: it builds so many draws and
keeps the best by its estimate of the layout. With eight
(``SYNTH_TRIES=8``) it kept draw 3 for ``ntt_engine`` (34,291 cells without
the SRAMs; draw 0 rated 0.4% worse) and draw 4 for ``ntt_engine_1200``
(36,281; draw 0 0.2% worse).

Causes and fixes
----------------

- Clock tree: the builder's limit of 25 ps, below its own reserve. One build
  that changes it alone (``tr-skew40``) takes the clock group power below
  release 1.3's in both grades and the count back to within 45 cells of it. Release 2.1 gives the builder
  35 ps (``tools/tools.mk``, with the reason beside it).
- Synthesis: the draw. Release 2.1 builds eight and keeps the best
  (``SYNTH_TRIES=8`` in the Makefile, with the reason beside it).
- Skew: the ingress branches at the west edge are the latest in every build
  at 25 ps; the builder no longer pads the rest towards them at 35 ps, and
  the skew comes from the tree's own balance.

The clock plan's rules stay: LVT buffers only, no inverters or delay cells,
the bank gates in their banks, the trunk and root placed by the script. The
SRAMs are not clocked later.

Release 2.1's settings (``tr-tries35``) and a second build that differs
from it after the tree only (``tr-hold15``: hold repair before routing at
-15 ps in place of -30) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tr-tries35``, 1067
     - ``tr-hold15``, 1067
     - ``tr-tries35``, 1200
     - ``tr-hold15``, 1200
   * - Tree cells with the trunk's two
     - 632
     - 632
     - 623
     - 623
   * - Clock group, full load (mW)
     - 3.968
     - 3.965
     - 4.542
     - failed, see below
   * - Standard cells, full load (mW)
     - 29.169
     - 29.155
     - 34.028
     - failed, see below
   * - Sign-off clock skew (ps)
     - 30.3
     - 30.2
     - 38.6
     - 37.3
   * - Worst setup, sign-off (ps)
     - +21.3
     - +21.7
     - +18.4
     - +12.9
   * - Worst hold, sign-off (ps)
     - +2.6
     - +1.7
     - +2.5
     - +2.0
   * - Cell area, sign-off's figure with the spares (um2)
     - 6198.0
     - 6192.7
     - 6408.1
     - 6411.0
   * - Global-route overflow (tracks)
     - 1
     - 0
     - 0
     - 5

The own power run of ``tr-hold15``'s ``ntt_engine_1200`` failed twice
alike: the power analysis stops reading the activity file at an instance
``$unnamedudp1`` inside a cell (STA-0169), which the simulation wrote for a
primitive of a cell model. The release build's runs pass; the cause was not
looked into further and stays open.

Skew holds under 40 ps in both builds of each grade, 0.1 and 1.3 ps apart,
so it counts as a fix (review item H2). Its ends moved: in ``tr-tries35``'s
``ntt_engine`` the earliest pin is a butterfly partial-product flop
(269.6 ps) and the latest a read crossbar flop (299.9 ps); in
``ntt_engine_1200`` an ingress stage flop is still the latest (302.6 ps),
against a butterfly reduction flop (264.0 ps). The record run of release
2.1 (``signoff-12``) built the layouts of ``tr-tries35`` again, byte for
byte.

Release 2.1's tree, after the tree stage (and routed):

=========  =====  =======  =========  ============  ================  ===============  ===============  ======
build      sinks  buffers  leaf nets  sinks a leaf  leaf diameter um  wire a sink, um  wire a sink, um  levels
                                                                      (placed)         (routed)
=========  =====  =======  =========  ============  ================  ===============  ===============  ======
2.1, 1067   7710      632        505          15.3              13.2             1.96             2.53       8
2.1, 1200   7710      623        487          15.8              12.9             1.88             2.45       7
=========  =====  =======  =========  ============  ================  ===============  ===============  ======

Its clock group by part (the own power script's full-load run of
``tr-tries35``, equal to ``signoff-12``'s):

============================  ==============  ==============  ==============  ==============
part, cells: mW               2.0, 1067       2.1, 1067       2.0, 1200       2.1, 1200
============================  ==============  ==============  ==============  ==============
tree buffers BUFx16f          117: 0.853      109: 0.727      122: 1.024      110: 0.796
tree buffers BUFx12f          102: 1.006      28: 0.346       160: 1.214      17: 0.297
tree buffers BUFx8            188: 0.867      92: 0.572       206: 1.118      112: 0.859
tree buffers BUFx4            359: 0.880      403: 1.291      314: 1.008      384: 1.418
clock gates ICGx1             102: 0.150      102: 0.150      102: 0.170      102: 0.168
clock wire                    0.927           0.883           1.041           1.003
clock group                   4.684           3.968           5.575           4.542
============================  ==============  ==============  ==============  ==============

The builder at 35 ps drives the sinks mostly with BUFx4 (403 and 384 of
632 and 623 cells) and takes out most of the BUFx12f and BUFx8 of release
2.0, which were the faster grade's extra cost. The clock group falls by
0.72 and 1.03 mW against release 2.0, and by 0.32 and 0.58 mW against
release 1.3.

Attempts that were not taken
----------------------------

- ``tr-skew40``: the builder's limit at 40 ps with the release 2.0
  netlist. Clock group 4.039 and 4.844 mW, but skew 44.4 ps in
  ``ntt_engine`` and cell area 6247.0 and 6444.0 um2 (sign-off's figure
  with the spares), both over release 1.3's and 2.0's bounds. Not taken:
  the limit alone leaves the area of the draw, and 40 ps leaves routing no
  room.
- ``tr-tries25``: eight synthesis draws with the builder at 25 ps. 752 and
  788 tree buffers, skew 24.7 and 33.5 ps, cell area 6238.8 and 6443.7 um2.
  Not taken: the best draw alone leaves the tree's growth.
- Global-route overflow in ``ntt_engine``: ``tr-tries35`` leaves one track
  on one horizontal gcell edge at x 87.8 um, y 32.5 um, where the southern
  table store SRAM's pin edge meets the wires that cross over it on M6 (the
  only horizontal layer over the SRAM; capacity 8, usage 9). Release 2.0
  had none there. Two attempts:

  - ``tr-pins``: a soft blockage as wide as a channel mouth (5 um) in front
    of the pin edge of each SRAM without a partner (the table store's two),
    as the channel mouths have. 5 tracks in each grade: at the pin edge of
    the data buffer's northern bank 1 SRAM (x 35.3 to 38.8 um) in both, and
    at the east edge of the southern table SRAM (x 104.3 um) or the pin edge
    of the northern bank 2 SRAM (x 156.8 um); skew 39.6 and 51.8 ps. Not
    taken.
  - ``tr-rt70``: the routability target of global placement at 0.70 in
    place of 0.75, so that it inflates cells where it sees congestion. One
    track in ``ntt_engine``, moved to the pin edge of the data buffer's
    bank 2 SRAM (x 156.8 um, y 5.7 um, capacity 6), none in
    ``ntt_engine_1200``. Not taken.

  The single track also moves with settings after the tree:
  ``tr-hold15`` has none in ``ntt_engine`` and 5 in ``ntt_engine_1200``.
  No third attempt with a cause to act on was found. Every overflow of the
  trace builds lies at the edge of an SRAM, mostly on its pin side, where
  the wires into the pins and those crossing over the SRAM share the upper
  horizontal layer, or in the central band; where it falls follows the
  placement.

Not done
--------

- The builder's limit does not bound the skew of every placement: at the
  same 35 ps, ``tr-pins`` read 51.8 ps in ``ntt_engine_1200`` (builder's
  estimate 47.9 ps). Of the ten layouts built at 35 or 40 ps and signed
  off (``tr-skew40``, ``tr-tries35``, ``tr-hold15``, ``tr-pins``,
  ``tr-rt70``, both grades each), two read over 40 ps: that one and
  ``tr-skew40``'s ``ntt_engine`` (44.4 ps at 40 ps). The skew of release
  2.1 is a figure of its layouts, held by sign-off.

- The trace builds other than ``dev4`` and those in the tables above were
  not signed off; their figures are the tree stage's.
- ``tr-clone`` made no gate copy, and the reason was not looked into.
