ntt_engine_256x32: floorplan, grid, clock tree and extraction (record sram-256x32-1)
====================================================================================

``ntt_engine_256x32`` is release 2.1's ``ntt_engine`` with each of its ten
256x64 memories built from two ``fakeram7_256x32`` macros. This record gives
the builds that decided its floorplan, power grid, clock tree limit and
placement, the tree's skew by branch in two builds, the extraction at the
SRAM inputs, sign-off's stop on the level's misstated macro power limit, and the
figures against release 2.1's ``ntt_engine`` (run ``signoff-12``). Every
build was made at 7 threads from the working checkout of the time, and every
one synthesized the level's own netlist (34,146 cells).

Synthesis
---------

The second body of the SRAM wrapper changes the RTL's text, so synthesis
draws another order, and its best of eight draws has 145 cells fewer than
``ntt_engine``'s (``flow/synth_units.py`` with both macros in
``SRAM_MASTER``):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``ntt_engine`` cells
     - ``ntt_engine_256x32`` cells
   * - ``u_butterfly``
     - 10,685
     - 10,654
   * - ``g_lane[0]`` to ``[3]``
     - 3,304, 3,323, 3,332, 3,377
     - 3,301, 3,292, 3,329, 3,292
   * - ``u_data_buffer``
     - 2,528
     - 2,538
   * - ``u_read_crossbar``
     - 2,370
     - 2,370
   * - ``u_table_store``
     - 1,689
     - 1,683
   * - ``u_output_staging``
     - 1,188
     - 1,188
   * - ``u_ingress``
     - 1,150
     - 1,151
   * - ``u_egress``
     - 554
     - 555
   * - ``u_sequencer``, ``u_reset`` and the top
     - 791
     - 793
   * - All, SRAMs aside
     - 34,291 (5,219.4 um2)
     - 34,146 (5,209.0 um2)

Registers (7,659) and clock gates (102) are the same. The differences are
logic and inverters inside the units, the largest 85 cells in ``g_lane[3]``.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Settings
     - Builder's estimate, tree buffers
     - Sign-off skew
     - Setup, hold at sign-off
     - Global-route overflow
   * - ``r1``
     - first floorplan, M5 straps at 3.6 um over the whole core, mouth
       blockage 6 um, tree limit 35 ps
     - 39.7 ps, 696
     - 47.8 ps
     - +18.3, +1.3 ps
     - 2 tracks, x 98.0 um, y 68.4 and 70.1 um
   * - ``t30``, ``t25``
     - ``r1`` at a limit of 30 and 25 ps: one final DEF
     - 35.3 ps, 816
     - 37.5 ps
     - +19.6, +2.0 ps
     - 1 track, x 108.9, y 68.4 um
   * - ``d45``
     - ``t30`` at placement density 0.45
     - 39.9 ps, 626
     - not signed off
     - not signed off
     - 1 track, x 149.3, y 0.6 um (below the south row)
   * - ``m9``
     - ``t30`` with the mouth blockage 10 um into the band
     - 18.3 ps, 857
     - not signed off
     - not signed off
     - 1 track, x 98.0, y 58.1 um
   * - ``p54``
     - ``t30`` with the base's M5 straps at 5.4 um
     - 22.0 ps, 849
     - not signed off
     - not signed off
     - 2 tracks
   * - ``r3``
     - the base's M5 straps at 5.4 um and each macro's own at 2.7 um,
       mouth 6 um, limit 30 ps
     - 31.4 ps
     - 35.7 ps
     - +21.8, +1.1 ps
     - 2 tracks, x 98.6 and 109.4 um, y 68.4 to 69.5 um
   * - ``m9b``, release
     - ``r3`` with the mouth blockage 10 um into the band
     - 22.3 ps, 845
     - 23.2 ps
     - +18.9, +1.7 ps
     - 1 track, x 103.7, y 56.4 um
   * - ``hold15``
     - ``m9b`` with the flow's hold margin before detailed routing at
       -15 ps in place of -30 ps, so that it differs after the tree only
     - 22.3 ps, 845
     - 22.8 ps
     - +19.1, +2.7 ps
     - 1 track
   * - ``m35``, ``m40``
     - ``m9b`` at a limit of 35 and 40 ps: one final DEF
     - 25.3 ps, 717
     - 33.6 ps
     - +23.8, +2.7 ps
     - 2 tracks on one edge

