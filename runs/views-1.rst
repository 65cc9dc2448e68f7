views-1
=======

The hand-off views of ``ntt_engine`` were read back as an integrator reads
them, in fresh OpenROAD sessions, with ``make check-views``. The views were
written again by ``make views`` from the routed database of ``signoff-2``
(copied into a scratch folder, ``$SCRATCH`` below), with the current
constraints. They are compared with the final DEF and GDS of that run and with
its sign-off report.

::

    $ make BUILD=$SCRATCH/flow THREADS=2 -o $SCRATCH/flow/results/asap7/ntt_engine/base/6_final.odb \
        -o $SCRATCH/flow/final/ntt_engine.gds views
    $ make BUILD=$SCRATCH/flow OWN=$SCRATCH/own SIGNOFF_REPORT=$SCRATCH/signoff/ntt_engine/report.json \
        -o $SCRATCH/flow/views/ntt_engine.lef check-views
    ...
    VIEWS FAIL: 5 differences beyond tolerance

The check took 3 min 18 s and 3 min 47 s in two runs on 2 threads, in 13
sessions. It is not a step of ``make signoff``, which it would lengthen by
more than two minutes.

Abstract, layout and pins
-------------------------

::

    views: die in um: LEF 193.536 x 120.960, DEF 193.536 x 120.960, GDS 193.536 x 120.960
    views: pins: 285 in the LEF with 301 shapes on M4, M9, 285 in the DEF, 285 labelled in the GDS, 0 differences

The LEF's size, the DEF's die area and the extent of the GDS top cell agree.
All 283 signal pins are single M4 shapes of 0.084 x 0.024 um, and ``VDD`` and
``VSS`` are nine M9 straps each. Every LEF shape is found on the same layer
and at the same place in the DEF and among the GDS pin shapes (datatype 251),
and every GDS label (datatype 2) lies on a shape of its own pin.

Timing of the netlist, parasitics and constraints
-------------------------------------------------

The netlist was timed with ``ntt_engine.spef`` and each mode's written
constraints, at each corner, and compared with sign-off's worst slack of that
mode and corner. The parasitics were extracted in the slow corner's session of
``make views``. The kit has one set of extraction rules, so the same file
serves all three corners. The written constraints leave out the ports'
driving cell, so that the Liberty views do not count it. The check sets it
again from the block's constraints (``BUFx2_ASAP7_75t_R`` on every input)
before it reads the parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views (ps)
     - Setup, sign-off (ps)
     - Hold, views (ps)
     - Hold, sign-off (ps)
     - Setup, views without the driver (ps)
   * - func
     - slow
     - 16.0
     - 20.1
     - 23.0
     - 23.4
     - 16.0
   * - func
     - typical
     - 153.7
     - 157.3
     - 17.7
     - 18.3
     - 180.3
   * - func
     - fast
     - 226.4
     - 231.2
     - 9.1
     - 9.5
     - 245.3
   * - shift
     - slow
     - 9135.1
     - 5503.2
     - 35.5
     - 23.4
     -
   * - shift
     - typical
     - 9371.2
     - 5639.8
     - 23.1
     - 18.3
     -
   * - shift
     - fast
     - 9494.9
     - 5713.7
     - 9.1
     - 9.5
     -

In functional mode the views give 3.6 to 4.8 ps less setup slack and 0.4 to
0.6 ps less hold slack than sign-off. The worst path at the slow corner is the
same in both (``u_table_store.lane_factor[82]`` to
``g_lane[2].u_multiplier.u_partial.q[58]``), with the same clock arrivals.
Its data path is 4.7 ps longer from the views, because each net carries more
capacitance (4.24 fF against 4.14 fF on the first net of the path). The
parasitics view comes from the place-and-route tool's extraction, and
sign-off extracts afresh with OpenROAD. Over the nets above 0.5 fF the
views' SPEF holds 7% more capacitance than OpenROAD's extraction of the same
DEF.

