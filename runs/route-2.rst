route-2
=======

The first routed design (``route-1``) was read by sign-off's timing group. Slack,
clocks, corners, parasitics and the constraints passed, but two electrical items
failed:

::

    fail slew/func/SS: 18 pins over; worst rebuffer680/A 0.3891 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid

The slow pins were inverters of scan_en's tree, fed by one BUFx2. Repair leaves
the nets of a port under case analysis alone unless told, so the tree that timing
repair had started on scan_en was never sized for its load. The port buffer of
s_axis_tvalid had been kept, but later repair had moved two logic cells onto the
port's own net.

A hook after global placement (``flow/ports.tcl``) now repairs scan_en's tree
with ``-case_ports`` and a 20% slew margin, puts a buffer between each port and
its logic where none stands alone (102 buffers), and marks the port nets so that
no later repair adds to them. The clock tree step repairs scan_en's tree once
more before timing repair. The first fix, without the margin, still left 17 pins
at 0.3335 ns after routing.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - route-1
     - route-2
   * - electrical
     - 10 of 13
     - 13 of 13
   * - worst slew on scan_en's tree (ns)
     - 0.389
     - under 0.32
   * - setup slack (ps)
     - +32.6
     - +25.5
   * - hold slack (ps)
     - +7.4
     - +6.7

route-2 also passes sign-off's placement, grid, macros and routing checks
(antenna has no rules on this kit). Global routing left 135 tiles over capacity
at the twiddle SRAM's west gap, and the router finished with 0 violations. Power,
IR drop, DRC and LVS were not run.
