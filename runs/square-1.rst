ntt_engine_square: outline, floorplan and clock tree (record square-1)
======================================================================

``ntt_engine_square`` is release 2.1's ``ntt_engine`` in a square outline.
This record gives the builds that decided its floorplan, power grid, clock
tree limit and hold margin, the tree's skew by branch, and its figures
against release 2.1's ``ntt_engine`` (run ``signoff-12``). Every build was
made at 7 threads from the working checkout of the time, and every one synthesized
the same netlist as ``ntt_engine`` byte for byte (34,291 cells, the draw
that stands in release 2.1).

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Settings
     - Builder's own skew estimate, tree buffers
     - Sign-off skew, rise
     - Setup, hold at sign-off
     - IR drop
   * - ``sq1``
     - the base's floorplan scripts, grid offsets and 35 ps limit on the
       square outline
     - 34.7 ps, 636
     - 34.9 ps, +0.2
     - +19.2, +1.4 ps
     - 1.69%
   * - ``sq2``
     - grid centred on the core, 35 ps
     - 46.6 ps, 648
     - 43.1 ps, -3.5
     - +21.0, +1.6 ps
     - 1.35%
   * - ``t40``
     - as ``sq2`` at 40 ps: the same tree and layout, byte for byte
     - 46.6 ps, 648
     - 43.1 ps, -3.5
     - +21.0, +1.6 ps
     -
   * - ``t30`` = ``sq3``
     - as ``sq2`` at 30 ps
     - 30.2 ps, 698
     - 33.4 ps, +3.2
     - +22.3, +0.9 ps
     - 1.35%
   * - ``sq-hold15``
     - as ``sq3``, hold repair before routing at -15 ps in place of -30
     - 30.2 ps, 698
     - 33.6 ps, +3.4
     - +17.8, +0.9 ps
     -
   * - ``sq-p1t30``
     - ``sq1``'s grid offsets at 30 ps
     - 20.3 ps, 742
     - 22.4 ps, +2.1
     - +22.0, +1.3 ps
     -
   * - ``sq4``, record run ``signoff-14``
     - as ``sq3``, with the ECO's SRAM hold margin
     - 30.2 ps, 698
     - 33.4 ps, +3.2
     - +22.3, +3.4 ps
     - 1.37%

