hold-margin-1
=============

The flow repairs hold twice on estimated wires: after the clock tree with
parasitics from the placement, and after global routing with parasitics from
the global routes. Both repairs aim at ``HOLD_SLACK_MARGIN`` = 12 ps above the
8 ps hold uncertainty of the constraints. ``route-5`` raised the margin from 5
to 12 ps on a flat-timing figure that no run of this project measured. This run
measures instead how far the flow's estimates read hold slack above sign-off's
extracted timing, endpoint by endpoint, on one routed block.

Method
------

The block is a clean build of the flow at commit 4df0b29, whose sign-off
passed with +9.5 ps of hold at the fast corner. Hold buffers inserted after a
stage change its paths, so every figure below times the same database,
``6_final.odb``, at the fast corner in the functional mode, with propagated
clocks, the project's SDC read with ``::clock_tree_built`` set and
``flow/setrc.tcl`` sourced. ``flow/hold_compare.tcl`` writes the hold slack of
every endpoint under three parasitic models:

.. list-table::
   :header-rows: 1

   * - model
     - what it stands for
   * - ``placement``
     - the repair after the clock tree
   * - ``global_route``
     - the last repair, from the global routes stored in the database
   * - sign-off's ``parasitics/FF.spef``
     - a check that the session times as sign-off does

``5_1_grt.odb`` timed with its own global routes gives the same slack as
``6_final.odb`` at every one of the 14,321 endpoints, so the final database
holds the netlist and global routes that the global-route stage ended with. The flow's own
session loads both corners, and this one the fast corner alone: on
``4_cts.odb`` both read a hold WNS of 11.8 ps.

``flow/hold_compare.py`` subtracts sign-off's hold slack
(``timing/func/FF/sta.tsv``) from each estimate, on the 6,280 endpoints under
30 ps at sign-off. A positive difference means the estimate was optimistic.
With sign-off's own SPEF the session matches sign-off within 0.1 ps at the
99th percentile (0.9 ps at worst, on SRAM inputs), so the differences below
come from the parasitics alone.

Results
-------

Estimate minus sign-off hold slack (ps), endpoints under 30 ps at sign-off:

.. list-table::
   :header-rows: 1

   * - model
     - endpoints
     - count
     - median
     - 95th percentile
     - 99th percentile
     - worst
   * - global route
     - flop D
     - 1,271
     - +0.2
     - +5.9
     - +7.3
     - +9.6
   * - global route
     - flop SI
     - 4,995
     - +0.4
     - +2.9
     - +5.2
     - +9.3
   * - global route
     - SRAM input
     - 14
     - +8.0
     - +27.1
     - +30.0
     - +30.8
   * - global route
     - all
     - 6,280
     - +0.4
     - +3.8
     - +6.6
     - +30.8
   * - placement
     - flop D
     - 1,271
     - +0.8
     - +3.3
     - +4.7
     - +8.5
   * - placement
     - flop SI
     - 4,995
     - +0.5
     - +2.9
     - +4.9
     - +10.6
   * - placement
     - SRAM input
     - 14
     - +7.2
     - +40.9
     - +42.3
     - +42.6
   * - placement
     - all
     - 6,280
     - +0.6
     - +3.1
     - +5.0
     - +42.6

No clock-gate enable or output port has under 30 ps at sign-off. The
endpoints that the repair actually padded sit just above the margin: the 114
endpoints that the global-route estimate puts under 14 ps read at most 2.5 ps
less at sign-off, and none under 10.4 ps.

The SRAM inputs are a case of their own. The worst endpoint at sign-off,
``ce_in`` of ``u_data_buffer.g_set[1].g_bank[3]``, read 34.6 ps at global route,
well above the margin, so no repair touched it. Its enable net, from an INVx3
to the SRAM's pin on the west edge, is priced longer by the global routes than
it was routed::

                    Cap    Slew   Delay    Time
    global route   30.50  100.90   37.28  291.50 v ...u_ram/ce_in (fakeram_256x64)
    extracted      16.88   63.42   22.69  249.96 v ...u_ram/ce_in (fakeram_256x64)
    slack          global route 34.60, extracted 10.04, sign-off 9.52

Over all 740 SRAM inputs the global-route estimate is optimistic by 16.5 ps at
the 99th percentile and 30.8 ps at worst (``we_in`` of the same bank).

Margin
------

The 8 ps uncertainty is in the estimate and in sign-off alike, so the margin
only has to cover the estimate's optimism. On the flops, which are 6,266 of
the 6,280 endpoints that matter, the last repair's estimate is optimistic by
7.3 ps at the 99th percentile and 9.6 ps at worst, so the figures support a
margin of 10 ps. The present 12 ps keeps 2.4 ps over the worst flop endpoint
of this single build, as room for the spread between builds, and should stay.
Its reason is this measurement. The flat-timing allowance is not measured by
any run here, and belongs on top only once the accelerator's timing shows it.

No uniform margin sensibly covers the SRAM inputs, whose estimate is up to
31 ps optimistic. They pass sign-off today because their estimates sat far
above the margin. Hold at the SRAM inputs has to be judged on extracted
parasitics after routing, where an ECO repair can pad the few that miss.

Commands
--------

``OPENROAD_EXE`` is the place-and-route tool as ``tools/tools.mk`` sets it,
``B`` is ``build/flow/results/asap7/ntt_engine/base`` and ``S`` is sign-off's
output folder, ``build/signoff/ntt_engine``. You can repeat the comparison on
a new build with these lines. Each timing session takes about 2 s on 2
threads.

::

    for parasitics in placement global_route $S/parasitics/FF.spef; do
      STAGE_DB=$B/6_final.odb PARASITICS=$parasitics OUT=hold_$(basename $parasitics .spef).tsv \
        CONSTRAINTS=constraints/ntt_engine.sdc $OPENROAD_EXE -exit -no_init -threads 2 flow/hold_compare.tcl
    done
    STAGE_DB=$B/5_1_grt.odb PARASITICS=global_route OUT=hold_5_1_grt.tsv \
      CONSTRAINTS=constraints/ntt_engine.sdc $OPENROAD_EXE -exit -no_init -threads 2 flow/hold_compare.tcl
    python3 flow/hold_compare.py --signoff $S/timing/func/FF/sta.tsv \
      placement=hold_placement.tsv global_route=hold_global_route.tsv signoff_spef=hold_FF.tsv
    python3 flow/hold_compare.py --below 100000 --worst 0 --signoff $S/timing/func/FF/sta.tsv \
      placement=hold_placement.tsv global_route=hold_global_route.tsv

The comparison fails on a sign-off file without its end record, on a line it
cannot read and on an estimate that lacks an endpoint. Each was seen to fail
once, on a cut sign-off file, on a line of text appended to an estimate and on
an estimate of 100 endpoints.

Not checked
-----------

One build was measured, at the fast corner and in the functional mode. The
slow corner was not compared, since its hold slack at sign-off is 23.4 ps. The
build predates the clock plan and the ECO stage, so the figures should be
taken again on the next clean build with the same commands. The 4_cts database
timed with placement parasitics reads a worst of +12.8 ps on the scan inputs,
but 1,761 hold buffers were inserted after it, so it is not the same paths.
