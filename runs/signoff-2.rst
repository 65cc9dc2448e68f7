signoff-2
=========

The second whole sign-off ran in a fresh clone at the commit that gives the
four-state reset check its netlist mode, after the fix of ``signoff-1``: the
flow to GDS and the views (``make gds views``), then ``signoff/run.sh
--record``, which is ``make signoff`` with the record written. It took 21
minutes on 8 threads and wrote ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
          note: 31811 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 731 of 20938 compare points rest on 20000 random cycles
    SIGNOFF PASS ntt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own scripts: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
     - limit
   * - setup slack, slow corner (ps)
     - +29.1
     - +20.1
     - >= 0
   * - hold slack, fast corner (ps)
     - +10.1
     - +9.5
     - >= 0
   * - clock skew (ps)
     - 38
     - 47
     -
   * - gate-level runs
     - 11 of 22
     - 22 of 22
     - all
   * - placed cells
     - 39,192
     - 39,001
     - about 50,000
   * - starting utilization
     - 52.9%
     - 52.9%
     - 53%
   * - SLVT share of cells
     - 10.8%
     - 10.8%
     - at most 25%
   * - flops behind clock gates
     - 95.0%
     - 95.0%
     - at least 92%
   * - static IR drop
     - 1.15%
     - 1.31%
     - at most 2%
   * - power, workload (mW)
     - 85.1
     - 85.0, of which 61.2 in the SRAM models
     -
   * - standard-cell power, full load (mW)
     - 26.9
     - 26.8
     -
   * - idle, share of full load
     - 6.9%
     - 7.0%
     - at most 16%
   * - half load, share of full load
     - 54.3%
     - 54.5%
     - at most 60%

The own scripts were the gated-flop and SLVT check, the floorplan, utilization
and chain check on the routed DEF, the four-state reset check on the RTL and
on the scan-inserted netlist, the scan shift simulation through all eight
chains (835 and 836 flops), and the power ratios. The SDC sets no slew limit
on clock paths, so no clock-slew script runs.

Timing and power figures on paths into and out of the SRAMs rest on the
SRAM's single Liberty view, derated by 10% at every corner, and the IR drop on
the specification's 3 mW a macro: those are estimates. The drop is fed over
the block's M9 pin straps; the accelerator's bump places were not given.
Antenna rules do not exist for this kit, so that check is not applicable.
