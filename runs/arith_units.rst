Arithmetic units at the slow corner
===================================

The engine multiplies with four lane multipliers (``ntt_lane_multiplier``) and
transforms groups of eight with one radix-8 butterfly (``ntt_butterfly``). Both
use Montgomery multiplication with R = 2^32. The lane multiplier forms four
half-word products in its first stage and sums them in the second, so no stage
holds the whole partial-product tree. The butterfly rotates its differences
with three constant multipliers (``ntt_constant_multiplier``), which add the
signed-digit rows of a constant's Montgomery form in a carry-save tree and
reduce the product like the lane multiplier.

Every data register bank has its own clock gate, enabled straight from the
valid flop of the stage before it. Only the valid and phase chains run on the
free clock.

How the figures were taken
--------------------------

The figures come from synthesis at the slow corner with LVT and RVT cells
(SS, 0.63 V, 100 C), one unit at a time. Each unit sat in a harness that
registers its inputs and outputs, as the flip-flops around it in the engine
do, and the harness cells are left out of the counts. The clock was 937.5 ps
with 250 ps of uncertainty, so the logic aims at 687.5 ps. A path below is the
clock-to-output delay, logic and setup of a register-to-register path, timed
with ideal clocks and wires estimated by fan-out.

The uncertainty is larger than the 187.5 ps that a 750 ps aim implies, because
synthesis judges paths by its own layout estimate, which was 35 to 45 ps more
lenient than the ideal-clock timing on these units. The extra margin costs
about 9% in lane multiplier cells and 2% in butterfly cells.

.. list-table::
   :header-rows: 1

   * - Uncertainty (ps)
     - Lane multiplier cells
     - Lane multiplier path (ps)
     - Butterfly cells
     - Butterfly path (ps)
   * - 187.5
     - 3,585
     - 794
     - 10,391
     - 787
   * - 250
     - 3,903
     - 723
     - 10,647
     - 736

Note that the engine's own synthesis will do the same trade. Under the
sign-off uncertainty alone it spends the spare time on area, and these paths
grow toward the full period.

You can rerun the unit testbenches with ``tests/unit/run.sh``. Set
``UNIT_BUILD`` to build outside the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Latency (cycles)
     - Cells
     - Flip-flops
     - Gated flip-flops
     - Worst path (ps)
     - Cell budget
   * - ``ntt_lane_multiplier``
     - 4
     - 3,903
     - 355
     - 346 (97.5%)
     - 723
     - 5,500
   * - ``ntt_butterfly``
     - 9
     - 10,647
     - 1,608
     - 1,582 (98.4%)
     - 736
     - 13,000
   * - ``ntt_constant_multiplier`` (w8 or w8^3)
     - 3
     - 1,899
     - 220
     - 218 (99.1%)
     - 726
     - part of the butterfly

The butterfly figure contains its three constant multipliers. Four lane
multipliers take about 15,600 cells.

The latest path into each pipeline stage is listed below. Stages count
cycles from the input.

.. list-table::
   :header-rows: 1

   * - Unit
     - Stage
     - Register bank
     - Path (ps)
   * - Lane multiplier
     - 1
     - ``u_partial``
     - 723
   * - Lane multiplier
     - 2
     - ``u_product``
     - 664
   * - Lane multiplier
     - 3
     - ``u_remainder``
     - 672
   * - Lane multiplier
     - 4
     - ``u_result``
     - 661
   * - Butterfly
     - 1
     - ``u_sum_1``, ``u_difference_1``
     - 713
   * - Butterfly
     - 2
     - ``u_rotate_odd.u_partial``
     - 736
   * - Butterfly
     - 3
     - ``u_rotate_odd.u_product``
     - 677
   * - Butterfly
     - 4
     - ``u_rotate_even.u_result``
     - 701
   * - Butterfly
     - 5
     - ``u_twiddle_in``, ``u_pass_5``
     - 718
   * - Butterfly
     - 6
     - ``u_rotate_second.u_partial``
     - 733
   * - Butterfly
     - 7
     - ``u_rotate_second.u_product``
     - 670
   * - Butterfly
     - 8
     - ``u_rotate_second.u_result``
     - 706
   * - Butterfly
     - 9
     - ``u_out``
     - 697

The latest butterfly path starts at the phase flop that selects the rows of
the two rotations after the first add and subtract. That select drives the row
multiplexers of both, and its buffer tree takes 180 ps before the first full
adder. A copy of the flop in RTL would not help, because synthesis merges equal
registers.

Constant multiplier timing
--------------------------

The first version of the constant multiplier added its signed-digit rows in a
loop, which synthesis built as a chain of adders. The rows now go through an explicit
carry-save tree (``ntt_carry_save_tree``). The tree alone still left the
62-bit carry-propagate add in stage 1, behind the row select, so the sum and
carry words are now registered and added in stage 2. The reduction and the
final correction share stage 3, which keeps the multiplier at three cycles
and the butterfly at nine.

.. list-table::
   :header-rows: 1

   * - Stage 1 of the constant multiplier
     - Worst path in the butterfly (ps)
   * - Rows added by a chain of adders
     - 1,430
   * - Carry-save tree and carry-propagate add
     - 955
   * - Carry-save tree, sum and carry registered
     - 736

Unit testbenches
----------------

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it checks
   * - ``ntt_mod_add_sub_tb``
     - 200,000 sums and differences, with values near 0 and p
   * - ``ntt_constant_multiplier_tb``
     - The three constant pairs of the butterfly, 15,000 products each, with
       gaps and the result held between products
   * - ``ntt_lane_multiplier_tb``
     - About 9,800 products and 4,900 bypasses in bursts with idle slots,
       corner operands, ``out_valid`` exactly four cycles later, and the
       result held in empty slots
   * - ``ntt_butterfly_tb``
     - 6,000 groups against a direct 8-point transform, forward and inverse,
       back to back and with gaps, values near p, and the output held in
       empty slots

The synthesized netlists of the lane multiplier and the butterfly also pass
their testbenches in the simulator, with cell models generated from the
Liberty files and no delays.

Not checked
-----------

- Layout, clock tree and hold. The paths above use ideal clocks.
- Clock-gate enable timing. The enables come straight from flops, so these
  paths are short, but they were not reported.
- Switching activity and power. The testbenches only see that outputs hold
  still in empty slots, not that internal banks do.
- ``inverse`` changing while groups are in flight. No assertion covers it.
