Hutchinsonite-NTT releases
==========================

Hutchinsonite-NTT is a batched number-theoretic transform engine for a STARK
proof accelerator, built from one RTL as hard macros in ASAP7. Every release
is a commit that was signed off from a fresh clone under the release bars,
and each stays buildable from its commit. Releases 1.0 to 1.3 are revision A,
the first mask set, and releases 2.0 and 2.1 are revision B. Release 2.2 adds
``ntt_engine_square``, a derivative of release 2.1's ``ntt_engine`` in a
square outline, and release 2.3 ``ntt_engine_256x32``, a derivative built
from 256x32 SRAM macros. Release 2.4 is revision C of both grades, and
release 2.5 changes its interface specification alone. Release 2.6, revision D
of both grades, adds the SRAM check guard.

.. list-table::
   :header-rows: 1
   :widths: 8 12 56 24

   * - Release
     - Commit
     - Content
     - Sign-off runs
   * - 2.6
     - 53064d8
     - Revision D of both grades and the derived levels' ECO: the SRAM
       check guard
     - ``signoff-27``, ``signoff-28``
   * - 2.5
     - 51fae7a
     - Interface specification: six port behaviours written down; layouts
       of release 2.4
     - ``signoff-26``
   * - 2.4
     - 080b53f
     - Revision C of both grades: area and power recovered on the routed
       block; settings per level
     - ``signoff-22``, ``signoff-24``, ``signoff-25``
   * - 2.3.1
     - ee7a61f
     - ``ntt_engine_256x32`` signed off at its corrected limits, its tree
       built without looking at the data paths, full-load power within its
       bound
     - ``signoff-18``, ``signoff-19``
   * - 2.3
     - 60dea6c
     - ``ntt_engine_256x32``, release 2.1's ``ntt_engine`` at 937.5 ps with
       each memory built from two 256x32 SRAM macros, in an outline of
       196.128 x 122.580 um
     - ``signoff-16``, ``signoff-17``
   * - 2.2
     - c9c0100
     - ``ntt_engine_square``, release 2.1's ``ntt_engine`` at 937.5 ps in a
       square outline of 154.98 x 154.98 um
     - ``signoff-14``, ``signoff-15``
   * - 2.1
     - dc679a1
     - Revision B of both grades, with the causes of release 2.0's clock
       tree and synthesis growth fixed
     - ``signoff-12``, ``signoff-13``
   * - 2.0
     - a146bba
     - Revision B of both grades on release 1.3's eco2 sources
     - ``signoff-10``, ``signoff-11``
   * - 1.3
     - f14c341
     - Metal revision eco2 of both grades, six levels
     - ``signoff-9``
   * - 1.2
     - dc5e7fd
     - Both bases built again with spare cells, and metal revision eco1 of
       both grades, four levels
     - ``signoff-8``
   * - 1.1
     - 8ea2fe2
     - ``ntt_engine_1200`` added, the multipliers of both grades deepened
     - ``signoff-6``, ``signoff-1200-2``
   * - 1.0
     - 5a10dc3
     - ``ntt_engine`` at 937.5 ps
     - ``signoff-4``

Release 2.6
-----------

Release 2.6 adds the SRAM check guard and is revision D of ``ntt_engine``
and ``ntt_engine_1200``, an all-layer revision that changes no function. The
kit's SRAM macros have a single typical view, and the constraints derated
their delays by 10% either way, which leaves their setup and hold checks as
the typical view gives them at both corners. ``constraints/sram_checks.sdc``
now derates those checks by 10% too (55 ps in place of 50), and sign-off,
the ECO stage on the routed block, the final reports and the hand-off views
read it after the functional constraints (specification, SRAM check guard).

With the guard, sign-off read release 2.4's layouts at -4.95 ps of hold in
``ntt_engine`` and -2.44 ps in ``ntt_engine_256x32``, both at table SRAM
write data inputs, and at +1.41 and +0.53 ps in ``ntt_engine_1200`` and the
square level; setup at the SRAM inputs kept 21 ps or more. Each level was
laid out once more by its ECO stage alone, on its routed block of release
2.4, unchanged byte for byte, and ``ntt_engine`` now pads its SRAM inputs 4
ps there as the other grade does (record ``sram-guard-1``). The abstracts,
pins, outlines, clock trees and scan chains are release 2.4's.

.. list-table:: Release 2.6 against release 2.4 (runs ``signoff-27`` and ``signoff-22``, ``-24``, ``-14``, ``-18``)
   :header-rows: 1

   * - Figure
     - Target
     - ``ntt_engine``
     - ``_1200``
     - ``_square``
     - ``_256x32``
   * - hold, sign-off
     - >= 0
     - +3.3 ps (+0.05)
     - +3.3 ps (+4.5)
     - +3.4 ps (+3.4)
     - +2.7 ps (+2.6)
   * - hold at the SRAM inputs, guarded
     - >= 0 (estimate)
     - +6.8 ps
     - +7.3 ps
     - +5.0 ps
     - +2.7 ps
   * - setup, sign-off
     - >= +10 ps
     - +20.0 ps (+20.2)
     - +18.3 ps (+20.5)
     - +22.3 ps (+22.3)
     - +16.8 ps (+16.8)
   * - hold buffers, excess
     - <= 5%
     - 1 of 163 (0 of 114)
     - 0 of 168 (4 of 155)
     - 0 of 128 (0 of 110)
     - 1 of 113 (0 of 93)
   * - sign-off skew
     - <= 40 ps
     - 28.6 ps (28.8)
     - 39.5 ps (36.5)
     - 33.4 ps (33.4)
     - 29.4 ps (29.4)
   * - full-load power
     - <= 29.83 mW, aim 28.34 (1200: <= 35.14, aim 33.91)
     - 28.92 mW (28.91)
     - 33.77 mW (33.76)
     - 29.45 mW (29.45)
     - 29.72 mW (29.71)
   * - area, spares aside
     - <= 6209.8 um2, aim 6085.6 (1200: <= 6418.2, aim 6344.2)
     - 6083.4 um2 (6079.4)
     - 6290.6 um2 (6289.3)
     - 6143.0 um2 (6141.8)
     - 6138.6 um2 (6137.2)

