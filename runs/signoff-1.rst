signoff-1
=========

The first whole sign-off ran ``make signoff`` in a fresh clone at the commit
that records the function and logic groups (``verification-1``), on 8
threads, in 20 minutes from the RTL to the last own script.

::

    FAIL  gatesim      11 of 22 items passed, 271 s
          fail synth/test=workload: fails from seed2: BENCH FAIL, after: ERROR cycle 2:
          egress not zero while m_axis_tvalid is 0: tuser 01 tlast 1 tdata ae326fc9...
    PASS  rtl          7 of 7 items passed, 482 s
          error run: runs/signoff.csv has no row for ntt_engine: run once with --record, and commit it
    SIGNOFF FAIL ntt_engine (not signed off): 27 passed; failed: gatesim, record

Every other group passed: timing in both modes at the slow, typical and fast
corners, electrical, clocks, placement, grid, macros, routing, power, IR drop,
DRC, LVS, the bench, coverage, mutants and the logic group. The own scripts
passed but for the four-state reset check on the netlist, which could not
read the kit's cell models (the kit has RVT models only).

Cause
-----

From a random start, the clock gate of the egress output registers could be
closed at the first edge of reset. ``m_axis_tvalid`` has no gate and cleared
at that edge, but ``m_axis_tdata``, ``tuser`` and ``tlast`` kept their
power-up value for one more cycle, until the registered reset opened their
gate. The interface specification requires them to be 0 whenever
``m_axis_tvalid`` is 0. RTL simulation and the earlier gate-level runs started
from states that hid it. The four-state reset check on the RTL did not show it
either, because a flop on an unknown clock edge still takes its input there;
on the netlist, with the kit's cell models given as LVT and SLVT twins, it
showed ``m_axis_tuser`` and ``tlast`` unknown in the first cycle of reset.

Fix
---

The port reset now opens the egress output gate directly, so the registers
take their cleared value at the first edge of reset. The reset check script
builds the LVT and SLVT twins of the kit's models at run time, and the check
bench reads the ports in every cycle of reset. The record was written by the
next run (``signoff-2``).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
   * - setup slack, slow corner, func (ps)
     - +29.1
   * - hold slack, fast corner (ps)
     - +10.1
   * - clock skew (ps)
     - 38
   * - placed cells
     - 39,192
   * - utilization of the routed core
     - 57.5% (53% at the floorplan)
   * - power, workload, typical corner (mW)
     - 85.1, of which 61.1 in the SRAM models
   * - static IR drop
     - 1.15% (8.1 mV)
   * - DRC violations beyond stock markers
     - 0
   * - standard-cell power, idle and half load (``make power``)
     - 6.9% and 54.3% of full load
