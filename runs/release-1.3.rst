release-1.3
===========

The sign-off run of release 1.3, from a fresh clone with the locked limits
beside it, through ``make signoff``, which builds and signs off all six levels
(``signoff/run_all.sh``): both grades side by side at 7 threads, then eco1 and
eco2 of both grades while the bases are signed off, and every level signed
off as soon as it is built, two at a time.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - purpose
   * - ``signoff-7``
     - 65b4f15
     - ``make signoff SIGNOFF_ARGS=--record`` (release 1.2)
     - the figures of the bases and eco1 levels in ``runs/signoff.csv``
   * - ``eco2-1``
     - 3e93d06
     - ``REVISION=eco2 bash signoff/run.sh GRADE --record -j 7``
     - the figures of the eco2 levels in ``runs/signoff.csv``
   * - ``signoff-9``
     - f14c341
     - ``make signoff SIGNOFF_ARGS=--release``
     - release bars, against the record

A first release run at ca9c72c stopped when the machine's disk filled (its
builds, together with a CI run and the scratch folders of earlier releases).
It was started again at f14c341 on a cleaned disk, whose changes after ca9c72c
are documents, records and pictures. ``signoff-9`` took 112 minutes (13:48 to
15:40 on 15 cores), with a CI run beside it for its first 17 minutes.

Every final DEF of ``signoff-9`` equals, byte for byte, the one built in
this checkout for ``eco2-1``. Those eco1 DEFs were compared with
``signoff-8``'s before its folder was removed and are equal too, and the
bases equal the digests of ``eco/base/``. eco1 was built by the ECO stage of its release commit dc5e7fd,
unpacked under ``build/eco_start``, since eco2 changes that stage.

Release run
-----------

Each level's verdict in ``signoff-9``, with the project's own scripts after
it::

    ntt_engine             pass  SIGNOFF PASS ntt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 8 passed, 0 failed
    ntt_engine_1200        pass  SIGNOFF PASS ntt_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 9 passed, 0 failed
    ntt_engine_eco1        pass  SIGNOFF PASS ntt_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 10 passed, 0 failed
    ntt_engine_1200_eco1   pass  SIGNOFF PASS ntt_engine_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_eco2        pass  SIGNOFF PASS ntt_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 10 passed, 0 failed
    ntt_engine_1200_eco2   pass  SIGNOFF PASS ntt_engine_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ALL LEVELS PASS: 6 levels signed off, every own script passing

The revisions' own digest steps::

    base digest: PASS, build/eco1/flow/final/ntt_engine.def equals eco/eco1/ntt_engine_eco1.digest
    base digest: PASS, build/eco1/flow_1200/final/ntt_engine.def equals eco/eco1/ntt_engine_1200_eco1.digest
    base digest: PASS, build/eco2/flow/start/ntt_engine.def equals eco/eco1/ntt_engine_eco1.digest
    base digest: PASS, build/eco2/flow_1200/start/ntt_engine.def equals eco/eco1/ntt_engine_1200_eco1.digest

Lines of the sign-off output of the eco2 levels::

    ntt_engine_eco2:
    PASS  equiv        6 of 6 items passed
    PASS  frozen       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 29334 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 400 of 23860 compare points rest on 20000 random cycles
    PASS  goals        10 of 10 items passed
    PASS  record       21 of 21 items passed

    ntt_engine_1200_eco2:
    PASS  frozen       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 29717 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 571 of 23860 compare points rest on 20000 random cycles
    PASS  goals        14 of 14 items passed
    PASS  record       21 of 21 items passed

Worst paths
-----------

``flow/worst_paths.py`` on each level's sign-off folder of ``signoff-9``
gives the worst endpoints of each path class (start and end register groups
or ports). Setup at the slow corner and hold at the fast corner, mode
``func``.