``ntt_engine`` still misses its power aim, by 0.58 mW, and meets its area aim
by 2.2 um2. ``ntt_engine_1200``'s skew rose by 3.0 ps in the ECO, to 0.5 ps
under its target; where it rose was not traced.

Release 2.6 is commit 53064d8 (tag ``release-2.6``), on which CI passed 47 of
47 steps. Its release run ``signoff-28`` (``make signoff
SIGNOFF_ARGS=--release`` from a fresh clone, alone on the machine) gave
``SIGNOFF PASS`` for all four levels with every own script passing, every
routed DEF equal to its digest and every record check passing (record
``release-2.6``).

Release 2.5
-----------

Release 2.5 changes the interface specification alone. It writes down six
port behaviours that the text left open, each as the RTL of release 2.4
behaves:

- the zero fill after a header or a TLAST that ends a tile runs one element a
  cycle from the cycle after that beat (Tile schedule and throughput);
- a header accepted in the cycle of the last result beat does not wait, and
  ``s_axis_tready`` is 0 up to and including that cycle for a header that
  waits (Configuration packets);
- ``s_axis_tready`` after a header, after a payload beat and after the last
  payload beat (Configuration packets), and after the TLAST that ends a
  discard (Tiles);
- only the result values of a tile that reads a non-canonical element or
  table entry are not defined (Elements).

The specification's Port paths states ``s_axis_tready`` in PACKET in the same
terms. No RTL, constraint, script or layout changes: every level is release
2.4's and rebuilds to its digest.

Release 2.5 is commit 51fae7a (tag ``release-2.5``), on which CI passed 47 of
47 steps. Its release run ``signoff-26`` (``make signoff
SIGNOFF_ARGS=--release`` from a fresh clone, alone on the machine) gave
``SIGNOFF PASS`` for all four levels with every own script passing, every
routed DEF equal to its digest and every record check passing, in 101
minutes (record ``release-2.5``).

Release 2.4
-----------

Release 2.4 (commit 080b53f, tag ``release-2.4``) is revision C of ``ntt_engine`` and
``ntt_engine_1200``, an all-layer revision that changes no function: the
RTL, constraints, outline, pins, macro places, power grid, spare stripes,
placement, clock tree and scan chains are revision B's, and both grades'
abstracts stay release 1.3's. ``ntt_engine_square`` and
``ntt_engine_256x32`` are unchanged and rebuild to their digests.

*Settings per level.* Each grade now has a settings file of its own
(``flow/config_1067.mk``, ``flow/config_1200.mk``) that includes the common
``flow/config.mk``, and every stage reads each setting through make from
the level's own file; before that the ECO stage read its margins from the
common file's text, so a margin for one grade would have reached every
level (review L1). All four levels rebuilt equal to their digests after the
split.

*The trace.* Record ``recovery-2`` traces both grades' full-load power and
area against release 1.3's builds (made from f14c341), the release builds'
own slack on extracted wires (``make slack-trace``) and the best probe tree
on each grade's placement. ``ntt_engine``'s removable power, 0.356 mW at
most, is smaller than its gap of 0.83 mW to the aim, so no attempt was
aimed at it. Its area (82.2 um2 against a gap of 46.6 um2) and
``ntt_engine_1200``'s power (0.291 against 0.12 mW) had more, all largest in
the own slack: timing repair's buffers and upsized cells on paths that keep
40 ps once routed.

*The recovery.* Of three attempts, the third was taken: the ECO stage
removes the non-inverting buffers that timing repair named where the routed
setup keeps 40 ps at both sides and hold 20 ps in both modes, repairs the
loads they leave, and steps cells down a size where their outputs keep 20
ps, taking back steps on paths pushed under it and keeping 5% of the slew
limit in hand (specification, Area and power recovery). The first attempt
(buffers alone, -0.09 and -0.10 mW) and the second (sizing by the repair's
own power recovery, which sized nothing down) were not taken.
``ntt_engine_1200`` pads its SRAM inputs 4 ps beyond the ECO's hold margin,
from ``make sram-inputs`` after its first record run missed hold by 0.8 ps
at an SRAM address input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``ntt_engine`` 2.1
     - ``ntt_engine`` 2.4
     - ``_1200`` 2.1
     - ``_1200`` 2.4
   * - sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - worst setup
     - >= +10 ps
     - +21.3 ps
     - +20.2 ps
     - +18.4 ps
     - +20.5 ps
   * - every ingress input
     - >= +30 ps
     - +56.4 ps
     - +56.7 ps
     - +51.0 ps
     - +49.1 ps
   * - hold, both corners and modes
     - >= 0
     - +2.59 ps
     - +0.05 ps
     - +2.49 ps
     - +4.52 ps
   * - excess hold buffers
     - <= 5%
     - 0 of 108
     - 0 of 114
     - 0 of 134
     - 4 of 155
   * - SLVT share
     - <= 8% (1200: 12%)
     - 2.7%
     - 3.1%
     - 4.8%
     - 5.0%
   * - clock slew
     - <= 75 ps
     - 66.1 ps
     - 66.2 ps
     - 65.1 ps
     - 65.2 ps
   * - sign-off skew
     - <= 40 ps
     - 30.3 ps
     - 28.8 ps
     - 38.6 ps
     - 36.5 ps
   * - global-route overflow
     - <= 1 track (1200: none)
     - 1
     - 1
     - 0
     - 0
   * - full-load power
     - <= 29.83 mW, aim 28.34 (1200: <= 35.14, aim 33.91)
     - 29.169 mW
     - 28.909 mW
     - 34.028 mW
     - 33.761 mW
   * - area, spares aside
     - <= 6209.8 um2, aim 6085.6 (1200: <= 6344.2)
     - 6132.2 um2
     - 6079.4 um2
     - 6342.3 um2
     - 6289.3 um2
   * - leakage, TT
     - 10% under release 1.3 (1200: 20%)
     - 20.3 uW (58% under)
     - 21.6 uW (55% under)
     - 33.1 uW (59% under)
     - 33.7 uW (58% under)
   * - idle / half load
     - <= 16% / 60%
     - 6.8% / 54.2%
     - 6.9% / 54.3%
     - 6.6% / 54.1%
     - 6.6% / 54.1%
   * - flops behind clock gates
     - >= 92%
     - 94.7%
     - 94.7%
     - 94.7%
     - 94.7%
   * - static IR drop
     - <= 2% per rail
     - 1.23%
     - 1.23%
     - 1.34%
     - 1.34%
   * - latency / spread
     - 2083 / 0 cycles
     - 2083 / 0
     - 2083 / 0
     - 2083 / 0
     - 2083 / 0
   * - clock group power
     - reported
     - 3.968 mW
     - 3.972 mW
     - 4.542 mW
     - 4.545 mW
   * - hold buffers
     - reported
     - 108
     - 114
     - 134
     - 155

