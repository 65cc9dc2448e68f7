clock-slew-1
============

The constraints limit the slew on the clock paths of ``ntt_engine`` to 75 ps
in both modes. ``make clock-slew`` reads the slew at every pin of the clock
tree of the routed block and holds it to that limit. The check was run on a
copy of the routed block of ``signoff-2``, whose tree was built before the
constraints carried the limit. The copy is called ``$SCRATCH`` below.

For each corner (slow, typical and fast, with the kit's RVT, LVT and SLVT NLDM
libraries and the SRAM's single view) and each mode, one OpenROAD session
reads the final DEF, reads the constraints with the tree marked as built,
extracts the parasitics with the platform's ``rcx_patterns.rules`` and reads
them back. It then walks the clock network from the ``clk`` port through
buffers, inverters and clock gates to the flops and SRAMs, and reads the
larger of the rise and fall slews at every pin. The limit is read back from
the timer after ``read_sdc``.

Figures of the clean tree
-------------------------

::

    $ make BUILD=$SCRATCH/flow OWN=$SCRATCH/own -o $SCRATCH/flow/final/ntt_engine.gds clock-slew
    clock slew: slow func: 1 clock port, 513 buffer inputs, 513 buffer outputs, 0 inverter inputs, 0 inverter outputs, 91 gate CLK, 91 gate GCLK, 6685 flop CLK, 10 SRAM clk (7904 pins)
    clock slew: slow func: worst 77.3 ps at clkbuf_leaf_5_u_data_buffer__0097_/A (BUFx2_ASAP7_75t_R), limit 75 ps, 1 over
    clock slew: slow func: worst by kind: clock port 65.5, buffer inputs 77.3, buffer outputs 60.9, gate CLK 51.6, gate GCLK 52.4, flop CLK 37.8, SRAM clk 27.6
    clock slew: slow func: over the limit: clkbuf_leaf_5_u_data_buffer__0097_/A (BUFx2_ASAP7_75t_R) 77.3 ps
    ...
    corner    mode   worst (ps)  limit (ps)  over  faults  worst pin
    slow      func         77.3          75     1       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    slow      shift        77.3          75     1       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    typical   func         62.7          75     0       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    typical   shift        62.7          75     0       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    fast      func         56.2          75     0       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    fast      shift        56.2          75     0       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    CLOCK SLEW FAIL: 2 pins over the limit, 0 faults

Every corner and mode read the same 7,904 pins: the port, 513 buffers (the
tree has no inverters), 91 clock gates, all 6,685 flops and all 10 SRAMs. The
two modes give the same slews, since the case analysis on ``scan_en`` changes
no load on the tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst pin (ps)
     - Buffer outputs (ps)
     - Gate CLK / GCLK (ps)
     - Flop CLK (ps)
     - SRAM clk (ps)
     - Pins over 75 ps
   * - slow
     - 77.3
     - 60.9
     - 51.6 / 52.4
     - 37.8
     - 27.6
     - 1
   * - typical
     - 62.7
     - 40.0
     - 44.6 / 33.6
     - 29.5
     - 19.2
     - 0
   * - fast
     - 56.2
     - 29.6
     - 42.4 / 23.7
     - 27.7
     - 15.1
     - 0

The flop clock pins at the typical corner read 29.5 ps, the same as the
figure ``clock_slew_ps`` (29.491) that sign-off gave for this block.

The one pin over the limit is the input of the leaf buffer
``clkbuf_leaf_5_u_data_buffer__0097_``. The tree builder placed it at
x = 152 um, 106 um east of its driver ``clkbuf_0_u_data_buffer__0097_``
(BUFx10 at x = 46 um) and of its six sibling leaves (x = 23 to 28 um). The net
carries 26 fF of wire, so its far end rises in 77.3 ps at the slow corner. The
tree of this build was made without the limit. The next build of the tree
has the limit in its constraints, and this check on that build shows whether
the tree builder kept to it.

At the worst pin the typical slew is 0.81 times the slow one, and at the flop
clock pins 0.78 times. A pin at exactly 75 ps at the slow corner would
therefore read about 59 to 61 ps at the typical corner, not the 48 ps that the
comment in the constraints expects.

Failing on a bad input
----------------------

``tests/cases/own/clock_slew_tight.sdc``, read after the block's constraints,
sets the clock-path limit to 55 ps, which is below the tree's worst slew at
every corner. The run must fail at all six corners and modes.

::

    $ python3 signoff/scripts/clock_slew.py --def $SCRATCH/flow/final/ntt_engine.def \
        --sdc constraints/ntt_engine.sdc --sdc tests/cases/own/clock_slew_tight.sdc \
        --out $SCRATCH/own/clock_slew_tight --scratch $SCRATCH/own/work/clock_slew_tight
    clock slew: constraints /work/main/constraints/ntt_engine.sdc /work/main/tests/cases/own/clock_slew_tight.sdc
    clock slew: slow func: worst 77.3 ps at clkbuf_leaf_5_u_data_buffer__0097_/A (BUFx2_ASAP7_75t_R), limit 55 ps, 26 over
    clock slew: slow func: over the limit: clkbuf_leaf_5_u_data_buffer__0097_/A (BUFx2_ASAP7_75t_R) 77.3 ps
    clock slew: slow func: over the limit: clkbuf_0_clk/A (BUFx12f_ASAP7_75t_R) 65.5 ps
    clock slew: slow func: over the limit: clk (port) 65.5 ps
    ...
    clock slew: fast func: worst 56.2 ps at clkbuf_leaf_5_u_data_buffer__0097_/A (BUFx2_ASAP7_75t_R), limit 55 ps, 1 over
    corner    mode   worst (ps)  limit (ps)  over  faults  worst pin
    slow      func         77.3          55    26       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    slow      shift        77.3          55    26       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    typical   func         62.7          55     1       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    typical   shift        62.7          55     1       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    fast      func         56.2          55     1       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    fast      shift        56.2          55     1       0  clkbuf_leaf_5_u_data_buffer__0097_/A
    CLOCK SLEW FAIL: 56 pins over the limit, 0 faults
    exit status 1

The constraints as they were before the limit was added (commit c871abf's
parent) have no clock-path limit, and the check fails on that alone:

::

    $ python3 signoff/scripts/clock_slew.py --def $SCRATCH/flow/final/ntt_engine.def \
        --sdc $SCRATCH/own/no_limit/ntt_engine.sdc --corners typical --modes func \
        --out $SCRATCH/own/no_limit/out --scratch $SCRATCH/own/no_limit/work
    clock slew: typical func: worst 62.7 ps at clkbuf_leaf_5_u_data_buffer__0097_/A (BUFx2_ASAP7_75t_R), limit none, 0 over
    clock slew: typical func: fault: no clock-path slew limit in the constraints
    CLOCK SLEW FAIL: 0 pins over the limit, 1 faults
    exit status 1

Notes
-----

The six sessions took 4 minutes 18 seconds on 2 threads, most of it reading
the DEF and extracting. The check needs the routed layout, so CI does not run
it. ``make signoff`` runs it as the step ``clock_slew``.

The extraction takes the flow's layer resistances (``flow/setrc.tcl``), as the
stage reports and the views do. Without them the worst pin read 57.9 ps at
the typical corner in place of 62.7 ps, and the flop clock pins 26.5 ps in
place of sign-off's 29.5 ps. Slews are read from OpenROAD's extraction of the
DEF, not from the views' parasitics, which another extractor wrote.

Not checked: slews under the SRAM's own pins beyond its ``clk`` input, and
any clock that enters the block other than through ``clk`` (there is none).
