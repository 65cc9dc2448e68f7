hold-1
======

Revision B repairs hold only where sign-off's timing needs it. This run
measures release 1.3's base levels, ``ntt_engine`` (937.5 ps) and
``ntt_engine_1200`` (833.3 ps), against that aim in two ways. The first counts
the hold buffers that sign-off's timing does not need. The second compares the
flow's hold estimate after the clock tree and after global routing with
sign-off's slack, group by group. Both read release 1.3's build folder as it
stands, and the scripts ran from the working tree at commit c02f801.

Excess hold buffers
-------------------

A hold buffer is an instance whose name starts with ``hold`` (masters HB1 to
HB4 and BUFx2). Buffers that drive one another output to input form one run,
which is bypassed as a whole. A run is excess when every endpoint that it
feeds keeps at least +10 ps of hold with it bypassed, at SS and FF in both
modes. At most 5% of the hold buffers may be excess.

``signoff/scripts/hold_excess.py`` reads sign-off's timing script of each mode
and corner (``timing/<mode>/<corner>/sta.tcl``) for the libraries, including
sign-off's own copies of the sequential libraries, the layout database and
the SPEF. ``hold_excess.tcl`` then repeats sign-off's session in ``openroad``,
one corner for each session. It reads the SPEF before and after the
constraints, propagates the clock, and enables on-chip variation,
recovery/removal and clock-gating checks. The SRAM's typical view takes its
10% derate from the constraints. Sign-off's scripts name the constraints
of its own checkout, which is no longer present. The script then takes the
same file from this checkout, which has not changed since release 1.3.

The bypassed slack is an approximation. For each path through a run it is
the path's hold slack minus the run's delay on that path, which is the
arrival at the run's last output minus the arrival at its first input (min
analysis). The worst path of each edge at each endpoint is enough, because
the timer keeps one delay for each arc and edge. The change in wire delay of
the joined net is ignored. A real netlist edit with extraction was not tried,
and no cheap exact method was found. As a cross-check, the approximation gives
+39.4 ps of FF hold at ``u_ingress.index_plus_one[1]`` with ``hold5191``
bypassed, where the routed bypass of run ``ingress-1`` measured +38.7 ps.

Every session's worst hold equals sign-off's ``report.json`` figure:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - SS session / report (ps)
     - FF session / report (ps)
   * - ``ntt_engine``
     - func, shift
     - 29.044 / 29.044
     - 11.369 / 11.369
   * - ``ntt_engine_1200``
     - func, shift
     - 16.096 / 16.096
     - 7.243 / 7.243

The two modes give the same bypassed slack at every run. FF is the worse
corner at every run but four of ``ntt_engine_1200``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ntt_engine``
     - ``ntt_engine_1200``
   * - Hold buffers
     - 1294
     - 1144
   * - Runs (1 / 2 / 3 / 4 buffers)
     - 965 (718 / 166 / 80 / 1)
     - 833 (578 / 202 / 50 / 3)
   * - Excess runs
     - 696
     - EX833 (578 / 202 / 50 / 3)
   * - Excess buffers
     - 893 (69.0%)
     - 695 (60.8%)
   * - Scan-hop runs / buffers
     - 97 / 116
     - 118 / 140
   * - Excess scan-hop buffers
     - 50
     - EX118 / 140
   * - Runs on ingress-port paths / buffers
     - 194 / 311
     - 107 / 122
   * - Excess ingress-port buffers
     - 308
     - EX107 / 122
   * - Verdict
     - ``HOLD EXCESS FAIL``
     - ``HOLD EXCESS FAIL``

A scan hop is a run whose endpoints are all ``SI`` pins of SDFH flops and
whose paths all start at a flop. An ingress-port run is one through which
some endpoint's worst hold path starts at an ``s_axis`` port. Both levels fail
by far. Nearly every ingress buffer is excess (308 of 311 in ``ntt_engine``,
118 of 122 in ``ntt_engine_1200``). Of the buffers on paths that start at no
port, 576 are excess in each level (of 970 and of 1012). In
``ntt_engine_1200`` the run ``hold6606 hold6082``, which run ``ingress-1``
found doubled, keeps +15.0 ps without either buffer.

The ten excess runs with the most hold to spare, worst over both corners and
modes (all single HB1xp67, all at FF):

