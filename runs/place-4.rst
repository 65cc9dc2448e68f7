place-4
=======

Until ``route-5`` the order of the units in the central band was left to the
placer. It put the read crossbar at the east end of the band, under bank A2,
the lane multipliers in the east gap, and the butterfly and output staging in
the west gap, so that data ran from east to west. This run decides the order
from the data flow, tries it as fences, and keeps what the comparison favours.

Data flow
---------

No lane is tied to a bank. Word k of a group lies in bank (k + r) mod 4, and
the rotation r changes from group to group, so every staging slot of the read
crossbar reads all eight banks, and output staging writes all eight. The
figures that decide the order are the buses between the units and the SRAM
edges:

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - ends
   * - bank read data
     - 8 x 64
     - read crossbar and egress, from the channel of each pair
   * - bank write data
     - 4 x 64
     - output staging to both sets of bank n
   * - ingress words (write data and echo)
     - 128
     - west flank to all eight banks and to egress
   * - lane operands, factors, results
     - 3 x 128
     - read crossbar, table store, lane multipliers, butterfly
   * - table words
     - 2 x 64 read, 64 write
     - table store to the twiddle and coset SRAMs, whose pins face west

Each read data net has two loads. While all of egress was held in the east
flank, the read data of every bank had to reach the east edge anyway, and the
cheapest place for the read crossbar was on those wires at the east end. The
east-to-west order of ``route-5`` followed from the egress fence, not from the
placer ignoring the data flow.

Fenced order
------------

The order of the specification (read crossbar at the west channel mouth, then
the multipliers, the butterfly, output staging and the write crossbar) was
tried with one region per unit over the SRAM columns, found from the SRAM
placement: the read crossbar in the band of the west pair, the lanes and the
table store in the west gap and the table column, the butterfly in the east
gap, and output staging in the band of the east pair. Note that the placer
keeps every cell of no group out of a region, inclusive or not, so the fences
also took room from the data buffer and from the buffers of repair.

The fenced order lost on every placement figure but timing. With egress still
in the east flank, 512 read data nets ran longer than 60 um instead of 256,
the wire length grew by 29%, and global route overflowed on 151 gcell edges,
mostly on M6 over the east pair. The mirrored order (output staging west, read
crossbar east) and fences on the two end units alone lost as well, by 12 to 24%
of wire length. The fences are not kept.

What is kept
------------

The east flank now holds egress's registers alone (142 flops and the output
clock gate). The rest of egress, about 410 cells and mostly its bank read mux,
is free, so it sits with the read crossbar on the read data. With that change and no band fence, the placer
takes the order of the data flow by itself: the read crossbar at the west gap
next to the west pair's mouth, the lanes around it and in the west gaps, the
table store at the west pin edge of the table SRAMs, then output staging and the
butterfly towards the east pair. The wire length fell by 4.7% at the same
density. The settings of ``route-6`` (density 0.50, channel blockages) come on
top and are part of the final column.

.. list-table:: Placement at the default seed, 4 threads
   :header-rows: 1

   * - figure
     - placer's order, egress in the flank (``route-5`` settings)
     - fenced order, same settings
     - egress registers in the flank, same settings
     - final (with ``route-6`` settings)
   * - setup WNS, TNS after placement, slow (ps)
     - -41.0, -572.1
     - -35.4, -126.9
     - +15.6, 0
     - -64.7, -800.8
   * - HPWL after detailed placement (um)
     - 340,233
     - 437,788
     - 324,396
     - 358,946
   * - central band density
     - 46.6%
     - 40.2%
     - 46.5%
     - 40.5%
   * - densest gap
     - 43.7%
     - 50.3%
     - 49.8%
     - 50.1%
   * - global route overflow, first route, after repair (gcell edges)
     - 91, 40
     - 151, 122
     - 13, 1
     - 0, 0
   * - routed wire length, global route (um)
     - 464,139
     - 562,137
     - 441,153
     - 477,347
   * - setup WNS after the clock tree, slow (ps)
     - +3.5
     - +15.2
     - +7.2
     - +17.1
   * - setup slack after global route repair (ps)
     - +13.0
     - +19.8
     - +11.4
     - +10.6

Timing after placement is measured before any repair and with ideal clocks, and
its worst paths change from run to run. In ``route-5``'s placement they ran from
``rst_n`` to egress's output registers (66 endpoints). In the final placement 49
endpoints miss, 46 inside the butterfly (``u_pass_5``, ``u_rotate_even``) and
3 in lane 3, where the lower density stretches the adder chains; the clock tree step repairs
them to +17.1 ps. With the other changes of ``route-6`` the fences gave 439,351 um
of HPWL and 48 overflowing edges, so they lose there too.

.. list-table:: Median x of the units (um)
   :header-rows: 1

   * - unit
     - ``route-5`` settings
     - final
   * - read crossbar
     - 139.0
     - 68.0
   * - lane multipliers 0 to 3
     - 122.4, 125.5, 104.5, 149.6
     - 117.8, 33.9, 70.6, 68.3
   * - table store
     - 115.7
     - 64.3
   * - butterfly
     - 62.6
     - 135.4
   * - output staging
     - 60.6
     - 111.8
   * - egress
     - 186.8
     - 163.2 (registers at 186)

.. figure:: ../doc/images/place-4-placer-order.png

   ``route-5`` settings: read crossbar (green) at the east end, butterfly
   (cyan) and output staging (magenta) in the west gap.

.. figure:: ../doc/images/place-4-fenced-order.png

   Fenced order: one region per unit over the SRAM columns.

.. figure:: ../doc/images/place-4-final.png

   Final: egress's registers in the east flank, the band unfenced. Lanes are
   yellow, the table store red, the data buffer dark green, the flank units dark
   magenta; the channel mouths are hatched.

You can draw a picture like these from a placed DEF with:

::

    PICTURE_DEF=build/flow/placed.def PICTURE_PNG=place.png QT_QPA_PLATFORM=offscreen \
      openroad -exit -no_init flow/band_picture.tcl

The floorplan check (0 faults), the flow check, equivalence of the placed
netlist and the early sign-off run pass on the final placement.

With the clock plan and the chains ordered by gate
--------------------------------------------------

The figures above were taken before the clock plan (``clock-1``) and the chain
order (``scan-order-1``) joined the flow. On the flow with both, at 8 threads,
a second guided order was tried, this time as inclusive regions of about half
density that ran the transform west to east with egress still whole in the
east flank: the read crossbar from 34.5 to 70.4 um, the lanes from 60.4 to
130.1 um, the table store from 80.4 to 115.1 um, the butterfly from 105.1 to
160.0 um and the output staging from 140.0 to 184.0 um. It nearly doubled the
wire length after detailed placement (668,714 um against 364,843 um for the
placer's order), missed setup by 352 ps after placement, and global routing
failed with 91,636 tracks of overflow. The output staging's 1,031 links to the
data buffer's write selects crossed the band, since the data buffer stayed in
the west with the ingress data. ``flow/unit_links.py`` gives those counts from
the synthesized netlist.

The kept settings were then compared, on that flow, with the corner guides of
an earlier version of ``route-6`` (soft blockages of 20% at the SRAM corners,
a cleared strip at each pin edge, padded partial-product arrays, egress whole
in the flank and density 0.60). Both started detailed routing with one track
of overflow. The kept settings gave +27.1 ps of setup at the slow corner in the
final stage reports against +9.4 ps, 957 hold buffers against 1,409 and
5,760 um2 of cells against 5,778, so they stay. Both together gave 6 tracks.
The block of the release (``signoff-4``) is built with the kept settings.
