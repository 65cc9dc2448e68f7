Global-route overflow of revision B (run route-8)
=================================================

Revision B aims at no global-route overflow where detailed routing starts, at
release 1.3's layer adjustments or tighter. The adjustments stay as release
1.3 set them, and the count is the flow's own (``global_route_overflow.txt``
after the last global route update). Beside it, ``make drt-first`` runs the
flow's detailed route step on a scratch copy of the global route for its
first iteration alone and counts the violations that iteration leaves, in the
whole block and in the central band between the SRAM rows (y 43.08 to
77.86 um).

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Overflow, ``ntt_engine`` / ``ntt_engine_1200`` (tracks)
     - First iteration, all / central band
   * - release 1.3 (``signoff-9``)
     -
     - 0 / 1
     - 1835 / 979 and 1797 / 878
   * - ``hb1``, ``dev2``
     - synthesis to RVT and LVT only
     - 1 / 12, 4 / 20
     - not run
   * - ``s3``, ``e1``, ``e2``
     - synthesis to all three thresholds, three placements
     - 0 / 3, 1 / 0, 1 / 0
     - not run
   * - ``e3``
     - routability target 0.70 in place of 0.75
     - 2 / 0
     - not run
   * - ``e4``
     - clock clusters up to 35 um across (``ntt_engine`` only)
     - 0 / -
     - 1785 / 944
   * - ``e5``
     - placement density 0.55 in place of 0.50 (``ntt_engine`` only)
     - 3 / -
     - not run
   * - ``e7``
     - the band's middle (x 98 to 116 um, y 47 to 62 um) at 60% density
     - 2 / 2
     - not run
   * - ``dev4``
     - hold repair before detailed routing down to -15 ps
     - 0 / 1
     - 1783 / 892 and 1589 / 786
   * - ``dev5``, revision B (``signoff-10``)
     - the flow of release 2.0, hold repair before detailed routing down to
       -30 ps
     - 0 / 2
     - 1732 / 896 and 1578 / 754

In every build that left overflow in the band, it stood between x 103 and
110 um and y 50 and 58 um, horizontal, one track over on one or two gcell
edges, among the butterfly's adders and the output staging's clock nets.
Revision B's ``ntt_engine_1200`` has two tracks at x 108.87 um, y 55.29 and
57.57 um, one each (capacity 13 and 18). Thinning the placement there (``e7``) moved the
overflow into two SRAM channels instead. The other settings moved the count
between grades without removing it, as route-6 found for release 1.0, and
were not taken. The first iteration of detailed routing leaves fewer
violations in revision B than in release 1.3, in the band too, and detailed
routing of both grades ends without violations.

What was not checked: the first-iteration count of the builds marked "not
run", and whether a tighter layer adjustment alone clears the track.