*Open.* ``ntt_engine``'s full-load power stays 0.57 mW over the aim (signoff/pending).
``ntt_engine``'s worst hold is +0.05 ps, at a table SRAM's write data input
(fast corner), where the flow's extraction reads more hold than sign-off;
``ntt_engine_1200`` got a 4 ps SRAM margin for this after its record run,
and ``ntt_engine`` passed its record run without one, so it has none in
this release. Global routing still leaves 1 track of overflow in
``ntt_engine`` (unchanged, since revision C changes nothing before the ECO
stage).

*Sign-off.* The record runs ``signoff-22`` (``ntt_engine``) and
``signoff-24`` (``ntt_engine_1200``) gave ``SIGNOFF PASS`` with every own
script passing. Release 2.4 is commit 080b53f (tag ``release-2.4``), on
which CI passed 47 of 47 steps. The release run ``signoff-25`` (``make
signoff SIGNOFF_ARGS=--release`` from a fresh clone, alone on the machine)
gave ``SIGNOFF PASS`` for all four levels with every own script passing,
every routed DEF equal to its digest and release 1.3's abstract for both
grades, in 72 minutes (record ``release-2.4``). ``make signoff`` now signs
levels off two at a time on this machine, as far as the measured peak of a
level's process tree allows (review K5).

Release 2.3.1
-------------

Release 2.3.1 (commit ee7a61f) signs off ``ntt_engine_256x32`` and brings its full-load power
within its bound. The three released levels are unchanged and rebuild to
their digests.

*The limit.* Release 2.3's limits of the level set
``macro_mw.fakeram7_256x32 = 0.0``, meant as "add nothing to the macro's
Liberty power", since the kit's Liberty already draws the requirements' 3 mW
a macro at 937.5 ps. Sign-off takes a ``macro_mw`` above zero only, and it
stopped the level's power and drop checks on the zero, so release 2.3 left
the level open under two pending rows that called this a tool fault. It was
a misstatement of the limits. The limits of release 2.3.1 leave the key out,
which adds nothing, so sign-off counts each macro at its Liberty power
(60.97 mW for the twenty); the two pending rows went, and the own drop
check left the level's sign-off steps (``make ir-drop`` stays the
placement-stage reading of the grid plan). Release 2.3's build, signed off
under the corrected limits, passed power (87.92 mW) and drop (1.27%) and
failed only the record check, which held no power figure for the level.

*The power.* Record ``power-256x32-1`` traces the 1.02 mW between the level
and release 2.1's ``ntt_engine`` by part and by net: 0.29 mW fixed by the
macros, floorplan and RTL (twenty SRAM clock pins, address, enable and
write pins on two macros, 1.7% more signal wire) and 0.77 mW removable, all
in the clock tree, whose bank gates and leaves stood one level deeper than
``ntt_engine``'s. The tree builder's timing-driven build put them there: built
without looking at the data paths at the same limit of 30 ps, the tree has
``ntt_engine``'s depth and 669 buffers in place of 845, and full-load power
fell from 30.19 to 29.72 mW (expected 0.30 to 0.40 mW, measured 0.47 mW).
Worst setup moved from +18.9 to +16.8 ps and hold from +1.7 to +2.6 ps;
sign-off's skew is 29.4 ps (27.5 ps in a build that differs after the tree),
a rise of 5.7 ps from the builder's estimate. The buffers that serve the
SRAM clock pins alone are 0.125 mW of the tree, so no dedicated SRAM branch
was built. One attempt met the bound, and no second was built.

*Sign-off.* Release 2.3.1 is commit ee7a61f (tag ``release-2.3.1``), on
which CI passed 47 of 47 steps. The record run ``signoff-18`` (``--record``
on the release build) gave ``SIGNOFF PASS`` with every own script passing.
The release run ``signoff-19`` (``make signoff SIGNOFF_ARGS=--release`` from
a fresh clone, alone on the machine) gave ``SIGNOFF PASS`` for all four
levels with every own script passing, every routed DEF equal to its digest
and release 1.3's abstract for both grades (record ``release-2.3.1``). ``make signoff`` now signs the
levels off one after another once all are built, and logs the peak memory
of each level's whole process tree, since four side by side with a CI run
had the kernel end one in release 2.3's run.

