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
     - ``make signoff``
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
``ntt_engine`` had 2081 cycles). The power of ``ntt_engine_1200`` at full
load is FIGURE-PENDING mW.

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
setup, 3 ps on hold and on port timing) and names each one.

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
full-load power is 1.16% of the supply in release 1.0 (run ``signoff-4``),
FIGURE-PENDING% in ``ntt_engine`` and FIGURE-PENDING% in ``ntt_engine_1200``,
fed over its own M9 straps. It must be added to the drop of the
accelerator's grid, because the 2% budget is shared between the levels.

The three power runs below come from run ``signoff-4`` of release 1.0. The
figures of the present ``ntt_engine`` and of ``ntt_engine_1200`` are
FIGURE-PENDING. Activity is that of
the testbench's full-load (``test=workload``, a tile every 1536 cycles),
half-load (``test=half``, a tile every 3072 cycles) and idle (``test=idle``)
runs on the scan-inserted netlist, in a zero-delay simulation, read over a
window of each run. Power is computed at the typical corner with the
extracted parasitics. Every figure is an estimate: zero-delay activity leaves
glitch power out, and the SRAMs have a single typical view.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - SRAM models (mW)
     - Total (mW)
     - Standard cells, share of full load
   * - Full load
     - 27.59
     - 30.09
     - 57.68
     - 100%
   * - Half load
     - 15.08
     - 30.04
     - 45.12
     - 54.7% (limit 60%)
   * - Idle
     - 2.04
     - 29.98
     - 32.02
     - 7.4% (limit 16%)

Sign-off's own power check of the full-load run, over the whole run and with
3 mW a macro added to the SRAMs' Liberty power as the specification assumes,
reads 85.5 mW, of which 60.9 mW is in the SRAMs. For ``ntt_engine_1200`` it
counts 3.375 mW a macro, 3 mW scaled by the clock, and reads FIGURE-PENDING mW.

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
scan flop. Release 1.0 had 835 or 836 flops in each chain. The stages added
for the faster grade lengthen the chains of both grades, to FIGURE-PENDING
flops. Each chain shifts on the rising edge of
``clk`` with ``scan_en`` at 1. ``scan_out`` is 0 while ``scan_en`` is 0.
Each chain runs through the flops of one clock gate at a time, ordered by
place, and ``scan_in[i]`` and ``scan_out[i]`` sit on the west and east edges
at the heights of the chain's first and last flops.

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
Its ``inverted`` column is 1 where the chain returns its data inverted. Which
chains invert depends on how the build stitched them, so read it from the
file. ``make scan-check`` shifts a pattern through every chain of the
routed netlist and writes each chain's length, inversion, first and last flop
to ``build/own/scan/scan_shift.json`` (``build/own_1200/scan/`` for the faster
grade).
