lanes-2
=======

This run tried to shorten the first stage of the lane multiplier, so that
synthesis would no longer need SLVT cells there. The current RTL forms four
half-word products in stage 1, each with its own carry-propagate adder, and
adds them in stage 2. Each variant below registers the full product in
carry-save form instead: two rows of 62 bits at the stage-1 boundary (124
flip-flops, as today) and one 62-bit adder in stage 2. The stage count, the
latency and the register count stay as they are.

The variants were not adopted. ``rtl/ntt_lane_multiplier.sv`` is unchanged,
and this record is the only output of the run.

Variants
--------

.. list-table::
   :header-rows: 1

   * - name
     - stage 1
     - tree depth
   * - current
     - four half-word products (16 x 16, 16 x 15, 15 x 16, 15 x 15), each
       ending in a carry-propagate adder
     - as built by synthesis
   * - AND array
     - 31 rows of AND gates, compressed by ``ntt_carry_save_tree`` to two rows
     - 8 levels of full adders
   * - Booth
     - 16 rows of radix-4 Booth digits, compressed by ``ntt_carry_save_tree``
       to two rows
     - 6 levels of full adders
   * - Booth, swapped
     - as Booth, with the operand recoded and the factor selected
     - 6 levels of full adders

In the Booth rows, bit 31 of both inputs is dropped, since canonical inputs
are below 2^31, so the top digit is never negative. The sign extension of
each row is folded into constant ones (``~s s s`` on the first row, ``1 ~s``
on the others), and the +1 of a negative digit goes into the free low bits of
the next row. No constant row is needed. The rows and both tree outputs are
summed modulo 2^62, which is exact because the product is below 2^62. The row
construction was checked against the plain product for 200,005 input pairs
(corner values and random ones) before synthesis.

How the figures were made
-------------------------

Every figure comes from synthesis of the whole engine at the grade named,
with scratch copies of the synthesis script. The first copy reads RVT, LVT and
SLVT as the project's script does, and the second reads RVT and LVT only.
Each copy also writes the slack of every endpoint and the worst path into the
lanes. Slacks are by ideal clocks and wires by fan-out alone, before any
repair. Lane figures count the cells and endpoints whose names begin with
``g_lane``. The SLVT share is taken over synthesized cells, so it is higher
than the share over placed cells that the revision's targets use.

Results at 833.3 ps
-------------------

.. list-table:: ``GRADE=1200``
   :header-rows: 1

   * - figure
     - current
     - AND array
     - Booth
     - Booth, swapped
   * - cells, with SLVT
     - 36,682
     - 36,794
     - 35,117
     - 35,144
   * - area (um2), with SLVT
     - 12,298
     - 12,347
     - 12,188
     - 12,202
   * - registers
     - 7,659
     - 7,659
     - 7,659
     - 7,659
   * - SLVT cells, all
     - 9,292 (25.3%)
     - 5,020 (13.6%)
     - 3,795 (10.8%)
     - 3,595 (10.2%)
   * - SLVT cells, lanes
     - 6,316
     - 3,076
     - 1,964
     - 1,796
   * - worst slack / TNS (ps), with SLVT
     - -148.3 / -11,409
     - -161.0 / -54,787
     - -165.1 / -56,527
     - -132.8 / -33,134
   * - lane worst / lane TNS (ps), with SLVT
     - -55.1 / -3,018
     - -161.0 / -39,441
     - -165.1 / -34,997
     - -110.9 / -12,367
   * - cells, without SLVT
     - 38,920
     - 39,213
     - 36,442
     - 36,416
   * - area (um2), without SLVT
     - 12,564
     - 12,537
     - 12,331
     - 12,338
   * - worst slack / TNS (ps), without SLVT
     - -165.3 / -38,047
     - -133.4 / -39,705
     - -167.4 / -27,420
     - -136.8 / -33,616
   * - lane worst / lane TNS (ps), without SLVT
     - -121.2 / -14,533
     - -93.8 / -9,675
     - -55.4 / -4,701
     - -34.4 / -2,286

Results at 937.5 ps
-------------------

