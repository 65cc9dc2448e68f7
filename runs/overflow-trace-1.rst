overflow-trace-1
================

Release 1.1 counts 1 track of global-route overflow in ``ntt_engine`` and 2
in ``ntt_engine_1200`` where detailed routing starts (``signoff/pending``).
This run traces those tracks to their gcell edges on the release builds
(runs ``signoff-6`` and ``signoff-1200-2``, whose final DEFs are the ones that
sign-off read). The faster grade's 2 tracks lie on M4 beside a column of M5
supply straps. ``ntt_engine`` has no overflow at that point: its 1 track is an
entry of the first global route that the report kept after the repair had
rerouted it away.

Method
------

``flow/overflow_trace.tcl`` copies a build's ``4_cts.odb`` and ``4_cts.sdc``
into a scratch folder and runs the flow's own global route step on them with
the settings of ``flow/config.mk``. The step routes, repairs timing, routes
the changes again and ends with the hook ``flow/final_route.tcl``, which
counts the overflow as the flow does. The trace then reads the gcell grid of
the last route layer by layer, takes every gcell edge whose usage exceeds its
capacity, and prints what lies there. It splits the usage into the wires that
cross the edge in the route guides, the tracks that the layer adjustment
holds back (25%), and the rest, which blockages take. It also names the
report entries that no layer of the last route confirms, and sets its total
beside the hook's and the flow log's.

You run it through the stock flow's ``run`` target, with the variables that
the Makefile passes to the flow (``OPENROAD_EXE`` and ``CLOCK_TREE_OPTIONS``
from ``tools/tools.mk``, ``DONT_USE`` from the Makefile), and 4 threads::

    TRACE_DB=/var/cache/ntt-rel2-build/flow_1200/results/asap7/ntt_engine/base/4_cts.odb \
    TRACE_FLOW_LOG=/var/cache/ntt-rel2-build/flow_1200/logs/asap7/ntt_engine/base/5_1_grt.log \
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
      WORK_HOME=$PWD/build/trace/flow_1200 NUM_CORES=4 OPENROAD_EXE=$OPENROAD_EXE \
      CLOCK_TREE_OPTIONS="$CLOCK_TREE_OPTIONS" DONT_USE_CELLS="$DONT_USE" \
      RUN_SCRIPT=$PWD/flow/overflow_trace.tcl RUN_LOG_NAME_STEM=overflow_trace run

The log is ``build/trace/flow_1200/logs/asap7/ntt_engine/base/overflow_trace.log``.
For ``ntt_engine``, take ``flow`` in place of ``flow_1200``. With
``SKIP_INCREMENTAL_REPAIR=1`` added, the step stops after its first route,
and the trace shows the overflow before the repair (work folders
``first_flow`` and ``first_flow_1200``). Each run takes about 12 s.

At 4 threads the step rebuilt the release builds' ``5_1_grt.odb`` byte for
byte, with the same congestion reports, so the trace reads the very state
that detailed routing started from in the release runs.

Overflow where detailed routing starts
--------------------------------------

.. list-table::
   :header-rows: 1

   * - grade
     - gcell edge (um)
     - layer
     - capacity / usage
     - wires, adjustment, blockages
     - what lies there
   * - ``ntt_engine_1200``
     - x = 103.74, y = 58.14 to 58.71, gcells (181, 102) to (182, 102)
     - M4
     - 12 / 13
     - 8, 3, 2
     - central band, 15.1 um north of the coset SRAM and 19.2 um south of the
       twiddle SRAM; M5 VSS and VDD straps at x = 103.92 to 104.23 with their
       via stacks in gcell (182, 102); cells of output staging
   * - ``ntt_engine_1200``
     - x = 104.31, y = 58.14 to 58.71, gcells (182, 102) to (183, 102)
     - M4
     - 12 / 13
     - 8, 3, 2
     - the same column, from its east side; the same eight wires
   * - ``ntt_engine``
     - none
     -
     -
     -
     - the report's entry at x = 96.33, y = 74.10 to 74.67 reads M4 12 / 12
       in the last route