.. list-table::
   :header-rows: 1

   * - ``ntt_engine`` run
     - Bypassed (ps)
     - Worst endpoint
     - ``ntt_engine_1200`` run
     - Bypassed (ps)
     - Worst endpoint
   * - ``hold5607``
     - +73.5
     - ``u_ingress.beat_data[35]$_DFFE_PP_/D``
     - ``hold6205``
     - +58.1
     - ``u_butterfly.u_twiddle_in.q[1]$_DFF_P_/D``
   * - ``hold5927``
     - +72.8
     - ``u_ingress.index_plus_one[1]$_SDFFE_PP0P_/D``
     - ``hold6560``
     - +54.8
     - ``u_butterfly.u_rotate_odd.u_result.q[20]$_DFF_P_/D``
   * - ``hold5907``
     - +69.5
     - ``u_ingress.beat_data[49]$_DFFE_PP_/D``
     - ``hold6441``
     - +54.7
     - ``u_butterfly.u_twiddle_in.q[0]$_DFF_P_/D``
   * - ``hold5932``
     - +68.9
     - ``u_ingress.beat_data[31]$_DFFE_PP_/D``
     - ``hold6499``
     - +54.4
     - ``u_butterfly.u_rotate_odd.u_result.q[9]$_DFF_P_/D``
   * - ``hold5914``
     - +68.7
     - ``u_ingress.beat_data[30]$_DFFE_PP_/D``
     - ``hold6508``
     - +51.9
     - ``u_butterfly.u_rotate_odd.u_result.q[11]$_DFF_P_/D``
   * - ``hold5909``
     - +67.6
     - ``u_ingress.beat_data[45]$_DFFE_PP_/D``
     - ``hold6556``
     - +48.3
     - ``u_butterfly.u_rotate_odd.u_result.q[18]$_DFF_P_/D``
   * - ``hold5937``
     - +67.6
     - ``u_ingress.mode[0]$_SDFFE_PP0P_/D``
     - ``hold6475``
     - +48.1
     - ``u_data_buffer.g_set[0].g_bank[2].u_sram.u_ram/wd_in[12]``
   * - ``hold5542``
     - +67.1
     - ``u_ingress.beat_data[40]$_DFFE_PP_/D``
     - ``hold6212``
     - +46.0
     - ``u_data_buffer.g_set[0].g_bank[2].u_sram.u_ram/wd_in[23]``
   * - ``hold5886``
     - +66.5
     - ``u_ingress.beat_data[80]$_DFFE_PP_/D``
     - ``hold6519``
     - +43.6
     - ``u_butterfly.u_rotate_odd.u_result.q[15]$_DFF_P_/D``
   * - ``hold5862``
     - +66.4
     - ``u_ingress.beat_data[33]$_DFFE_PP_/D``
     - ``hold6353``
     - +43.2
     - ``u_butterfly.u_rotate_second.u_product.q[0]$_DFF_P_/D``

The ingress-port runs follow, each with its worst bypassed slack in ps (``x2``
and ``x3`` give the buffers of a longer run). Every one is excess unless it is
marked kept.

