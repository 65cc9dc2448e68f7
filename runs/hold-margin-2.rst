hold-margin-2
=============

The flow repairs hold with ``HOLD_SLACK_MARGIN`` = 12 ps, which run
``hold-margin-1`` derived on release 1.0's block at 937.5 ps. This run repeats
that measurement on the faster grade's routed block (run ``dev1-1200``,
``ntt_engine_1200`` at 833.3 ps, RTL of commit ce3e96f), so that the margin
is not carried over unexamined. Hold does not depend on the period, but the
faster grade has more registers, more SLVT cells and other placements.

Method
------

As in ``hold-margin-1``: ``flow/hold_compare.tcl`` times ``6_final.odb`` at
the fast corner in the functional mode (``GRADE=1200``) with placement
estimates, global-route estimates and sign-off's own ``parasitics/FF.spef``,
and ``flow/hold_compare.py`` subtracts sign-off's hold slack from each
estimate on the 6,780 endpoints under 30 ps at sign-off. Sign-off's hold WNS
on this block is +11.7 ps. With sign-off's SPEF the session matches sign-off
within 0.1 ps everywhere.

Results
-------

Estimate minus sign-off hold slack (ps), endpoints under 30 ps at sign-off:

.. list-table::
   :header-rows: 1

   * - model
     - endpoints
     - count
     - median
     - 99th percentile
     - worst
   * - global route
     - flop D
     - 940
     - +1.3
     - +10.5
     - +14.6
   * - global route
     - flop SI
     - 5,807
     - +0.4
     - +3.4
     - +13.5
   * - global route
     - SRAM input
     - 33
     - +10.2
     - +23.1
     - +24.6
   * - global route
     - endpoints under 14 ps at sign-off
     - 19
     -
     -
     - +1.2
   * - placement
     - flop D
     - 940
     - +1.7
     - +9.2
     - +20.0
   * - placement
     - SRAM input
     - 33
     - +5.6
     - +60.3
     - +75.2

The last repair's estimate reads flop endpoints at most 14.6 ps above
sign-off (99th percentile 10.5 ps), against 9.6 ps on release 1.0's block.
The worst of these endpoints have 20 ps or more of hold at sign-off, and the
19 endpoints under 14 ps at sign-off read at most 1.2 ps optimistic. SRAM
inputs again read up to 25 ps optimistic, and again have over 20 ps at
sign-off.

Decision
--------

The margin stays at 12 ps for both grades. It covers the 99th percentile of
flop endpoints with 1.5 ps to spare, and sign-off's hold passed at +11.7 ps
on this block. It does not cover the single worst flop endpoint (14.6 ps),
so a block whose nearest-to-failing endpoint happened to be one of the most
optimistic could miss hold by up to 2.6 ps at sign-off. The ECO stage, which
times hold on extracted parasitics and repairs what misses, is the guard
against that case.
