Integration notes
=================

``ntt_engine`` is a hard macro that the accelerator places sixteen times,
unchanged, each copy in the chain from a memory controller to a hash engine.
These notes are for the chip integrator. The behaviour at the ports is in the
interface specification (*Hutchinsonite-NTT interface*).

Speed grades
------------

The macro comes in two speed grades. Choose the one whose clock is the
command clock of your memory.

.. list-table::
   :header-rows: 1

   * - Macro
     - Memory
     - Clock period
     - Latency (cycles)
     - Build
   * - ``ntt_engine``
     - LPDDR5X-8533
     - 937.5 ps (1.0667 GHz)
     - 2083
     - ``make signoff-1067``
   * - ``ntt_engine_1200``
     - LPDDR5X-9600
     - 833.3 ps (1.2 GHz)
     - 2083
     - ``make signoff-1200``

The two grades are exchangeable in the floorplan. They have the same outline
(193.536 x 120.960 um), the same pins in the same order and the same
behaviour at the ports, and their LEF views differ in the macro name alone.
What differs is the timing: each grade has its own Liberty views and
constraints, written for its own period, and the SRAMs of the faster grade
draw more power. The latency is now the same in both grades (release 1.0 of
``ntt_engine`` had 2081 cycles). At full load the standard cells of
``ntt_engine_1200`` take 35.69 mW against 29.83 mW in ``ntt_engine`` (run
``signoff-7``), and the block as a whole 100.2 mW against 87.5 mW by
sign-off's count. The eco1 revision of each grade draws the same power as
its base.

Revisions
---------

Each grade comes in three revisions with the same macro name, outline, pins
and LEF view. Keep track of which revision a set of views is, because the
file names do not tell.

.. list-table::
   :header-rows: 1

   * - Revision
     - Levels
     - ``m_axis_tlast`` on result beats
     - Flag ``m_axis_tuser[1]`` of a flagged tile
     - Built by
   * - base (release 1.2 base layers)
     - ``ntt_engine``, ``ntt_engine_1200``
     - Position 511
     - On its last result beat only
     - ``make views``, ``make views GRADE=1200``, into ``build/flow*/views``
   * - eco1 (release 1.2)
     - ``ntt_engine_eco1``, ``ntt_engine_1200_eco1``
     - Position 511
     - On every one of its 512 result beats
     - ``make views REVISION=eco1`` (with ``GRADE``), into
       ``build/eco1/flow*/views``
   * - eco2 (release 1.3)
     - ``ntt_engine_eco2``, ``ntt_engine_1200_eco2``
     - Positions 127, 255, 383 and 511
     - On every one of its 512 result beats
     - ``make views REVISION=eco2`` (with ``GRADE``), into
       ``build/eco2/flow*/views``

An echoed packet has its TLAST on the echo of its last beat and the flag on
the echo of its last beat only in every revision, and every other behaviour
at the ports, latency included, is the same. The interface specification
gives the full rules of each revision, so write your monitors and your
receiver for the revision that you place. An eco2 receiver closes a segment
on each TLAST and must drop an open segment on reset.

The revisions are metal-only changes on the base layers of release 1.2.
Every cell, filler and decap keeps its master and place in all three, and M5
to M9 with the vias that land on them are the base's in all three, so the
revisions differ in these masks alone:

.. list-table:: Masks changed
   :header-rows: 1

   * - Revision
     - Against the base
     - Against eco1
   * - eco1
     - M1 to M4, V1 to V3
     - none
   * - eco2
     - M1 to M4, V1 to V3
     - M1 to M4, V1 to V3

In eco1 one input pin of the gate ahead of the ``m_axis_tuser[1]`` flop
moves, to an existing net 1.3 um away in ``ntt_engine`` and to a spare tie
cell 15.2 um away in ``ntt_engine_1200``; two nets change in each grade. eco2
starts from eco1. It moves one input pin at the head of the route to the
TLAST flop onto the readout counter's carry net, and bypasses one hold buffer
on an ingress input, whose input is tied from a spare tie cell; five nets
change in each grade. The Liberty views and the netlist of each revision are
written from its own layout, and its LEF equals the base's. eco2 recovers
ingress setup (``ntt_engine`` +3.5 to +5.7 ps at the level, ``ntt_engine_1200``
+11.2 to +14.4 ps), so its Liberty views give the ingress pins more room than
eco1's: the slow view of ``ntt_engine_eco2`` asks 76.9 ps of setup of
``s_axis_tuser`` at the smallest input slew, against 155.4 ps in eco1 (run
``signoff-9``).

