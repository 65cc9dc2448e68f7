eco-map-2
=========

Revision B folds eco1 and eco2 into the sources, so the spare mapping trials
of record ``eco-map-1`` lost their start: eco1's routed database of
``ntt_engine_1200`` is no longer built. This run moves the trials to the
grade's own routed base at 833.3 ps and tries the synthesis, mapping and route
steps on the development build ``build/flow_1200/hb1``. Both trials were then
run whole, sign-off included, on revision B's routed ``ntt_engine_1200`` of
run ``signoff-10`` (section *On revision B*). Everything ran at 3 threads.

Start of a trial
----------------

``flow/eco_map_trial.sh TRIAL [STEP]`` now starts from the grade's routed base:

.. list-table::
   :header-rows: 1

   * - Input
     - Default
     - Override
   * - Routed block (``6_final.odb``, ``.v``, ``.def``)
     - ``build/flow_1200/results/asap7/ntt_engine/base``
     - ``START_BUILD``
   * - Netlist of the RTL in the block
     - ``build/flow_1200/synth/ntt_engine.synth.v``
     - ``START_BUILD``
   * - Setup slack at the start
     - ``build/signoff/ntt_engine_1200/timing/func/SS/sta.tsv``
     - ``START_SIGNOFF``
   * - Trial folder
     - ``build/eco_map/ntt_engine_1200/TRIAL``
     - ``TRIAL_OUT``

The sources are made by ``eco/apply.py trials/TRIAL``, which takes a nested
folder of ``eco/`` as a revision of its own. It copies ``rtl/``, ``model/``,
``tb/`` and the case generator, applies ``eco/trials/TRIAL/rtl.patch`` with
no offset or fuzz allowed, and writes the design files into the trial folder.
The sign-off configuration includes ``signoff/ntt_engine_1200.limits.toml``,
takes the macro, modes and inserted ports of ``signoff/ntt_engine_1200.toml``,
and replaces its frozen section by one that holds the base layers, pins, pin
order, outline, clock tree and M5 to M9 against the start's DEF. The step now
fails unless ``slack``, ``electrical`` and ``frozen`` all pass in sign-off's
report.

Trial patches
-------------

Both patches were written again against revision B's ``rtl/ntt_egress.sv``
with the same edits as before. The old ones no longer apply as the sources
require::

   map_cone: Hunk #1 succeeded at 69 (offset 2 lines).
   map_flop: Hunk #2 FAILED at 56.

The second hunk of ``map_flop`` carried the old TLAST line of ``last_d`` as
context, which eco2 changed to close every 128-beat segment. Both new patches
apply exactly, and ``eco/apply.py`` reports each one applied to
``rtl/ntt_egress.sv``.

A stand-in for the final stage
------------------------------

``hb1`` stops after the ECO stage and has no ``6_final.*``. Its
``5_route.odb`` was therefore read into a router session, which ran
``global_connect``, wrote ``6_final.odb``, removed the routing obstructions,
and wrote ``6_final.def`` and a ``6_final.v`` without fill, decap and tap
cells, the same as the flow's final stage does. The result was kept in
``build/eco_map/hb1_start`` with a copy of hb1's synthesized netlist. The
flow's final stage did not change the release 1.3 base's database (its
``6_1_fill.odb`` is the same size as ``5_route.odb``), so the stand-in is
expected to match ``6_final`` but was not compared with one.

In hb1 the spare flops are stitched into the scan chains, and each
``spare_NN_flop`` drives ``spare_NN_flop_scan`` into the next flop's SI. There was no sign-off of hb1, so the slack file was
taken from the existing ``build/signoff/ntt_engine_1200``. That sign-off is of
release 1.3's base (its ``rtl/ntt_egress.sv`` is release 1.3's), not of hb1,
so the setup slack used in the mapping below (+43.7 ps at TLAST and +72.7 ps at
TUSER[0]) refers to another layout. It decides only whether SLVT spares are
preferred.

Trial map_cone
--------------

The mapping took 87 s. It edits pin A2 of the OA33 ``u_egress._0828_``, which
was on ``u_egress._0008_``, with three XOR2 spares and no NAND2:

