place-3
=======

The full design is synthesized, floorplanned and placed at the slow corner with
the designed floorplan, and every check of ``make ci-flow`` passes. It took 30 s
from the RTL to the placed DEF on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (without taps)
     - 34,964
   * - cell area
     - 5,571 um2
   * - setup WNS and TNS, slow corner, ideal clocks
     - -12.4 ps, -12.4 ps (one endpoint)
   * - hold WNS
     - +26.2 ps
   * - scan chains
     - 8, of 835 or 836 flops
   * - flow check
     - 0 unconstrained endpoints, 0 constraint warnings, 0 illegal macros, 0 unconnected supplies
   * - floorplan check
     - 0 faults
   * - equivalence of the placed netlist and the RTL
     - EQUIVALENT (scan_en held at 0)
   * - signoff early run
     - lock, placement (taps), exceptions, constrained and sdc pass in both modes

Worst paths
-----------

Only one endpoint misses, and the next ten have 9 to 26 ps of slack. Nearly all
of them end in the first stage of a lane multiplier (``u_partial``), starting at
the read crossbar's operand registers or the table store's factor registers, or
in the butterfly's constant multipliers.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - -12.4
     - ``u_read_crossbar.lane_operand[5]``
     - ``g_lane[0].u_multiplier.u_partial.q[23]``
   * - +9.3
     - ``u_table_store.lane_factor[0]``
     - ``g_lane[0].u_multiplier.u_partial.q[21]``
   * - +10.9
     - ``u_read_crossbar.lane_operand[5]``
     - ``g_lane[0].u_multiplier.u_partial.q[25]``
   * - +11.4
     - ``u_read_crossbar.lane_operand[3]``
     - ``g_lane[0].u_multiplier.u_partial.q[27]``
   * - +11.7
     - ``u_butterfly.u_rotate_second.u_product.q[2]``
     - ``u_butterfly.u_rotate_second.u_result.q[30]``
   * - +20.7
     - ``u_table_store.lane_factor[113]``
     - ``g_lane[3].u_multiplier.u_partial.q[54]``
   * - +21.6
     - ``g_lane[3].u_multiplier.u_partial.q[33]``
     - ``g_lane[3].u_multiplier.u_product.q[46]``
   * - +22.6
     - ``g_lane[1].u_multiplier.u_product.q[27]``
     - ``g_lane[1].u_multiplier.u_remainder.q[30]``
   * - +25.8
     - ``u_butterfly.u_rotate_even.u_product.q[2]``
     - ``u_butterfly.u_rotate_even.u_result.q[29]``
   * - +27.7
     - ``u_sequencer.u_table_stage.count[2]``
     - ``u_table_store.address_q[6]``

On the worst path, the operand bit feeds 21 partial-product cells through two
buffers that repair added (104 ps after the flop's 51 ps), then runs 20 cells of
partial products, carry-save adders and a carry chain in ``u_partial`` to
890 ps. A copy of the operand register for each half of the array, or one fewer
level of adders in ``u_partial``, would give it room. The
clock tree, with its skew and the SRAMs' clock, is not yet in these figures.

Not run: clock tree, routing, the fast corner and the shift mode's timing.
