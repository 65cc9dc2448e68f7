cts-2
=====

The clock tree is built on the placed design with the SRAMs as ordinary sinks,
the clock wires estimated as M5, and the HB delay cells free for hold repair.
The constraints are read again with the tree built, so that port budgets count
from the mean clock arrival, and timing is repaired at both corners, then hold
once more in the shift mode.

::

    [INFO CTS-0901]  Latency 295.0 - 313.2 ps, skew 18.3 ps, largest slew at a register 45.1 ps
    [INFO RSZ-0032] Inserted 1224 hold buffers.
    [INFO RSZ-0033] No hold violations found.      (shift mode)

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
