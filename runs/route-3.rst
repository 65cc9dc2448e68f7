route-3
=======

The workload run that gives sign-off its power figures failed on the routed
netlist of ``route-2``:

::

    ERROR cycle 2: scan_out ff while scan_en is 0

The RTL ties ``scan_out`` low, and the bench holds the netlist to that in
functional mode, but the stitch had driven each ``scan_out[i]`` straight from
the last flop of chain i. Each chain now ends in an AND2 with ``scan_en``, so
the port is 0 whenever ``scan_en`` is 0, and the floorplan check follows the
chains through that gate.

With that, the routed design passes these groups of sign-off, each run alone:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack (both modes, slow and fast)
     - pass, setup +25.5 ps, hold +6.7 ps (``route-2``)
   * - electrical, clocks, sdc, constrained, exceptions
     - pass
   * - placement, macros, grid, routing
     - pass
   * - power (workload)
     - 84.6 mW, 60.8 mW of it in the SRAMs
   * - static IR drop
     - 1.15% (8.0 mV), fed at the nine M9 pin straps of each supply
   * - DRC
     - pass, on 52 of 260 windows; 31,742 markers in 13 rules that stock blocks also break
   * - LVS
     - pass, with the SRAMs as black boxes

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - setup WNS, slow corner (ps)
     - +20.7
     - +20.9
   * - hold WNS, fast corner (ps)
     - +7.0
     - +6.9
   * - global route overflow (tiles)
     - 135
     - 121
   * - SLVT share of cells
     -
     - 12%

The drop is fed over every M9 strap, which reads low. The accelerator's real
bump places should be given as the supply sources before the figure is taken
as final. The bench, coverage, mutants and equivalence groups were not run
here.