``ntt_engine``::

    func SS setup: worst +3.5 ps, 760 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
          +3.5  u_ingress.mode[2]$_SDFFE_PP0P_/D                              port s_axis_tuser -> u_ingress.mode
          +4.6  u_ingress.index_plus_one[8]$_SDFFE_PP0P_/D                    port s_axis_tuser -> u_ingress.index_plus_one
          +5.8  u_ingress.beat_data[34]$_DFFE_PP_/D                           port s_axis_tvalid -> u_ingress.beat_data
         +14.3  g_lane[2].u_multiplier.u_partial.q[26]$_DFF_P_/D              u_read_crossbar.lane_operand -> g_lane[*].u_multiplier.u_partial.q
         +30.1  u_ingress.s_axis_tready$_SDFF_PP0_/D                          port s_axis_tlast -> u_ingress.s_axis_tready
      worst setup path, setup.rpt:
        Startpoint: s_axis_tuser (input port clocked by clk)
        Endpoint: u_ingress.mode[2]$_SDFFE_PP0P_
        1.1517   data arrival time
        1.1552   data required time
        0.0035   slack (MET)

    func FF hold: worst +11.4 ps, 767 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
         +11.4  u_read_crossbar.lane_operand[121]$_DFF_P_/SI                  u_read_crossbar.lane_operand -> u_read_crossbar.lane_operand
         +11.6  u_table_store.current_factor[175]$_DFF_P_/D                   u_table_store.g_next[5].factor_q -> u_table_store.current_factor
         +11.9  g_lane[2].u_multiplier.u_reduction.q[52]$_DFF_P_/D            g_lane[*].u_multiplier.u_product.q -> g_lane[*].u_multiplier.u_reduction.q
         +11.9  u_read_crossbar.g_pair[1].g_slot[3].word_q[59]$_DFF_P_/SI     u_read_crossbar.g_pair[1].g_slot[3].word_q -> u_read_crossbar.g_pair[1].g_slot[3].word_q
         +12.1  g_lane[3].u_multiplier.u_reduction.q[0]$_DFF_P_/SI            g_lane[*].u_multiplier.u_reduction.q -> g_lane[*].u_multiplier.u_reduction.q
      worst hold path, hold.rpt:
        Startpoint: u_read_crossbar.lane_operand[101]$_DFF_P_
        Endpoint: u_read_crossbar.lane_operand[121]$_DFF_P_
        0.1810   data arrival time
        0.1696   data required time
        0.0114   slack (MET)


``ntt_engine_1200``::

    func SS setup: worst +11.2 ps, 776 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
         +11.2  u_ingress.mode[1]$_SDFFE_PP0P_/D                              port s_axis_tuser -> u_ingress.mode
         +14.4  g_lane[1].u_multiplier.u_partial.q[62]$_DFF_P_/D              u_table_store.lane_factor -> g_lane[*].u_multiplier.u_partial.q
         +18.6  g_lane[1].u_multiplier.u_partial.q[114]$_DFF_P_/D             u_read_crossbar.lane_operand -> g_lane[*].u_multiplier.u_partial.q
         +20.1  u_ingress.beat_data[49]$_DFFE_PP_/D                           port s_axis_tvalid -> u_ingress.beat_data
         +24.2  u_butterfly.u_rotate_odd.u_result.q[30]$_DFF_P_/D             u_butterfly.u_rotate_odd.g_split.u_reduction.q -> u_butterfly.u_rotate_odd.u_result.q
      worst setup path, setup.rpt:
        Startpoint: s_axis_tuser (input port clocked by clk)
        Endpoint: u_ingress.mode[1]$_SDFFE_PP0P_
        1.0631   data arrival time
        1.0744   data required time
        0.0112   slack (MET)

    func FF hold: worst +7.2 ps, 764 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
          +7.2  u_butterfly.u_rotated_held.q[39]$_DFF_P_/D                    u_butterfly.u_rotate_odd.u_result.q -> u_butterfly.u_rotated_held.q
          +9.5  u_butterfly.u_sum_held.q[52]$_DFF_P_/SI                       u_butterfly.g_sum[4].u_sum.q -> u_butterfly.u_sum_held.q
         +10.9  u_read_crossbar.lane_operand[104]$_DFF_P_/SI                  u_read_crossbar.lane_operand -> u_read_crossbar.lane_operand
         +11.5  u_butterfly.u_sum_held.q[21]$_DFF_P_/SI                       u_butterfly.u_sum_held.q -> u_butterfly.u_sum_held.q
         +11.7  u_egress.m_axis_tdata[103]$_SDFF_PP0_/SI                      u_egress.m_axis_tdata -> u_egress.m_axis_tdata
      worst hold path, hold.rpt:
        Startpoint: u_butterfly.u_rotate_odd.u_result.q[7]$_DFF_P_
        Endpoint: u_butterfly.u_rotated_held.q[39]$_DFF_P_
        0.2097   data arrival time
        0.2025   data required time
        0.0072   slack (MET)


