cts-1
=====

The first clock trees followed an advice written for OpenROAD's tree builder,
which had clocked SRAMs far ahead of the flops on a tree of their own: the
SRAMs' clock pins were taken off the clock before the tree was built and hung
afterwards on the register tree's leaf nearest to each pin.

With the HB delay cells barred and a hold margin of 10 ps, that tree needed
4,433 hold buffers (the scan inputs missed hold by up to 75.8 ps) and setup was
repaired to +16.8 ps. With the HB cells freed and a margin of 5 ps, setup failed
on every SRAM input:

::

     1319.2 ^ u_data_buffer.g_set[1].g_bank[1].u_sram._149_/Y (AO332x1_ASAP7_75t_L)
     1417.2 ^ hold7105/Y (HB3xp67_ASAP7_75t_R)
     1498.0 ^ hold7106/Y (HB1xp67_ASAP7_75t_R)
     ...
      180.6 1367.0 ^ clkbuf_leaf_50_clk/Y (BUFx2_ASAP7_75t_R)
       57.3 1424.3 ^ u_data_buffer.g_set[1].g_bank[1].u_sram.u_ram/clk (fakeram_256x64)
     -135.2   slack (VIOLATED)

Each SRAM hung on a BUFx2 leaf 40 to 59 um away, so its clock came about 120 ps
after the flops'. Hold repair then padded the SRAM inputs with chains of HB
cells, which broke setup on the same paths (1,451 endpoints, WNS -106.9 ps after
repair).

The place-and-route tool's tree builder, unlike OpenROAD's, balances the SRAMs with the flops when
they stay on the clock net: latency 295 to 313 ps and skew 18 ps over all 6,694
sinks. The SRAMs now stay on the clock, and the step that moved them is gone.

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs hung on leaves
     - SRAMs in the tree (cts-2)
   * - setup WNS after repair (ps)
     - -106.9
     - +16.9
   * - failing setup endpoints
     - 1,451
     - 0
   * - hold buffers
     - 6,991
     - 1,224

Figures are those of the flow's repair, with both corners loaded.
