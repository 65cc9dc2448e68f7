route-6
=======

``route-5`` went into detailed routing with global-route overflow. Rebuilt in
this worktree with the same settings (4 threads), its first global route ended
with 91 gcell edges over the adjusted capacity (95 tracks), and 40 were left
after the repair reroutes. All but two were horizontal. The floorplan and placement
settings below bring both counts to 0.

Overflow is counted here as the gcell edges over capacity in the router's final
congestion table after the first route, and again after the last reroute of
repair, which is what detailed routing starts from. ``congestion.rpt`` is the
snapshot at the fifth extra iteration of the first route (87 tiles in
``route-5``'s settings). Note that no congestion report is written when a route
ends clean, so you must delete the reports of an earlier run in ``build/``
before you count tiles.

Where and why
-------------

.. figure:: ../doc/images/route-6-overflow-before.png

   Overflowing tiles of the first route with ``route-5``'s settings (small grey
   boxes); the large grey boxes are the flank regions.

.. list-table:: Overflowing tiles by region, ``route-5`` settings
   :header-rows: 1

   * - region
     - first route (87 tiles)
     - after repair (40 tiles)
   * - band under the east pair (x 141 to 184 um)
     - 41
     - 18
   * - band under the table SRAMs (x 88 to 105 um)
     - 16
     - 10
   * - over the twiddle and coset SRAMs
     - 12
     - 4
   * - band under and over the west pair
     - 8
     - 6
   * - over the east pair
     - 6
     - 1
   * - east gap
     - 4
     - 1

86 of the 87 tiles lie in the north half of the band or above it (y over
60 um), and 75 of the 87 on the columns of the M5 straps (x = 1.38 + 5.4 k um),
whose stacked vias to the M2 rails take horizontal tracks from M2 and M4 at
every row. Three things load the north half of the band there:

- Egress was held whole in the east flank, so the 256 read data nets of the
  west pair ran across the die to it, and the placer put the read crossbar on
  them under bank A2 (see ``place-4``).
- The SRAMs of a pair face their pins into their channel, so read data leaves
  each channel either down its mouth into the band or over the SRAM on M6, the
  only horizontal layer above the SRAM obstruction (6 tracks a gcell after the
  stock 25% reserve, 3 under an M6 strap). Logic placed in the channel mouths
  pushed it over the SRAMs.
- At a density of 0.60 the band filled to 47% while the gaps held 27 to 44%,
  and all traffic between the west and east halves passes through the 34.8 um
  of band at the table column or over the table SRAMs on M6.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              377650         70086           18.56%             2 /  0 / 24
    M4              420580        144497           34.36%             2 /  0 / 43
    M6              368092        140191           38.09%             1 /  0 / 26

Fix
---

- ``flow/regions.tcl`` holds only egress's registers in the east flank, so its
  read mux joins the read crossbar on the read data (``place-4``).
- ``flow/regions.tcl`` puts a soft placement blockage on each of the four channel
  mouths: between the halos of the pair, from 6 um into the band to the end of
  the read data pins (18.2 um into the channel, measured from the SRAM's
  ``rd_out`` pins). Global placement keeps out of it, and repair can still put
  buffers there.
- ``PLACE_DENSITY`` goes from 0.60 to 0.50.
- ``GLOBAL_PLACEMENT_ARGS`` sets ``-routability_target_rc_metric 0.75``, so that
  routability-driven placement swells cells until its routes estimate 75% of
  the capacity rather than 100%.

.. list-table:: Global route overflow, first route and after repair (gcell edges)
   :header-rows: 1

   * - settings
     - overflow
     - fullest window
     - setup after repair (ps)
   * - ``route-5``
     - 91, 40
     - 103%
     - +13.0
   * - density 0.50
     - 26, 9
     - 102%
     - +21.9
   * - density 0.50, routability target 0.8
     - 19, 6
     - 100%
     - +14.9
   * - egress registers in the flank, density 0.60
     - 13, 1
     - 97%
     - +11.4
   * - all four, routability target 0.8
     - 2, 1
     - 91%
     - +13.8
   * - all four, routability target 0.75 (kept)
     - 0, 0
     - 94%
     - +10.6

The fullest window is the router's own figure for the most crowded 2.3 um square
of the die, as a share of what detailed routing can fill.

