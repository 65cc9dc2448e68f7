lanes
=====

``LANES`` sets the number of lane multipliers and the width of the staging
between the banks and the butterfly. It is 4, from the cell counts of the
first synthesis (``first-synthesis``), because that is the setting that comes
nearest the planned size of about 50,000 placed cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - placed cells
     - tile period (cycles)
   * - 4
     - 32,847
     - 34,964 (``place-3``)
     - 1536
   * - 2 (estimate)
     - about 26,500
     - about 28,000
     - 3072

The two-lane figures are estimated from the per-unit counts, not
synthesized: two of the four lane multipliers (3,155 cells each) drop out,
the staging halves its lane registers, and the butterfly stays as it is. The
RTL is written for four lanes only, so the estimate was not checked by a
synthesis run. At two lanes the tile period would be 3072 cycles, within the
required 6400 / 2 = 3200, but the block would move further from the planned
size.

The design is smaller than the plan's 54,000 cells mainly because each lane
multiplier came to 3,155 cells against 5,500 planned, and the butterfly to
9,986 against 13,000. No logic was added to reach the planned size, which
was then corrected to about 39,000 placed cells.
