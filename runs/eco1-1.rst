eco1-1
======

The metal-only ECO eco1 on the routed bases of run ``base-1``, in both grades,
from the working tree at commit 3843722, and sign-off of the two ECO levels.
The patch is ``eco/eco1/rtl.patch``: a flagged tile's ``m_axis_tuser[1]`` on
every result beat.

Finding the patch
-----------------

Synthesis of the patched RTL differs from the base in the structure of 4,191
of 7,659 registers in ``ntt_engine`` (4,324 in ``ntt_engine_1200``), though
the RTL changed in one term. Of those, 161 (159) have logic of ``u_egress`` in
their cone, and only ``u_egress.m_axis_tuser[1]`` changes its next state,
over 10 cone inputs::

    eco patch: u_egress.m_axis_tuser[1]$_SDFF_PP0_: next state changes, 10 leaves

The first search tried ties only. In ``ntt_engine`` the flag's gate, an OA33,
takes ``~(result & last)`` from an OR2 that also feeds the ``m_axis_tlast``
logic, so no tie gives the new function without changing TLAST. The search
now also moves a pin to a net of the cone or of ``u_egress``, and found four
moves of ``u_egress._0434_/B2``.

In ``ntt_engine_1200`` the first choice tied the input of a buffer on the
``last_d[2]`` path, 8.2 um from a spare tie-low. The views then failed::

    scan chains: fault: g_lane[1].u_multiplier.u_partial.q[113]$_DFF_P_: SI comes from spare_17_tie_low (TIELOx1_ASAP7_75t_R)

The buffer also drove a scan input, which the search had not counted as a
load. Scan inputs, clock gate enables and macro pins in a gate's fan-out now
count as loads that must keep their function, and 13 edits remain, all on
``u_egress._0434_/B2``.

Holding the upper layers
------------------------

The first route of ``ntt_engine`` moved B2 to ``net3958``, 2.0 um away, and
routed it again on M2 to M4. ``flow/def_wires.py`` then showed::

    net net3958 differs: 38 shapes removed on M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, 28 added on M1 V1 M2 V2 M3 V3 M4
    upper_layer_changes yes: shapes on M5 M6 M7 removed from 1 nets, added to 0 (net3958)

Keeping the net's old wire did not help: the router routed the whole net
anew. The stage now takes a source with wire on M5 and above only when no
other serves, and chose ``u_egress._0010_`` (M1 and M2 only), 1.3 um away.

In ``ntt_engine_1200`` every edit moves B2 off ``net914``, whose wire runs on
M5 and M6, so routing that net again would change those masks too. The old
net is now cut instead of routed again. Taking off only the V1 cut on the pin
left the M2 wire over it, and the router found no access point for the pin
(DRT-0073). Trimming every hanging path on M1 to M4 then left an upper via
without its M4 landing, a minimum-area fault. The trim now stops at a path
that meets an upper via. Ties are taken over moves to live nets within
100 um, since they load no switching net, so the faster grade ties B2 low
from ``spare_13_tie_low``, 15.2 um away.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ntt_engine_eco1``
     - ``ntt_engine_1200_eco1``
   * - Edit
     - ``u_egress._0434_/B2`` from ``u_egress._0021_`` to ``u_egress._0010_``
     - ``u_egress._0434_/B2`` from ``net914`` to ``spare_13_low``
   * - Spare cells used
     - none
     - ``spare_13_tie_low``
   * - Shapes cut off the old net
     - 5 (M1 to M3)
     - 5 (M1 to M4)
   * - New net's wire
     - 6 shapes added on M1 to M3
     - routed again, 11 shapes before and 23 after, on M1 to M4
   * - Nets rerouted (sign-off ``frozen``)
     - 2
     - 2
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Base digest of the ECO's DEF
     - equal
     - equal
   * - Setup, hold (slow, fast corner)
     - +3.5 ps, +11.4 ps
     - +11.2 ps, +7.2 ps
   * - Egress endpoints from ``rst_n``
     - +72.7 ps worst, ``m_axis_tuser[1]`` +140.0 ps
     - +34.6 ps worst, ``m_axis_tuser`` +72.7 ps or more

Each ECO stage ran in about 4 s at 7 threads, with no routing fault in the
route or in the check of the whole block. Sign-off passed 29 checks of each
ECO level, ``frozen`` (10 items) and the goals among them, and failed
``record`` only, because ``runs/signoff.csv`` had no row for the ECO levels
yet. Equivalence with the resynthesized patched RTL passed, with 564 and 568
of 23,860 compare points (``ntt_engine_eco1``, ``ntt_engine_1200_eco1``)
resting on random cycles. The own scripts passed.

The digest check was seen to fail on the routed base of ``ntt_engine`` with
one cell moved by one site (``tests/cases/own/derive.py cell-moved``)::

    base digest: instances differs: 106003 against 106003 committed
    base digest: FAIL: /tmp/moved/ntt_engine.def is not the base of eco/base/ntt_engine.digest

The start from the base commit's flow was tried in a scratch clone with a
comment added to ``flow/pins.tcl``, a base input. ``make eco REVISION=eco1``
then unpacked commit dc5311e under ``build/eco_start``, built its base there
and made the ECO on it::

    == the base inputs differ from dc5311e: building its base in build/eco_start/dc5311e
    base digest: PASS, build/eco_start/dc5311e/build/flow/final/ntt_engine.def equals eco/base/ntt_engine.digest

The first try failed, because make passed ``REVISION=eco1`` on to the
unpacked commit's own make, which then looked for a start of its own. The
Makefile now builds that base with ``REVISION=base``.

Not checked
-----------

The eco1 patch needs no new gate, so the spare gates and flip-flops were not
used, and the stage has no step that maps onto them. The old nets keep a
stub of wire that no longer reaches the moved pin (on M4 and M5 in the
faster grade); sign-off's routing, DRC and LVS checks passed with it.