``ntt_engine_eco1``::

    func SS setup: worst +3.5 ps, 760 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
          +3.5  u_ingress.mode[2]$_SDFFE_PP0P_/D                              port s_axis_tuser -> u_ingress.mode
          +4.6  u_ingress.index_plus_one[8]$_SDFFE_PP0P_/D                    port s_axis_tuser -> u_ingress.index_plus_one
          +5.8  u_ingress.beat_data[34]$_DFFE_PP_/D                           port s_axis_tvalid -> u_ingress.beat_data
         +14.3  g_lane[2].u_multiplier.u_partial.q[26]$_DFF_P_/D              u_read_crossbar.lane_operand -> g_lane[*].u_multiplier.u_partial.q
         +30.1  u_ingress.s_axis_tready$_SDFF_PP0_/D                          port s_axis_tlast -> u_ingress.s_axis_tready
      worst setup path, setup.rpt:
        Startpoint: s_axis_tuser (input port clocked by clk)
        Endpoint: u_ingress.mode[2]$_SDFFE_PP0P_
        1.1517   data arrival time
        1.1552   data required time
        0.0035   slack (MET)

    func FF hold: worst +11.4 ps, 766 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
         +11.4  u_read_crossbar.lane_operand[121]$_DFF_P_/SI                  u_read_crossbar.lane_operand -> u_read_crossbar.lane_operand
         +11.6  u_table_store.current_factor[175]$_DFF_P_/D                   u_table_store.g_next[5].factor_q -> u_table_store.current_factor
         +11.9  g_lane[2].u_multiplier.u_reduction.q[52]$_DFF_P_/D            g_lane[*].u_multiplier.u_product.q -> g_lane[*].u_multiplier.u_reduction.q
         +11.9  u_read_crossbar.g_pair[1].g_slot[3].word_q[59]$_DFF_P_/SI     u_read_crossbar.g_pair[1].g_slot[3].word_q -> u_read_crossbar.g_pair[1].g_slot[3].word_q
         +12.1  g_lane[3].u_multiplier.u_reduction.q[0]$_DFF_P_/SI            g_lane[*].u_multiplier.u_reduction.q -> g_lane[*].u_multiplier.u_reduction.q
      worst hold path, hold.rpt:
        Startpoint: u_read_crossbar.lane_operand[101]$_DFF_P_
        Endpoint: u_read_crossbar.lane_operand[121]$_DFF_P_
        0.1810   data arrival time
        0.1696   data required time
        0.0114   slack (MET)


``ntt_engine_1200_eco1``::

    func SS setup: worst +11.2 ps, 776 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
         +11.2  u_ingress.mode[1]$_SDFFE_PP0P_/D                              port s_axis_tuser -> u_ingress.mode
         +14.4  g_lane[1].u_multiplier.u_partial.q[62]$_DFF_P_/D              u_table_store.lane_factor -> g_lane[*].u_multiplier.u_partial.q
         +18.6  g_lane[1].u_multiplier.u_partial.q[114]$_DFF_P_/D             u_read_crossbar.lane_operand -> g_lane[*].u_multiplier.u_partial.q
         +20.1  u_ingress.beat_data[49]$_DFFE_PP_/D                           port s_axis_tvalid -> u_ingress.beat_data
         +24.2  u_butterfly.u_rotate_odd.u_result.q[30]$_DFF_P_/D             u_butterfly.u_rotate_odd.g_split.u_reduction.q -> u_butterfly.u_rotate_odd.u_result.q
      worst setup path, setup.rpt:
        Startpoint: s_axis_tuser (input port clocked by clk)
        Endpoint: u_ingress.mode[1]$_SDFFE_PP0P_
        1.0631   data arrival time
        1.0744   data required time
        0.0112   slack (MET)

    func FF hold: worst +7.2 ps, 764 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
          +7.2  u_butterfly.u_rotated_held.q[39]$_DFF_P_/D                    u_butterfly.u_rotate_odd.u_result.q -> u_butterfly.u_rotated_held.q
          +9.5  u_butterfly.u_sum_held.q[52]$_DFF_P_/SI                       u_butterfly.g_sum[4].u_sum.q -> u_butterfly.u_sum_held.q
         +10.9  u_read_crossbar.lane_operand[104]$_DFF_P_/SI                  u_read_crossbar.lane_operand -> u_read_crossbar.lane_operand
         +11.5  u_butterfly.u_sum_held.q[21]$_DFF_P_/SI                       u_butterfly.u_sum_held.q -> u_butterfly.u_sum_held.q
         +11.7  u_egress.m_axis_tdata[103]$_SDFF_PP0_/SI                      u_egress.m_axis_tdata -> u_egress.m_axis_tdata
      worst hold path, hold.rpt:
        Startpoint: u_butterfly.u_rotate_odd.u_result.q[7]$_DFF_P_
        Endpoint: u_butterfly.u_rotated_held.q[39]$_DFF_P_
        0.2097   data arrival time
        0.2025   data required time
        0.0072   slack (MET)


