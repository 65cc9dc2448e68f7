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
     - Build
   * - ``ntt_engine``
     - LPDDR5X-8533
     - 937.5 ps (1.0667 GHz)
     - ``make signoff-1067``
   * - ``ntt_engine_1200``
     - LPDDR5X-9600
     - 833.3 ps (1.2 GHz)
     - ``make signoff-1200``

The two grades are exchangeable in the floorplan. They have the same outline
(193.536 x 120.960 um), the same pins in the same order and the same
behaviour at the ports, and their LEF views differ in the macro name alone.
What differs is the timing. Each grade has its own Liberty views and
constraints, written for its own period, and the SRAMs of the faster grade
draw more power. In revision B both grades deliver a gap-free tile's first
result beat 2083 cycles after its first ingress beat, as revision A did, for
every tile (run ``signoff-12``).

Square outline
--------------

``ntt_engine_square`` is ``ntt_engine`` of release 2.1 in a square outline of
154.980 x 154.980 um, for a square engine slot. It has the same netlist,
clock, ports, port behaviour, port budgets and pin names, directions, layers
and sides as ``ntt_engine``, with the pins in the same order along each
edge, but its own outline, pin places, grid and views. It is not
exchangeable with the two grades in the floorplan. Its views carry the name
``ntt_engine_square`` as LEF macro, GDS top cell, Liberty cell and netlist
module, and ``make views OUTLINE=square`` writes them to
``build/flow_square/views``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``ntt_engine_square``
   * - Die, core
     - 154.980 x 154.980 um, core 1.080 um inside the die
   * - West edge, on M4
     - ``s_axis_tdata[0]`` to ``[63]``, ``rst_n``, ``scan_en``,
       ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tdata[64]`` to ``[127]`` from south to
       north, 1.148 um apart, with ``clk`` at 77.48 um and ``scan_in[0]`` to
       ``[7]`` near 40.7, 50.0, 67.2, 82.1, 86.7, 88.9, 92.4 and 113.1 um
   * - East edge, on M4
     - ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tvalid``,
       ``m_axis_tuser[0]``, ``m_axis_tuser[1]``, ``m_axis_tlast``,
       ``m_axis_tdata[64]`` to ``[127]``, with ``scan_out[0]`` to ``[7]``
       near 29.7, 78.7, 84.5, 77.5, 89.1, 79.8, 93.8 and 139.3 um
   * - Supply pins, on M9 (1.6 um wide, full height)
     - VSS at x = 11.07 + 21.6 k um and VDD at x = 14.27 + 21.6 k um,
       k = 0 to 6
   * - Static IR drop at full load, own M9 straps
     - 1.37% of VDD (run ``signoff-14``), against 1.23% in ``ntt_engine``
   * - Scan chains
     - 8 chains of 962 or 963 flops, 7,659 of the design and 38 spares
   * - Tile latency, gap-free
     - 2083 cycles, as ``ntt_engine``

The scan pins and ``clk`` lie in the gaps between the bus pins nearest to
the heights given, so read their exact places from the LEF. The power runs
of the square are those of ``ntt_engine``'s bench at 937.5 ps, in the same
windows (run ``signoff-14`` for the square, ``signoff-12`` for ``ntt_engine``):

.. list-table::
   :header-rows: 1

   * - Run
     - ``ntt_engine_square``: standard cells / SRAM models
     - ``ntt_engine`` of release 2.1: standard cells / SRAM models
   * - Full load (``test=workload``)
     - 29.45 / 30.09 mW
     - 29.17 / 30.09 mW
   * - Half load (``test=half``)
     - 16.04 / 30.04 mW
     - 15.82 / 30.04 mW
   * - Idle (``test=idle``)
     - 2.08 / 29.98 mW
     - 2.00 / 29.98 mW

256x32 memories
---------------