``sq1``, ``sq2``, ``sq3`` and ``sq4`` went through the whole sign-off,
which failed only its record check before ``sq4`` recorded the level. The
own scripts ran in full on ``sq1`` (scan shift and power again after the
scripts learnt the level's macro name, the digest not yet written) and on
``sq4``, on ``sq2`` up to the clock slew and on ``sq3`` up to the views
check, which failed (below). ``t40``, ``sq-hold15`` and ``sq-p1t30`` were
signed off for ``clocks`` and ``slack`` alone. The rise is sign-off's clock
skew figure less the builder's estimate.

Floorplan
---------

The plan's start, the base's rows of five SRAMs on the north and south core
edges with the flanks as narrow as their logic allows, was placed and
routed first (``sq1``). It left no global-route overflow, detailed routing
ended without violations, every region stayed under 60% and sign-off passed
every timing check, so no other arrangement was tried. The specification
(section *Square outline*) derives the rows, channels and band. The routed
release layout reads, from the floorplan check:

.. list-table::
   :header-rows: 1

   * - Region
     - Cell density
   * - West flank, east flank
     - 27.7%, 11.6%
   * - Central band (68.82 um high)
     - 47.7%
   * - Gaps in the north row, west to east
     - 16.8%, 52.0%, 48.0%, 22.3%
   * - Gaps in the south row, west to east
     - 23.1%, 49.7%, 50.1%, 18.3%
   * - Starting utilization, placed taps
     - 53.1%

Power grid
----------

In ``sq1`` the M7 straps and the M8/M9 mesh kept the base's offsets from
the core's corner, so the mesh ended 15.7 um short of the north and east
edges and 5.7 um from the others, and the static drop was 1.69%. With both
centred on the core (``sq2`` onwards, ``flow/config_square.mk``) it was
1.35% on the same pitches.

Clock tree limit
----------------

The base's limit of 35 ps rested on the rise from the builder's estimate to
sign-off's figure on the base's outline. On the square's release placement
the builder gave one and the same tree at 35 and at 40 ps, with its own
estimate at 46.6 ps, past either limit, and sign-off read 43.1 ps. The
earliest pins were 16 free-clock ingress flops in the west flank (247.6 ps
at the slow corner, reached through five tree buffers from the root at
x = 73.4 um and back west) and the latest the butterfly's second rotation
(290.7 ps, behind its bank gates). At 30 ps the builder kept its limit
(30.2 ps) with 50 more buffers, and sign-off read 33.4 ps. The largest rise
over the five builds that kept the limit is +3.4 ps, so 30 ps leaves 6.6 ps
to the 40 ps target. The limit is set in ``tools/tools.mk`` for this level
alone.

Skew by branch, slow corner, in the release build and in ``sq-hold15``,
which differs from it after the tree only (``flow/clock_branches.py``):

.. list-table::
   :header-rows: 1

   * - Measure
     - Release build (``t30``, the tree of ``sq4``)
     - ``sq-hold15``
   * - Sign-off's figure
     - 33.4 ps
     - 33.6 ps
   * - Earliest pin, branch
     - ``u_sequencer.u_egress_stage.set``, free clock, 254.4 ps
     - the same, 253.7 ps
   * - Pins within 5 ps of the earliest
     - 134 on the free clock, 48 behind ``u_table_store.u_convert_gate``
     - 134 on the free clock, 19 behind ``u_table_store.u_convert_gate``
   * - Latest pin, branch
     - ``u_ingress.stage_data[84]``, ``u_ingress.u_stage_gate``, 287.8 ps
     - the same, 287.3 ps
   * - Pins within 5 ps of the latest
     - 105 behind ``u_ingress.u_stage_gate``, 25 behind two read crossbar
       gates
     - 105 behind ``u_ingress.u_stage_gate``, 26 behind two read crossbar
       gates
   * - Plan's measure (every register and SRAM pin, no derate)
     - 36.2 ps, the same two ends
     - 36.7 ps, the same two ends

The latest pins are the ingress staging flops at the west edge, as in
releases 1.3 to 2.1 of the base, and the SRAMs are at neither end. No SRAM
is clocked later.

SRAM hold margin
----------------

``sq3`` passed sign-off (hold +0.9 ps) but failed the own views check: the
parasitics view read fast-corner hold at +4.1 ps against sign-off's +0.9 ps,
3.2 ps apart against the check's 3 ps. The worst end in both is the twiddle
SRAM's ``wd_in[18]``, fed from ``u_table_store.write_data_q[18]`` through an
INVx4 whose net also reaches the coset SRAM across the 68.8 um band
(24.8 fF). The flow's extraction, which the ECO stage and the views share,
reads that net's hold 3.2 ps higher than sign-off, so the ECO's 4 ps margin
left sign-off with 0.9 ps. In the base the same ends read 1.0 ps apart. The
ECO stage of the square now times the SRAM clock pins with 4 ps more hold
uncertainty (``ECO_SRAM_HOLD_MARGIN``, ``flow/sram_hold_margin.tcl``), in
its own sessions alone, which pads the SRAM data inputs beyond the other
ends. ``sq4`` is the result: the ECO put in 88
cells against 60, sign-off reads hold at +3.4 ps, the views at +4.1 ps, 0.6 ps
apart, and 0 of 110 hold buffers are excess. The tree, and so the skew of
33.4 ps, is that of ``sq3``, which differs from ``sq4`` after the tree only.

Against release 2.1's ntt_engine
--------------------------------

Both columns come from the same bench runs, windows, corner and period
(``make figures``; ``flow/square_table.py`` writes the table):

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

The square draws 0.28 mW more standard-cell power at full load and has
9.6 um2 more standard-cell area than release 2.1's ``ntt_engine``, both
within release 2.1's bounds. By group:

.. list-table::
   :header-rows: 1

   * - Group
     - Power, ``ntt_engine`` 2.1 / square (mW)
     - Area, ``ntt_engine`` 2.1 / square (um2)
   * - Sequential (flops)
     - 10.864 / 10.856 (-0.008)
     - 2804.9 / 2806.7 (+1.7)
   * - Combinational (logic, repair, hold, port and tie cells)
     - 14.337 / 14.276 (-0.061)
     - 3201.0 / 3189.1 (-11.9)
   * - Clock (tree buffers, gates and clock wire)
     - 3.968 / 4.313 (+0.345)
     - 126.3 / 146.0 (+19.7)

The difference is the clock tree. At 30 ps the builder made 698 buffers
against 630 in the base at 35 ps and drove more sinks from larger ones
(``flow/clock_power.py`` on the full-load run): BUFx12f 77 against 28
(+0.340 mW), BUFx8 156 against 92 (+0.241 mW), BUFx4 357 against 403
(-0.232 mW), BUFx16f 110 against 109 (+0.012 mW). The clock wire fell from
0.883 to 0.867 mW and the gates stayed at 0.150 mW. The routed wire is 2.8%
shorter (390,268 um against 401,352 um in sign-off's figures), and the
repair put in 150 buffers and 179 logic cells fewer, which pays for part of
the tree in area. Where the wire was saved was not traced.

Not run
-------

- Another SRAM arrangement than the plan's start, since the first placed
  trial met every target.
- The trial builds ``t40``, ``sq-hold15`` and ``sq-p1t30`` were signed off
  for ``clocks`` and ``slack`` alone, and ``sq3``'s own steps after the views
  check did not run, since it was replaced by ``sq4``.
- The builder's limit of 30 ps rests on two placements of the square. A
  placement that moves the builder's result past its limit, as 35 ps did,
  must be signed off again.