``ntt_engine_eco2``::

    func SS setup: worst +5.7 ps, 761 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
          +5.7  u_ingress.beat_data[34]$_DFFE_PP_/D                           port s_axis_tvalid -> u_ingress.beat_data
         +14.3  g_lane[2].u_multiplier.u_partial.q[26]$_DFF_P_/D              u_read_crossbar.lane_operand -> g_lane[*].u_multiplier.u_partial.q
         +30.0  u_ingress.s_axis_tready$_SDFF_PP0_/D                          port s_axis_tlast -> u_ingress.s_axis_tready
         +34.2  g_lane[1].u_multiplier.u_remainder.q[31]$_DFF_P_/D            g_lane[*].u_multiplier.u_reduction.q -> g_lane[*].u_multiplier.u_remainder.q
         +36.4  g_lane[3].u_multiplier.u_partial.q[61]$_DFF_P_/D              u_table_store.lane_factor -> g_lane[*].u_multiplier.u_partial.q
      worst setup path, setup.rpt:
        Startpoint: s_axis_tvalid (input port clocked by clk)
        Endpoint: u_ingress.beat_data[34]$_DFFE_PP_
        1.1622   data arrival time
        1.1680   data required time
        0.0057   slack (MET)

    func FF hold: worst +11.4 ps, 767 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
         +11.4  u_read_crossbar.lane_operand[121]$_DFF_P_/SI                  u_read_crossbar.lane_operand -> u_read_crossbar.lane_operand
         +11.6  u_table_store.current_factor[175]$_DFF_P_/D                   u_table_store.g_next[5].factor_q -> u_table_store.current_factor
         +11.9  g_lane[2].u_multiplier.u_reduction.q[52]$_DFF_P_/D            g_lane[*].u_multiplier.u_product.q -> g_lane[*].u_multiplier.u_reduction.q
         +11.9  u_read_crossbar.g_pair[1].g_slot[3].word_q[59]$_DFF_P_/SI     u_read_crossbar.g_pair[1].g_slot[3].word_q -> u_read_crossbar.g_pair[1].g_slot[3].word_q
         +12.1  g_lane[3].u_multiplier.u_reduction.q[0]$_DFF_P_/SI            g_lane[*].u_multiplier.u_reduction.q -> g_lane[*].u_multiplier.u_reduction.q
      worst hold path, hold.rpt:
        Startpoint: u_read_crossbar.lane_operand[101]$_DFF_P_
        Endpoint: u_read_crossbar.lane_operand[121]$_DFF_P_
        0.1813   data arrival time
        0.1699   data required time
        0.0114   slack (MET)


``ntt_engine_1200_eco2``::

    func SS setup: worst +14.4 ps, 776 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
         +14.4  g_lane[1].u_multiplier.u_partial.q[62]$_DFF_P_/D              u_table_store.lane_factor -> g_lane[*].u_multiplier.u_partial.q
         +18.6  g_lane[1].u_multiplier.u_partial.q[114]$_DFF_P_/D             u_read_crossbar.lane_operand -> g_lane[*].u_multiplier.u_partial.q
         +20.1  u_ingress.beat_data[49]$_DFFE_PP_/D                           port s_axis_tvalid -> u_ingress.beat_data
         +24.2  u_butterfly.u_rotate_odd.u_result.q[30]$_DFF_P_/D             u_butterfly.u_rotate_odd.g_split.u_reduction.q -> u_butterfly.u_rotate_odd.u_result.q
         +25.3  u_ingress.beat_last$_DFFE_PP_/D                               port s_axis_tvalid -> u_ingress.beat_last
      worst setup path, setup.rpt:
        Startpoint: u_table_store.lane_factor[51]$_DFF_P_
        Endpoint: g_lane[1].u_multiplier.u_partial.q[62]$_DFF_P_
        1.0616   data arrival time
        1.0760   data required time
        0.0144   slack (MET)

    func FF hold: worst +7.2 ps, 764 path classes, 5 worst shown
      slack_ps  endpoint                                                      start -> end
          +7.2  u_butterfly.u_rotated_held.q[39]$_DFF_P_/D                    u_butterfly.u_rotate_odd.u_result.q -> u_butterfly.u_rotated_held.q
          +9.5  u_butterfly.u_sum_held.q[52]$_DFF_P_/SI                       u_butterfly.g_sum[4].u_sum.q -> u_butterfly.u_sum_held.q
         +10.9  u_read_crossbar.lane_operand[104]$_DFF_P_/SI                  u_read_crossbar.lane_operand -> u_read_crossbar.lane_operand
         +11.5  u_butterfly.u_sum_held.q[21]$_DFF_P_/SI                       u_butterfly.u_sum_held.q -> u_butterfly.u_sum_held.q
         +11.7  u_egress.m_axis_tdata[103]$_SDFF_PP0_/SI                      u_egress.m_axis_tdata -> u_egress.m_axis_tdata
      worst hold path, hold.rpt:
        Startpoint: u_butterfly.u_rotate_odd.u_result.q[7]$_DFF_P_
        Endpoint: u_butterfly.u_rotated_held.q[39]$_DFF_P_
        0.2097   data arrival time
        0.2025   data required time
        0.0072   slack (MET)