``ntt_engine_256x32`` is ``ntt_engine`` of release 2.1 built from twenty
``fakeram7_256x32`` macros, two for each memory, in an outline of 196.128 x
122.580 um. It has the same clock, ports, port behaviour, port budgets and
pin names, directions, layers and sides as ``ntt_engine``, with the pins in
the same order along each edge, but its own netlist, outline, pin places,
grid and views. It is not exchangeable with the other levels in the
floorplan. Its views carry the name ``ntt_engine_256x32``, and ``make views
MEMORY=256x32`` writes them to ``build/flow_256x32/views``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``ntt_engine_256x32``
   * - Die, core
     - 196.128 x 122.580 um, core 1.080 um inside the die
   * - Macros, north row (x of the west edge, orientation)
     - set A bank 0: 9.08 MY and 23.44 R0; bank 1: 31.80 MY and 46.16 R0;
       twiddle table: 86.70 MY and 101.06 R0; bank 2: 141.61 MY and
       155.97 R0; bank 3: 164.33 MY and 178.69 R0; each pair low bits west,
       the row's top at the core's top
   * - Macros, south row
     - set B and the coset table at the same x, low bits west in R180 and
       high bits in MX, on the core's bottom edge (y = 1.08 um)
   * - West edge, on M4
     - the base's order, 0.912 um apart, with ``clk`` at 61.31 um and
       ``scan_in[0]`` to ``[7]`` near 32.2, 39.5, 53.1, 64.9, 68.6, 70.4,
       73.1 and 89.4 um
   * - East edge, on M4
     - the base's order, with ``scan_out[0]`` to ``[7]`` near 23.5, 62.2,
       66.8, 61.3, 70.5, 63.1, 74.2 and 110.1 um
   * - Supply pins, on M9 (1.6 um wide, full height)
     - VSS at x = 10.04 + 21.6 k um and VDD at x = 13.24 + 21.6 k um
       (centres), k = 0 to 8
   * - Straps over the macros
     - M5 of each macro's own grid, 2.7 um apart from 0.3 um inside its edge
   * - Static IR drop at full load, own M9 straps
     - 1.19% of VDD and 1.05% of VSS by sign-off (run ``signoff-18``), with
       the macros at 3.00 to 3.08 mW each (sign-off's instance table)
   * - Scan chains
     - 8 chains of 962 or 963 flops, 7,659 of the design and 43 spares
   * - Tile latency, gap-free
     - 2083 cycles, as ``ntt_engine``

Sign-off counts each macro at its Liberty power on the free-running clock
(3.0 mW, the requirements' figure) with nothing added, where the other
levels add 3 mW to it, so its drop is not comparable with theirs. The power
runs are those of ``ntt_engine``'s bench at 937.5 ps, in the same windows
(run ``signoff-18``, release 2.3.1, against ``signoff-12``):

.. list-table::
   :header-rows: 1

   * - Run
     - ``ntt_engine_256x32``: standard cells / SRAM models
     - ``ntt_engine`` of release 2.1: standard cells / SRAM models
   * - Full load (``test=workload``)
     - 29.71 / 60.18 mW
     - 29.17 / 30.09 mW
   * - Half load (``test=half``)
     - 16.20 / 60.07 mW
     - 15.82 / 30.04 mW
   * - Idle (``test=idle``)
     - 2.27 / 59.96 mW
     - 2.00 / 29.98 mW

The SRAM models draw twice ``ntt_engine``'s in the same runs, because each
256x32 macro's Liberty draws the clock energy of a 256x64 macro on its
free-running clock.

Revision B
----------

These notes describe revision B in release 2.1, which replaces release 2.0
as revision B, a full mask set of both grades, and revisions C in release
2.4 and D in release 2.6, which keep revision B's function and pins. Revision B folds the two metal revisions of revision A into the
design, so a revision B macro behaves at its ports as a revision A eco2
macro. ``m_axis_tlast`` closes each 128-beat segment of a tile's results, and
a flagged tile carries its flag on every result beat. The interface
specification (*Hutchinsonite-NTT interface*, section TLAST and flags) gives
the full rules. Write your monitors and your receiver to them. A receiver
closes a segment on each TLAST and must drop an open segment on reset.

Revision B keeps the macro names, the outline, every pin's name, shape, layer
and place, the modes and the limits of revision A, so that a revision B macro
drops into the place of a revision A macro. Its abstract must equal release
1.3's in the outline, every pin's name, direction, layer and shape, and the
obstructions. The own sign-off step ``release_abstract`` compares each
grade's abstract with release 1.3's and fails on any difference besides the
macro's name. It was seen to fail on release 1.3's abstract with one pin
moved a track (the bad-input case ``release_pin_moved``). Every mask of
revision B is drawn anew, so the GDS, the Liberty views, the netlist and the
parasitics of revision A do not serve for it.

Both grades carry groups of spare cells in their base layers for later
changes in metal, and the spare flip-flops are on the scan chains (see the
specification, *Hutchinsonite-NTT specification*, sections Spare cells and
Metal revisions of revision B).

Revision D (release 2.6) against release 2.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.6 is revision D of both grades, an all-layer revision that keeps
everything of revision C up to the routed block before the ECO stage, so
integration does not change: the abstracts still equal release 1.3's, and
the chain order in ``ntt_engine_scan_chains.csv`` is release 2.1's. Its ECO
stage closes the SRAM inputs against the SRAM check guard (specification,
SRAM check guard), so the netlist, parasitics, timing views, written
constraints and GDS are new and replace release 2.4's:

- Cells: 37,580 and 39,623 standard cells (release 2.4: 37,528 and
  39,608), 6083.4 and 6290.6 um2, spares aside (6079.4 and 6289.3), with
  163 and 168 hold buffers (114 and 155).
- Clock: the tree is release 2.1's; the block's own clock skew is 28.6 and
  39.5 ps (28.8 and 36.5 ps). The timing views give the latency.
- Power: full load 28.92 and 33.77 mW of standard-cell power (28.91 and
  33.76 mW); the block's own static drop 1.24% and 1.34% of VDD.
- Timing inside the block at sign-off: setup +20.0 and +18.3 ps, hold +3.3
  ps in both grades, away from the SRAMs; the SRAM inputs keep +6.8 and
  +7.3 ps of hold against the guarded checks (release 2.4: +0.05 and +4.5
  ps against the unguarded ones).

The derived levels' views are new in the same way (``ntt_engine_square``
and ``ntt_engine_256x32``, release 2.6).

Revision C (release 2.4) against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.4 is revision C of both grades, an all-layer revision that keeps
the RTL, ports, pins, outline, modes, limits, latency, placement, clock tree
and scan chains of release 2.1, so integration does not change: the
abstracts still equal release 1.3's (own step ``release_abstract``), and the
chain order in ``ntt_engine_scan_chains.csv`` is release 2.1's. Its ECO
stage removed timing repair's buffers and stepped cells down a size where the
routed slack allowed (record ``recovery-2``), so the netlist, parasitics,
timing views and GDS are new and replace release 2.1's:

- Cells: 37,528 and 39,608 standard cells (release 2.1: 37,810 and 39,938),
  6079.4 and 6289.3 um2, spares aside (6132.2 and 6342.3).
- Clock: the tree is release 2.1's; the block's own clock skew is 28.8 and
  36.5 ps (30.3 and 38.6 ps). The timing views give the latency.
- Power: full load 28.91 and 33.76 mW of standard-cell power (29.17 and
  34.03 mW); the block's own static drop 1.23% and 1.34% of VDD.
- Hold inside the block is +0.05 ps in ``ntt_engine`` and +4.5 ps in
  ``ntt_engine_1200`` at the fast corner (release 2.1: 2.6 and 2.5 ps), at
  SRAM data and address inputs.

Release 2.1 against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 has the same RTL, ports, pins, outline, modes, limits and
latency as release 2.0, so integration does not change. Every mask is drawn
anew, and each view of release 2.0 is replaced by release 2.1's: the
netlist comes from another synthesis draw (34,291 and 36,281 standard cells
against 34,943 and 36,672), and the clock tree from the builder at a 35 ps
limit (632 and 623 cells against 766 and 802). For the accelerator:

- Clock: the mean clock latency that sign-off reads at the registers is
  286.7 and 283.8 ps at the slow corner (release 2.0: 296.6 and 301.9 ps),
  and the block's own clock skew 30.3 and 38.6 ps (41.9 and 30.2 ps). The
  timing views give the latency; balance the top's tree to them.
- Power: full load 29.17 and 34.03 mW of standard-cell power against 30.30
  and 35.14 mW, and the block's own static drop 1.23% and 1.34% of VDD
  against 1.32% and 1.54%.
- Scan: the chains hold 962 or 963 flops each, 41 spares among them, as in
  release 2.0, but their order differs; read it from the new
  ``ntt_engine_scan_chains.csv``.

Revision A
~~~~~~~~~~

Revision A macros as release 1.3 shipped them (the base, eco1 and eco2 of
each grade) are built and signed off from commit f14c341 with
``make signoff``. Their views, figures and changed masks are in the
integration notes of that commit. Each of their levels keeps the macro's
name, so keep track of which revision a set of views is, because the file
names do not tell. Their behaviour at the ports is in the interface
specification, section Revision A.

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

The written constraints (``ntt_engine_func.sdc``, ``ntt_engine_shift.sdc``)
carry the SRAM check guard: the SRAM macros inside the block take 10% on
their setup and hold checks as well as on their delays, because their single
typical view stands in at every corner (specification, SRAM check guard).
Keep both derates when you time the block flat.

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
optimistic by at most 3 ps and pessimistic by at most 10 ps.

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
full-load power, fed over its own M9 straps, must be added to the drop of the
accelerator's grid, because the 2% budget is shared between the levels. In
revision B the block's own worst static drop at full load is 1.23% of VDD in
``ntt_engine`` and 1.34% in ``ntt_engine_1200`` (release 2.1, run
``signoff-12``).

Power runs
~~~~~~~~~~

The power runs come from the testbench's full-load (``test=workload``, a
tile every 1536 cycles), half-load (``test=half``, a tile every 3072 cycles)
and idle (``test=idle``) runs on the scan-inserted netlist, in a zero-delay
simulation, read over a window of each run, and each grade is clocked at its
own period. Power is computed at the typical corner with the extracted
parasitics. Every figure is an estimate, because zero-delay activity leaves
glitch power out and the SRAMs have a single typical view.

