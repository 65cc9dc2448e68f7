route-6
=======

``route-5`` started detailed routing with 37 gcell edges over their capacity.
With the clock plan and the chains ordered by gate, the first global route of
the block ended at 75 tracks of overflow, and the incremental routes after the
repairs of the stage at 33 tracks on 30 gcell edges, from which detailed
routing started. Every edge had free tracks, so the overflow is against the
capacity that the router keeps back for detailed routing, which then finished
without violations.

Where and why
-------------

All 30 edges were horizontal. Most lay on the band's upper edge, just below
the north SRAM row, where the band meets a gap beside an SRAM: at x = 49.6 to
52.4 um (the east corner of A1), 98 to 105 um (the table column) and 140 to
141.4 um (the west corner of A2), y = 71 to 77 um. The rest lay in the gcells
beside those corners, whose capacity the macro's edge halves (6 to 8 tracks
against 13 to 24 in the band). The routes between the band and the gaps turn
round the macros' corners there, and the placer packed cells up to the halo.

The fix keeps cells away from where the routes converge. Before global
placement, ``flow/regions.tcl`` puts a soft blockage of 20% density on a
square of 12 um round each SRAM corner that faces the band, and clears a strip
of 3 um beyond the halo along each SRAM's pin edge. The new overflow then sat
in one lane multiplier's partial-product array (x = 119 to 123 um, y = 53.6
um), the densest wiring of the block, so ``flow/padding.tcl`` gives every cell
of the partial-product arrays one site of room on each side in global
placement. The blockages stay until the ECO stage removes them, and no DEF
holds them, because OpenROAD refuses a soft blockage with a partial density in
a DEF.

``flow/final_route.tcl`` counts the overflow that the last update of the
stage leaves and writes it to ``global_route_overflow.txt`` in the stage's
reports.

.. list-table:: Overflow at the start of detailed routing (tracks)
   :header-rows: 1

   * - step
     - overflow
     - where
   * - clock plan and chains by gate, no guides
     - 33
     - SRAM corners on the band's upper edge
   * - corners at 30% over 8 um
     - 1
     - halo gcell at the table column's west edge, y = 86.6 um
   * - and pin-edge strips at 30%
     - 3
     - over the coset SRAM, near its east edge
   * - corners at 20% over 12 um
     - 5
     - lane 3's partial-product array
   * - and the arrays padded
     - 1
     - halo gcell at the table column's west edge, y = 91.2 um
   * - pin-edge strips of 6 um
     - 2
     - the same edge, y = 83 um
   * - pin-edge strips cleared (kept)
     - 1
     - the same edge, y = 86 um

The steps do not add up in order, because each change moves the whole
placement and the last few tracks with it. The kept set answers every hot spot
that a step showed. The corners alone reached the same single track, with
1,250 hold buffers against 1,409 and +11.9 ps of setup against +9.4 ps; the
figures of one placement each do not tell the two apart beyond that.

Tried and not kept:

- 60 rounds for the first global route in place of 30. The first route ended at
  the same overflow.
- No reserve in the halo strips of the pin edges. The router read that as a
  cut, and the overflow rose to 376 tracks.
- The table SRAMs turned to face east. The last track moved to the coset's
  west edge.
- Up to four more incremental passes at the end of the stage. The track stayed.

Result
------

The block starts detailed routing with 1 track of overflow on one gcell edge,
in the halo beside the table column's west edge, where the macro edge halves
the gcell's capacity, against 33 before. Detailed routing ends without
violations, as it did before. The target of no overflow is not met. Setup at
the slow corner, from the stage reports with extracted parasitics, went from
+7.7 to +9.4 ps and cell area from 5,740 to 5,778 um2. Hold buffers went from
773 to 1,409, most of them added at global route on data inputs of the table
store and the output staging, whose gate branches the tree now reaches at
other arrivals.

The ECO stage of the kept run found 8 pins over their slew limit with
``scan_en`` free, inserted one buffer, resized one cell and routed 3 nets
again.
