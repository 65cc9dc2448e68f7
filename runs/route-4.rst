route-4
=======

Until ``route-3`` the placer put every unit where its connections pulled it.
Ingress landed at 84 um east of the west edge and egress at 103 um, in the
middle of the die, because both reach all eight banks, while the flanks held
lane multipliers. The floorplan gives ingress, the sequencer and the reset
stages the west flank, by the ingress pins, and egress the east flank.

Two changes made it so. ``flow/regions.tcl`` puts the flank units into
inclusive regions before the first global placement. ``flow/macros.tcl`` now
sizes each flank for its units at half density, at least 8 um, instead of
giving the flanks and the gaps equal shares: with 22 um flanks that held only
the flank units, the other cells crowded the gaps to 58.5% density.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - ingress and egress, median x (um)
     - 84, 103
     - 4, 187
   * - flank width (um)
     - 21.9
     - 8.0
   * - densest region
     - 55%
     - 49%
   * - global route overflow (tiles)
     - 121
     - 63
   * - setup WNS after placement, slow (ps)
     - +18.3
     - -23.0
   * - setup WNS routed, slow (ps)
     - +20.9
     - +21.0
   * - hold WNS routed, fast (ps)
     - +6.9
     - +6.9

Sign-off's timing, layout and deck groups passed on ``route-4`` (setup
+27.9 ps, hold +4.3 ps). After placement, with ideal clocks, the worst path now
runs from ``s_axis_tlast`` through 13 cells of ingress logic to the
``s_axis_tready`` register (-23.0 ps against the 420 ps input budget). The
next ones run from ``u_ingress.packet_remaining[6]`` in the west flank to the
read crossbar's operand registers at the east end of the band (-2.8 ps). Both
are repaired after the clock tree.