The release build is ``m9b``'s settings in ``build/flow_256x32``, whose
final DEF equals ``m9b``'s byte for byte (run ``signoff-16``). ``d45``,
``m9`` and ``p54`` were taken to detailed routing and judged at global
route. Sign-off of ``t30``, ``hold15`` and ``m35`` ran the clock and slack
checks only, and the own power script ran on ``m35``.

Floorplan
---------

The outline is sized by the 53% rule (``flow/outline.py --macro
fakeram7_256x32``): 196.128 x 122.580 um, core 193.968 x 120.420 um, 53.2%
with the placed taps. Each memory's two macros face a 6.0 um channel, the
low macro to the west in MY (north) or R180 (south), and the two memories of
each bank pair abut. The row is 8.0 um of west flank, a pair, 32.18 um, the
table, 32.18 um, a pair and 8.0 um of east flank. Region densities of the routed release build (floorplan check)::

    west flank      34.0%     central band    44.4%
    east flank      13.4%     regions beside the tables  52.3%, 51.8%, 52.0%, 52.3%
    channels        29.3% to 38.4%

Power grid and drop
-------------------

At the base's M5 pitch of 5.4 um an 8.36 um macro lies under one or two
pairs of straps. ``r1`` set the pitch to 3.6 um over the whole core, which
gives every macro two pairs wherever it sits. ``p54`` showed that the
denser straps cost no overflow, but they take M5 tracks from the band where
no macro needs them, so from ``r3`` on the block keeps the base's 5.4 um and
each macro takes straps of its own grid at 2.7 um, joined to the M6 straps
(three pairs, two on the four macros that abut another). The block's straps
give way over the macros. Without the M5 to M6 connection in the macros'
grid their straps were left joined to the macros alone, which a count of
the vias over one macro showed (no via5 on either rail).

The drop at placement, with the macros at their Liberty power and the cells
at a default activity of 0.1 (``make ir-drop IR_STAGE=placed``), was 1.13%
on VDD and 0.91% on VSS in ``r3``, below the 1.6% at which the straps over
the rows are made denser. The routed figure is in the release table below.

Sign-off's power and drop
-------------------------

The level's limits of release 2.3 set ``macro_mw.fakeram7_256x32 = 0.0``,
meaning that sign-off should add nothing to the macro's Liberty power.
Sign-off stopped both checks on that value::

    ERROR power        0 of 1 items passed, 546 s
            error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 546 s

Sign-off documents that a ``macro_mw`` entry must be above zero, so the
zero was a misstatement of the limits, not a fault of sign-off; the limits
of release 2.3.1 leave the key out, which adds nothing. Its own instance
table, written before it stopped, held the twenty macros at 3.03 to 3.08 mW
each. With 0.001 mW in a scratch copy of the limits, the early layout
``r1`` (M5 straps at 3.6 um, 696 tree buffers) passed both checks (power
87.64 mW, of it 61.02 mW in the macros, drop 1.21% on VSS and 1.14% on
VDD); the release build was not signed off on them in release 2.3, and the
own drop check ``ir_drop`` read its drop. Record ``power-256x32-1`` gives
sign-off's figures of the release build under the corrected limits.

Clock tree limit
----------------

The base's limit of 35 ps rested on the rise from the builder's estimate to
sign-off's figure on the base's outline. On this floorplan at 35 ps the
builder's estimate was 39.7 ps and sign-off read 47.8 ps, a rise of
8.1 ps, with the latest pins on one gate (``u_data_buffer.g_request[1]``)
whose eight flops stand in two groups 110 um apart by the banks' pins. At 30
and 25 ps it built one tree: estimate 35.3 ps, sign-off 37.5 ps (+2.2 ps).
The project's 40 ps less the largest rise gives 31.9 ps, so the level takes
30 ps. In ``r3`` and ``m9b`` the rise was +4.3 and +0.9 ps.