``ntt_engine``::

    s_axis_tdata, 157 runs:
      hold5607 +73.5, hold5932 +68.9, hold5914 +68.7, hold5909 +67.6,
      hold5542 +67.1, hold5862 +66.4, hold5890 +65.1, hold5881 +60.3,
      hold5888 +59.3, hold5593x2 +59.2, hold5601x2 +59.0, hold5634 +58.8,
      hold5598x2 +58.8, hold5915 +57.8, hold5877 +57.7, hold5582x2 +57.7,
      hold5857 +57.2, hold5941 +56.1, hold5860 +55.2, hold5631 +54.7,
      hold5891 +54.6, hold5539x2 +54.1, hold5925 +54.0, hold5924 +53.3,
      hold5588 +52.5, hold5531x2 +52.4, hold5547x2 +52.0, hold5861 +52.0,
      hold5648x2 +51.9, hold5561 +51.8, hold5626 +51.8, hold5200 +51.6,
      hold5534x2 +51.3, hold5905 +51.1, hold5871 +51.1, hold4841x2 +51.0,
      hold5585x2 +50.7, hold5532x2 +49.7, hold5609 +49.1, hold5590 +49.0,
      hold4917x2 +48.9, hold5889 +48.8, hold5595 +48.2, hold5213 +47.7,
      hold5567x2 +47.6, hold5235x2 +47.5, hold5238x2 +47.3, hold5592x2 +47.2,
      hold5612 +47.1, hold5537x2 +46.7, hold4905x3 +46.6, hold5215 +46.5,
      hold5151 +46.1, hold5197 +45.8, hold5229 +45.6, hold5226 +45.3,
      hold5538x2 +45.0, hold5640x2 +45.0, hold5224 +44.8, hold5529x2 +44.8,
      hold5202 +44.6, hold4870x3 +43.5, hold5225 +43.2, hold5177 +43.1,
      hold5153 +43.1, hold5242x2 +43.0, hold5220 +42.9, hold5223 +42.8,
      hold5136 +42.6, hold4883x3 +42.3, hold5135 +42.3, hold5230 +42.1,
      hold5189 +42.0, hold5169 +41.8, hold5146 +41.7, hold5219 +41.4,
      hold5163 +41.2, hold5194 +40.5, hold5186 +40.2, hold5172 +40.0,
      hold5132x2 +39.9, hold5143 +39.4, hold5144 +39.2, hold5227 +39.2,
      hold5201 +38.3, hold5237x2 +38.2, hold4782x3 +38.1, hold5158 +38.1,
      hold5150 +37.9, hold5141 +37.7, hold5139 +37.4, hold5217 +37.4,
      hold5195 +37.0, hold5164 +36.7, hold5149 +36.7, hold5170 +36.5,
      hold5161 +36.4, hold5228 +36.3, hold5196 +36.1, hold5210 +36.0,
      hold5212 +35.7, hold5208x2 +35.3, hold5205x2 +34.9, hold5209x2 +34.5,
      hold5171 +34.1, hold5203 +33.4, hold5207x2 +33.3, hold5236x2 +33.3,
      hold5180x2 +32.8, hold5188 +32.4, hold5214x3 +32.2, hold4760x2 +31.6,
      hold5216x2 +31.0, hold5175 +30.5, hold5134 +30.3, hold5222x2 +29.8,
      hold5245x2 +28.7, hold5243x2 +27.8, hold5241x3 +27.7, hold5147 +27.7,
      hold5218x2 +27.5, hold5129x2 +27.4, hold5179 +27.2, hold5211x3 +27.1,
      hold5874x2 +27.0, hold4840x2 +25.5, hold5157 +25.3, hold5221x2 +25.1,
      hold5239x3 +25.0, hold5240x3 +24.3, hold5204x3 +23.7, hold5123x2 +23.1,
      hold5184x2 +22.4, hold5127x2 +22.4, hold5854x2 +22.1, hold5182x2 +21.5,
      hold5850x2 +21.5, hold5165x3 +21.2, hold5178x2 +20.9, hold5156x3 +20.5,
      hold5173x2 +19.2, hold5183x2 +18.8, hold5131 +17.9, hold5167x3 +16.9,
      hold5152x2 +16.5, hold5160x3 +16.0, hold5159x3 +15.7, hold5155x3 +15.4,
      hold5162x3 +15.1, hold5166x3 +13.9, hold5140x3 +13.6, hold5190x2 +13.0,
      hold5145x3 +12.7, hold5142x3 +12.7, hold4805x3 +12.7, hold4848x3 +10.5,
      hold4898x3 -1.7 kept

    s_axis_tuser, 3 runs:
      hold5927 +72.8, hold5937 +67.6, hold5191 +39.4

    s_axis_tvalid, 69 runs:
      hold5927 +72.8, hold5907 +69.5, hold5909 +67.6, hold5886 +66.5,
      hold5642 +64.4, hold5851 +64.1, hold5858 +62.8, hold5920 +62.1,
      hold5643 +61.7, hold5900 +59.4, hold5273 +56.0, hold5860 +55.2,
      hold5633 +54.9, hold4800x2 +52.5, hold5547x2 +52.0, hold5267 +52.0,
      hold5528x2 +51.9, hold5648x2 +51.9, hold5561 +51.8, hold5579x2 +51.6,
      hold5581x2 +51.6, hold5552x2 +51.5, hold5534x2 +51.3, hold5569x2 +51.0,
      hold5585x2 +50.7, hold5532x2 +49.7, hold5647 +48.9, hold5213 +47.7,
      hold5235x2 +47.5, hold5238x2 +47.3, hold5274x2 +46.9, hold5537x2 +46.7,
      hold5215 +46.5, hold5269 +46.5, hold5151 +46.1, hold5268 +45.3,
      hold5538x2 +45.0, hold5640x2 +45.0, hold5224 +44.8, hold5529x2 +44.8,
      hold5544 +44.6, hold5541 +43.8, hold5242x2 +43.0, hold5220 +42.9,
      hold5189 +42.0, hold5219 +41.4, hold4757 +41.3, hold5194 +40.5,
      hold5186 +40.2, hold5201 +38.3, hold5237x2 +38.2, hold4782x3 +38.1,
      hold5158 +38.1, hold5139 +37.4, hold5195 +37.0, hold5164 +36.7,
      hold5161 +36.4, hold5210 +36.0, hold5212 +35.7, hold5192 +35.5,
      hold5843x2 +35.3, hold5205x2 +34.9, hold5207x2 +33.3, hold5271x3 +32.8,
      hold5125x3 +25.2, hold5185x2 +25.0, hold4798 +24.5, hold5270x3 +19.5,
      hold5160x3 +16.0

    s_axis_tlast, 3 runs:
      hold5873 +52.4, hold5894x2 +24.9, hold5549x3 +24.7

