place-4
=======

Until now the order of the units in the central band was left to the placer.
This run decides it from the data flow and judges the decision at placement
and global route against the placer's own order. Both runs use the same
synthesis, floorplan, clock plan and chains ordered by gate, with the SRAM
corners and pin edges thinned out as in ``route-6``, at 8 threads.

Data flow
---------

``flow/unit_links.py`` counts the signal nets between units in the
synthesized netlist, each net shared among the units that it joins:

::

    u_data_buffer      u_output_staging      1031
    u_egress           u_read_crossbar        512
    lanes              u_table_store          138
    lanes              u_read_crossbar        136
    u_ingress          west ports             132
    u_ingress          u_read_crossbar        130
    u_butterfly        u_output_staging       128
    u_butterfly        u_table_store          126
    lanes              u_butterfly            124

Two facts decide the band. The read crossbar shares the read data of all eight
banks with egress, which the east flank holds at the egress pins. The output
staging's write words go to the write selects of the data buffer, which feed
every bank of both pairs. The transform itself is a loop from the banks and
back to them, and the banks stand at both ends of the band.

Guided order
------------

The guided order ran the transform west to east, in inclusive regions sized
for about half density: the read crossbar from 34.5 to 70.4 um (east of the
west pair's channel), the lane multipliers from 60.4 to 130.1 um and the table
store from 80.4 to 115.1 um (round the table column), the butterfly from 105.1
to 160.0 um, and the output staging from 140.0 to 184.0 um (at the east pair).
A first try with regions as narrow as the units' own area left detailed
placement 102,840 sites short.

.. list-table::
   :header-rows: 1

   * - figure
     - placer's order
     - guided order
   * - median x of read crossbar, lanes, table store, butterfly, output staging, data buffer (um)
     - 160, 122, 96, 60, 68, 68
     - 54, 72, 88, 124, 162, 18
   * - wire length after detailed placement (HPWL, um)
     - 364,843
     - 668,714
   * - setup WNS and TNS after placement, ideal clocks (ps)
     - +6.2, 0
     - -352.1, -96,240
   * - global route
     - 1 track of overflow
     - failed, 91,636 tracks of overflow
   * - densest region (floorplan check)
     - 48.9%
     - not run

The guided order loses by far. With the output staging at the east pair, its
1,031 links to the write selects cross the band to the data buffer, which the
ingress data and the west pair keep at 18 um, and the read crossbar in the
west pulls all read data west while egress needs it in the east.

The placer's order also follows the data flow, only with the loop turned the
other way: the read crossbar beside egress, with which it shares the read
data, then the lanes and the table store at the table column, then the
butterfly, the output staging and the data buffer's write selects in the west
half, from where the write words reach both pairs. The flow keeps that order,
so no band regions are added. The guided regions are not committed.
