route-5
=======

Sign-off read only +4.3 ps of hold on ``route-4``. A block's own hold reads 4
to 6 ps worse in flat timing at the accelerator's level, so the hold margin of
repair went from 5 to 12 ps. No run of this project measured that claim;
``hold-margin-1`` later gave the margin a measured reason. The stock flow also put an HB1 delay cell on each
input as its port buffer, the smallest buffer once the HB cells were freed for
hold repair, and the port hook then added a BUFx2 ahead of it. Port buffers are
now BUFx2.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - hold buffers
     - 1,201 to 1,224 in earlier runs at 5 ps
     - 2,400
   * - sign-off setup slack (ps)
     - +27.9
     - +21.0
   * - sign-off hold slack (ps)
     - +4.3
     - +11.0
   * - setup WNS routed, slow corner, own report (ps)
     - +21.0
     - +12.7
   * - global route overflow (tiles)
     - 63
     - 37
   * - cell area routed (um2)
     - 5,841
     - 5,918

After placement, with ideal clocks, 64 endpoints miss (WNS -25.5 ps, TNS
-862 ps). The worst run from the ``rst_n`` port on the west edge to the
``m_axis_tdata`` registers of egress on the east edge: ``u_egress`` uses the raw
``rst_n`` in its output enable (``out_enable = rst_n & ~reset_early & ...``),
which now crosses the whole die within the 420 ps input budget. The reset
stages' registered reset would cut that path. All are repaired after the clock
tree.

The placed netlist is proved equal to the RTL, the floorplan and flow checks
pass, and sign-off's slack and electrical groups pass on the routed block.
