signoff-3
=========

The third whole sign-off ran ``make signoff`` on the block with the clock
plan, the chains ordered by gate, the placement guides round the SRAMs and
the ECO stage, at the updated limits, in the working build at commit 913d4cd.
It took 30 minutes on 8 threads, the own scripts included.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        5 of 5 items passed
    FAIL  record       20 of 21 items passed
            fail wire_length_um: 3.9745e+05, recorded as 3.8042e+05 (within 7.61e+03)
    SIGNOFF FAIL ntt_engine (not signed off): 28 passed; failed: record; ...
    own scripts: 8 passed, 0 failed

Every check of the design passed. Only the record failed, because the wire
length moved 4.5% from the figures recorded with ``signoff-2``, which the new
placement is meant to do. The release run (``signoff-4``) records the figures
anew from a fresh clone, with ``make signoff SIGNOFF_ARGS=--record``.

The own scripts were the gated-flop and SLVT check, the floorplan and chain
check, the four-state reset check on the RTL and on the netlist, the scan shift
simulation, the clock-slew check, the reading back of the views and the power
ratios. The ECO stage found 8 pins of the scan enable tree over their slew
limit, inserted one buffer, resized one cell and routed 3 nets again.