``ntt_engine_1200``::

    s_axis_tdata, 93 runs:
      hold6019 +33.8, hold6565 +32.9, hold6008 +32.3, hold6018 +29.9,
      hold6506 +29.8, hold6305 +29.8, hold6252 +29.5, hold6540 +28.3,
      hold6504 +28.1, hold6023 +28.1, hold6539 +27.9, hold6554 +27.7,
      hold6488 +27.0, hold6287 +26.4, hold6529 +26.3, hold6525 +26.0,
      hold6081 +25.5, hold6068 +25.3, hold6078 +25.2, hold6523 +25.2,
      hold6286 +25.2, hold6294 +24.8, hold6598 +24.6, hold5983 +24.5,
      hold5991 +24.4, hold6435 +24.3, hold6608 +24.2, hold6490 +24.1,
      hold6570 +24.1, hold6535 +23.9, hold6012 +23.8, hold6347 +23.7,
      hold5992 +23.7, hold6071 +23.7, hold6601 +23.6, hold6532 +23.6,
      hold6079 +23.6, hold6568 +23.2, hold6062 +23.0, hold6001 +22.9,
      hold6029 +22.9, hold6308 +22.8, hold5300 +22.7, hold6317 +22.7,
      hold6002 +22.5, hold6515 +22.5, hold6290 +22.4, hold6505 +22.3,
      hold6492 +22.2, hold6239 +22.1, hold5293 +22.1, hold6579 +21.9,
      hold6055 +21.6, hold6526 +21.5, hold6284 +21.4, hold6371 +21.2,
      hold6009x2 +21.1, hold6501 +20.8, hold6359 +20.6, hold6217 +20.6,
      hold6268 +20.6, hold5985 +20.3, hold5341 +20.2, hold6218 +19.7,
      hold5994 +19.3, hold6240 +19.3, hold5348 +19.3, hold6250 +19.0,
      hold6238 +19.0, hold6333 +18.5, hold6061 +18.5, hold6478 +18.4,
      hold6530 +18.4, hold6022 +18.3, hold6016x2 +18.1, hold5339 +17.9,
      hold6553 +17.8, hold6496 +17.6, hold6222 +17.4, hold5980 +17.2,
      hold6224 +16.3, hold6325 +15.5, hold6025 +15.4, hold6306 +14.7,
      hold6073x2 +14.4, hold6084 +11.9, hold5301x2 +11.4, hold5303x2 +11.3,
      hold5305x2 +11.3, hold5299x2 +11.0, hold5304x2 +10.5, hold6064x2 +10.4,
      hold5296x2 +8.6 kept

    s_axis_tuser, 6 runs:
      hold6363 +36.9, hold6262 +36.0, hold6320 +28.0, hold6484 +26.9,
      hold6094x2 +15.4, hold5264x2 +11.3

    s_axis_tvalid, 17 runs:
      hold6363 +36.9, hold6262 +36.0, hold6019 +33.8, hold6008 +32.3,
      hold6509 +31.7, hold6305 +29.8, hold6252 +29.5, hold6540 +28.3,
      hold6527 +28.2, hold6023 +28.1, hold6484 +26.9, hold6287 +26.4,
      hold6529 +26.3, hold6029 +22.9, hold6308 +22.8, hold6526 +21.5,
      hold5267 +18.0

    s_axis_tlast, 5 runs:
      hold6221 +26.3, hold5330x2 +20.4, hold6093 +18.3, hold6606x2 +15.0,
      hold5288x2 +8.3 kept