.. list-table::
   :header-rows: 1

   * - Spare
     - Place (um)
     - Inputs, distance to the nearest pin
     - Output, distance to its load
   * - ``spare_09_xor2``
     - 190.4, 36.6
     - ``u_egress._0003_`` 12.3 um, ``u_egress._0001_`` 3.5 um
     - ``eco_map_2``, 24.0 um
   * - ``spare_24_xor2``
     - 173.1, 60.3
     - ``u_egress._0007_`` 25.8 um, ``net5057`` 12.1 um
     - ``eco_map_3``, 18.1 um
   * - ``spare_17_xor2``
     - 190.9, 60.1
     - ``eco_map_2``, ``eco_map_3``
     - ``eco_map_1``, 16.5 um

The mapped cone was checked over every combination of its 11 leaves. The route
took 11 nets on M2 to M4 and cut none::

   eco_route: 11 nets to route on M2-M4
   eco_route: 0 routing violations, 0 in the check of the block, 2.1 s
   nets_rerouted 11
   upper_layer_changes no: shapes on M5 M6 M7 M8 M9 removed from 0 nets, added to 0
   def_wires: PASS

Trial map_flop
--------------

The first route failed at the spare flop's output, because the mapping gave
QN a new net and the flop's QN was already on its scan net::

   [ERROR FLW-0962] spare_17_flop/QN is on 'spare_17_flop_scan', not ''

``flow/eco_map.py`` now keeps a stitched spare flop on its chain. Only D
moves, and the QN net takes the cone's loads beside the next SI. A spare flop
whose QN net has wiring above M4 is chosen last, and the mapping stops if it
is the only one left. The mapping took 83 s:

.. list-table::
   :header-rows: 1

   * - Spare
     - Place (um)
     - Inputs, distance to the nearest pin
     - Output, distance to its load
   * - ``spare_17_flop``
     - 188.8, 59.8
     - D ``_0004_`` 14.5 um, SI and SE kept on the chain
     - QN ``spare_17_flop_scan``, 1.9 um
   * - ``spare_17_oai21``
     - 190.4, 60.1
     - A1 ``spare_17_flop_scan``, A2 ``net116`` 7.0 um, B ``u_egress._0014_``
       4.9 um
     - ``eco_map_1``, 8.0 um

TUSER[0]'s D moves off ``net5037``, a net of 57 loads with wiring on M5 to
M7, so that net is cut at the pin and not routed again. The cut then failed::

   [ERROR FLW-0956] net5037: no shape of its wire lands on u_egress.m_axis_tuser\[0\]$_SDFF_PP0_/D

The cut in ``flow/eco_edit.tcl`` looks for a landing on M1 only, but
SDFHx1's D has pin shapes on M1 and M2, and the router reaches it on M2 at
(186.813, 56.043) um. In eco-map-1 the D pin was on ``net4820``, which had no
upper wiring and was routed whole, so the cut was never used there. The cut
was tried on a scratch copy of ``flow/eco_edit.tcl`` that takes each pin on
every routing layer of its master's shapes. With that copy, the edit and
route passed::

   eco map: u_egress.m_axis_tuser[0]$_SDFF_PP0_/D off net5037 (4 shapes cut)
   eco_route: 0 routing violations, 0 in the check of the block, 1.7 s
   nets_rerouted 7
   upper_layer_changes no: shapes on M5 M6 M7 M8 M9 removed from 0 nets, added to 0

The project's ``flow/eco_edit.tcl`` is unchanged, so ``map_flop`` still fails
at its route step until the cut takes pins on M2.

Checks
------

- The mapping of ``map_flop`` on eco1's database was made again with the
  changed ``flow/eco_map.py``. Its spare flop has an open QN there, and the
  mapping files equal those of eco-map-1 apart from the new ``scan_chain``
  field.
- The sign-off step was run once on the cone trial with a stand-in for the
  sign-off command that writes no report. The configuration it wrote parsed
  as TOML with both modes and the frozen section above, and the step failed
  with ``eco map trial: FAIL: sign-off wrote no report``.
- Both new patches apply exactly. The old ones were tried with the options
  of ``eco/apply.py`` (``patch --fuzz=0 --forward``) and gave the offset and
  the failed hunk shown above.

Not run
-------

- Sign-off (``slack``, ``electrical``, ``frozen``) and the timing of each new
  path on sign-off's parasitics, for both trials. Both need a sign-off of
  revision B's ``ntt_engine_1200``.
- The trials on ``build/flow_1200`` itself, which still holds release 1.3's
  base. The trial must run there only after that build holds revision B.
- A comparison of the stand-in ``6_final`` with the flow's own final stage.
- ``map_flop`` through the committed route step, which stops at the cut as
  shown above.

