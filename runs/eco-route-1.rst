eco-route-1
===========

Release 1.2 makes its functional change as a metal-only ECO on the routed
``ntt_engine``. A few instance pins move to spare or tie cells that are already
placed, and only the changed nets are routed again, so that the base layers
and the masks of M5 to M7 stay as they are. The route must therefore leave
every other net's wires and vias where they are, and keep the changed nets on
M1 to M4. This run finds what the router needs for that, and gives the script
``flow/eco_route.tcl`` and the checker ``flow/def_wires.py``. It also reads
how sign-off's ``[frozen]`` table judges such a layout. All runs were made at
4 threads on scratch copies, in ``build/eco_route``, of the release builds of
runs ``signoff-6`` and ``signoff-1200-2`` (``6_final.odb``, ``5_route.odb``
and the final DEF).

Using the script
----------------

You edit the connections in a router session that holds the routed block,
set ``eco_nets`` (or ``ECO_NETS`` in the environment) to every net that lost
or gained a pin, source the script and write the database. The test edit of
this run reads:

.. code-block:: tcl

   read_db 6_final.odb
   set block [ord::get_db_block]
   set pin [[$block findInst u_egress._0435_] findITerm A]
   $pin disconnect
   $pin connect [$block findNet u_egress._0419_]
   set eco_nets {u_egress._0022_ u_egress._0419_}
   source flow/eco_route.tcl
   write_db 6_final_eco.odb
   write_def ntt_engine.def

Run it as ``$OPENROAD_EXE -exit -no_init -threads 4 edit.tcl``. The script
takes the old wires off the changed nets, sets the wire type of every other
net but the supply nets to FIXED, and routes with
``set_routing_layers -signal M2-M4`` and ``detailed_route -top_routing_layer
M4``. It then puts back each net's wire type and the flow's layer range
(``MIN_ROUTING_LAYER`` to ``MAX_ROUTING_LAYER``), and checks the whole block
again with ``drt::check_drc``. A violation left by the route or found by that check stops
the script with an error, and the reports are ``$OUT.drc.rpt`` and
``$OUT.check.rpt``. ``ECO_TOP_LAYER`` gives a net that cannot close on M4 more
layers.

You then compare the new DEF with the start::

   python3 flow/def_wires.py START.def ntt_engine.def --allow u_egress._0022_ u_egress._0419_

It prints each net whose regular or special wiring differs, with the layers
of the removed and the added shapes, the count ``nets_rerouted`` and whether
any differing shape lies on M5 to M7 (``--upper``). It exits with 1 if a net
outside the allowed list differs, and with 2 if a file is missing or a line of
a DEF cannot be read. A net whose wire type alone changed is reported too. Two
DEFs of ``ntt_engine`` take about 16 s.

What the router needs
---------------------

A plain incremental route, as ``flow/eco.tcl`` does it, left the test edit's
neighbours alone but moved other nets on the larger edits. Lowering its top
layer to M4 routes again every net that has wire above M4, so it cannot go
without a hold. dont_touch did not hold the neighbours. The method of
sign-off's closing notes (``signoff help closing``, section ECOs), which turns
every held net into special wiring, held them, and so did the wire type FIXED
on every other net. The comparison on the central band let the changed nets
use M7:

.. list-table::
   :header-rows: 1

   * - method
     - test edit (2 nets)
     - 8 moves in lane 1 (15 nets)
     - 40 moves in the central band (75 nets)
   * - plain incremental route, top layer M7
     - none changed
     - 2 other nets changed (``g_lane[1].u_multiplier.u_partial._1016_``,
       ``net1568``), new wires up to M7
     - 2 other nets changed
   * - plain route with ``-top_routing_layer M4``
     - 7,048 nets changed, 39,663 violations left
     - not run
     - not run
   * - dont_touch on every other net, M2 to M4
     - not run
     - 3 other nets changed, ``net1568`` on M5
     - not run
   * - every other net as special wiring
     - none changed
     - none changed
     - none changed
   * - wire type FIXED on every other net (the script)
     - none changed
     - none changed
     - none changed

