release-2.1
===========

The sign-off runs of release 2.1, revision B of both grades with the causes
of release 2.0's clock tree and synthesis growth fixed (record
``clock-tree-2``). ``make signoff`` builds ``ntt_engine`` and
``ntt_engine_1200`` side by side at 7 threads and signs each off with the
project's own scripts after it (``signoff/run_all.sh``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - purpose
   * - ``signoff-12``
     - fa5fc5b
     - ``make signoff-level GRADE=1067`` and ``GRADE=1200`` with
       ``SIGNOFF_ARGS="--record -j 6"``, in this checkout
     - the figures of both levels in ``runs/signoff.csv``, the digests in
       ``eco/base/``, and the figures of the release table
   * - ``signoff-13``
     - dc679a1
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with the
       locked limits beside it
     - release bars, against the record

``signoff-12`` built the layouts at fa5fc5b. The commits up to dc679a1 add
the record and its results, the digests, the pictures and the figures, and
change the flow only for metal revisions and spare trials, which synthesize
their patched sources with the base's draw (``REVISION`` other than
``base``; ``flow/eco_map_trial.sh``), so the base levels' flow and sources
equal fa5fc5b's. In ``signoff-12`` every own script passed but
``base_digest``, which compared each level with release 2.0's digests; the
digests were then written from ``signoff-12``'s DEFs.

Release run
-----------

Each level's verdict in ``signoff-13``, with the project's own scripts after
it::

    ntt_engine             pass  SIGNOFF PASS ntt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_1200        pass  SIGNOFF PASS ntt_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 12 passed, 0 failed
    ALL LEVELS PASS: 2 levels signed off, every own script passing