Estimate against sign-off by group
----------------------------------

``flow/hold_compare.tcl`` times a stage database at the fast corner in the
functional mode with the flow's own estimate. That is placement parasitics for
``4_cts.odb`` and global-route parasitics for ``5_1_grt.odb``. It now also
writes the clock path of every register. ``flow/hold_compare.py --groups``
subtracts sign-off's FF hold slack from the estimate at every endpoint in
common and groups the results as follows:

- A unit is the first hierarchy component of the endpoint's instance
  (``u_ingress``, ``g_lane[0]``). Output ports form a group of their own.
- A port group holds the endpoints whose worst hold path at sign-off starts at
  that input port, by port stem (``s_axis_tdata``).
- The trunk is the clock path that every register shares, from the ``clk``
  port down to the last common cell. A branch is the clock cell just below the
  trunk on an endpoint's register clock path, and a sub-branch is the cell
  one level further down. The trunk is ``clock_entry3878 clock_root3879`` in
  ``ntt_engine`` (4 branches, 18 sub-branches) and ``clock_entry4259
  clock_root4260 clkbuf_0_clock_tree4260`` in ``ntt_engine_1200`` (4
  branches, 16 sub-branches).

The rule reads: a group whose estimate reads hold low by more than 10 ps at
its median gets no buffers before detailed routing. The TSV written by
``--groups`` gives each group's estimate, kind, name, a definition from which
a hook can rebuild it, the count, the median, lowest and highest difference
and the ``low`` flag. The lowest difference is the worst case here, an
estimate that reads hold lower than sign-off.

