cts-2
=====

The clock tree is built on the placed design with the SRAMs as ordinary sinks,
the clock wires estimated as M5, and the HB delay cells free for hold repair.
The constraints are read again with the tree built, so that port budgets count
from the mean clock arrival, and timing is repaired at both corners, then hold
once more in the shift mode.

The tree reached the 6,694 sinks in 295 to 313 ps, with 18 ps of skew and at
most 45 ps of slew at a register. Hold repair added 1,224 buffers in the
functional mode and found nothing left to repair in the shift mode.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - setup WNS (ps)
     - +14.5
     - +238.7
   * - hold WNS (ps)
     - +16.8
     - +6.7

Most hold buffers sit on the scan paths from one flop's QN to the next flop's
SI, which the functional mode times too. Before the HB cells were freed, the
same repair took 4,433 buffers (``cts-1``).

Wires are estimated from the placement. Only the functional mode is reported
here.