Revision B draws, in release 2.1's run ``signoff-12``:

.. list-table::
   :header-rows: 1

   * - Run
     - ``ntt_engine``: standard cells / SRAM models
     - ``ntt_engine_1200``: standard cells / SRAM models
   * - Full load (``test=workload``)
     - 29.17 / 30.09 mW
     - 34.03 / 33.69 mW
   * - Half load (``test=half``)
     - 15.82 / 30.04 mW
     - 18.40 / 33.63 mW
   * - Idle (``test=idle``)
     - 2.00 / 29.98 mW
     - 2.24 / 33.57 mW

Release 2.0 drew 30.30, 16.48 and 2.20 mW of standard-cell power in
``ntt_engine`` and 35.14, 19.13 and 2.59 mW in ``ntt_engine_1200`` (run
``signoff-10``).

Revision A drew 29.83, 16.23 and 2.20 mW of standard-cell power in
``ntt_engine`` and 35.69, 19.32 and 2.46 mW in ``ntt_engine_1200`` in the same
runs (release 1.3, run ``signoff-9``).

Sign-off's own power check of the full-load run counts the whole run, with
3 mW a macro added to the SRAMs' Liberty power in ``ntt_engine`` and
3.375 mW, 3 mW scaled by the clock, in ``ntt_engine_1200``. It reads
86.87 mW and 98.71 mW in all for release 2.1 (run ``signoff-12``; 87.96 and
99.74 mW for release 2.0).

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
scan flop. Every flop of the design is on a chain, and so are the spare
flip-flops, with their data inputs tied low. The chains are balanced, so
that their lengths differ by at most one flop: each chain holds 962 or 963
flops, 7,659 of the design and 41 spares, in both grades of revision B. Each chain shifts on the
rising edge of ``clk`` with ``scan_en`` at 1. ``scan_out`` is 0 while
``scan_en`` is 0. Each chain runs through the flops of one clock gate at a
time, ordered by place. ``scan_in[i]`` and ``scan_out[i]`` sit on the west and east edges at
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
   * - ``spare``
     - 1 for a spare flip-flop, 0 for every other flop

The last row of each chain names the port ``scan_out[i]`` in place of a flop.
Its ``inverted`` column is 1 where the chain returns its data inverted. Which
chains invert depends on how the build stitched them, so read it from the
file. ``make scan-check`` shifts a pattern through every chain of the
routed netlist and writes each chain's length, inversion, first and last flop
to ``build/own/scan/scan_shift.json`` (``build/own_1200/scan/`` for the faster
grade).