Release 2.3
-----------

Release 2.3 is commit 60dea6c. It adds ``ntt_engine_256x32``, release 2.1's
``ntt_engine`` at 937.5 ps built from the kit's 256x32 SRAM macro, two for
each of the ten memories, for a product whose memory compiler gives 32-bit
words only. The macro is the level's one departure from the requirements.
It keeps release 2.1's RTL but for a second body of the SRAM wrapper that
its own design file alone lists, and release 2.1's bench, cases, ports,
clock, modes and synthesis. Its physical design is derived again: the
outline sized for 53% starting utilization of its own netlist at aspect 1.6,
each memory's macros facing one pin channel with the bank pairs abutting and
regions beside the tables, M5 straps of each macro's own grid, the upper
straps centred, the channel mouths' blockages 10 um into the band, spare
stripes at 30.2 um and the tree builder's limit at 30 ps (record
``sram-256x32-1``). Every flow, figure and sign-off script now finds the
macros from the level's memory settings, and the three released levels
rebuild to their digests.

Sign-off stopped the level's power and drop checks on its locked macro power
of 0 mW, so the level was not signed off, and the own drop check read its
drop. The zero misstated the limits, since sign-off takes a ``macro_mw``
above zero only; release 2.3.1 corrects them (below).

The 256x32 level against release 2.1's ``ntt_engine`` (runs ``signoff-16``
and ``signoff-12``, ``flow/derived_table.py``):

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

Full-load power misses its bound by 0.36 mW, 0.89 mW of the rise over
release 2.1 being the clock tree's 847 cells against 632, and global
routing leaves 1 track of overflow. Both stay open with their causes
(``signoff/pending``).

Release 2.2
-----------

Release 2.2 is commit c9c0100. It adds ``ntt_engine_square``, release
2.1's ``ntt_engine`` at 937.5 ps laid out in a square outline of 154.98 x
154.98 um for the accelerator's square engine slots. Its aspect of 1.0
replaces the aspect of 1.6 that the project's requirements give, and this is
the level's one departure from them. It keeps release 2.1's RTL, netlist,
bench, cases, ports, clock, modes and limits, and derives its physical design
again for the square: the outline sized for 53% starting utilization of
release 2.1's netlist, the SRAM rows, pins and regions of the base on the new
core, the power grid's upper straps centred on it, the tree builder's skew
limit at 30 ps in place of 35, and 4 ps more hold margin at the SRAM data
inputs in the ECO stage (record ``square-1``). ``ntt_engine`` and
``ntt_engine_1200`` are release 2.1's, rebuilt to their digests.

The square against release 2.1's ``ntt_engine`` (runs ``signoff-14`` and
``signoff-12``, ``flow/square_table.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``ntt_engine`` 2.1
     - ``ntt_engine_square``
     - met
   * - Clock group power, full load
     -
     - 3.97 mW
     - 4.31 mW
     -
   * - Clock tree cells
     -
     - 632
     - 700
     -
   * - Clock skew, sign-off's figure
     - <= 40.0 ps
     - 30.3 ps
     - 33.4 ps
     - yes
   * - Standard-cell power, full load
     - <= 29.83 mW
     - 29.17 mW
     - 29.45 mW
     - yes
   * - Standard-cell area, spares and fill aside
     - <= 6209.8 um2
     - 6132.2 um2
     - 6141.8 um2
     - yes
   * - Standard-cell leakage, TT
     -
     - 20.3 uW
     - 21.4 uW
     -
   * - SLVT share of standard cells
     - <= 8.0%
     - 2.7%
     - 2.5%
     - yes
   * - Worst setup slack, sign-off
     - >= +10.0 ps
     - +21.3 ps
     - +22.3 ps
     - yes
   * - Setup slack of every ingress input
     - >= +30.0 ps
     - +56.4 ps
     - +52.3 ps
     - yes
   * - Hold slack, sign-off
     - >= +0.0 ps
     - +2.6 ps
     - +3.4 ps
     - yes
   * - Excess hold buffers
     - <= 5.0%
     - 0.0%
     - 0.0%
     - yes
   * - Hold buffers
     -
     - 108
     - 110
     -
   * - Hold buffers on scan hops
     -
     - 8
     - 10
     -
   * - Clock slew at every clock pin, slow corner
     - <= 75.0 ps
     - 66.1 ps
     - 66.0 ps
     - yes
   * - Global-route overflow into detailed routing
     - <= 0 tracks
     - 1 tracks
     - 0 tracks
     - yes
   * - First detailed-routing iteration, in the central band
     -
     - 1680, 832
     - 1869, 1464
     -
   * - Tile latency, gap-free
     -
     - 2083 cycles
     - 2083 cycles
     -
   * - Idle / full-load power
     - <= 16.0%
     - 6.8%
     - 7.0%
     - yes
   * - Half-load / full-load power
     - <= 60.0%
     - 54.2%
     - 54.5%
     - yes
   * - Flops behind clock gates
     - >= 92.0%
     - 94.7%
     - 94.8%
     - yes
   * - Static IR drop
     - <= 2.00%
     - 1.23%
     - 1.37%
     - yes
   * - Standard cells
     -
     - 37810
     - 37743
     -

Setup is closest in the lane multipliers' product, reduction and remainder
stages (+22.3 to +23.5 ps) and in the butterfly's first sum (+24.7 ps), and
hold on scan hops in ingress and the sequencer (+3.4 and +4.2 ps) and at a
lane multiplier's bypass register (+4.1 ps). The table store's SRAM inputs,
the closest hold ends of the base, keep more than +5 ps.

