own-checks-1
============

Each of the project's own checks was run once on a bad input. Six of them
fail in seconds on the RTL or the placed design and run in CI, as listed in
*Bad inputs of the own checks*. This record holds the runs
that need the routed block, which CI does not build, and the one check that
passed its bad input at first and was mended.

The routed runs read a copy of the views, the final DEF and the three activity
files of ``signoff-2``, in a scratch folder called ``$SCRATCH`` below.

Power ratios on a missing and an empty activity file
----------------------------------------------------

The idle window's activity was given as a file that does not exist, and then
as the empty file ``tests/cases/own/empty.saif``, with the full-load and
half-load activity of ``signoff-2``. Both runs fail before power analysis, so
an idle power of zero can never be read from either file. Before the fix of
the message the empty file failed as ``lasts None ps``, which named no cause.

::

    $ python3 signoff/scripts/power_ratios.py --views $SCRATCH/views \
        --def $SCRATCH/final/ntt_engine.def --out $SCRATCH/power/out --scratch $SCRATCH/power/work \
        --activity workload=$SCRATCH/saif/workload.saif --activity half=$SCRATCH/saif/half.saif \
        --activity idle=tests/cases/own/empty.saif
    power: netlist $SCRATCH/views/ntt_engine.v, layout $SCRATCH/final/ntt_engine.def, parasitics $SCRATCH/views/ntt_engine.spef
    power: schedule: sources unchanged, reusing $SCRATCH/power/work/rtl/obj/schedule
    power: workload: window from cycle 2067 to 11283, 9216 cycles
    power: half: window from cycle 531 to 9747, 9216 cycles
    power: idle: window from cycle 1530 to 19531, 18001 cycles
    power: full-load tile period 1536 cycles
    power: workload: activity taken from $SCRATCH/saif/workload.saif
    power: half: activity taken from $SCRATCH/saif/half.saif
    power: idle: activity taken from /work/main/tests/cases/own/empty.saif
    POWER FAIL: idle: /work/main/tests/cases/own/empty.saif is empty
    exit status 1

    $ python3 signoff/scripts/power_ratios.py --views $SCRATCH/views \
        --def $SCRATCH/final/ntt_engine.def --out $SCRATCH/power/out --scratch $SCRATCH/power/work \
        --activity idle=tests/cases/own/missing.saif
    POWER FAIL: tests/cases/own/missing.saif is missing
    exit status 1

With the three activity files of ``signoff-2`` the same script still passes,
with the figures of that run (26.750, 14.582 and 1.861 mW, 54.5% and 7.0%).

Scan shift on the routed netlist with a chain cut
-------------------------------------------------

``tests/cases/own/derive.py cut-chain`` tied the scan input of the first scan
flop of the routed netlist low. That flop is the 502nd of chain 6, so it and
the 334 flops after it are on no whole chain.

::

    $ python3 signoff/scripts/scan_shift.py --netlist $SCRATCH/cut_routed.v --out $SCRATCH/scan \
        --scratch $SCRATCH/scan/work
    scan: fault: g_lane[0].u_multiplier.busy[1]$_SDFF_PP0_: SI traces to undriven net 1'b0
    scan: 6685 scan flops, 6350 on the 7 whole chains
    scan: simulating the netlist with the kit's cell models (19 files), 1036 cycles at 10 ns with scan_en at 1
    chain  flops  inverted  result
        0    835       yes  pass, 201 bits
        ...
        6    501       yes  FAIL, 0 successors after g_lane[0].u_multiplier.multiply_valid[1]$_SDFF_PP0_
        7    836        no  pass, 200 bits
    SCAN FAIL: 335 scan flops on no whole chain
    exit status 1

The uncut netlist passes, with the same ``scan_out`` in all 1036 cycles as the
earlier simulator gave in ``signoff-2``.

Reset check on RTL with an unreset control flop
-----------------------------------------------

``tests/cases/own/ingress_mode_no_reset.patch`` takes the reset off the
ingress ``mode`` flop. The four-state reset check passed it, because the
check read the ports alone. With ``mode`` unknown and no beat offered, the
case default of the ready logic gives a known 0, so ``s_axis_tready`` stays a
known 0 after reset (the engine never becomes ready), and no port is unknown.

The check now also dumps the RTL run and reads every flop on the free clock
(90 of them). A flop that is unknown when ``rst_n`` rises and still unknown at
the end of the run fails. Five pipeline flops without reset (``write_index``
and four in the read crossbar) are unknown at the first point and known at the
second, as intended.

::

    $ bash tests/cases/own/expect_fail.sh unreset_flop
    reset check: four states, 24 files
    reset held for 5 cycles from an unknown state
    cycles in or after reset with an unknown control output: 0 of 205
    RESET CHECK PASS
    reset check: 90 control flops on the free clock, 5 known only after reset, 1 never known
    reset check: never known: ntt_reset_xcheck_tb.dut.u_ingress.mode
    RESET CHECK FAIL
    unreset_flop: the check exited with status 1
    unreset_flop: failed as expected

The fourth line is the bench's own verdict on the ports.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - reset check, RTL with ``mode`` unreset
     - ``RESET CHECK PASS``, exit 0
     - ``RESET CHECK FAIL``, exit 1
   * - reset check, RTL as it is
     - pass
     - pass, 90 flops read
   * - power ratios, empty idle activity
     - fail, ``lasts None ps``
     - fail, ``is empty``
   * - scan shift, routed netlist of ``signoff-2``
     - pass, 65 s
     - pass, 1 s, same ``scan_out``
   * - arithmetic unit benches
     - pass, 17 s
     - pass, 0.4 s

CI
--

A run of ``tests/ci.sh`` on 4 threads took 3 minutes 43 seconds. The new steps
took 12 s together.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - ``reset_xcheck_fails_on_unreset_flop``
     - 1
   * - ``netlist_figures_fails_on_bad_input``
     - 0
   * - ``power_ratios_fails_on_missing_activity``
     - 0
   * - ``floorplan_fails_on_sram_off_row``
     - 3
   * - ``floorplan_fails_on_pin_off_edge``
     - 2
   * - ``flow_check_fails_on_unknown_port``
     - 1
   * - ``scan_shift`` (placed netlist)
     - 1
   * - ``scan_shift_fails_on_cut_chain``
     - 2

In that run ``signoff_function`` failed on the goals group, which measured no
die area (``die_area_um2``) in a run limited to the function groups. That
failure came with the updated limits and does not touch these steps.

Not checked
-----------

- The reset check's netlist mode was not run on the bad RTL, which would need
  a synthesis of the variant.
- The cut chain is found by tracing the netlist, so the shift simulation of
  the cut chain itself was not exercised.
- The flow check finds the missing port by the warning that the
  place-and-route tool prints while it reads the constraints, so it rests on
  that warning. The CI case fails if the warning is ever dropped.