The deeper mouth blockage of ``m9b`` changed the tree as well as the
overflow: with the output staging's clock gates standing back from the
tables' channels, the builder's estimate fell from 31.4 to 22.3 ps and
sign-off's figure from 35.7 to 23.2 ps.

Skew by branch
--------------

Sign-off's skew, the release build and ``hold15`` (slow corner, functional
mode, ``flow/clock_branches.py``):

.. list-table::
   :header-rows: 1

   * - Build
     - Skew
     - Earliest pins
     - Latest pins
   * - release (``signoff-16``)
     - 23.2 ps
     - 294.5 ps, ``u_data_buffer.g_request[0]`` (with
       ``u_butterfly.u_rotate_odd.u_partial``, the free clock,
       ``u_read_crossbar`` slot 3 and the table store's convert gate within
       5 ps)
     - 317.7 ps, ``u_table_store.u_lane_gate`` (with ``u_ingress.u_beat_gate``
       and two output staging gates within 5 ps)
   * - ``hold15``
     - 22.8 ps
     - 294.9 ps, ``g_lane[1].u_multiplier.u_bypass_1`` (with
       ``u_butterfly.u_rotate_odd.u_partial``, ``u_read_crossbar`` slot 3
       and the free clock within 5 ps)
     - 317.7 ps, ``u_table_store.u_lane_gate`` (with ``u_ingress.u_beat_gate``
       and two output staging gates within 5 ps)

No SRAM is at either end, and no SRAM is clocked later than the tree gives.

Global-route overflow
---------------------

Every build left 1 or 2 tracks. The trace of ``r3`` (``make
overflow-trace``) puts both edges on M4 at an M5 strap column under the
twiddle table, where the output staging's clock gates and buffers crowd::

    Overflow 1 of 2: M4 horizontal, edge from gcell (172, 120) to (173, 120) at x 98.61 um, y 68.40 to 68.97 um
      tracks: capacity 12, usage 13: 7 by wires, 3 by the layer adjustment, 3 by blockages
      cells in the two gcells: u_output_staging 2; dominant unit: u_output_staging
    Overflow 2 of 2: M4 horizontal, edge from gcell (191, 121) to (192, 121) at x 109.44 um, y 68.97 to 69.54 um
      supply straps within 5.4 um: ... M5 VDD x 109.51 to 109.63 (0.00 um), M5 VSS x 109.32 to 109.44 (0.00 um)

Three attempts were made at release 1.3's layer adjustments, each on a cause:

- The mouth blockage 10 um into the band in place of 6 um, so that the
  cells stand back from the foot of the channels (``m9``, ``m9b``): 1 track,
  moved to another strap column. Taken, since it also halved the tree's
  skew and shortened the wire from 423 to 408 mm.
- Placement density 0.45 in place of 0.50, to spread the band (``d45``):
  1 track, moved below the south row.
- The base's M5 pitch, since the strap columns' vias take M4 tracks
  (``p54``): 2 tracks, so the pitch was not the cause.

The target of no overflow stays open at 1 track (``signoff/pending``).
Detailed routing ends without violations.

Hold at the SRAM inputs
-----------------------

``make sram-inputs`` times every SRAM input (840 pins) at the fast corner
with the flow's extraction as the ECO stage makes it and with sign-off's
SPEF, both in the flow's timer, and joins sign-off's own hold slack and
each net's capacitance and resistance. On the release build:

