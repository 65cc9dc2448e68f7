paths-1
=======

This record lists the worst setup and hold endpoints of each grade at release
1.1 by path class, from sign-off's own reports of the release runs
``signoff-6`` (``ntt_engine``, 937.5 ps) and ``signoff-1200-2``
(``ntt_engine_1200``, 833.3 ps). A path class is the pair of start and end
registers that ``flow/slack_classes.py`` makes of a start and an end point,
with bits, cell suffixes and lane numbers dropped.

Method
------

``flow/worst_paths.py`` reads the folder that sign-off leaves for a level
(``build/signoff/NAME``): the slack figures of ``report.json``, and for each
mode and corner the endpoint table ``timing/MODE/CORNER/sta.tsv`` and the
reports ``setup.rpt`` and ``hold.rpt``. For each mode and corner it prints the
worst setup and the worst hold endpoint of every class with its slack, and
then the start, end, arrival, required and slack lines of the report's worst
path of each kind. ``--top N`` keeps the N worst classes of each kind::

    python3 flow/worst_paths.py /var/cache/ntt-rel2-build/signoff/ntt_engine_1200 --top 5

The script judges nothing. It exits non-zero when a file or section that it
needs is missing or cannot be read, and when the table's worst slack differs
from ``report.json`` or from the report's first path, since it could not then
tell which one it had read. It failed as it should on four bad copies of
``ntt_engine``'s ``func/SS`` folder: with ``hold.rpt`` missing, with a slack
of ``n/a`` in ``sta.tsv``, with ``report.json`` stripped of its figures, and
with ``setup.rpt`` cut after 40 lines. Both release folders read without an
error.

Worst endpoint of each mode and corner
--------------------------------------

Slack in ps, with the endpoint and its class (start to end).

.. list-table:: ``ntt_engine`` at 937.5 ps
   :header-rows: 1

   * - mode, corner
     - setup
     - setup endpoint
     - hold
     - hold endpoint
   * - func, SS
     - +27.2
     - ``g_lane[1].u_multiplier.u_partial.q[115]/D``, lane operand to partial products
     - +29.0
     - ``g_lane[0].u_multiplier.u_result.q[26]/SI``, result to result (scan)
   * - func, TT
     - +184.0
     - ``u_ingress.beat_last/D``, port ``s_axis_tvalid``
     - +18.1
     - ``u_read_crossbar.lane_operand[3]/SI``, lane operand to lane operand (scan)
   * - func, FF
     - +259.2
     - ``u_ingress.beat_last/D``, port ``s_axis_tvalid``
     - +12.1
     - ``u_read_crossbar.lane_operand[116]/SI``, lane operand to lane operand (scan)
   * - shift, SS
     - +5513.8
     - ``u_ingress.beat_last/D``, port ``s_axis_tvalid``
     - +29.0
     - as func, SS
   * - shift, TT
     - +5666.5
     - ``u_ingress.beat_last/D``, port ``s_axis_tvalid``
     - +18.1
     - as func, TT
   * - shift, FF
     - +5741.7
     - ``u_ingress.beat_last/D``, port ``s_axis_tvalid``
     - +12.1
     - as func, FF

.. list-table:: ``ntt_engine_1200`` at 833.3 ps
   :header-rows: 1

   * - mode, corner
     - setup
     - setup endpoint
     - hold
     - hold endpoint
   * - func, SS
     - +16.8
     - ``g_lane[2].u_multiplier.u_partial.q[123]/D``, lane operand to partial products
     - +30.6
     - ``u_read_crossbar.lane_operand[12]/SI``, lane operand to lane operand (scan)
   * - func, TT
     - +134.2
     - ``u_egress.m_axis_tdata[10]/D``, port ``rst_n``
     - +18.6
     - ``u_read_crossbar.lane_operand[12]/SI``, lane operand to lane operand (scan)
   * - func, FF
     - +185.3
     - ``u_egress.m_axis_tdata[12]/D``, port ``rst_n``
     - +8.7
     - ``u_data_buffer.g_set[1].g_bank[2].u_sram.u_ram/ce_in``, bank enable to SRAM
   * - shift, SS
     - +5611.5
     - ``u_ingress.mode[1]/D``, port ``s_axis_tuser``
     - +30.6
     - as func, SS
   * - shift, TT
     - +5720.9
     - ``u_egress.m_axis_tdata[10]/D``, port ``rst_n``
     - +18.6
     - as func, TT
   * - shift, FF
     - +5772.0
     - ``u_egress.m_axis_tdata[12]/D``, port ``rst_n``
     - +8.7
     - as func, FF

