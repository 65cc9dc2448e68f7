shift-clocks-1
==============

In the shift mode ``scan_en`` is 1. It selects the scan input of all 6,685
scan flops and opens the test pin (SE) of the 91 ICGx1 bank clock gates, whose
clocks feed 95% of the flops. The flow repairs shift-mode hold after the clock
tree, in its own timer. Until commit 81674ca it read the SDC in the shift mode
as it stands, with ``scan_en`` held at the port, and ``flow/post_cts.tcl`` said
that the timer then passes no clock through a gate whose test pin is held at 1.
Since 81674ca it sources ``flow/shift_view.tcl``, which holds SE at 1 on the
flops and leaves the gates' SE free. This run counts the clocked endpoints
that sign-off sees in each mode and corner against those of the flow's
sessions, and checks the repair in a view that matches sign-off.

Sign-off
--------

Sign-off's figures come from the clean build of commit 4df0b29 that
``hold-margin-1`` uses. Each ``timing/MODE/CORNER/sta.tsv`` of sign-off's
output holds one ``slack`` line a checked endpoint (fields: side, check, port,
slack in ns, pin, startpoint) and one ``register`` line a register clock pin
(fields: pin, on a macro, tied, clocked). ``flow/shift_clocks.py`` classes the
``slack min`` lines by pin and counts the ``register`` lines whose clocked
field is 1. The totals can be read back with::

    grep -c $'^slack\tmin' timing/shift/FF/sta.tsv                      # 14329
    awk -F'\t' '$1 == "register" && $5 == 1' timing/shift/FF/sta.tsv | wc -l   # 6695

Every scan flop and every SRAM is clocked in both modes at both corners. The
shift mode has 8 more endpoints than the functional one: the ``scan_out``
ports, whose AND gates ``scan_en`` opens.

Flow sessions
-------------

``flow/shift_clocks.tcl`` loads ``4_cts.odb`` with both corners, as the flow's
session does, estimates the wires from the placement, reads the functional SDC
and then the shift mode with the tree built, as the hook does, and counts the
same endpoints and clock pins. ``SCAN_HOLD``
selects how ``scan_en`` is held in the shift mode:

.. list-table::
   :header-rows: 1

   * - ``SCAN_HOLD``
     - shift mode as
   * - ``port``
     - the SDC alone, as ``post_cts.tcl`` read it up to 4df0b29
   * - ``view``
     - the SDC and ``flow/shift_view.tcl``, as ``post_cts.tcl`` reads it now
   * - ``view_cut``
     - ``view``, with the paths from ``scan_en`` cut, and both taken off again
       before the functional constraints are read

The same script ran in OpenROAD 26Q2 on a DEF of the same database, to see
the timer that the old comment describes.

Hold endpoints at the fast corner (the slow corner has the same counts in
every session) and register clock pins that the clock reaches:

.. list-table::
   :header-rows: 1

   * - session
     - D
     - SI
     - SRAM
     - ENA
     - SE
     - port
     - total
     - flop clocks
     - SRAM clocks
     - unlike sign-off
   * - sign-off, func
     - 6,672
     - 6,685
     - 740
     - 91
     - 0
     - 133
     - 14,321
     - 6,685
     - 10
     -
   * - sign-off, shift
     - 6,672
     - 6,685
     - 740
     - 91
     - 0
     - 141
     - 14,329
     - 6,685
     - 10
     -
   * - flow, func
     - 6,672
     - 6,685
     - 740
     - 91
     - 0
     - 133
     - 14,321
     - 6,685
     - 10
     - 0
   * - flow, shift, ``port``
     - 6,672
     - 6,685
     - 740
     - 91
     - 0
     - 141
     - 14,329
     - 6,685
     - 10
     - 0
   * - flow, shift, ``view``
     - 6,672
     - 6,685
     - 740
     - 91
     - 91
     - 141
     - 14,420
     - 6,685
     - 10
     - 91
   * - flow, shift, ``view_cut``
     - 6,672
     - 6,685
     - 740
     - 91
     - 0
     - 141
     - 14,329
     - 6,685
     - 10
     - 0
   * - OpenROAD, shift, ``port``
     - 333
     - 214
     - 548
     - 91
     - 0
     - 2
     - 1,188
     - 336
     - 10
     - 13,141
   * - OpenROAD, shift, ``view``
     - 6,672
     - 6,685
     - 740
     - 91
     - 6,740
     - 141
     - 21,069
     - 6,685
     - 10
     - 6,740
   * - OpenROAD, shift, ``view_cut``
     - 6,672
     - 6,685
     - 740
     - 91
     - 0
     - 141
     - 14,329
     - 6,685
     - 10
     - 0

The last column counts the endpoints that are in one set and not the other,
so 0 means the very same endpoints as sign-off.

