first-synthesis
===============

The first synthesis of the full RTL top, on the slow corner with RVT, LVT and
SLVT, gave 32,847 cells, 6,684 of them flops, and 10 SRAMs. By the
synthesizer's estimate of the layout it met 937.5 ps with 3 ps to spare.

Cells by unit
-------------

Module borders were kept for counting and logic was optimised across them, so
each cell carries its unit's name. The address generator's few cells are counted
with the top.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - plan
   * - butterfly
     - 9,986
     - 1,371.6
     - 13,000
   * - lane multipliers (4)
     - 12,620
     - 1,749.9
     - 22,000
   * - data buffer
     - 2,523
     - 347.3
     - 3,000
   * - read crossbar and staging
     - 2,364
     - 495.5
     - 4,500
   * - table store
     - 1,685
     - 299.7
     - 3,000
   * - output staging and write crossbar
     - 1,188
     - 311.1
     - 3,000
   * - ingress
     - 1,112
     - 165.4
     - 1,500
   * - egress
     - 556
     - 98.4
     - 1,000
   * - top, with the address generator
     - 527
     - 25.7
     - 1,500
   * - sequencer
     - 283
     - 39.6
     - 1,500
   * - reset
     - 3
     - 0.6
     -
   * - total
     - 32,847
     - 4,904.9
     - 54,000

SLVT cells are 15% of the total at the synthesizer's default price of leakage,
under the limit of 25%. The design is 61% of the planned size, mainly because
each lane multiplier came to 3,150 cells against 5,500. The outline was sized
from these figures (``floorplan.rst``).

The synthesizer warned that in runs from power-up the data buffer's
``upper_q`` register can leave the SRAM inputs unknown where the RTL has a value,
which a reset of that register would avoid.