Register names are shortened here by their cell suffix (``$_DFF_P_`` and the
like). The shift mode times setup at the scan clock's 10 ns period, and its
hold reads the same as the functional mode's at every corner.

Worst classes at the binding corners
------------------------------------

The five worst classes of setup at the slow corner and of hold at the fast
corner, functional mode. Each grade has about 750 classes of each kind.

.. list-table:: Setup, func, SS
   :header-rows: 1

   * - ``ntt_engine``
     - slack
     - ``ntt_engine_1200``
     - slack
   * - lane operand to partial products (``g_lane[1]``)
     - +27.2
     - lane operand to partial products (``g_lane[2]``)
     - +16.8
   * - table lane factor to partial products (``g_lane[2]``)
     - +29.0
     - table lane factor to partial products (``g_lane[2]``)
     - +20.6
   * - port ``s_axis_tvalid`` to ``u_ingress.beat_last``
     - +31.3
     - partial products to product (``g_lane[2]``)
     - +22.7
   * - butterfly's even rotation, split reduction to result
     - +32.7
     - reduction to remainder (``g_lane[3]``)
     - +22.9
   * - butterfly's even rotation, partial products to product
     - +33.7
     - port ``s_axis_tuser`` to ``u_ingress.mode``
     - +24.8

.. list-table:: Hold, func, FF
   :header-rows: 1

   * - ``ntt_engine``
     - slack
     - ``ntt_engine_1200``
     - slack
   * - lane operand to lane operand (scan, ``[116]``)
     - +12.1
     - bank enable ``enable_q`` to SRAM B2's ``ce_in``
     - +8.7
   * - product to product (scan, ``g_lane[0]``)
     - +12.2
     - butterfly's odd rotation, product to partial products (scan)
     - +10.4
   * - table address to table address (scan)
     - +12.3
     - butterfly ``g_sum[3]`` to ``g_pass[8]`` (scan)
     - +12.0
   * - table store ``g_next[6]`` factor to ``g_next[4]`` factor (scan)
     - +12.5
     - lane operand to lane operand (scan, ``[81]``)
     - +12.1
   * - product to reduction (``g_lane[2]``, data)
     - +13.0
     - table store ``g_next[5]`` factor to ``g_next[7]`` factor (scan)
     - +12.3

Lines of the reports
--------------------

``ntt_engine``, func, SS, ``setup.rpt``::

    Startpoint: u_read_crossbar.lane_operand[51]$_DFF_P_
    Endpoint: g_lane[1].u_multiplier.u_partial.q[115]$_DFF_P_
    1.1339   data arrival time
    1.1611   data required time
    0.0272   slack (MET)

``ntt_engine``, func, FF, ``hold.rpt``::

    Startpoint: u_read_crossbar.lane_operand[114]$_DFF_P_
    Endpoint: u_read_crossbar.lane_operand[116]$_DFF_P_
    0.1785   data arrival time
    0.1664   data required time
    0.0121   slack (MET)

``ntt_engine_1200``, func, SS, ``setup.rpt``::

    Startpoint: u_read_crossbar.lane_operand[83]$_DFF_P_
    Endpoint: g_lane[2].u_multiplier.u_partial.q[123]$_DFF_P_
    1.0678   data arrival time
    1.0846   data required time
    0.0168   slack (MET)

``ntt_engine_1200``, func, FF, ``hold.rpt``::

    Startpoint: u_data_buffer.enable_q[6]$_SDFF_PP0_
    Endpoint: u_data_buffer.g_set[1].g_bank[2].u_sram.u_ram
    0.2563   data arrival time
    0.2476   data required time
    0.0087   slack (MET)

In both grades setup binds in the lane multipliers' partial-product stage,
fed from the read crossbar and the table store, and hold binds on scan
shift paths, but for the faster grade's SRAM enable.

Not checked
-----------

- ``sta.tsv`` holds one path for each endpoint, its worst. A class whose
  paths end only at endpoints that a worse path of another class owns does
  not appear, and a class's worst endpoint is the worst among the endpoints
  it owns.
- The reports hold the five worst paths of each kind, so report lines are
  given for the worst path of each mode and corner only.
- Recovery, removal, pulse width and minimum period are not listed. The
  release runs' endpoint tables hold setup and hold checks alone, output
  ports included.