Release 2.1
-----------

Release 2.1 is commit dc679a1, revision B of both grades, and replaces
release 2.0 (a146bba) as revision B. Its ports behave as release 2.0's, with
``m_axis_tlast`` on result beats 127, 255, 383 and 511 of a tile and a
flagged tile's ``m_axis_tuser[1]`` on every result beat. It keeps the RTL,
the locked bench and cases, the macro names, the outline, every pin's shape,
layer and place, the modes and the limits, and the own step
``release_abstract`` holds each grade's abstract to release 1.3's. From a
fresh clone at the release commit, ``make signoff SIGNOFF_ARGS=--release``
(run ``signoff-13``) rebuilt both levels and gave ``SIGNOFF PASS`` for each
under the release bars, with every own script passing (record
``release-2.1``). The figures in ``runs/signoff.csv`` come from run
``signoff-12`` (``--record`` at fa5fc5b, whose flow and sources for the base
levels equal the release commit's), whose DEFs the release run rebuilt byte
for byte.

The layout of ``ntt_engine`` in run ``signoff-12`` is drawn in
``doc/images/layout.png`` and that of the faster grade in
``doc/images/layout_1200.png`` (``make eco-picture``). They show the cells in
red, the spare cells in green and the ten SRAMs, with ingress on the west
edge, egress on the east edge and 41 spare groups within 15.8 um of every row
position.

Causes of release 2.0's growth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 traced release 2.0's clock tree and synthesis growth to their
causes (record ``clock-tree-2``):

- **Clock tree.** The tree builder's skew limit of 25 ps lay below the
  reserve alone that the builder keeps inside its limit for legalizing and
  routing (49 to 52 ps), and the builder's tree swung with whatever placement
  it started from: 614 to 822 buffers over the twelve trees built at that
  limit, with one more level in release 2.0's. Neither input that changed
  before the tree (the folded egress and the spare flip-flops' chain hops)
  moves it back alone, and both together give release 1.3's tree exactly.
  One build that changes the limit alone took the clock group below release
  1.3's in both grades. The builder now gets 35 ps, the project's 40 ps less
  the largest rise seen from its own estimate to sign-off's figure.
- **Synthesis.** Renamed and reordered variants of either RTL give the same
  netlist, but synthesis meets the gates in an order that any change of the
  logic draws anew, and six draws of each RTL spread by 552 and 703 cells.
  Release 1.3's netlist was the least of its draws and release 2.0's the
  largest of the folded RTL's. The medians lie 150 cells apart, and the
  egress, the only unit that the fold changed, kept 556 cells at both. The
  RTL is unchanged. Synthesis now builds eight draws and keeps the best by
  its own estimate of the layout.
- **Skew.** In releases 1.3 and 2.0 the latest clock pins are the ingress
  flops at the west edge in every measure. In release 2.0's build and in the
  development build ``dev4`` (39.8 ps) the two ends lie on the same two
  flops, about 1 ps apart each, so the settings after the tree moved skew by
  the 1.9 ps between them. Release 2.1's settings read 30.3 and 38.6 ps, and
  30.2 and 37.3 ps in a build that differs from them after the tree only.
  The specification now states that the 40 ps limit holds sign-off's clock
  skew figure. The plan's own measure is recorded by branch beside it, and
  no SRAM is clocked later.

Against releases 1.3 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables give release 2.1 against releases 1.3 and 2.0 in both grades, on
every target of the release and of the mission. All columns come from the
same power runs, windows, corner and periods: release 1.3 from run
``signoff-9`` (records ``baseline-1.3`` and ``hold-1``), release 2.0 from
``signoff-10``, release 2.1 from ``signoff-12``. Each power and area bound is
the better of releases 1.3 and 2.0. ``flow/release_table.py`` writes the
tables from the figures of ``make figures``, kept in ``runs/figures/``.

.. list-table:: ``ntt_engine``
   :header-rows: 1

   * - Figure
     - Target
     - 1.3
     - 2.0
     - 2.1
     - met
   * - Clock group power, full load
     - <= 4.29 mW
     - 4.29 mW
     - 4.68 mW
     - 3.97 mW (-7.5%)
     - yes
   * - Clock tree cells
     -
     - 616
     - 766
     - 632
     -
   * - Clock skew, sign-off's figure
     - <= 40 ps
     - 36.9 ps
     - 41.9 ps
     - 30.3 ps
     - yes
   * - Standard-cell power, full load
     - <= 29.83 mW
     - 29.83 mW
     - 30.30 mW
     - 29.17 mW (-2.2%)
     - yes
   * - Standard-cell power, aim
     - <= 28.34 mW
     -
     -
     - 29.17 mW
     - **no**
   * - Standard-cell area, spares and fill aside
     - <= 6209.8 um2
     - 6209.8 um2
     - 6238.2 um2
     - 6132.2 um2 (-1.2%)
     - yes
   * - Standard-cell area, aim
     - <= 6085.6 um2
     -
     -
     - 6132.2 um2
     - **no**
   * - Standard-cell leakage, TT
     - 10% below 1.3
     - 48.2 uW
     - 20.0 uW
     - 20.3 uW (-57.9%)
     - yes
   * - SLVT share of standard cells
     - <= 8%
     - 11.3%
     - 1.9%
     - 2.7%
     - yes
   * - Worst setup slack, sign-off
     - >= +10 ps
     - +3.5 ps
     - +20.2 ps
     - +21.3 ps
     - yes
   * - Setup slack of every ingress input
     - >= +30 ps
     - +3.5 ps
     - +55.4 ps
     - +56.4 ps
     - yes
   * - Hold slack, sign-off
     - >= 0
     - +11.4 ps
     - +2.1 ps
     - +2.6 ps
     - yes
   * - Excess hold buffers
     - <= 5%
     - 893 of 1294 (69.0%)
     - 0 of 118 (0.0%)
     - 0 of 108 (0.0%)
     - yes
   * - Hold buffers on scan hops
     - reported
     - 116
     - 8
     - 8
     -
   * - Clock slew at every clock pin, slow corner
     - <= 75 ps
     - 65.6 ps
     - 68.8 ps
     - 66.1 ps
     - yes
   * - Global-route overflow into detailed routing
     - none
     - 0 tracks
     - 0 tracks
     - 1 track
     - **no**
   * - First detailed-routing iteration: violations, in the central band
     - recorded
     - 1835, 979
     - 1732, 896
     - 1680, 832
     -
   * - Tile latency, gap-free
     - 2083 cycles in both grades
     - 2083
     - 2083
     - 2083
     - yes
   * - Idle / full-load power
     - <= 16%
     - 7.4%
     - 7.3%
     - 6.8%
     - yes
   * - Half-load / full-load power
     - <= 60%
     - 54.4%
     - 54.4%
     - 54.2%
     - yes
   * - Flops behind clock gates
     - >= 92%
     - 94.7%
     - 94.7%
     - 94.7%
     - yes
   * - SLVT share, mission limit
     - <= 25%
     - 11.3%
     - 1.9%
     - 2.7%
     - yes
   * - Static IR drop
     - <= 2%
     - 1.40%
     - 1.32%
     - 1.23%
     - yes
   * - Hold buffers
     -
     - 1294
     - 118
     - 108
     -
   * - Standard cells
     -
     - 38963
     - 38579
     - 37810
     -

.. list-table:: ``ntt_engine_1200``
   :header-rows: 1

   * - Figure
     - Target
     - 1.3
     - 2.0
     - 2.1
     - met
   * - Clock group power, full load
     - <= 5.13 mW
     - 5.13 mW
     - 5.57 mW
     - 4.54 mW (-11.4%)
     - yes
   * - Clock tree cells
     -
     - 734
     - 802
     - 623
     -
   * - Clock skew, sign-off's figure
     - <= 40 ps
     - 34.7 ps
     - 30.2 ps
     - 38.6 ps
     - yes
   * - Standard-cell power, full load
     - <= 35.14 mW
     - 35.69 mW
     - 35.14 mW
     - 34.03 mW (-4.7%)
     - yes
   * - Standard-cell power, aim
     - <= 33.91 mW
     -
     -
     - 34.03 mW
     - **no**
   * - Standard-cell area, spares and fill aside
     - <= 6418.2 um2
     - 6473.7 um2
     - 6418.2 um2
     - 6342.3 um2 (-2.0%)
     - yes
   * - Standard-cell area, aim
     - <= 6344.2 um2
     -
     -
     - 6342.3 um2
     - yes
   * - Standard-cell leakage, TT
     - 20% below 1.3
     - 80.9 uW
     - 37.5 uW
     - 33.1 uW (-59.1%)
     - yes
   * - SLVT share of standard cells
     - <= 12%
     - 19.2%
     - 5.9%
     - 4.8%
     - yes
   * - Worst setup slack, sign-off
     - >= +10 ps
     - +11.2 ps
     - +19.1 ps
     - +18.4 ps
     - yes
   * - Setup slack of every ingress input
     - >= +30 ps
     - +11.2 ps
     - +53.1 ps
     - +51.0 ps
     - yes
   * - Hold slack, sign-off
     - >= 0
     - +7.2 ps
     - +3.3 ps
     - +2.5 ps
     - yes
   * - Excess hold buffers
     - <= 5%
     - 695 of 1144 (60.8%)
     - 2 of 131 (1.5%)
     - 0 of 134 (0.0%)
     - yes
   * - Hold buffers on scan hops
     - reported
     - 140
     - 7
     - 21
     -
   * - Clock slew at every clock pin, slow corner
     - <= 75 ps
     - 65.3 ps
     - 65.5 ps
     - 65.1 ps
     - yes
   * - Global-route overflow into detailed routing
     - <= 2 tracks
     - 1 track
     - 2 tracks
     - 0 tracks
     - yes
   * - First detailed-routing iteration: violations, in the central band
     - recorded
     - 1797, 878
     - 1578, 754
     - 1558, 733
     -
   * - Tile latency, gap-free
     - 2083 cycles in both grades
     - 2083
     - 2083
     - 2083
     - yes
   * - Idle / full-load power
     - <= 16%
     - 6.9%
     - 7.4%
     - 6.6%
     - yes
   * - Half-load / full-load power
     - <= 60%
     - 54.1%
     - 54.4%
     - 54.1%
     - yes
   * - Flops behind clock gates
     - >= 92%
     - 94.7%
     - 94.7%
     - 94.7%
     - yes
   * - SLVT share, mission limit
     - <= 25%
     - 19.2%
     - 5.9%
     - 4.8%
     - yes
   * - Static IR drop
     - <= 2%
     - 1.46%
     - 1.54%
     - 1.34%
     - yes
   * - Hold buffers
     -
     - 1144
     - 131
     - 134
     -
   * - Standard cells
     -
     - 41728
     - 40641
     - 39938
     -

Misses
~~~~~~

Release 2.1 misses one target that release 2.0 met and two aims:

- Global routing leaves 1 track of overflow in ``ntt_engine`` where detailed
  routing starts (none at release 2.0), on one gcell edge at x 87.8 um,
  y 32.5 um. This is the pin edge of the table store's southern SRAM, where
  the wires into its pins and those crossing over it share the upper
  horizontal layer (capacity 8, usage 9). Two attempts at release 1.3's layer
  adjustments did not remove it, soft blockages before the pin edges of the
  SRAMs without a partner (5 tracks) and a routability target of 0.70 in
  global placement (1 track, at another SRAM's pin edge). Every overflow of
  the trace builds lies at an SRAM edge or in the central band, and where it
  falls follows the placement. No third attempt with a cause to act on was
  found. ``ntt_engine_1200`` has none (2 tracks at release 2.0). The first
  detailed-routing iteration leaves fewer violations than at releases 1.3
  and 2.0, in the band too, and detailed routing ends without violations.
- Full-load standard-cell power is 29.17 and 34.03 mW, under both bounds
  (29.83 and 35.14 mW) but above the aims of 5% below release 1.3 (28.34 and
  33.91 mW). Standard-cell area is 6132.2 um2 in ``ntt_engine``, under its
  bound but above the aim of 2% below release 1.3 (6085.6 um2). The faster
  grade meets its aim (6342.3 against 6344.2 um2). No attempt on the aims
  was made beyond the two fixes above, which took 1.13 and 1.11 mW and 106.0
  and 75.9 um2 off release 2.0.

Timing and power
~~~~~~~~~~~~~~~~

Timing ranked first and gave nothing. Worst setup is +21.3 and +18.4 ps,
every ingress input keeps +56.4 and +51.0 ps, and hold +2.6 and +2.5 ps. The
worst paths of each level by class are in record ``release-2.1``. Setup is
limited in ``ntt_engine`` by the output staging's write into a data buffer
SRAM and the butterfly's reductions (+21.3 to +23.8 ps), and in
``ntt_engine_1200`` by the port reset into the egress registers and the lane
multipliers' partial products (+18.4 and +19.3 ps). Hold is closest at the
table store's SRAM write-data inputs in both grades (+2.6 and +2.5 ps at the
fast corner).

The power runs are at the typical corner, from zero-delay activity of the
testbench's runs on the scan-inserted netlist, each grade at its own period
(estimates, run ``signoff-12``):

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

Of the full-load standard-cell power, the sequential, combinational and
clock groups draw 10.86, 14.34 and 3.97 mW in ``ntt_engine`` (10.99, 14.63
and 4.68 mW at release 2.0, 10.88, 14.66 and 4.29 mW at release 1.3) and
12.55, 16.94 and 4.54 mW in ``ntt_engine_1200`` (12.40, 17.16 and 5.58 mW at
release 2.0, 12.47, 18.10 and 5.13 mW at release 1.3).

Open at release 2.1
~~~~~~~~~~~~~~~~~~~

No sign-off item is open in either level, and there is no ``tb/pending``.
``signoff/pending`` holds one row of the project's own, which sign-off does
not read. Besides the missed target and aims above, these are known:

- The hold repair's last margin is 4 ps in the flow's timing, and sign-off
  reads hold at +2.6 and +2.5 ps, both at the table store's SRAM inputs,
  whose timing sign-off estimates from the SRAM's typical view. A group error
  larger than the one measured in ``hold-1`` would show as hold buffers that
  the own step counts as excess.
- The starting utilization of ``ntt_engine``'s synthesized netlist is 54.5%,
  above the 53% +- 1.5% that sized the outline at release 1.0. The outline is
  now release 1.3's and held there, so the floorplan check reports the figure
  without judging it.
- The spare mapping stage searches up to four gates and 20 cone inputs, and
  prices every spare gate at 30 ps, which the ``map_cone`` trial on revision
  B showed to be far too low for an RVT XOR2 with 12 to 24 um of wire. It
  does not handle removed registers or added registers that feed each other,
  and it is not chained automatically into the metal-revision stage.
- The metal-revision stage (``REVISION=NAME``) was not run on revision B,
  since no revision is asked for yet. The mapping trials ran its edit and
  route procedures and sign-off's frozen check on revision B.
- The slow Liberty view of ``ntt_engine_1200`` may read port setup up to
  10 ps apart from the flat block, which the views check allows.
- Two mutants survive in every level, the two of release 1.0, both
  equivalent by reasoning (run ``verification-1``).
- The routed netlist's equality with the RTL is a proof but for 564 of
  23,896 and 580 of 23,898 compare points in the lane multipliers' partial
  products, which rest on 20,000 random cycles. Scan outputs are compared in
  functional mode only.
- The lane multipliers' partial-product stage was not split or restructured,
  because three carry-save variants were slower where it counts (record
  ``lanes-2``).
- The RTL is built for four lanes only, and ``LANES`` = 2 is not
  implemented (record ``lanes``).
- The IR drop is fed over the block's own M9 straps, because the
  accelerator's bump places were not given.
- The repairs before detailed routing keep the port nets from hold repair,
  which leaves the nets between a port and a data-enable mux open to it. In
  the development build ``dev4`` three ingress hold buffers went in there.
- The builder's limit does not bound the skew of every placement. With the
  same 35 ps limit the attempt ``tr-pins`` (record ``clock-tree-2``) read
  51.8 ps in ``ntt_engine_1200``, from the builder's own estimate of
  47.9 ps, and of the ten trace layouts built at 35 or 40 ps and signed off,
  two read over 40 ps. Release 2.1's skew (30.3 and 38.6 ps, 30.2 and
  37.3 ps in a build that differs after the tree) is a figure of its
  layouts, held by sign-off, not a property of the flow, and a new placement
  must be signed off again.
- The own power script failed on one trace build (``tr-hold15``'s
  ``ntt_engine_1200``). The power analysis stops at an instance
  ``$unnamedudp1`` that the simulation wrote into the activity file for a
  primitive of a cell model (STA-0169). Release 2.1's runs pass, and the
  cause was not traced.
- The trace builds of record ``clock-tree-2`` were signed off for timing,
  clocks, electrical rules and placement only, and ``tr-clone``'s builder
  option made no gate copy, for reasons not looked into.
- The development builds (``hb``, ``s``, ``e`` and ``dev`` runs of record
  ``recovery-1``) were not signed off, but for ``dev2`` to ``dev5``. Two
  scratch builds (``e2``, ``e5``) were partly overwritten by a make call at
  another thread count after their figures were read.

Release 2.0 and revision B
--------------------------

Release 2.0 (a146bba, runs ``signoff-10`` and ``signoff-11``) stays
buildable from its commit, and its record is ``release-2.0``. Revision B
changed the following against revision A, and release 2.1 added the
synthesis draws and the clock tree's limit:

- **Sources.** ``rtl/``, ``model/``, the bench and the cases are release
  1.3's eco2 sources byte for byte (record ``fold-1``). The case generator
  writes ``eco2_segments`` beside the other eleven runs, and the bench and
  its cases are locked as release 1.3 built them for eco2.
- **Hold.** The repairs before detailed routing fix only misses larger than
  30 ps and leave every port path alone, because the global-route estimate
  read every port group 12 to 54 ps low against sign-off while every unit
  and clock branch stayed within 7 ps at the median (record ``hold-1``). The
  last repair runs in the ECO stage on extracted parasitics, buffers only the
  ends that miss 4 ps, and routes only the changed nets. Hold buffers fell
  from 1,294 and 1,144 at release 1.3 to 108 and 134 (118 and 131 at release
  2.0), and the own step ``hold_excess`` counts the excess ones in sign-off's
  own timing (at most 5%). Release 1.3 had 69.0% and 60.8%, and release 2.1
  has none.
- **Ingress.** The flow's repairs see the ingress budget 30 ps tighter than
  the constraints give it, so that every ingress input keeps 30 ps at
  sign-off.
- **Thresholds.** Synthesis maps to RVT, LVT and SLVT. In the ECO stage,
  before its repairs, every cell whose worst setup path keeps 20 ps goes
  from SLVT to LVT and then from LVT to RVT, with no wire changed, since the
  flavours share one footprint (``flow/vt_recover.tcl``). The SLVT share fell
  from 11.3% and 19.2% to 2.7% and 4.8%, and leakage by more than half.
- **Synthesis draws** (release 2.1). Synthesis builds eight draws of the
  order in which it meets the gates and keeps the best by its own estimate
  (``SYNTH_TRIES=8``). Draws 3 and 4 stood, with 34,291 and 36,281 standard
  cells. A metal revision or spare trial synthesizes its patched sources with
  the base's draw alone, so that its netlist differs from the base's only
  where the patch does (``make print-synth-seed SEED_FROM=build/flow_1200``).
- **Clock tree** (release 2.1). The builder's skew limit is 35 ps in place of
  25 ps, which lay below its own reserve for legalizing and routing. The
  trees have 632 and 623 cells (616 and 734 at release 1.3, 766 and 802 at
  release 2.0), with the sinks mostly on BUFx4, and the clock plan's rules
  are unchanged.
- **Spares.** The spare groups are placed again by release 1.2's plan, and
  the 41 spare flip-flops are on the scan chains, D tied, the chains 962 or
  963 flops long (record ``spare-chains-1``). The chain records name them.
- **Next metal revision.** ``eco/base/`` holds the digests of both grades'
  routed databases (every instance and every shape of every layer), which
  the own step ``base_digest`` checks after each sign-off and the
  metal-revision stage checks before it starts. A metal revision is a folder
  ``eco/NAME`` of patches, built with ``REVISION=NAME``.

Both spare mapping trials ran on release 2.0's ``ntt_engine_1200`` (record
``eco-map-2``). ``map_flop`` took a spare flip-flop in its chain place and an
AOI21, and passed sign-off's slack, electrical and frozen checks at
833.3 ps. ``map_cone`` mapped onto three XOR2 spares and routed 10 nets on M2
to M4 with every upper layer held, but sign-off read its TLAST path at
-147.8 ps, which shows that the stage's price of a spare gate on a long wire
is too low. Neither ships. On release 2.1's ``ntt_engine_1200``,
``map_flop`` ran again with the patched sources at the base's synthesis
draw. It took ``spare_17_flop`` in its chain place, a NOR2 and an OR2, routed
7 nets with every layer above M4 held, and passed sign-off's slack,
electrical and frozen checks at 833.3 ps (new paths at +21.9 ps setup and
+21.0 ps hold at their worst, record ``eco-map-2``). It does not ship.

Revision A
----------

Revision A is the base of each grade (releases 1.0 and 1.1) with two metal
revisions on it, eco1 (release 1.2) and eco2 (release 1.3). Its six levels
are built and signed off from release 1.3's commit, which holds their
limits. To build them, clone this repository, check out f14c341, make
``build/`` a link to a folder outside the checkout, and run ``make signoff``
there (about 112 minutes on 15 cores, run ``signoff-9``).

Sign-off's lock check compares the checkout with the lock beside the
repository, which now holds revision B's bench and cases and no longer the
limits of the metal-revision levels. By that check's definition a sign-off
of f14c341 against today's lock fails there, and this was not run. Its
layouts and other checks are as release 1.3 recorded them. Releases 1.0
(5a10dc3), 1.1 (8ea2fe2) and 1.2 (dc5e7fd) stay buildable from their
commits.