.. list-table:: ``GRADE=1067``
   :header-rows: 1

   * - figure
     - current
     - Booth
     - Booth, swapped
   * - cells, with SLVT
     - 34,953
     - 34,560
     - 34,840
   * - area (um2), with SLVT
     - 12,151
     - 12,141
     - 12,159
   * - registers
     - 7,659
     - 7,659
     - 7,659
   * - SLVT cells, all
     - 5,357 (15.3%)
     - 2,759 (8.0%)
     - 2,889 (8.3%)
   * - SLVT cells, lanes
     - 3,381
     - 1,332
     - 1,316
   * - worst slack / TNS (ps), with SLVT
     - -76.6 / -5,006
     - -158.9 / -47,785
     - -153.1 / -32,029
   * - lane worst / lane TNS (ps), with SLVT
     - -46.4 / -2,834
     - -158.9 / -24,246
     - -153.1 / -15,901
   * - cells, without SLVT
     - 36,121
     - 35,403
     - 35,292
   * - area (um2), without SLVT
     - 12,274
     - 12,194
     - 12,193
   * - worst slack / TNS (ps), without SLVT
     - -113.6 / -7,678
     - -120.0 / -40,625
     - -125.7 / -21,044
   * - lane worst / lane TNS (ps), without SLVT
     - -44.7 / -2,644
     - -120.0 / -22,628
     - -125.7 / -15,012

The register count is 7,659 in every run. In the Booth variant, bits 1 to 5
and 7 of the second carry-save row are constant zero, so these 6 stage-1
flip-flops in each lane have no timed endpoint. They stay in the netlist,
because every register of the RTL is kept.

The synthesis estimate of the layout, which counts the buffers that it leaves
to layout, meets the clock for the current RTL (+2 ps at 833.3 ps, +5 ps at
937.5 ps with SLVT, and 0 ps and +3 ps without). It misses by 43 to 117 ps
for every variant.

Why the variants were not adopted
---------------------------------

The carry-save variants do what was asked of them in one respect: synthesis
picks far fewer SLVT cells in the lanes (1,964 against 6,316 at 833.3 ps for
Booth), and without SLVT the lanes' worst slack at 833.3 ps improves from
-121.2 to -55.4 ps. They also save up to 2,500 cells. They are not faster in
every case, though. At 937.5 ps, and in every run that may choose SLVT, the
lanes' TNS is several times worse than today, so the lower SLVT count reflects
paths that synthesis left to layout rather than a faster structure.

The worst lane path of Booth at 937.5 ps without SLVT shows the cause. The
operand bit leaves the read crossbar through an inverter at the lane border
that drives every partial-product row of the lane without a buffer::

   u_read_crossbar/lane_operand[39] CLK -> QN (DFFHQNx1_L)          52.9
   _3428_ A -> Y (INVx1_L)        fanout 51   slew 439.7 ps      266.4
   u_partial/_3249_ B1 -> Y (AO32x1_R)                           381.3
   ...six full adders, each with an inverter on its sum...
   u_partial/_3258_ A -> Y (XOR2x2_R)                           1000.1
   required 880.1, slack -120.0

The unbuffered net costs about 330 ps in this path (213.5 ps in the inverter,
and 114.8 ps in the next gate because of the slow input slew). Each adder
level costs 75 to 100 ps, because the adder cells have inverted outputs and
synthesis puts an inverter after each one. In the current RTL the same inputs
feed multipliers that synthesis builds whole, and it buffers their inputs
there. Swapping the roles of operand and factor only moves the
unbuffered net from the operand to the factor.

The AND-array form is worse than Booth on every figure, because its tree is
two levels deeper and each input bit drives 31 AND gates.

What would be needed
--------------------

The carry-save form is worth another run once the lane inputs get a buffer
tree in synthesis (a fan-out limit in the synthesis settings, which this run
could not change). You should then also compare the variants after placement
and repair rather than by the synthesis figures alone. A tree that keeps the
adders' polarity (inverted inputs to the next level) would save about 25 ps
per level, or 150 ps in six levels.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - RTL
     - result
   * - lane multiplier unit bench, 9,735 products and 4,974 bypasses
     - AND array, Booth and current
     - passed
   * - all four unit benches (``tests/unit/run.sh``)
     - current
     - passed
   * - engine testbench, ``workload``, ``random`` with ``+seed=1`` and
       ``eco2_segments``
     - Booth and current
     - passed, latency 2083 cycles in both
   * - Booth rows against the plain product, 200,005 pairs
     - row model
     - passed

Not checked
-----------

The Booth-swapped variant was not simulated. No variant was placed, repaired
or checked for equivalence, and the engine testbench was run at its default
period only. The leakage and the SLVT share after placement, which the
revision's targets name, were not measured, because no variant reached
layout.