With the kept settings the first route converges to no overflow, and repair
adds none:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              377555         77920           20.64%             0 /  0 /  0
    M3              565881        163593           28.91%             0 /  0 /  0
    M4              420580        147020           34.96%             0 /  0 /  0
    M5              578306         97991           16.94%             0 /  0 /  0
    M6              368092        134572           36.56%             0 /  0 /  0
    M7              374057         69784           18.66%             0 /  0 /  0
    Total          2684471        690880           25.74%             0 /  0 /  0

Spread over placer seeds
------------------------

Overflow at this level depends on the placer's random seed, so both settings
were run with seeds 1 (the default) to 5.

.. list-table::
   :header-rows: 1

   * - seed
     - ``route-5`` settings
     - kept settings
     - kept: fullest window, HPWL (um), setup after repair (ps)
   * - 1
     - 91, 40
     - 0, 0
     - 94%, 358,946, +10.6
   * - 2
     - 2, 2
     - 0, 0
     - 94%, 355,279, +12.0
   * - 3
     - 38, 10
     - 0, 0
     - 90%, 348,348, +22.9
   * - 4
     - 83, 30
     - 1, 0
     - 95%, 380,294, +13.0
   * - 5
     - 78, 40
     - 0, 0
     - 96%, 353,030, +12.1

Margin
------

The worst layer is M6 at 36.6% average usage (38.1% before), and the fullest
window is at 90 to 96% of what detailed routing can fill over the five seeds,
against 97 to 105% before. The tracks left are thinnest over the pair SRAMs
near their read data pins, where M6 is the only horizontal layer. Two changes
that come on top of this one will use them:

- Wider clock wires take more tracks on the layers that the tree uses.
- The scan chains run in horizontal stripes and cross the SRAM rows on M6. In
  one of these runs their nets made 12 to 112 of the 230 to 390 M6 guides
  across the edges of each SRAM. An order that keeps a chain on one side of an
  SRAM gives room back there.

Tried and not kept
------------------

- Lower global-route adjustments on M6 and M7 (0.15 or 0.20 against the stock
  0.25) cut the count (32 and 20 edges at 0.15) but raised the fullest window
  to 106 to 108% of what detailed routing can fill, so the overflow was moved
  into the detailed router.
- A further adjustment of M6 over the SRAMs made it 1,486 edges: routes over
  the SRAMs cannot be avoided.
- Padding of two sites on the read crossbar's cells (80, 28 edges), and density
  0.40 to 0.45 without the other changes (24 to 49, 9 edges).
- A region for the table store at the pin edge of its SRAMs helped while egress
  was in the flank (55, 18 edges at 0.60) but not with the kept settings,
  where the placer already puts it there.
- The fenced band order of ``place-4`` (48, 10 edges with the other changes and
  a routability target of 0.8).

Timing after global route repair is +10.6 ps, 2.4 ps under ``route-5``'s
settings in the same build; after the clock tree it is +17.1 ps against +3.5.
Repair at global route inserted 1,620 hold buffers (1,494 before), and the
design area is 13,020 um2 (57%).

With the clock plan and the chains ordered by gate
--------------------------------------------------

The clock plan adds the trunk, a straight run of twice the width and spacing
along y = 60.48 um, and chains ordered by gate cross fewer SRAM edges. On that
flow at 8 threads the stage ends with counts taken by ``flow/final_route.tcl``,
which reads the report of the last reroute of the stage and writes the total
to ``global_route_overflow.txt`` in the stage's reports.

.. list-table::
   :header-rows: 1

   * - settings
     - overflow at the start of detailed routing (tracks)
     - where
   * - ``route-5`` settings
     - 33 on 30 edges
     - SRAM corners on the band's upper edge, beside the north row
   * - kept settings
     - 1 on 1 edge
     - (77.0, 59.3) um, in the west gap on the trunk's row
   * - corner guides instead (see ``place-4``)
     - 1 on 1 edge
     - halo gcell at the table column's west edge
   * - both together
     - 6 on 6 edges
     -

The one track left lies on the row of the clock trunk, whose wide wire takes
three of the 19 tracks of each gcell edge it crosses. Detailed routing ends
without violations. The target of no overflow at the start of detailed
routing is not met by that one track.

Tried on that flow and not kept: 60 rounds for the first route (the same end),
no routing reserve in the halo strips of the SRAM pin edges (the router read it
as a cut, 376 tracks), the table SRAMs turned to face east (the track moved to
the coset's west edge), and four more reroutes at the end of the stage (the
track stayed). Soft blockages with a partial density cannot be written to a
DEF that OpenROAD reads, so the flow keeps its blockages in the database until
the ECO stage and leaves them out of every DEF it writes.