::

    sram_inputs: 840 SRAM input pins
    hold, flow less sign-off (ps): median +1.65, from -14.35 to +9.27
    hold, the flow's timer on sign-off's SPEF less sign-off (ps): median -0.06, from -14.74 to +0.87
    hold, the flow's extraction less sign-off's, both in the flow's timer (ps): median +2.61, from -2.11 to +9.28
      data arrival, the flow's extraction less sign-off's (ps): median -1.39, from -7.64 to +6.96
      SRAM clock arrival, the flow's extraction less sign-off's (ps): median -4.31, from -5.23 to -3.52
      reconvergence credit, the flow's extraction less sign-off's (ps): median +0.28, from -5.32 to +5.96
    capacitance, flow less sign-off (fF): median +0.16, from -1.40 to +1.33
    resistance, flow less sign-off (ohm): median -5.84, from -21.67 to -1.48
    worst hold: flow +4.43 ps, sign-off +1.66 ps

At the 187 pins with less than 20 ps of hold at sign-off, the flow reads
from 1.6 ps less to 3.9 ps more than sign-off (median +1.7 ps), and the
worst SRAM input (bank 1's ``addr_in[1]``) +5.5 ps against +1.7 ps.

The flow's timer on sign-off's SPEF reads within 0.8 ps of sign-off at
every pin near the worst hold. The larger differences of up to 15 ps lie
on write-data pins of bank 3 with over 60 ps of hold, where the two timers
take other worst paths. The part that comes from the extraction is a
uniform shift of the SRAM clock pins (1.15 to 2.73 ps earlier in the flow's
extraction) and a spread of the data's arrival. Its cause was looked for
in each setting that the flow and sign-off could differ in:

- Corner: both extract at the fast corner with the kit's one set of rules.
- Extraction rules: both read the platform's ``rcx_patterns.rules``.
- Via resistance: the flow's extraction takes the cut values of the
  platform's estimate (17.2, 11.8, 8.2 and 6.3 ohm), which sign-off sets on
  the cut layers too. With every cut at 0 or at twice its value the flow's
  resistance moved by -139 and +126 ohm (median), so the values are read,
  and they are the same in both.
- Layer resistance and coupling: the flow's extraction with a coupling
  threshold of 0.1 fF, as sign-off's, gave the same result, and with the
  LEF's resistance it read 1.8 ps later data (both probes in
  ``flow/sram_inputs.tcl`` with ``EXTRACT_OPTIONS``).

What remains is the two extractors themselves. On the same rules, the
flow's gives signal and leaf clock nets 15% and 16% more capacitance and 2%
less resistance than sign-off's (median over 41,601 and 660 nets), and trunk
nets 4.5% more capacitance. No setting of the flow's extraction closes it,
so no setting was changed. No hold margin was added at the SRAM inputs
either: the ECO stage's margin of 4 ps on the flow's extraction left +1.7 ps
at sign-off, and the own views check reads the fast corner's hold 2.5 ps
apart from sign-off, within its 3 ps. A placement whose SRAM inputs set the
worst hold by a larger gap would need one, with this cause.

Function
--------

Sign-off's function group on this level's RTL passed: bench 15 of 15,
coverage 3 of 3, mutants 2 of 2 (the same two survivors as ``ntt_engine``,
both in control logic the wrapper does not touch), gate simulation 24 of
24. The wrapper mutants and the kit's model as bad inputs are in the own
cases' README: each killed mutant fails all twelve runs, and CI runs each on
``test=entry0``. One half's enable tied on is equivalent, because every write
comes with its enable and no read data of an idle cycle is taken.

Against release 2.1's ntt_engine
--------------------------------

