route-1
=======

The design was routed on M2 to M7 and finished with fill, from RTL to GDS in
under two minutes on 8 threads.

::

    Total          2685625        604978           22.53%             5 /  1 / 108
    Number of violations = 0.

Global routing left 108 tiles over capacity, mostly on M2, M4 and M6, at the
west mouth of the twiddle SRAM's gap (84 to 87 um east, 49 to 51 um north),
0.3% of the die. The router cleared them, and no soft blockage over the
channel mouths was needed.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - setup WNS (ps)
     - +24.2
     - +245.3
   * - hold WNS (ps)
     - +16.4
     - +7.4
   * - cells without fill and taps
     - 37,212
     -
   * - cell area (um2)
     - 5,761
     -

Timing was read in a session of its own at each corner, with parasitics
extracted by the platform's rules, in the functional mode. The shift mode, IR
drop, DRC and LVS were not checked in this run.
