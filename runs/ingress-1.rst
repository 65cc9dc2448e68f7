ingress-1
=========

Release 1.2 lost setup slack on the ingress inputs of both grades against
release 1.1: from +63.3 ps to +3.5 ps on the ``s_axis_tuser`` paths in
``ntt_engine``, and from +24.8 ps to +11.2 ps on ``s_axis_tuser`` to
``u_ingress.mode[1]`` in ``ntt_engine_1200``. This run traces the cause from
the reports of both releases and tries metal-only edits on each grade's eco1
routed database for the second metal revision, eco2. Release 1.2's figures are those of run
``signoff-8``, release 1.1's those of runs ``signoff-6`` and
``signoff-1200-2``. The trials were timed by sign-off (``--only slack``) with
each grade's eco1 limits, from the working tree at commit d447bbd.

Cause in ``ntt_engine``
-----------------------

The hold buffer ``hold5191`` (HB3xp67) sits between the ``s_axis_tuser`` port
buffer and the ingress logic, and takes 91.4 ps of the setup path at the slow
corner. It is absent from the database after the clock tree and present after
global routing, so the hold repair of the global-route stage put it in. That
repair started from ingress misses in release 1.2 and from none in release
1.1 (first row of each hold table, worst slack against the 12 ps margin)::

    1.2:  0 |  0 |  0 |  0 | +0.0% | -22.944 | -1119.958 | u_ingress.beat_data\[99\]$_DFFE_PP_/D
    1.1:  0 |  0 |  0 |  0 | +0.0% |   0.960 |     0.000 | u_data_buffer.g_set\[0\].g_bank\[2\].u_sram.u_ram/addr_in[0]

Sign-off reads at least +49.0 ps of hold on the ingress port paths at the
fast corner in release 1.2, so those misses were never real. They came from the
clock arrival at the ingress registers. The port budgets count from the
register nearest the mean clock arrival, and the flow picks that register
after the clock tree and keeps it. The table gives the arrivals at the fast
corner (midway between early and late, in ps). The flow's figures time the
global-route stage's database with its own constraints and global-route
parasitics, both corners loaded, as the repair did.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - 1.1, flow
     - 1.2, flow
     - 1.1, sign-off
     - 1.2, sign-off
   * - Mean of the registers
     - 178.9
     - 179.4
     - 170.1
     - 164.6
   * - Port reference register
     - 178.8
     - 173.7
     - 170.1
     - 164.6
   * - ``u_ingress.mode[2]``
     - 185.2
     - 208.3
     - 176.6
     - 172.5
   * - ``u_ingress.beat_data[99]``
     - 182.8
     - 213.4
     - 175.4
     - 175.0
   * - ``u_ingress.beat_data[112]``
     - 193.4
     - 218.7
     - 182.8
     - 180.1