The script takes FIXED. The held nets stay regular nets with their own rules
(the double spacing of the clock nets among them), which special wires do not
carry, and the script takes 1.6 to 2.2 s where the special wiring, which
copies about 830,000 shapes, took 3.6 to 4.1 s. The router reads its own
database, so neither method needs a scratch session from the DEF or a splice
of the new wiring into it. Note that the hold by FIXED is a
behaviour seen in every case of this run, not a documented one, so you must
run ``flow/def_wires.py`` and sign-off's ``frozen`` check on every ECO.

Results
-------

The test edit moves input A of ``u_egress._0435_``, the inverter that drives
the ``m_axis_tuser[1]`` output flop's D pin, from ``u_egress._0022_`` to the
nearby ``u_egress._0419_``. In ``ntt_engine_1200`` the flop's D is driven by
the AND gate ``u_egress._0436_``, whose input A was moved the same way. The
larger edits move input A of two-input gates to nets driven 12 to 40 um away.
Every case ended with no violation in the route or in the check of the block,
and ``flow/def_wires.py`` passed with no other net changed:

.. list-table::
   :header-rows: 1

   * - case
     - nets routed
     - layers of the new wiring
     - nets that lost wiring on M5 to M7
     - script / whole run
   * - test edit, ``ntt_engine``, ``6_final.odb``
     - 2
     - M1 to M3, V1, V2
     - none
     - 1.8 / 2.4 s
   * - test edit, ``ntt_engine``, ``5_route.odb``
     - 2
     - M1 to M3, V1, V2
     - none
     - 1.6 / 2.2 s
   * - test edit, ``ntt_engine_1200``, ``6_final.odb``
     - 2
     - M1 to M3, V1, V2
     - none
     - 1.8 / 2.4 s
   * - 8 moves in the lane 1 multiplier, about 30 um
     - 15
     - M1 to M4, V1 to V3
     - 8
     - 2.0 / 2.7 s
   * - 30 moves over the die, about 15 um
     - 60
     - M1 to M4, V1 to V3
     - 17
     - 2.2 / 2.7 s
   * - 80 moves over the die, about 25 um
     - 157
     - M1 to M4, V1 to V3
     - 51
     - 2.1 / 2.5 s
   * - 40 moves at x = 150 to 175 um, about 12 um
     - 75
     - M1 to M4, V1 to V3
     - 15
     - 1.8 / 2.1 s

Each run peaked at 380 to 450 MB. The machine carried other jobs meanwhile
(load 9 to 12 on 15 cores). The test edit's log and comparison:

.. code-block:: text

   edit: u_egress._0435_/A from u_egress._0022_ to u_egress._0419_
   eco_route: 2 nets to route on M2-M4
   eco_route: 43057 nets fixed
   eco_route: 0 routing violations, 0 in the check of the block, 1.8 s

   net u_egress._0022_ differs: 7 removed (M1 V1 M2 V2 M3), 0 added (none), wiring ROUTED -> none, NETS, allowed
   net u_egress._0419_ differs: 1 removed (M1 V1 M2), 9 added (M1 V1 M2 V2 M3), NETS, allowed
   nets_rerouted 2
   upper_layer_changes no: shapes on M5 M6 M7 removed from 0 nets, added to 0
   def_wires: PASS

Apart from these two nets and the leading comment, the DEF written after the
ECO equals the release DEF line for line, wire types included. The database
written by the script gives the same DEF when it is read again, and the edit
gave the same DEF with the nets passed in ``ECO_NETS``.

The checker was seen to fail on a copy of the ECO DEF in which one M2 segment
of ``_2024_``, the ``m_axis_tlast`` flop's output next to the edit, was moved
up one track (exit 1):

.. code-block:: text

   net _2024_ differs: 1 removed (M2), 1 added (M2), NETS, NOT ALLOWED
   def_wires: FAIL 1 nets outside the allowed list differ

A missing DEF and an unknown via name each gave exit 2. An early trial that
did not put the wire types back was reported with 42,992 nets
``wiring ROUTED -> FIXED``.

