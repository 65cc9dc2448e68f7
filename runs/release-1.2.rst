release-1.2
===========

The sign-off runs of release 1.2, each from a fresh clone with the locked
limits beside it, through ``make signoff``, which builds and signs off all
four levels (``signoff/run_all.sh``): both grades side by side at 7 threads,
then both ECOs, then the two bases and the two ECO levels, two at a time.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - purpose
   * - ``signoff-7``
     - 65b4f15
     - ``make signoff SIGNOFF_ARGS=--record``
     - write the figures of the four levels into ``runs/signoff.csv``
   * - ``signoff-8``
     - dc5e7fd
     - ``make signoff SIGNOFF_ARGS=--release``
     - release bars, against the record

The record was committed as dc5e7fd, the release commit. Between the two
commits only the start of an ECO from an unpacked base commit (the
``REVISION`` passed to its make), the tools' README and documents changed.
The final DEFs of all four levels in ``signoff-8`` are byte for byte those of
``signoff-7``, and those of ``base-1`` and ``eco1-1``.

Release run
-----------

Each level's verdict in ``signoff-8``, with the project's own scripts after
it::

    ntt_engine             pass  SIGNOFF PASS ntt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 8 passed, 0 failed
    ntt_engine_1200        pass  SIGNOFF PASS ntt_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 9 passed, 0 failed
    ntt_engine_eco1        pass  SIGNOFF PASS ntt_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 9 passed, 0 failed
    ntt_engine_1200_eco1   pass  SIGNOFF PASS ntt_engine_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 10 passed, 0 failed
    ALL LEVELS PASS: 4 levels signed off, every own script passing

Lines of the sign-off output::

    ntt_engine:
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 29334 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 400 of 23860 compare points rest on 20000 random cycles
    PASS  record       21 of 21 items passed

    ntt_engine_1200:
    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 29717 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 411 of 23860 compare points rest on 20000 random cycles
    PASS  goals        9 of 9 items passed
    PASS  record       21 of 21 items passed

Lines of the ECO levels::

    ntt_engine_eco1:
    PASS  frozen       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       21 of 21 items passed

    ntt_engine_1200_eco1:
    PASS  frozen       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        14 of 14 items passed
    PASS  record       21 of 21 items passed

Worst paths
-----------

``flow/worst_paths.py`` on each level's sign-off folder of ``signoff-8``
gives the worst endpoints of each path class (start and end register groups
or ports). Setup at the slow corner and hold at the fast corner, mode
``func``. In mode ``shift`` setup has 5.4 ns or more to spare, and the worst
hold is the same endpoint with the same slack as in ``func``.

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

The two bases are limited by the ingress inputs. In ``ntt_engine`` a 91 ps
hold buffer (``hold5191``, HB3xp67) sits behind the ``s_axis_tuser`` port
buffer, although those inputs have at least +49 ps of hold at the fast corner
(record ``base-1``). In ``ntt_engine_1200`` the same input path is worst at
+11.2 ps, ahead of the lane multipliers' partial products. Hold is closest on
scan paths of the read crossbar and the table store in ``ntt_engine`` and on
the butterfly's held rotation in ``ntt_engine_1200``. The ECO levels have
the worst paths of their bases, and the flag's own path is a constant in
``ntt_engine_1200_eco1`` and an existing net in ``ntt_engine_eco1``.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ntt_engine`` 1.1 / 1.2
     - ``ntt_engine_1200`` 1.1 / 1.2
   * - Setup, slow corner
     - +27.2 / +3.5 ps
     - +16.8 / +11.2 ps
   * - Hold
     - +12.1 / +11.4 ps
     - +8.7 / +7.2 ps
   * - Overflow into detailed routing
     - 0 (1 counted) / 0 tracks
     - 2 / 1 track
   * - Placed cells
     - 38,813 / 39,536
     - 41,656 / 42,301
   * - SLVT share
     - 10.5% / 11.3%
     - 17.3% / 19.0%
   * - Flops behind a clock gate
     - 95.2% / 94.7%
     - 95.2% / 94.7%
   * - Static IR drop
     - 1.16% / 1.40%
     - 1.58% / 1.46%
   * - Standard cells: full, half, idle
     - 29.96, 16.30, 2.21 / 29.83, 16.23, 2.20 mW
     - 35.37, 19.02, 2.19 / 35.69, 19.32, 2.46 mW

The ECO levels equal their bases in every figure but the frozen ones: 0
cells added, removed, resized or moved, 2 nets rerouted, and no change on M5
and above (record ``eco1-1``).

Not checked
-----------

The whole run of ``signoff-8`` took 81 minutes on 15 cores, part of it beside
a CI run. The record and
release runs were the only runs of the four-level target from a clean
checkout. The ECO stage's start from an unpacked base commit was tried in a
scratch clone only (record ``eco1-1``).