Both columns come from the same bench runs, windows, corner and period
(``make figures``; ``flow/derived_table.py`` writes the table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``ntt_engine`` 2.1
     - ``ntt_engine_256x32``
     - met
   * - Clock group power, full load
     -
     - 3.97 mW
     - 4.86 mW
     -
   * - Clock tree cells
     -
     - 632
     - 847
     -
   * - Clock skew, sign-off's figure
     - <= 40.0 ps
     - 30.3 ps
     - 23.2 ps
     - yes
   * - Standard-cell power, full load
     - <= 29.83 mW
     - 29.17 mW
     - 30.19 mW
     - no
   * - Standard-cell area, spares and fill aside
     - <= 6209.8 um2
     - 6132.2 um2
     - 6151.8 um2
     - yes
   * - Standard-cell leakage, TT
     -
     - 20.3 uW
     - 25.3 uW
     -
   * - SLVT share of standard cells
     - <= 8.0%
     - 2.7%
     - 4.0%
     - yes
   * - Worst setup slack, sign-off
     - >= +10.0 ps
     - +21.3 ps
     - +18.9 ps
     - yes
   * - Setup slack of every ingress input
     - >= +30.0 ps
     - +56.4 ps
     - +52.3 ps
     - yes
   * - Hold slack, sign-off
     - >= +0.0 ps
     - +2.6 ps
     - +1.7 ps
     - yes
   * - Excess hold buffers
     - <= 5.0%
     - 0.0%
     - 0.9%
     - yes
   * - Hold buffers
     -
     - 108
     - 106
     -
   * - Hold buffers on scan hops
     -
     - 8
     - 14
     -
   * - Clock slew at every clock pin, slow corner
     - <= 75.0 ps
     - 66.1 ps
     - 66.5 ps
     - yes
   * - Global-route overflow into detailed routing
     - <= 0 tracks
     - 1 tracks
     - 1 tracks
     - no
   * - First detailed-routing iteration, in the central band
     -
     - 1680, 832
     - 1591, 822
     -
   * - Tile latency, gap-free
     -
     - 2083 cycles
     - 2083 cycles
     -
   * - Idle / full-load power
     - <= 16.0%
     - 6.8%
     - 8.3%
     - yes
   * - Half-load / full-load power
     - <= 60.0%
     - 54.2%
     - 54.9%
     - yes
   * - Flops behind clock gates
     - >= 92.0%
     - 94.7%
     - 94.7%
     - yes
   * - Static IR drop
     - <= 2.00%
     - 1.23%
     - 1.27%
     - yes
   * - Standard cells
     -
     - 37810
     - 38017
     -

The level misses two targets. Full-load standard-cell power is 30.19 mW
against 29.83 mW, 1.02 mW above release 2.1's ``ntt_engine``, and by group
(own power script, full-load window)::

    group           ntt_engine 2.1   ntt_engine_256x32
    sequential         10.864 mW        10.841 mW
    combinational      14.337 mW        14.486 mW
    clock               3.968 mW         4.859 mW

The clock group carries 0.89 mW of it: the tree has 847 cells against 632,
all LVT buffers of the builder's list, from the twenty SRAM clock pins and
the tighter limit of 30 ps on this floorplan. Combinational power adds
0.15 mW in 207 more placed cells, and the registers are the same. The
hold cells are no cause: 106 against 108. One attempt was made. At a tree
limit of 35 ps (``m35``, which equals 40 ps) the builder built 717 buffers
with its estimate at 25.3 ps, and sign-off read 33.6 ps, a rise of 8.3 ps,
with setup +23.8 ps and hold +2.7 ps. The limit rule takes the largest rise
on this floorplan, so 35 ps is refused (40 less 8.3 is 31.7 ps) and the
level keeps 30 ps. Its full-load power was 30.02 mW in any case (clock
group 4.59 mW, sequential 10.94 mW, combinational 14.49 mW), above the
bound, so the looser limit alone would not close it either. The power target stays open with its best
figure of 30.19 mW at the release's limit.

The overflow of 1 track is the second miss (see above).

Not checked
-----------

``d45``, ``m9`` and ``p54`` were not signed off. ``t30``, ``t25``,
``hold15``, ``m35`` and ``m40`` were signed off for clocks and slack alone,
and the own power script ran on ``m35`` only. The first sign-off of ``r3``
was followed by a rebuild of its folder at 4 threads by a make call that
named another thread count, so its views check was not run; the release
build was rebuilt at 7 threads and equals ``m9b`` byte for byte. Only one
attempt was made at the full-load power.