On revision B
-------------

Both trials were run whole with ``make eco-map-trial TRIAL=map_cone`` and
``TRIAL=map_flop`` on ``ntt_engine_1200`` of run ``signoff-10``, with the
start's slack from that sign-off and with ``flow/eco_edit.tcl`` taking a pin
on every layer of its master's shapes. Sign-off ran ``--only
slack,electrical,frozen`` at 833.3 ps against the start's DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares used
     - Nets routed, cut
     - Upper layers
     - Sign-off
   * - ``map_cone``
     - ``spare_24_xor2``, ``spare_26_xor2``, ``spare_17_xor2``
     - 10 routed, ``u_egress._0008_`` cut
     - unchanged
     - slack fails: -147.8 ps at ``u_egress.m_axis_tlast`` from ``rst_n``;
       electrical and frozen pass
   * - ``map_flop``
     - ``spare_17_flop`` on its chain, ``spare_17_aoi21``
     - 6 routed, ``net2405`` cut
     - unchanged
     - slack, electrical and frozen pass; block +19.1 ps setup, +3.3 ps hold

``map_cone`` was mapped with +67.2 ps of setup at the start and each spare
gate priced at 30 ps, so the stage took the cone as fitting. The three RVT
XOR2 spares stand 12 to 24 um from their pins, and sign-off read the path
from the port reset through them at -147.8 ps (-101.2 ps on the layout of
the development build ``dev4``, with the same three spares). The stage's price of a spare
gate is too low for a gate with that much wire, and no SLVT XOR2 spare
exists. The trial stays a scratch run, and the price is an open item.

``map_flop`` used the spare flop in its chain place: D moved to ``net873``
(5.7 um), QN keeps driving the next flop's SI and drives the AOI21 too. Its
new paths on sign-off's parasitics keep +52.0 ps of setup at the slow corner,
and +22.9 ps of hold at the fast corner into the next flop of its chain::

   eco map trial: SS setup +52.0 ps through spare_17_aoi21/Y, rst_n to u_egress.m_axis_tuser[0]$_SDFF_PP0_
   eco map trial: FF hold +22.9 ps through spare_17_flop/QN, spare_17_flop to u_egress.bank_d[0]$_DFF_P_
   eco map trial: sign-off slack: pass
   eco map trial: sign-off electrical: pass
   eco map trial: sign-off frozen: pass

Neither trial ships.

On release 2.1
--------------

``make eco-map-trial TRIAL=map_flop`` ran again on ``ntt_engine_1200`` of
release 2.1's record run ``signoff-12``, with the start's slack from that
sign-off. The trial now synthesizes the patched sources with the draw of
synthesis that stood in the start (draw 4, ``SYNTH_TRIES=1``), since
release 2.1 keeps the best of eight draws. That single draw still differs
from the start's netlist outside the egress (35,940 against 36,291 cells,
4,405 registers with another structure), and the mapping compares next-state
functions, so it found the one changed register of the egress and the one
added register as before::

   eco map: 1 registers added: u_egress.result_late$_DFF_P_
   eco map: u_egress.m_axis_tuser[0]$_SDFF_PP0_: next state changes, 6 leaves
   eco map:   spare_17_nor2 (NOR2x1_ASAP7_75t_R) at 188.7 60.1: A spare_17_flop_scan, B net4676 (7.7 um); Y eco_map_2, 0.7 um to its load
   eco map:   spare_17_or2 (OR2x2_ASAP7_75t_R) at 188.3 59.8: A net2406 (1.5 um), B eco_map_2; Y eco_map_1, 6.2 um to its load
   eco map:   spare_17_flop (SDFHx1_ASAP7_75t_R) at 188.7 60.3 for u_egress.result_late$_DFF_P_: D _0004_ (18.5 um), QN spare_17_flop_scan (inverted polarity, on its scan chain), 0.3 um to its loads

It routed 7 nets and cut none, with no shape on M5 to M9 changed
(``def_wires: PASS``). Sign-off ran ``--only slack,electrical,frozen`` at
833.3 ps against the start's DEF: slack, electrical and frozen pass, the
block at +18.4 ps setup and +2.5 ps hold as the start. The new paths keep
+21.9 ps of setup at the slow corner (``rst_n`` through ``spare_17_nor2``
to ``u_egress.m_axis_tuser[0]``) and +21.0 ps of hold at the fast corner
(into ``spare_17_flop``). The trial does not ship.
