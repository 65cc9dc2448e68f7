route-7
=======

Both grades of release 1.1 start detailed routing with global-route overflow:
1 track in ``ntt_engine`` and 2 in ``ntt_engine_1200`` (runs ``dev2`` and
``dev2-1200``, the databases of the release runs). Detailed routing then ends
without violations. This run tried two changes against it, each on both grades
at 8 threads from the same commit, judged at the end of global routing by the
overflow that the stage leaves (``global_route_overflow.txt``).

Where the overflow is
---------------------

Each overflowing gcell edge is one track over in the horizontal direction,
inside the central band. In ``dev2-1200`` the two edges lie side by side at
x = 103.2 to 104.3 um, y = 58.1 to 58.7 um, and the nets through them are
datapath nets of output staging, egress and the data buffer with one clock
branch net (``clknet_0_u_output_staging__0010_``, on the double-width rule).
In ``dev2`` the one edge lies at x = 95.8 um, y = 74.1 um, among lane
multiplier and egress nets.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - reason
     - ``ntt_engine``
     - ``ntt_engine_1200``
   * - ``dev2`` (reference)
     - 
     - 1 track
     - 2 tracks
   * - double-width rule only on nets above the clock gates (49 nets against
       250), gated branches on the default rule
     - a clock branch net on the double rule crosses the faster grade's
       overflow, and the rule takes two tracks a layer
     - not reached (stopped once the other grade had failed)
     - 4 tracks (x = 103.7 um, y = 65.0 um and three edges at x = 36 um)
   * - routability-driven placement aiming at 70% of the routing capacity in
       place of 75%
     - the overflow sits where the band is densest, and a lower target swells
       the cells there further
     - 2 tracks
     - 5 tracks (two at x = 103.7 um, y = 62.1 to 63.3 um, three elsewhere)

Neither change removed the overflow, and each moved it or made it worse, so
both were dropped and the release keeps the flow of ``dev2``. In the faster
grade an edge at x = 103.7 to 104.3 um in the band's middle recurs in all three
builds, which suggests a column of low horizontal capacity there. It was not
traced further. With release 1.0's five attempts on the same kind of overflow
(``route-6``), the item stands in ``signoff/pending`` as a target of the
project's own.