Without the driving cell the typical and fast corners gain 23 and 14 ps of
setup slack. Their worst path starts at ``s_axis_tvalid``, whose input then
switches at once. This is why the check sets the driver again.

In shift mode the views leave nearly all of the block untimed (10,456
unconstrained endpoints at the slow corner). The written shift constraints
hold ``scan_en`` at 1 on the port. The clock gate ``ICGx1`` has an
unconditional ``CLK`` to ``GCLK`` arc for both edges and a falling-edge arc
conditioned on ``ENA + !ENA * SE``. With ``SE`` at 1 the condition holds, so
OpenSTA disables the unconditional arc and the gated clocks carry no rising
edge. Every gated flop is then unclocked, and so is the reference pin that
the port delays count from. To confirm this, the shift constraints were read
once without the port's case analysis, with ``scan_en`` held at 1 on the 6,685
flops' ``SE`` pins only and the paths from ``scan_en`` itself cut. The slow
corner then gave 5498.5 ps of setup and 23.0 ps of hold slack, against
sign-off's 5503.2 and 23.4 ps, differences like those of functional mode.

Timing views against the flat block
-----------------------------------

For each corner, the flat netlist with the parasitics and an empty top that
holds only ``ntt_engine_CORNER.lib`` were timed with the same port
constraints: every port at 0 ps from the clock edge at ``clk``, the written
constraints' period, 5 fF loads, ``scan_en`` at 0 and the 5% derates. The
slacks then give each port group's input setup and hold, and its longest and
shortest clock-to-output time.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Slow, flat / view (ps)
     - Typical, flat / view (ps)
     - Fast, flat / view (ps)
   * - ``s_axis_*`` inputs
     - setup
     - 136.0 / 136.9
     - 98.3 / 98.7
     - 81.2 / 81.5
   * - ``s_axis_*`` inputs
     - hold
     - 193.3 / 193.8
     - 139.5 / 139.9
     - 112.4 / 112.6
   * - ``rst_n``
     - setup
     - 28.1 / 28.2
     - 22.1 / 22.2
     - 28.8 / 28.9
   * - ``rst_n``
     - hold
     - 211.9 / 211.9
     - 144.4 / 144.4
     - 111.1 / 111.1
   * - ``scan_en``, ``scan_in``
     - setup
     - 4.0 / 4.1
     - -15.6 / -15.6
     - -25.8 / -25.9
   * - ``scan_en``, ``scan_in``
     - hold
     - 164.2 / 164.2
     - 119.9 / 119.9
     - 97.2 / 97.2
   * - ``m_axis_*``
     - clock to output, longest
     - 642.9 / 643.4
     - 437.0 / 437.2
     - 324.0 / 324.4
   * - ``m_axis_*``
     - clock to output, shortest
     - 394.8 / 394.6
     - 272.0 / 271.9
     - 203.5 / 203.5
   * - ``s_axis_tready``
     - clock to output, longest
     - 560.0 / 560.5
     - 378.0 / 378.2
     - 276.8 / 276.8
   * - ``s_axis_tready``
     - clock to output, shortest
     - 467.7 / 467.6
     - 321.1 / 321.1
     - 237.8 / 237.8

All agree within 1.0 ps. ``scan_out`` has no path in functional mode in
either, since it is gated by ``scan_en`` at 0.

The views' setup and hold times include the block's derates, but their
clock-to-output times do not. Timed in a top without derates, the slow view
gave 612.8 and 415.4 ps for ``m_axis_*``, which is the flat block's timing
without derates (612.3 and 415.6 ps), 30 ps early and 21 ps late against the
derated block. The top's derate with ``-cell_delay`` acts on the view's delays
and not on its timing checks, so it restores exactly what is missing. The
check therefore derates the top as the block's constraints do, and the
integration notes tell the integrator to do the same. A model written by
OpenROAD's own ``write_timing_model`` from the same netlist and parasitics
held no derates at all, and its shortest clock-to-output time was 25 ps
longer than that of the block without derates, so it is no better.

