release-2.0
===========

The sign-off runs of release 2.0, revision B of both grades. ``make signoff``
builds ``ntt_engine`` and ``ntt_engine_1200`` side by side at 7 threads and
signs each off with the project's own scripts after it
(``signoff/run_all.sh``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - purpose
   * - ``signoff-10``
     - 3804d65
     - ``make signoff-level GRADE=1067`` and ``GRADE=1200`` with
       ``SIGNOFF_ARGS="--record -j 6"``, in this checkout
     - the figures of both levels in ``runs/signoff.csv``, the digests in
       ``eco/base/``, and the figures of the release table
   * - ``signoff-11``
     - a146bba
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with the
       locked limits beside it
     - release bars, against the record

``signoff-10`` built the layouts at 3804d65, whose flow and sources equal
a146bba's; a146bba adds the record, the digests, the run table, the pictures
and a record of the mapping trials.

Release run
-----------

Each level's verdict in ``signoff-11``, with the project's own scripts after
it::

    ntt_engine             pass  SIGNOFF PASS ntt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_1200        pass  SIGNOFF PASS ntt_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 12 passed, 0 failed
    ALL LEVELS PASS: 2 levels signed off, every own script passing

``signoff-11`` took 42 minutes on 15 cores. Both final DEFs equal, byte
for byte, those of ``signoff-10``, whose figures ``runs/signoff.csv`` holds,
and the record check of each level passes against them. The own steps
``base_digest`` (every instance and every shape of every layer against
``eco/base/``) and ``release_abstract`` (the abstract against release 1.3's) pass in both
levels, and so does ``hold_excess``::

    base digest: PASS, build/flow/final/ntt_engine.def equals eco/base/ntt_engine.digest
    base digest: PASS, build/flow_1200/final/ntt_engine.def equals eco/base/ntt_engine_1200.digest
    ABSTRACT PASS: ntt_engine and ntt_engine differ in the macro name alone
    ABSTRACT PASS: ntt_engine and ntt_engine_1200 differ in the macro name alone
    HOLD EXCESS PASS: 0 of 118 hold buffers (0.0%) are excess
    HOLD EXCESS PASS: 2 of 131 hold buffers (1.5%) are excess

Worst paths
-----------

``flow/worst_paths.py`` on each level's sign-off folder of ``signoff-11``
gives the worst endpoints of each path class (start and end register groups
or ports). Setup at the slow corner and hold at the fast corner, mode
``func``.

``ntt_engine``::

    func SS setup: worst +20.2 ps, 777 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
         +20.2  g_lane[3].u_multiplier.u_partial.q[31]$_DFF_P_/D              u_read_crossbar.lane_operand -> g_lane[*].u_multiplier.u_partial.q
         +23.1  u_egress.m_axis_tdata[126]$_SDFF_PP0_/D                       port rst_n -> u_egress.m_axis_tdata
         +23.5  g_lane[3].u_multiplier.u_product.q[46]$_DFF_P_/D              g_lane[*].u_multiplier.u_partial.q -> g_lane[*].u_multiplier.u_product.q
         +24.6  g_lane[2].u_multiplier.u_reduction.q[30]$_DFF_P_/D            g_lane[*].u_multiplier.u_product.q -> g_lane[*].u_multiplier.u_reduction.q
         +24.7  g_lane[1].u_multiplier.u_result.q[30]$_DFF_P_/D               g_lane[*].u_multiplier.u_remainder.q -> g_lane[*].u_multiplier.u_result.q
      worst setup path, setup.rpt:
        Startpoint: u_read_crossbar.lane_operand[100]$_DFF_P_
        Endpoint: g_lane[3].u_multiplier.u_partial.q[31]$_DFF_P_
        1.1375   data arrival time
        1.1577   data required time
        0.0202   slack (MET)

    func FF hold: worst +2.1 ps, 817 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
          +2.1  u_table_store.g_table[0].u_sram.u_ram/addr_in[1]              u_table_store.address_q -> u_table_store.g_table[0].u_sram.u_ram
          +2.8  u_table_store.g_table[0].u_sram.u_ram/wd_in[56]               u_table_store.write_data_q -> u_table_store.g_table[0].u_sram.u_ram
          +3.5  u_table_store.g_table[1].u_sram.u_ram/addr_in[6]              u_table_store.address_q -> u_table_store.g_table[1].u_sram.u_ram
          +3.8  u_table_store.g_table[0].u_sram.u_ram/we_in                   u_table_store.write_q -> u_table_store.g_table[0].u_sram.u_ram
          +3.9  g_lane[3].u_multiplier.u_partial.q[44]$_DFF_P_/SI             port scan_in -> g_lane[*].u_multiplier.u_partial.q
      worst hold path, hold.rpt:
        Startpoint: u_table_store.address_q[1]$_DFF_P_
        Endpoint: u_table_store.g_table[0].u_sram.u_ram
        0.2386   data arrival time
        0.2365   data required time
        0.0021   slack (MET)


``ntt_engine_1200``::

    func SS setup: worst +19.1 ps, 800 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
         +19.1  g_lane[0].u_multiplier.u_partial.q[57]$_DFF_P_/D              u_table_store.lane_factor -> g_lane[*].u_multiplier.u_partial.q
         +19.4  u_egress.m_axis_tdata[51]$_SDFF_PP0_/D                        port rst_n -> u_egress.m_axis_tdata
         +20.3  g_lane[0].u_multiplier.u_partial.q[123]$_DFF_P_/D             u_read_crossbar.lane_operand -> g_lane[*].u_multiplier.u_partial.q
         +23.7  g_lane[0].u_multiplier.u_product.q[38]$_DFF_P_/D              g_lane[*].u_multiplier.u_partial.q -> g_lane[*].u_multiplier.u_product.q
         +24.0  u_butterfly.u_rotate_odd.u_product.q[47]$_DFF_P_/D            u_butterfly.u_rotate_odd.u_partial.q -> u_butterfly.u_rotate_odd.u_product.q
      worst setup path, setup.rpt:
        Startpoint: u_table_store.lane_factor[17]$_DFFE_PP_
        Endpoint: g_lane[0].u_multiplier.u_partial.q[57]$_DFF_P_
        1.0462   data arrival time
        1.0653   data required time
        0.0191   slack (MET)

    func FF hold: worst +3.3 ps, 825 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
          +3.3  u_table_store.g_table[0].u_sram.u_ram/ce_in                   u_table_store.enable_q -> u_table_store.g_table[0].u_sram.u_ram
          +3.3  u_table_store.g_table[0].u_sram.u_ram/wd_in[42]               u_table_store.write_data_q -> u_table_store.g_table[0].u_sram.u_ram
          +3.5  spare_03_flop/SI                                              u_read_crossbar.lane_operand -> spare_03_flop
          +4.0  u_butterfly.u_rotate_even.g_split.u_reduction.q[35]$_DFF_P_/SI  spare_32_flop -> u_butterfly.u_rotate_even.g_split.u_reduction.q
          +4.2  u_data_buffer.g_set[0].g_bank[0].u_sram.u_ram/ce_in           u_data_buffer.enable_q -> u_data_buffer.g_set[0].g_bank[0].u_sram.u_ram
      worst hold path, hold.rpt:
        Startpoint: u_table_store.enable_q[0]$_SDFF_PP0_
        Endpoint: u_table_store.g_table[0].u_sram.u_ram
        0.2430   data arrival time
        0.2397   data required time
        0.0033   slack (MET)