Groups over the rule, and the port groups and the unit range (difference in ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Endpoints
     - After clock tree, median / lowest
     - After global routing, median / lowest
   * - ``ntt_engine``
     - port ``s_axis_tdata``
     - 109
     - -53.8 / -68.8 (low)
     - -23.2 / -29.6 (low)
   * - ``ntt_engine``
     - port ``s_axis_tvalid``
     - 17
     - -50.5 / -76.8 (low)
     - -21.0 / -32.9 (low)
   * - ``ntt_engine``
     - port ``s_axis_tlast``
     - 2
     - -36.7 / -36.7 (low)
     - -20.4 / -21.8 (low)
   * - ``ntt_engine``
     - port ``scan_in``
     - 8
     - -13.0 / -43.4 (low)
     - +2.1 / -21.9
   * - ``ntt_engine``
     - port ``rst_n``
     - 4
     - +4.6 / -47.5
     - -6.4 / -22.6
   * - ``ntt_engine``
     - output ports
     - 133
     - -9.3 / -17.5
     - -13.0 / -21.4 (low)
   * - ``ntt_engine``
     - every unit, branch and sub-branch
     - 4 to 5689
     - -6.1 to +4.1 / down to -76.8
     - -2.2 to +3.1 / down to -34.3
   * - ``ntt_engine_1200``
     - port ``s_axis_tdata``
     - 127
     - -11.8 / -26.3 (low)
     - +3.4 / -7.4
   * - ``ntt_engine_1200``
     - port ``s_axis_tlast``
     - 6
     - -19.3 / -20.9 (low)
     - -1.5 / -3.7
   * - ``ntt_engine_1200``
     - ports ``s_axis_tuser``, ``s_axis_tvalid``, ``scan_in``, ``rst_n``
     - 16, 11, 8, 134
     - -7.1 to +4.5
     - -0.7 to +8.1
   * - ``ntt_engine_1200``
     - output ports
     - 133
     - -20.3 / -34.3 (low)
     - -20.3 / -23.2 (low)
   * - ``ntt_engine_1200``
     - every unit, branch and sub-branch
     - 4 to 4748
     - -1.9 to +3.5 / down to -42.5
     - 0.0 to +6.8 / down to -28.9

In ``ntt_engine`` the global-route estimate reads every ingress port group
about 21 to 23 ps low, which matches the late clock arrival at the ingress
registers that run ``ingress-1`` traced. No unit, branch or sub-branch
median lies outside -6.1 to +4.1 ps, so the error is specific to the port
budgets and not to a part of the tree. The output ports read low in both
grades, by 13.0 and 20.3 ps after global routing.
No buffer is inserted for an output port, so the rule does not affect it
today.

Commands
--------

``S`` is a level's sign-off folder (``build/signoff/ntt_engine`` or
``build/signoff/ntt_engine_1200``), ``F`` is ``build/flow`` or
``build/flow_1200``, and ``LEVEL`` is the level's name. ``OPENROAD_EXE`` is
the place-and-route tool as ``tools/tools.mk`` sets it, because ``openroad``
cannot read the flow's stage databases. The final DEF is
``$F/final/ntt_engine.def`` in both grades. After sign-off of a new build, run::

    python3 signoff/scripts/hold_excess.py --signoff $S --def $F/final/ntt_engine.def \
      --netlist $F/views/$LEVEL.v --work build/holdcheck/$LEVEL

    mkdir -p build/holdcheck/compare
    for stage in 4_cts:placement 5_1_grt:global_route; do
      GRADE=$([ $LEVEL = ntt_engine_1200 ] && echo 1200) \
        STAGE_DB=$F/results/asap7/ntt_engine/base/${stage%%:*}.odb PARASITICS=${stage##*:} \
        CONSTRAINTS=constraints/ntt_engine.sdc OUT=build/holdcheck/compare/${LEVEL}_${stage%%:*}.tsv \
        $OPENROAD_EXE -exit -no_init -threads 1 flow/hold_compare.tcl
    done
    python3 flow/hold_compare.py --signoff $S/timing/func/FF/sta.tsv \
      --groups build/holdcheck/compare/${LEVEL}_groups.tsv \
      cts=build/holdcheck/compare/${LEVEL}_4_cts.tsv grt=build/holdcheck/compare/${LEVEL}_5_1_grt.tsv

``hold_excess.py`` runs four ``openroad`` sessions, three at once by default
(``--jobs``). Each session loaded the level in about a minute and timed the
runs in about four more, 274 to 332 s in all. The call for ``ntt_engine``
took 333 s with one session reused, and the call for ``ntt_engine_1200``
took 574 s with ``--jobs 2``, so a level takes about 10 minutes on 3 threads.
``--reuse`` keeps the session tables of an earlier call and rewrites only the
report (under a second). Its exit status is 0 for ``HOLD EXCESS PASS``, 1 for
``HOLD EXCESS FAIL`` and 2 or more, with ``HOLD EXCESS ERROR``, for an input
that is missing or cannot be parsed, a timer session that fails or times out
(``--timeout``, 3600 s), a session's worst hold more than 0.5 ps from
``report.json``, or hold buffers that differ between the DEF, the netlist and
sign-off's layout. Each estimate session of ``hold_compare.tcl`` took 2 to 3 s
and ``hold_compare.py`` under a second.

Failures
--------

Both base levels fail the 5% limit (exit 1), as shown above. The crafted case
``tests/cases/own/hold_excess`` holds four session tables, a report, a DEF and
a netlist of four hold buffers in two runs. One run keeps 35 ps without its
buffers, so it is excess at 50%. You run it with::

    mkdir -p build/ci/own/hold_excess && cp tests/cases/own/hold_excess/*.tsv build/ci/own/hold_excess/
    python3 signoff/scripts/hold_excess.py --signoff tests/cases/own/hold_excess/tiny \
      --def tests/cases/own/hold_excess/layout.def --netlist tests/cases/own/hold_excess/netlist.v \
      --work build/ci/own/hold_excess --reuse

It prints ``HOLD EXCESS FAIL: 2 of 4 hold buffers (50.0%) are excess, more
than 5%`` and exits 1. A session table cut before its end record and a missing
netlist each gave ``HOLD EXCESS ERROR: no verdict`` with exit 2. A wrong DEF
path (``flow_1200/final/ntt_engine_1200.def``) also gave exit 2.

Not checked
-----------

- The bypassed slack leaves out the change in wire delay of the joined net
  and any change in the slew that the driver then sees. It was compared with
  a routed bypass for ``hold5191`` alone.
- The ``ntt_engine`` func FF session ran once on its own while the script was
  written, and its table was reused in the recorded call. The other seven
  sessions ran from the script.
- Sign-off's guards against a load on a supply port and against clock
  latency on a pin were not repeated, because the constraints set neither and
  the worst slack matched.
- The estimate after the clock tree is compared on a netlist that lacks the
  global-route stage's hold buffers. Its port groups read lower by roughly
  those buffers' delay, not only by the estimate's error.
- The port groups follow the start of each endpoint's worst path at
  sign-off. An endpoint that the ports reach only on a path with more slack is
  counted under its register start.
- The TT corner was not timed.
