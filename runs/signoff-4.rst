signoff-4
=========

The release run of 1.0: ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
fresh clone at commit 5a10dc3, which builds the flow from the RTL to GDS and
the views, runs the sign-off command with its figures recorded in
``runs/signoff.csv``, and then the eight own scripts. It took 29
minutes on 8 threads.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 28635 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 409 of 20938 compare points rest on 20000 random cycles
    PASS  goals        5 of 5 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ntt_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own scripts: 8 passed, 0 failed

The lock check is not applicable in a clone that has no copy of the locked
limits beside it; the limits file in ``signoff/`` is the locked one, which
``signoff lock`` passed in the working tree. The ECO stage found nothing to
fix: setup, hold in both modes, slew with ``scan_en`` free and capacitance all
met on the extracted block, so the database went on unchanged. Global routing
left 1 track of overflow on one gcell edge where detailed routing started
(``route-6``), and detailed routing ended without violations.

The number of compare points that rest on random cycles depends on the time
budget of the equivalence proof, not on the netlist alone: a clean rebuild
of this release at commit 2dcc050, with the same figures otherwise, left 738
of the 20,938 points to random cycles where this run left 409.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-4
     - limit
   * - setup slack, slow corner (ps)
     - +20.1
     - +33.2
     - >= 0
   * - hold slack, fast corner (ps)
     - +9.5
     - +9.8
     - >= 0
   * - clock skew, sign-off (ps)
     - 46.6
     - 26.8
     -
   * - mean clock latency, slow corner (ps)
     - 320.7
     - 297.6
     -
   * - clock slew, own check, worst of all clock pins at the slow corner (ps)
     - 77.3 (measured on that layout in ``clock-slew-1``)
     - 65.7
     - 75
   * - clock tree cells
     - 513
     - 671
     -
   * - clock power, workload (mW)
     - 2.96
     - 3.52
     -
   * - hold buffers
     - 3,452
     - 957
     -
   * - placed cells
     - 39,001
     - 36,529
     - about 39,000
   * - cell area (um2)
     - 5,882
     - 5,760
     -
   * - wire length (um)
     - 380,422
     - 387,953
     -
   * - starting utilization
     - 52.9%
     - 52.9%
     - 53%
   * - SLVT share of cells
     - 10.8%
     - 12.0%
     - at most 25%
   * - flops behind clock gates
     - 95.0%
     - 95.0%
     - at least 92%
   * - static IR drop
     - 1.31%
     - 1.16%
     - at most 2%
   * - standard-cell power, full load (mW)
     - 26.75
     - 27.59
     -
   * - idle, share of full load
     - 7.0%
     - 7.4%
     - at most 16%
   * - half load, share of full load
     - 54.5%
     - 54.7%
     - at most 60%
   * - power, workload, sign-off (mW)
     - 85.0
     - 85.5, of which 60.9 in the SRAMs
     -

The own scripts were the gated-flop and SLVT check, the floorplan and chain
check, the four-state reset check on the RTL and on the netlist, the scan shift
simulation through all eight chains, the clock-slew check at three corners in
both modes, the reading back of the views, and the power ratios.

Timing and power figures on paths into and out of the SRAMs rest on the
SRAM's single Liberty view, derated by 10% at every corner, and the IR drop on
the specification's 3 mW a macro: those are estimates. The drop is fed over
the block's M9 pin straps; the accelerator's bump places were not given.
Antenna rules do not exist for this kit, so that check is not applicable.