The faster grade's trace, first edge::

    Overflow 1 of 2: M4 horizontal, edge from gcell (181, 102) to (182, 102) at x 103.74 um, y 58.14 to 58.71 um
      tracks: capacity 12, usage 13: 8 by wires, 3 by the layer adjustment, 2 by blockages
      wires on M4 by driving unit: u_output_staging 2, u_data_buffer 2, (rebuffer) to u_egress 1, (rebuffer) to u_butterfly 1, (load) to u_output_staging 1, u_egress 1
      clock nets across the edge: clknet_0_u_output_staging__0010_ (clock, clock_double rule, 2 tracks) on M6
      cells in the two gcells: u_output_staging 3; dominant unit: u_output_staging
      cells within 5.4 um: u_data_buffer 122, u_output_staging 102, (rebuffer) 49, (clkbuf) 8, (top) 5, u_egress 2, u_table_store 1
      supply vias in the two gcells: VIA45_1_2_58_58 2, VIA34_1_2_58_52 2, VIA23_1_3_36_36 2, via1_2_191376_18_1_5316_36_36 2

Neither edge is near a placement region (the east flank lies about 81 um
east, the west flank about 95 um west) or a channel blockage (about 55 um
east). The clock branch on the double rule that ``route-7`` found among the
nets crosses on M6, not on M4.

Before and after the repair
---------------------------

The first route of the step overflows elsewhere, and the repair of the global
route step (in the faster grade 856 hold buffers, 141 setup buffers and 9,731
cells resized) moves it:

.. list-table::
   :header-rows: 1

   * - grade
     - first route
     - after the repair
   * - ``ntt_engine_1200``
     - M6 at x = 35.91, y = 107.73 to 108.30, over SRAM bank A1, lane 0's
       multiplier (8 / 9); M6 at x = 157.32, y = 110.58 to 111.15, over bank
       A2, butterfly with a clock branch on the double rule (9 / 10)
     - M4 at x = 103.74 and 104.31, y = 58.14 to 58.71 (12 / 13 each)
   * - ``ntt_engine``
     - M4 at x = 96.33, y = 74.10 to 74.67, 3.2 um south of the twiddle SRAM,
       data buffer and lane 1's multiplier (12 / 13, 10 wires, no blockage)
     - none

Cause
-----

In the faster grade, eight M4 wires cross gcell (182, 102), in the central
band between the two table SRAMs and near the east edge of their column: nets
of the data buffer, output staging and egress, and three nets of repair
buffers (to egress, the butterfly and output staging). The gcell holds the M5
strap pair at x = 103.92 to 104.23 um, and the via stacks from the M2 rails
below it land on M4 there, which costs two of the twelve M4 tracks on both of
its edges. The layer adjustment holds back three more, so seven remain for
eight wires, and both edges are one track over. The strap columns beside it in
row 102 (x = 98.5 and 109.3 um) lose M4 tracks in the same way, but the row
carries its most M4 wires (8 or 9 an edge) between x = 100 and 106 um, across
this column. That fits the edge at x = 103.7 um that ``route-7`` saw in all
three of its builds of the faster grade.

No change was tried. A fix would take M4 demand away from that column, or
give back the tracks that the via stacks take there. Because the repair
decides where the overflow lands, judge any change at the end of the global
route step, on the gcell grid of its last route.

The count of ``ntt_engine``
---------------------------

``flow/final_route.tcl`` counts the entries of
``congestion_post_recover_power.rpt``. In ``ntt_engine`` the incremental
routes after the timing repair left no overflow and wrote no new entries, so
that report holds the entry of the first route, which the repair had already
cleared. The trace confirms each entry on the gcell grid of the last route:

.. list-table::
   :header-rows: 1

   * - grade
     - flow log (hook)
     - trace, report entries
     - trace, gcell grid of the last route
   * - ``ntt_engine``
     - 1 track on 1 edge
     - 1 track on 1 edge
     - 0 tracks
   * - ``ntt_engine_1200``
     - 2 tracks on 2 edges
     - 2 tracks on 2 edges
     - 2 tracks on 2 edges

So ``ntt_engine`` starts detailed routing without overflow, and the figure of
1 track in the README, ``signoff/pending`` and ``release-1.1`` should be 0.
The hook counts a stale report whenever the last route clears the overflow.

Not checked
-----------

- The report's own capacity and usage figures (15 / 16 and 19 / 18 for the
  faster grade's two edges, each counted 1 over) are not those of one layer,
  and were not decoded. The trace takes the layer from the gcell grid, whose
  overflowing edges matched the report's in every fresh route here (three
  routes, five edges).
- The split of usage rests on a reading of the grid. On the faster grade's
  M4, 33,099 of the 42,384 edges below full usage read exactly the crossing
  wires plus 3, 250 read less and the rest more. The blockages are the
  remainder, and their two tracks are put down to the via stacks because
  these are the only supply shapes on M4 in gcell (182, 102).
- Detailed routing was not run again, and the builds ``dev1``, ``dev2`` and
  the attempts of ``route-6`` and ``route-7`` were not traced.
- The hook ``flow/final_route.tcl`` was not changed.
