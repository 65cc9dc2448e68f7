first-1200
==========

Release 1.0's netlist, synthesized at 937.5 ps from the RTL of commit
2dcc050, taken through floorplan, placement and clock tree at 833.3 ps
(``GRADE=1200``, 8 threads). The point was to see which path classes the
faster clock breaks before any RTL change, and which of them the flow closes
alone. A second run, ``resynth-1200``, synthesized the same RTL at 833.3 ps
and placed it, to separate what synthesis gains from what the RTL must give.

Endpoints are listed by ``flow/slack_classes.tcl`` (the worst path to every
endpoint under a slack bound, slow corner, placement parasitics) and grouped
by ``flow/slack_classes.py`` into classes of start and end register, with the
bit and lane numbers dropped.

Placement, before timing repair
-------------------------------

Only 50 endpoints fail at placement, in 12 classes. The plan had predicted
every stage of the lane multiplier and the butterfly at -54 to -71 ps, by
taking 104.2 ps from release 1.0's signed-off slack, but synthesis and
placement at 833.3 ps buy back much of that. The classes that fail:

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints
     - worst (ps)
   * - butterfly, ``u_twiddle_in`` to the w4 unit's carry-save tree (``u_rotate_second.u_partial``)
     - 12
     - -179.5
   * - butterfly, ``phase`` (select) to the first-half units' trees (``u_rotate_even``, ``u_rotate_odd``)
     - 20
     - -112.8
   * - ingress, ``s_axis_tuser`` to the beat index
     - 2
     - -32.5
   * - egress, readout counter to ``last_d``
     - 1
     - -22.6
   * - lane multiplier, product to remainder (Montgomery reduction)
     - 4
     - -20.7
   * - ingress, ``s_axis_tlast`` to the ``s_axis_tready`` flop
     - 1
     - -18.9
   * - butterfly, constant product to result (reduction and correction)
     - 2
     - -16.6
   * - lane multiplier, partial products to product; lane factor to partial products
     - 4
     - -7.6
   * - lane result to the butterfly's first add and subtract
     - 4
     - -7.2

``rst_n`` to the 129 egress data and last registers stands at +12.3 to
+33.9 ps, and the lane operands to the partial products at +10.0 ps. The
worst butterfly path is a chain of five full adders behind the operand's
inverter::

    u_butterfly.u_twiddle_in.q[14]/QN  ->  INVx2  ->  FAx1 x 5  ->  u_rotate_second.u_partial.q[30]/D
    arrival 946.6 ps, required 767.1 ps, slack -179.5 ps

After the clock tree and repair
-------------------------------

Repair after the clock tree closes every class at the placement estimate, with
a worst slack of +13.1 ps (lane operands to partial products). It does so by
speed, not by structure: the SLVT share of the cells rises from 12.0% in
release 1.0 to 22.3% (8,157 of 36,582), within 3 points of the 25% limit,
with no margin left for routing.

Synthesis at 833.3 ps (``resynth-1200``) placed no better: 150 endpoints fail
at placement (worst -177.1 ps, the readout counter to ``last_d``, then the
first-half trees at -158.9 ps and ``rst_n`` to 85 egress data registers at
-14.2 ps), so the fix cannot be left to synthesis either.

Decision
--------

The RTL takes the classes that are logic depth, and the flow keeps the rest:

- Butterfly units: the carry-save tree stops at four rows, so that its last
  two levels join the carry-propagate add (no stage added), and the two
  first-half units split the reduction from the final add (one stage).
- Lane multiplier: the Montgomery correction is formed a stage before it is
  added to the high word (one stage).
- Ingress: the beat index's increment and end test move into registers of
  their own, and the ``s_axis_tready`` decision is written on the present mode
  and the raw port bits.
- Egress: the port reset enters through the last gate at each output flop.
- The readout counter to ``last_d``, the lane partial products and the
  lane-to-butterfly path are left to placement and repair, since they fail by
  less than 25 ps and vary from run to run.

The two added stages keep the read-to-write distance even (26 cycles). Run
``dev1-1200`` gives the result.

The ingress rewrite must not move any port event by a cycle, since the bench
checks TREADY and the echoes cycle by cycle. Before it went in, the old and
the new ingress unit ran side by side in the simulator on the same random
ports for 3 million cycles (568,246 accepted beats, 1,855 tile ends, packets
of every kind, resets at random) and gave identical outputs in every cycle.
The same co-simulation failed from cycle 244,378 on when the DISCARD case of
the new ready decision was given a planted error. The harness was a one-off
and is not kept, because the old unit lives only in the history.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - failing endpoints
     - SLVT share
   * - ``first-1200``
     - placement
     - -179.5
     - 50
     - (before repair)
   * - ``first-1200``
     - clock tree, repaired
     - +13.1
     - 0
     - 22.3%
   * - ``resynth-1200``
     - placement
     - -177.1
     - 150
     - (before repair)

Not checked: hold and routing, since neither run went past the clock tree.