Tolerances
----------

* Pin shapes and the die: 1 nm, the grid of the DEF and LEF (the GDS grid is
  0.25 nm).
* Setup slack: 10 ps. The two extractions differ by about 7% in wire
  capacitance, which moves the longest paths by 4 to 5 ps. 10 ps allows for
  twice that and is about 1% of the functional period.
* Hold slack: 3 ps. The worst hold path is short (65 ps from clock pin to
  data pin at the slow corner), and its launch and capture clocks share most
  of the tree, so the same capacitance difference moves hold slack by under
  1 ps (0.4 to 0.6 ps measured).
* Port timing: 3 ps. Both sides use the same parasitics. The views' tables
  are read at 0 ps input slew, an index point, and at 5 fF of load, between
  the index points 2.03 and 5.76 fF, where the interpolation stays within 1 ps.

Failing on bad inputs
---------------------

The five differences of the shift mode fail the check on the views as they
are. The layout part was also run on a copy of the views whose LEF places the
``clk`` pin on the shape of ``s_axis_tready`` (0.432 um north of its own):

::

    $ python3 flow/check_views.py --views $SCRATCH/own/bad_lef/views --def $SCRATCH/flow/final/ntt_engine.def \
        --report $SCRATCH/signoff/ntt_engine/report.json --out $SCRATCH/own/bad_lef/out --checks layout
    views: pins: 285 in the LEF with 301 shapes on M4, M9, 285 in the DEF, 285 labelled in the GDS, 4 differences
    views: difference: pin clk: LEF shape M4 (0.0, 60912.0, 84.0, 60936.0) not in the DEF
    views: difference: pin clk: GDS label on M4 at (42, 60492) nm off its LEF shapes
    views: difference: GDS pin shape M4 (0.0, 60912.0, 84.0, 60936.0) matches the LEF pins clk, s_axis_tready
    views: difference: 1 GDS pin shapes belong to no LEF pin
    VIEWS FAIL: 4 differences beyond tolerance
    exit status 1

The scan chain order that ``make views`` now writes was generated from a copy
of the routed netlist whose first scan flop has its scan input tied low
(``tests/cases/own/derive.py cut-chain``). The generator fails and writes no
file:

::

    $ python3 flow/scan_chains.py $SCRATCH/own/cut/ntt_engine.v $SCRATCH/own/cut/ntt_engine_scan_chains.csv
    scan chains: fault: g_lane[0].u_multiplier.busy[1]$_SDFF_PP0_: SI comes from the constant 1'b0
    scan chains: fault: chain 6: 0 flops follow g_lane[0].u_multiplier.multiply_valid[1]$_SDFF_PP0_, so it never reaches scan_out[6]
    scan chains: fault: 335 of 6685 scan flops are on no chain
    scan chains: FAIL: 3 faults, $SCRATCH/own/cut/ntt_engine_scan_chains.csv not written
    exit status 1

On the routed netlist it gives the same lengths, inversions, first and last
flops as the scan shift simulation of ``signoff-2``: chains 0, 2 and 5 have
835 flops and invert, and the other five have 836 and do not.

Open
----

The shift constraints could not be timed in OpenSTA as written. The shift
mode has no Liberty view, so a top timed with the Liberty views does not meet
this.

After this record, ``make views`` writes the shift constraints with
``scan_en`` held at 1 on the scan flops' ``SE`` pins and no path timed from
``scan_en`` (``flow/shift_view.tcl``). On the build with the clock plan and
the chains ordered by gate, against that build's sign-off slack run, the check
then read shift setup 2.5 to 3.7 ps below sign-off and hold 0.7 to 1.4 ps
above it at the three corners, and ended ``VIEWS PASS: layout, flat, ports``.