Both grades carry 41 groups of spare cells (573 cells) for later changes of
the same kind, and 41 spare flip-flops that are clocked but on no scan chain.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/flow/views/``, and ``make views GRADE=1200`` writes those of
``ntt_engine_1200`` into ``build/flow_1200/views/``. The files of the faster
grade are named as below with ``ntt_engine_1200`` in place of
``ntt_engine``, and the same name is the LEF macro, the GDS top cell, the
Liberty cell and the netlist module.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``ntt_engine.gds``
   * - Abstract
     - ``ntt_engine.lef``
   * - Timing, one file a corner
     - ``ntt_engine_slow.lib``, ``ntt_engine_typical.lib``, ``ntt_engine_fast.lib``
   * - Scan-inserted netlist
     - ``ntt_engine.v``
   * - Parasitics
     - ``ntt_engine.spef``
   * - Constraints
     - ``ntt_engine_func.sdc``, ``ntt_engine_shift.sdc``
   * - Scan chain order
     - ``ntt_engine_scan_chains.csv``

Each Liberty view is written in a session with one corner loaded, from
constraints without ``set_driving_cell``, so that the fast view carries the
fast clock-to-output times. The Liberty views describe functional mode only.
The parasitics are extracted in the slow corner's session. The kit has a
single set of extraction rules, so the same file serves all three corners.

The setup and hold times of the Liberty views already include the block's 5%
derates, but their clock-to-output times do not. Derate the macro's cell delays
as you derate any cell (``set_timing_derate -cell_delay``, early 0.95 and late
1.05). This derate acts on delays and leaves timing checks alone, so the
clock-to-output times then match the flat block. Do not derate the macro's
timing checks (``-cell_check``), because that would count the block's derates
twice.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views in fresh OpenROAD sessions as an
integrator would, and compares them with the layout and with sign-off:

* The LEF's size and every pin's name, layer and shape against the GDS and
  the final DEF.
* The netlist with the parasitics and each mode's written constraints against
  sign-off's worst setup and hold slack of that mode at each corner. The
  ports' driving cell, which the views leave out on purpose, is set again from
  the block's constraints.
* Each corner's Liberty view, placed alone in an empty top, against the flat
  block's timing at the ports, with every port constrained at 0 ps from the
  clock so that the slacks give the input setup and hold and the clock-to-output
  times of each port group.

For the faster grade, the LEF comparison of ``make check-views`` also
compares the LEF of ``ntt_engine_1200`` with that of ``ntt_engine``, which
must differ in the macro name alone.

It exits 1 on any difference beyond its tolerances (1 nm on shapes, 10 ps on
setup, 3 ps on hold) and names each one. At the ports a Liberty view may be
optimistic by at most 3 ps and pessimistic by at most 10 ps. The slow view of
``ntt_engine_1200`` asks 5.2 ps more setup of ``s_axis_tuser`` and
``s_axis_tlast`` than the flat block (3.5 ps at the typical corner), so a top
timed with it sees that much less slack on those two inputs than the block has
(run ``views-2``). Every other port figure of both grades agrees within
0.5 ps.

The shift constraints hold ``scan_en`` at 1 on the scan flops' ``SE`` pins
instead of on the port, and time no path from ``scan_en`` itself, which does
not switch in that mode. With ``scan_en`` held on the port, OpenSTA disables
the clock gates' unconditional clock arc, because the conditional arc for an
enabled gate applies, and that arc passes only the falling edge. The gated
flops would then be left untimed in shift mode.

Placement and pins
------------------

Place the macro with its ingress edge (west) towards the memory controller
and its egress edge (east) towards the hash engine. ``s_axis_*``, ``rst_n``,
``scan_en`` and ``scan_in`` are on the west edge, with ``clk`` at its middle.
``m_axis_*`` and ``scan_out`` are on the east edge. Every signal pin is on M4.
Do not route over the macro on M1 to M7.

Power
-----

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``. The
accelerator's grid lands on them. The block's own static drop at its
full-load power, fed over its own M9 straps, is 1.40% of the supply in
``ntt_engine`` and 1.46% in ``ntt_engine_1200`` (run ``signoff-7``), against
1.16% and 1.58% in release 1.1. It must be added to the drop of the
accelerator's grid, because the 2% budget is shared between the levels. With
``ntt_engine_1200`` that leaves 0.54% for the accelerator's grid.

The power runs below come from the testbench's full-load (``test=workload``,
a tile every 1536 cycles), half-load (``test=half``, a tile every 3072
cycles) and idle (``test=idle``) runs on the scan-inserted netlist, in a
zero-delay simulation, read over a window of each run, and each grade is
clocked at its own period. Power is computed at the typical corner with the
extracted parasitics. Every figure is an estimate: zero-delay activity leaves
glitch power out, and the SRAMs have a single typical view.

