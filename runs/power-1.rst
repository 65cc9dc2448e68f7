power-1
=======

The standard-cell power of ``route-5`` was measured with ``make power`` in the
full-load, half-load and idle runs of the bench. The scan-inserted netlist runs
in Verilator with the kit's cell models, the SRAM model of ``tb/models`` and
``scan_en`` at 0, and the activity of one window of each run is read into
OpenROAD with the routed DEF, the extracted parasitics and the functional
constraints, at the typical corner. Standard-cell power is the sum of the
sequential, combinational and clock groups. The SRAMs are left out, since the
specification assumes 3 mW a macro for them.

The windows come from the cycles that the bench prints in its RTL runs, and
the netlist runs must print the same tile starts inside them, with no error.

.. list-table::
   :header-rows: 1

   * - run
     - window (cycles)
     - length (cycles)
     - why there
   * - workload
     - 2067 to 11283
     - 9216, six periods of 1536
     - Tiles 1 to 7. From the second tile on, each period holds one ingress,
       the end of one transform and the start of the next, and one egress.
   * - half
     - 531 to 9747
     - 9216, three periods of 3072
     - Tiles 0 to 3. A tile leaves egress 2593 cycles after its first beat,
       before the next arrives, so every period is alike from the first.
   * - idle
     - 1530 to 19531
     - 18001
     - The idle stretch between the drain after configuration (cycle 530)
       and the tile (cycle 20531), 1000 cycles clear of both.

::

    power: workload: 100.0% of 159029 pins annotated, 34 drivers without parasitics
    full load    26.861 mW
    half load    14.631 mW   54.5% of full load (at most 60%)
    idle          1.930 mW    7.2% of full load (at most 16%)
    POWER PASS

.. list-table::
   :header-rows: 1

   * - run
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
     - of full load
     - limit
   * - workload
     - 9.077
     - 14.453
     - 3.332
     - 26.861
     -
     -
   * - half
     - 4.990
     - 7.349
     - 2.291
     - 14.631
     - 54.5%
     - 60%
   * - idle
     - 0.625
     - 0.069
     - 1.236
     - 1.930
     - 7.2%
     - 16%

At idle the clock tree and the free-running control flops take almost all of
the power, and the arithmetic holds its operands. Both ratios are within their
limits.

The activity is zero-delay, so glitches are not counted, and the loaded
figures are low by whatever the multipliers' and butterfly's XOR arrays
glitch. Only the typical corner was analysed. The SRAM models' own Liberty
power (30.0 mW for the ten in every run) is not counted. The simulator counts a
bit that is 1 when the window opens as one toggle, which adds at most 1.3 uW
to the idle figure. The netlist's results were checked by the bench only up to
the end of each window, since each run stops there. The 34 drivers without
parasitics are outputs that drive nothing (full-adder carries and four unused
SRAM read bits).