``signoff-13`` took 46 minutes on 15 cores. Both final DEFs equal, byte
for byte, those of ``signoff-12``, whose figures ``runs/signoff.csv`` holds,
and the record check of each level passes against them (21 of 21 items).
The own steps ``base_digest`` (every instance and every shape of every
layer against ``eco/base/``), ``release_abstract`` (the abstract against
release 1.3's) and ``hold_excess`` pass in both levels::

    base digest: PASS, build/flow/final/ntt_engine.def equals eco/base/ntt_engine.digest
    base digest: PASS, build/flow_1200/final/ntt_engine.def equals eco/base/ntt_engine_1200.digest
    ABSTRACT PASS: ntt_engine and ntt_engine differ in the macro name alone
    ABSTRACT PASS: ntt_engine and ntt_engine_1200 differ in the macro name alone
    HOLD EXCESS PASS: 0 of 108 hold buffers (0.0%) are excess
    HOLD EXCESS PASS: 0 of 134 hold buffers (0.0%) are excess

CI (``.ci/run`` in a clean clone at dc679a1 with an empty ``HOME``) passed
30 of 30 steps in 13 minutes.

Worst paths
-----------

``flow/worst_paths.py --top 5`` on each level's sign-off folder of
``signoff-12`` gives the worst endpoints of each path class (start and end
register groups or ports). Setup at the slow corner and hold at the fast
corner, mode ``func``.

``ntt_engine``::

    func SS setup: worst +21.3 ps, 831 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
         +21.3  u_data_buffer.g_set[1].g_bank[1].u_sram.u_ram/wd_in[63]       u_output_staging.write_half_q -> u_data_buffer.g_set[1].g_bank[1].u_sram.u_ram
         +23.1  u_butterfly.u_rotate_odd.g_split.u_reduction.q[30]$_DFF_P_/D  u_butterfly.u_rotate_odd.u_product.q -> u_butterfly.u_rotate_odd.g_split.u_reduction.q
         +23.8  u_butterfly.u_rotate_even.g_split.u_reduction.q[30]$_DFF_P_/D  u_butterfly.u_rotate_even.u_product.q -> u_butterfly.u_rotate_even.g_split.u_reduction.q
         +24.3  u_butterfly.u_out.q[95]$_DFF_P_/D                             u_butterfly.g_pass[9].u_pass.q -> u_butterfly.u_out.q
         +24.4  g_lane[2].u_multiplier.u_partial.q[62]$_DFF_P_/D              u_table_store.lane_factor -> g_lane[*].u_multiplier.u_partial.q
      worst setup path, setup.rpt:
        Startpoint: u_output_staging.write_half_q$_DFF_P_
        Endpoint: u_data_buffer.g_set[1].g_bank[1].u_sram.u_ram
        1.1036   data arrival time
        1.1249   data required time
        0.0213   slack (MET)

    func FF hold: worst +2.6 ps, 839 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
          +2.6  u_table_store.g_table[1].u_sram.u_ram/wd_in[39]               u_table_store.write_data_q -> u_table_store.g_table[1].u_sram.u_ram
          +2.9  g_lane[2].u_multiplier.u_bypass_1.q[18]$_DFF_P_/D             u_read_crossbar.lane_operand -> g_lane[*].u_multiplier.u_bypass_1.q
          +3.3  u_table_store.g_table[0].u_sram.u_ram/addr_in[4]              u_table_store.address_q -> u_table_store.g_table[0].u_sram.u_ram
          +3.6  u_output_staging.g_pair[1].g_column[0].g_half[0].result_q[63]$_DFF_P_/SI  u_output_staging.g_pair[0].g_column[0].g_half[0].result_q -> u_output_staging.g_pair[1].g_column[0].g_half[0].result_q
          +4.0  u_data_buffer.g_set[1].g_bank[3].u_sram.u_ram/ce_in           u_data_buffer.enable_q -> u_data_buffer.g_set[1].g_bank[3].u_sram.u_ram
      worst hold path, hold.rpt:
        Startpoint: u_table_store.write_data_q[39]$_DFF_P_
        Endpoint: u_table_store.g_table[1].u_sram.u_ram
        0.2324   data arrival time
        0.2299   data required time
        0.0026   slack (MET)

``ntt_engine_1200``::

    func SS setup: worst +18.4 ps, 825 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
         +18.4  u_egress.m_axis_tdata[69]$_SDFF_PP0_/D                        port rst_n -> u_egress.m_axis_tdata
         +19.3  g_lane[2].u_multiplier.u_partial.q[118]$_DFF_P_/D             u_read_crossbar.lane_operand -> g_lane[*].u_multiplier.u_partial.q
         +21.9  g_lane[3].u_multiplier.u_reduction.q[30]$_DFF_P_/D            g_lane[*].u_multiplier.u_product.q -> g_lane[*].u_multiplier.u_reduction.q
         +22.3  g_lane[3].u_multiplier.u_remainder.q[30]$_DFF_P_/D            g_lane[*].u_multiplier.u_reduction.q -> g_lane[*].u_multiplier.u_remainder.q
         +23.1  g_lane[3].u_multiplier.u_product.q[46]$_DFF_P_/D              g_lane[*].u_multiplier.u_partial.q -> g_lane[*].u_multiplier.u_product.q
      worst setup path, setup.rpt:
        Startpoint: rst_n (input port clocked by clk)
        Endpoint: u_egress.m_axis_tdata[69]$_SDFF_PP0_
        1.0239   data arrival time
        1.0422   data required time
        0.0184   slack (MET)

    func FF hold: worst +2.5 ps, 858 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
          +2.5  u_table_store.g_table[1].u_sram.u_ram/wd_in[6]                u_table_store.write_data_q -> u_table_store.g_table[1].u_sram.u_ram
          +3.1  g_lane[0].u_multiplier.u_partial.q[42]$_DFF_P_/SI             port scan_in -> g_lane[*].u_multiplier.u_partial.q
          +3.1  u_ingress.beat_data[75]$_DFFE_PP_/D                           port s_axis_tdata -> u_ingress.beat_data
          +3.6  u_table_store.g_table[0].u_sram.u_ram/wd_in[3]                u_table_store.write_data_q -> u_table_store.g_table[0].u_sram.u_ram
          +3.9  u_data_buffer.g_set[0].g_bank[1].u_sram.u_ram/addr_in[4]      u_data_buffer.g_request[0].address_set -> u_data_buffer.g_set[0].g_bank[1].u_sram.u_ram
      worst hold path, hold.rpt:
        Startpoint: u_table_store.write_data_q[6]$_DFF_P_
        Endpoint: u_table_store.g_table[1].u_sram.u_ram
        0.2280   data arrival time
        0.2255   data required time
        0.0025   slack (MET)