In release 1.2 the flow saw the ingress registers clocked 35 to 45 ps after
the port reference, where sign-off sees 8 to 16 ps. Most of the gap is one
clock net of the 1.2 tree. ``clkbuf_leaf_0_clock_tree3879`` at (77.8, 47.3) um
drives ``clkbuf_leaf_1_clock_tree3879`` at (14.6, 62.1) um on the way to the
ingress, and the global-route estimate gives that wire nearly three times the
delay of the routed one (fast corner, flow first, then sign-off's extraction)::

    36.9  128.0 ^ clkbuf_leaf_1_clock_tree3879/A (BUFx12f_ASAP7_75t_L)
    13.1   99.2 ^ clkbuf_leaf_1_clock_tree3879/A (BUFx12f_ASAP7_75t_L)

The rest is the reference register, 5.7 ps early of the mean on the
global-route estimate, since it was picked on the placement estimate.
The 1.1 tree reached the ingress through a balanced branch with no such net.
Why the 1.2 tree differs was not traced. The spares, which add 41 flops to the
free clock, and the move from 8 to 7 threads both changed placement.

``flow/hold_compare.tcl`` on each final database with global-route parasitics,
against sign-off's hold at the fast corner, over the ingress endpoints whose
worst hold path starts at a port, shows the same (estimate minus sign-off, ps):

.. list-table::
   :header-rows: 1

   * - Build
     - Endpoints
     - Median
     - Range
   * - ``ntt_engine`` 1.2
     - 128
     - -22.9
     - -32.9 to -4.3
   * - ``ntt_engine_1200`` 1.2
     - 160
     - +1.3
     - -7.9 to +17.9
   * - ``ntt_engine`` 1.1
     - 157
     - +4.2
     - -6.3 to +13.5
   * - ``ntt_engine_1200`` 1.1
     - 160
     - +5.7
     - -3.8 to +15.7

Only in ``ntt_engine`` does the estimate read the ingress hold low. Besides
``hold5191``, the ``s_axis_tvalid`` port net carries ``hold5268`` (HB2xp67,
66 ps at the slow corner), and its paths to ``u_ingress.beat_data`` follow at
+5.7 ps.

Cause in ``ntt_engine_1200``
----------------------------

Here the flow's estimate reads ingress hold close to sign-off, and the cause
is a second hold buffer on one path. ``s_axis_tuser`` and ``s_axis_tlast``
meet in ``u_ingress._1424_`` and ``_1425_`` ahead of ``u_ingress.mode[1]/D``.
Release 1.1 had one HB1xp67 there (``hold6461``) and +30.8 ps of hold from
``s_axis_tlast`` at the fast corner. Release 1.2 has two, both from the
global-route repair, and +38.4 ps::

    11.0  229.1 v hold6606/Y (HB1xp67_ASAP7_75t_R)
    12.4  241.5 v hold6082/Y (HB1xp67_ASAP7_75t_R)

At the slow corner they take 28.5 and 30.7 ps of the ``s_axis_tuser`` setup
path. The gates ``_1422_``, ``_1423_`` and ``_1425_`` on that path are SLVT in
release 1.2 and LVT in release 1.1, about 31 ps faster together. The flow's own estimate after the repair reads
+35.7 ps on the hold path, 24 ps above its margin, so one buffer would have
served. The repair log names only the worst endpoint of each pass, and why it
took a second buffer was not traced.

Fix for the flow
----------------

The last hold repair before detailed routing times the clock tree from
global-route estimates, which can be off by more than the 12 ps hold margin
on a single long tree net (23.8 ps here), and a late estimate at a group of
registers turns into hold buffers on every path into them. The next all-layer
revision should repair hold of the port inputs, or of every endpoint, in the
routed-block ECO stage, which times extracted parasitics at both corners, and
keep the global-route repair to setup and to hold misses larger than the
error measured by ``flow/hold_compare.tcl``. The constraints should be read
again before each repair so that the port reference register is the one
nearest the mean at that stage. The constraints themselves need no change:
sign-off's reference lies on the mean.

Trials
------

Each trial edits the eco1 routed database with ``flow/eco_timing.tcl``,
routes the changed nets with ``flow/eco_route.tcl`` and writes DEF and
netlist. Both bypasses took the nearest spare tie-low::

    eco_timing: hold5191 bypassed: rebuffer794/A moved from net4938 to port_net3838 (0.34 um from port_buffer3838/Y), 5 shapes cut
    eco_timing: hold5191/A tied low from spare_16_tie_low on spare_16_low, 6.51 um
    eco_timing: hold6082 bypassed: u_ingress._1425_/A3 moved from net5733 to net6257 (0.34 um from hold6606/Y), 7 shapes cut
    eco_timing: hold6082/A tied low from spare_08_tie_low on spare_08_low, 5.69 um

Each changed 3 nets on M1 to M4 (two routed, the old output net cut back to
its driver), with no routing violation, and ``flow/def_wires.py`` against
eco1's DEF passed with no change on M5 to M7. The figures below are sign-off
slack at the slow (SS) and fast (FF) corners in the functional mode. An
ingress figure is the worst over the endpoints whose worst path starts at
that port.

``ntt_engine``, ``hold5191`` bypassed:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - Trial
   * - Setup SS, ``s_axis_tuser`` to ``u_ingress.mode``
     - +3.5
     - +41.1 (now ``s_axis_tlast`` to ``mode[0]``)
   * - Setup SS, worst ingress path
     - +3.5
     - +5.7 (``s_axis_tvalid`` to ``beat_data[34]``)
   * - Setup FF, worst ingress path
     - +243.4
     - +246.7
   * - Hold FF, ``s_axis_tuser`` paths
     - not the worst at any endpoint
     - +38.7 (``index_plus_one[1]``)
   * - Hold SS, ``s_axis_tuser`` paths
     - not the worst at any endpoint
     - +100.9 (``index_plus_one[4]``)
   * - Hold FF / SS, worst ingress path
     - +49.0 / +124.7
     - +38.7 / +100.9
   * - Worst setup elsewhere, SS
     - +14.3
     - +14.3
   * - Worst hold elsewhere, FF / SS
     - +11.4 / +29.0
     - +11.4 / +29.0

``ntt_engine_1200``, ``hold6082`` bypassed:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - Trial
   * - Setup SS, ``s_axis_tuser`` to ``u_ingress.mode[1]``
     - +11.2
     - +33.3
   * - Setup SS, worst ingress path
     - +11.2
     - +20.1 (``s_axis_tvalid`` to ``beat_data[49]``)
   * - Setup FF, worst ingress path
     - +190.3
     - +190.7
   * - Hold FF / SS, ``s_axis_tlast`` to ``u_ingress.mode[1]``
     - +38.4 / +86.2
     - +27.1 / +75.2
   * - Hold FF / SS, worst ingress path
     - +24.4 / +69.6
     - +24.4 / +69.6
   * - Worst setup elsewhere, SS
     - +14.4
     - +14.4
   * - Worst hold elsewhere, FF / SS
     - +7.2 / +16.1
     - +7.2 / +16.1

The hold of the ``s_axis_tuser`` paths without ``hold5191`` is +38.7 ps at the
fast corner and +100.9 ps at the slow corner. It takes the place of the
+49 ps that release 1.2 gave with the buffer in (that figure was the
``s_axis_tvalid`` hold).

Choice
------

Both grades take the bypass, since hold stays above the level's floor
(+11.4 ps and +7.2 ps at the fast corner). ``eco/eco2/ingress.tcl`` holds the
choice of each grade for the eco2 stage. A replacement by a spare BUFx4f was
not needed.

The faster grade gains its whole margin to the lane multipliers: its worst
setup moves from +11.2 ps to +14.4 ps. In ``ntt_engine`` the level gains only
2.2 ps (+3.5 to +5.7 ps), because eleven ``s_axis_tvalid`` paths lie under the
lane multipliers' +14.3 ps, and the worst of them passes ``hold5268``. That
buffer's driver net,
``net132``, is routed on M1 to M7, and the router would route it again on M2 to
M4 alone, so it cannot be bypassed in a metal revision. The stage refuses it::

    [ERROR FLW-0976] hold5268: net132 has wires above M4, so it cannot be routed again in this revision

The other way, a bypass of the hold buffers ahead of each of the eleven
endpoints, would change about three nets for each. Both grades keep this weakness until
the flow is fixed.

Not checked
-----------

- The trials ran sign-off's slack check, and on a second run of the same
  DEFs its frozen and routing checks, which passed in both grades (frozen
  against eco1's DEF, with M5 to M9, cells, pins, outline and clock tree
  held). Antenna is not applicable in the kit. Equivalence, structure, LVS,
  DRC, power and the remaining checks were not run on the trials. A bypass
  keeps the function, but that was not proved here.
- The replacement procedure was routed without violations in both grades
  (``hold5191`` by ``spare_16_buf``, ``hold6082`` by ``spare_08_buf``) but
  not timed.
- Sign-off's table holds one path per endpoint. After the bypass the
  ``s_axis_tuser`` path to ``u_ingress.mode`` is not the worst at those
  endpoints, so its own setup is known only to be above +41.1 ps.
- The flow's clock arrivals above come from sessions of this run that load
  each build's global-route database. They were not taken inside the flow.