Sign-off's frozen table
-----------------------

A scratch configuration includes ``signoff/ntt_engine.limits.toml``, names
``design.json``, the final DEF under ``[files]`` and the SRAM under
``[[macro]]`` (without it the layout cannot be read), and holds:

.. code-block:: toml

   [frozen]
   start = "<final DEF of the release build of signoff-6>"
   keep = ["base_layers"]
   layers = ["M5", "M6", "M7"]

Each ``signoff run X.toml --only frozen`` took 60 to 74 s:

.. list-table::
   :header-rows: 1

   * - final DEF
     - ``layers``
     - result
     - nets_rerouted
   * - (a) release DEF with a comment line added
     - M5, M6, M7
     - pass
     - 0
   * - (b) test edit
     - M5, M6, M7
     - pass
     - 2
   * - (c) one M5 segment of ``net2710`` moved one track (48 nm) east
     - M5, M6, M7
     - fail: ``layer/M5: 1 changes: net2710 (wire new at 184.668 45.276)``
     - 1
   * - (d) one M2 segment of ``_2024_`` moved one track up
     - M5, M6, M7
     - pass
     - 1
   * - (e) one VIA45 of ``net2710`` moved one track east
     - M5, M6, M7
     - fail: ``layer/M5: 1 changes: net2710 (VIA45 new at 184.668 45.468)``
     - 1
   * - (e)
     - V4, V5, V6
     - fail on ``layer/V4``, same change
     - 1
   * - (c)
     - V4, V5, V6
     - pass
     - 1
   * - (c) or (e)
     - m5, m6, m7 or met5 or via
     - error: ``the layers are V0, M1, V1, M2, ..., M9, V9, Pad``
     - 1
   * - (f) the filler ``FILLER_0_1001`` moved one site
     - M5, M6, M7
     - fail on ``base_layers``: the cell gone from 55.134 1.08 and new at
       55.188 1.08
     - 0
   * - 8 moves in the lane 1 multiplier
     - M5, M6, M7
     - fail: 8 changes on M5, 7 on M6, 2 on M7, such as
       ``_2584_ (VIA45 gone from 118.332 74.124)``
     - 15

cells_added, cells_removed, cells_resized and cells_moved were 0 in every
case, (f) included. So ``layers`` takes the names exactly as the technology
LEF spells them (M1 to M9, V0 to V9, Pad), and any other spelling is an error
that lists them, never a silent pass. A metal name holds the wires on that
metal and the vias that land on it (M5 held VIA45 in case (e), M6 held VIA56
and M7 held VIA67 in the 8 moves), and a cut name holds only the vias through
that cut. ``layers = ["M5", "M6", "M7"]`` therefore holds the cuts V4 to V6
as well. ``keep = ["base_layers"]`` compares every instance and its place,
fill included, and a pin moved to another net does not change it.
nets_rerouted counted exactly the nets that each DEF changes. Sign-off refuses
a final DEF that equals the start (``frozen.start is the final layout
itself``), so case (a) is a copy with one comment line.

Weaknesses and what was not checked
-----------------------------------

- A changed net that had wiring on M5 to M7 loses it, because the script
  routes the net anew on M1 to M4, and sign-off's frozen check then fails
  (the 8 moves). With the old wires of the changed nets kept for the router
  to reuse, it routed those nets anew all the same on M4, and left 125
  violations when M7 was allowed (special wiring hold). An ECO that must keep
  M5 to M7 needs its pins moved so that no changed net has wire there.
- An ``ECO_TOP_LAYER`` below M4 stops at global routing, since the SRAM pins
  lie on M4. The wire types were put back before the error, as intended.
- The stop on violations was not reached with the final script, because no
  case left any. The same lines stopped the trial with 125 violations.
- Timing, crosstalk and antennas after the ECO were not checked beyond the
  router's own antenna cure, nor were sign-off's routing, drc and lvs checks
  or the GDS of an ECO layout.
- The supply nets were never changed in these DEFs, so how ``layers`` treats
  special wiring was not seen.