.. list-table:: ``ntt_engine`` at 937.5 ps, run ``signoff-7``
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - SRAM models (mW)
     - Total (mW)
     - Standard cells, share of full load
   * - Full load
     - 29.83
     - 30.09
     - 59.92
     - 100%
   * - Half load
     - 16.23
     - 30.04
     - 46.27
     - 54.4% (limit 60%)
   * - Idle
     - 2.20
     - 29.98
     - 32.18
     - 7.4% (limit 16%)

.. list-table:: ``ntt_engine_1200`` at 833.3 ps, run ``signoff-7``
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - SRAM models (mW)
     - Total (mW)
     - Standard cells, share of full load
   * - Full load
     - 35.69
     - 33.69
     - 69.38
     - 100%
   * - Half load
     - 19.32
     - 33.63
     - 52.95
     - 54.1% (limit 60%)
   * - Idle
     - 2.46
     - 33.57
     - 36.03
     - 6.9% (limit 16%)

Release 1.1 took 29.96, 16.30 and 2.21 mW in the standard cells of
``ntt_engine`` and 35.37, 19.02 and 2.19 mW in those of ``ntt_engine_1200``
(runs ``signoff-5`` and ``signoff-1200-1``). With the spare cells, the three
runs of ``ntt_engine`` moved by less than 0.5%, and the idle power of
``ntt_engine_1200`` rose by 0.27 mW, with 814 more SLVT cells. The faster
grade's standard cells take 20% more at full load than ``ntt_engine``'s, for
the 12.5% higher clock and the cells that repair sized up for it.

Sign-off's own power check of the full-load run, over the whole run and with
3 mW a macro added to the SRAMs' Liberty power as the specification assumes,
reads 87.5 mW for ``ntt_engine``, of which 60.9 mW is in the SRAMs. For
``ntt_engine_1200`` it counts 3.375 mW a macro, 3 mW scaled by the clock, and
reads 100.2 mW, of which 68.4 mW is in the SRAMs.

Clocks and resets
-----------------

``clk`` is the memory controller's command clock, 937.5 ps for
``ntt_engine`` and 833.3 ps for ``ntt_engine_1200``, with the stream ports in
its domain and no crossing. In scan shift the same port carries a
10 ns clock with ``scan_en`` at 1. Drive ``rst_n`` synchronously to ``clk``
from the controller's domain, for at least 5 cycles. After every reset, load
the geometry packet and both tables again before the first tile.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block, functional mode
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``rst_n``, ``scan_en``, ``scan_in``
     - Input delay of 420 ps from the clock
   * - ``s_axis_tready``
     - Output delay of 420 ps to the clock
   * - ``m_axis_*``, ``scan_out``
     - Output delay of 375 ps to the clock

The budgets are the same in picoseconds for both grades. They count from the
mean clock arrival at the block's registers, so the clock insertion delay
(at most 350 ps) does not reduce them. The port driver is
``BUFx2_ASAP7_75t_R`` and the load 5 fF.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and every flop is a
scan flop. Every flop of the design is on a chain, and the 41 spare
flip-flops are on none: their scan inputs and data inputs are tied low. Release 1.0 had 835 or 836 flops in each chain. The stages added
for the faster grade lengthen the chains of both grades, to 957 or 958
flops. Each chain shifts on the rising edge of
``clk`` with ``scan_en`` at 1. ``scan_out`` is 0 while ``scan_en`` is 0.
Each chain runs through the flops of one clock gate at a time, ordered by
place. ``scan_in[i]`` and ``scan_out[i]`` sit on the west and east edges at
the heights that release 1.0 gave them, so that every build of either grade
has the same pins. The chains' first and last flops lie near those heights but
not at them.

The kit's scan flop has only an inverted output, so every stage inverts, and
the flow may also put buffers or inverters on a hop. ``make views`` writes the
order of each chain to ``ntt_engine_scan_chains.csv`` from the scan-inserted
netlist, and fails if a chain does not reach its ``scan_out`` or a scan flop
is on no chain. The file has one row for each flop, from ``scan_in`` to
``scan_out``:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``chain``
     - Chain index ``i``
   * - ``position``
     - 1 for the flop next to ``scan_in[i]``
   * - ``instance``
     - Flop instance, as named in ``ntt_engine.v`` without escapes
   * - ``inverted``
     - 1 where the flop holds the complement of the bit shifted in at
       ``scan_in[i]``

The last row of each chain names the port ``scan_out[i]`` in place of a flop.
The spare flip-flops follow the chains, one row each with chain ``none`` and
the other columns empty.
Its ``inverted`` column is 1 where the chain returns its data inverted. Which
chains invert depends on how the build stitched them, so read it from the
file. ``make scan-check`` shifts a pattern through every chain of the
routed netlist and writes each chain's length, inversion, first and last flop
to ``build/own/scan/scan_shift.json`` (``build/own_1200/scan/`` for the faster
grade).
