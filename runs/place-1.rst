place-1
=======

The first placement of the full design used an outline of 191.808 x 119.880 um
with the core equal to the die, so that the SRAMs sat on the die edge. Timing
and the flow checks were clean, but the floorplan check failed on the supply
pins:

::

    FAULT VDD pins on M1 M2 M6 M8 M9
    FAULT VSS pins on M1 M2 M6 M8 M9

Every rail and strap that reached the die edge became a pin of the block: 890
on M1, 890 on M2, 92 on M6 and 24 on M8, beside the 18 M9 straps. The block's
supply pins are meant to be the M9 straps alone, where the accelerator's grid
lands.

The core now keeps four rows (1.08 um) from the die on each side, and the outline
was derived again for that margin (``floorplan.rst``). In a trial floorplan with
that margin, only the M9 straps were pins.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - die (um)
     - 191.808 x 119.880
     - 193.536 x 120.960
   * - supply pin layers
     - M1 M2 M6 M8 M9
     - M9
   * - setup WNS, slow corner (ps)
     - +12.9
     - +10.8
   * - hold WNS (ps)
     - +25.8
     - +23.5

Timing is read after placement with ideal clocks at the slow corner. The clock
tree, routing and the fast corner were not run.