The flow's own timer passes the clock through the gates with SE held at 1,
so the old shift read already clocked every flop and matched sign-off. The old
comment holds for OpenROAD's timer, which clocks only the 336 ungated flops.
The present view clocks every flop in both timers but adds endpoints that
sign-off does not have. With SE free, ``scan_en`` is timed into the gates' SE
checks (91 endpoints, 200 ps of slack or more in the flow's timer). OpenROAD's
timer also keeps the SE checks of 6,649 flops whose SE is held by case
analysis, 23 of them under the margin at 5.7 ps or more, which its repair
would pad on the scan enable tree. Cutting the paths from ``scan_en`` gives
exactly sign-off's endpoints in both timers.

The view also outlives the shift mode. Reading the SDC again does not take off
case analysis on pins, so after the repair all 6,685 flop SE pins stay at 1 in
the functional mode. ``4_cts.sdc`` is written after this hook, and in a build
of the present flow ``4_cts.sdc``, ``5_1_grt.sdc`` and ``6_final.sdc`` each
carry 6,685 ``set_case_analysis 1`` lines on flop SE pins. On this database
the functional hold slack is the same with and without them (within
0.002 ps), but the later stages time the functional mode with every flop in
scan.

Repair in the shift mode
------------------------

With ``REPAIR_MARGIN=12`` the script runs ``repair_timing -hold`` after the
counts, counts again, and returns to the functional constraints.

.. list-table::
   :header-rows: 1

   * - session
     - fast WNS before (ps)
     - repair found
     - buffers
     - fast WNS after (ps)
     - flop SE held at 1 in func
   * - flow, ``port``
     - 11.8
     - 9
     - 53
     - 12.0
     - none set
   * - flow, ``view``
     - 11.8
     - 9
     - 53
     - 12.0
     - 6,685
   * - flow, ``view_cut``
     - 11.8
     - 9
     - 53
     - 12.0
     - 0
   * - OpenROAD, ``view``
     - 5.7
     - 179
     - 158
     - 12.0
     - 36
   * - OpenROAD, ``view_cut``
     - 7.9
     - 156
     - 157
     - 12.0
     - 0

The flow's repair finds the 9 endpoints that detailed placement took to 11.8
ps after the functional repair, the same in every view, and nothing else. In
the flow itself the shift repair runs before that detailed placement and found
nothing. OpenROAD's placement estimate reads the block 4 ps worse than the
flow's, so its repair finds more. Its plain view adds 23 endpoints on
``scan_en`` paths, which the cut removes.

Lines for ``post_cts.tcl``
--------------------------

The ``view_cut`` session ran these lines, which can replace the shift-mode
block of ``flow/post_cts.tcl``. They use the ``enables`` list that
``flow/shift_view.tcl`` leaves in the hook's scope::

    # Repair hold in the shift mode too, in the view that passes the clock through
    # the gates, then return to the functional constraints
    set ::mode shift
    source $::env(CONSTRAINTS)
    source [file join $flow_dir shift_view.tcl]

    # Cut the paths from scan_en, which sign-off holds constant in this mode
    set_false_path -from [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

    # Take the view off, since reading the SDC again leaves pin case analysis
    # and exceptions in place
    unset_case_analysis [get_pins $enables]
    unset_path_exceptions -from [get_ports scan_en]
    set ::mode func
    source $::env(CONSTRAINTS)

Both commands are in OpenROAD and in the flow's timer. The script writes the
functional SDC before the shift mode is read and again after the functional
read that ends it. After these lines the two are equal in both timers. After
the present view they differ by the flop SE lines, 6,685 in the flow's timer
and 36 in OpenROAD's after its repair.

Commands
--------

``OPENROAD_EXE`` is the place-and-route tool as ``tools/tools.mk`` sets it,
``B`` is ``build/flow/results/asap7/ntt_engine/base`` and ``S`` is sign-off's
output folder, ``build/signoff/ntt_engine``. You can repeat the counts on a
new build with these lines. Each session takes under a minute on 2 threads.

::

    for hold in port view view_cut; do
      STAGE_DB=$B/4_cts.odb MODE=shift SCAN_HOLD=$hold REPAIR_MARGIN=12 OUT=flow_$hold.tsv \
        CONSTRAINTS=constraints/ntt_engine.sdc $OPENROAD_EXE -exit -no_init -threads 2 flow/shift_clocks.tcl
    done
    STAGE_DB=$B/4_cts.odb MODE=func OUT=flow_func.tsv \
      CONSTRAINTS=constraints/ntt_engine.sdc $OPENROAD_EXE -exit -no_init -threads 2 flow/shift_clocks.tcl

    # OpenROAD's timer crashes on the SDC's port load at a supply port, so its DEF has signal ports only
    STAGE_DB=$B/4_cts.odb SIGNAL_DEF=4_cts_signal.def OUT=/dev/null \
      CONSTRAINTS=constraints/ntt_engine.sdc $OPENROAD_EXE -exit -no_init -threads 2 flow/shift_clocks.tcl
    for hold in port view view_cut; do
      STAGE_DB=4_cts_signal.def MODE=shift SCAN_HOLD=$hold REPAIR_MARGIN=12 OUT=openroad_$hold.tsv \
        CONSTRAINTS=constraints/ntt_engine.sdc openroad -exit -no_init -threads 2 flow/shift_clocks.tcl
    done

    python3 flow/shift_clocks.py --signoff $S/timing "flow func"=flow_func.tsv \
      "flow port"=flow_port.tsv "flow view"=flow_view.tsv "flow view_cut"=flow_view_cut.tsv \
      "OpenROAD port"=openroad_port.tsv "OpenROAD view"=openroad_view.tsv "OpenROAD view_cut"=openroad_view_cut.tsv

The table script fails on a sign-off file without its end record or a missing
one, and on a line it cannot read. It was seen to fail on a session file with
a clock pin marked 2, on a folder without sign-off's timing and on a sign-off
file cut short.

What the flow does now
----------------------

Because the flow's timer already sees every flop and SRAM in the shift mode,
its shift-mode hold repair after the clock tree and the ECO stage read the
constraints as they are, with ``scan_en`` held at 1 on the port, and the pin
view is gone from both. No set of the flop SE pins is left in the functional
constraints. The view stays for one use: the shift-mode constraints that
``make views`` writes for the integrator, where OpenSTA would otherwise leave
the gated flops untimed (``views-1``). There it also cuts the paths from
``scan_en``, which sign-off holds constant in this mode.

Not checked
-----------

The counts come from ``4_cts.odb`` of the build of 4df0b29, before the clock
plan. Setup in the shift mode was not compared.
