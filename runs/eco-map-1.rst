eco-map-1
=========

Release 1.2's ECO stage changes a routed cone by tying or moving one pin.
A change that needs new logic must be built from the spare groups, whose
gates are of ten kinds (INV, BUF, NAND2, NOR2, AND2, OR2, XOR2, AOI21, OAI21,
AO22) and whose flops are SDFHx1 with QN only. This run adds the stage that
maps a changed cone onto those spares, and tries it on two scratch edits of
``ntt_engine_1200``'s eco1 routed database at 833.3 ps. The edits do not
ship. Everything was built at 4 threads from commit 1abbf87 in
``build/eco_map``, with the eco1 database of the release build as the start,
and the mappings were made again at commit 86ac9ca with the same result.

Running the stage
-----------------

You first synthesize the changed RTL, then map it against the synthesized
netlist of the RTL that the routed block holds::

   python3 flow/eco_map.py --scope u_egress \
     --base build/eco1/flow_1200/synth/ntt_engine.synth.v \
     --patched PATCHED/synth/ntt_engine.synth.v \
     --layout build/eco1/flow_1200/results/asap7/ntt_engine/base/6_final.v \
     --def build/eco1/flow_1200/results/asap7/ntt_engine/base/6_final.def \
     --slack build/signoff/ntt_engine_1200_eco1/timing/func/SS/sta.tsv \
     --out map/mapping.json

It prints the edit that it chose for each changed register, the spares and
their distances, and writes ``mapping.json`` with ``mapping.tcl`` beside it.
In a router session that holds the block, you apply the mapping and route::

   set eco_map_file map/mapping.tcl
   source flow/eco_map.tcl
   source flow/eco_route.tcl

``flow/eco_map.tcl`` also reads the mapping from ``ECO_MAP``. It appends the
nets to route to ``::eco_nets``, the nets cut to ``::eco_cut_nets`` and the
spares taken to ``::eco_used_spares``, and routes nothing, so that other edits
of the same revision can be made before the one route. ``--prefix`` names the
new nets (``eco_map_1`` and so on by default), which a second mapping in the
same session must change.

``flow/eco_map_trial.sh TRIAL`` rebuilds a trial from ``eco/trials/TRIAL``:
the eco1 sources with the trial's patch, synthesis, the mapping, the edit and
route, the wiring comparison with ``flow/def_wires.py``, sign-off of
``slack``, ``electrical`` and ``frozen``, and the timing of each new path on
sign-off's parasitics. A second argument runs one step (``synth``, ``map``,
``route``, ``signoff`` or ``paths``).

How a mapping is chosen
-----------------------

The changed registers are found as in eco1, by structure and then by truth
table over the cone's leaves. For each one, the stage tries the register's D
pin and every input pin of the routed cone whose gate reaches no other
endpoint. Forcing a pin to 0 and to 1 gives the function that the pin must
carry where it decides the register, and leaves it free elsewhere. That
function is then built from existing nets, found by truth table among the
cone, the outputs of ``u_egress`` and the nets up to three gates from the
leaves. Up to 4 spare gates are searched, fewest first. Nets with wiring above
M4 are offered only when no network serves without them, because the route
takes a new load's net up again on M2 to M4 and would change the upper masks.
An AND2 or OR2 under a NAND2 or NOR2 is folded into OAI21 or AOI21, and AO22
takes a pool net on both of its B inputs where an AO21 is needed. BUF is
never taken, since it adds no function.

An added register goes on a spare SDFHx1. Its D may carry the register's next
state or its inverse, and QN then gives the register's value or its inverse
to the cone, so the inversion is absorbed in the cone's search and needs no
spare inverter when an inverted net already exists. SE and SI stay on the
group's tie-low, and the flop stays on the free clock where the group was
placed.

Gates are placed from the output down. Each takes the free spare of its kind
with the least distance to its load, to the nearest pin of each existing
input net, and to the middle of the existing nets under its inner inputs. The
SLVT spares of the flank groups are preferred (by 15 um) when the endpoint's
setup slack at the start, less 30 ps for each new gate, falls below 30 ps.
The mapped netlist is then evaluated over every combination of the leaves and
must give the patched function, and the flop's D the register's next state.

A spare input leaves the tie net only where it is taken, and instance and net
dont_touch are lifted only around the connect. A net that loses a pin is
routed again when it has no wire above M4 and is cut with ``cut_at_pin``
otherwise. The first route of the cone trial cut the tie nets instead and
left three opens (``spare_09_low``, ``spare_17_low``, ``spare_24_low``),
because a cut takes off every path that touches the pin, including the wire
that joins the group's other spares.

Trial map_cone
--------------

The scratch change sets TLAST on a result beat only where four pipeline bits
of the egress have odd parity::

   out_last = last_d[2] & (bank_d[2][1] ^ bank_d[1][0] ^ set_d[1] ^ last_d[1]);

Synthesis built the new term with a full adder (FAx1) and AO32 under the
OA33 and AND4 of the output qualification, none of which a spare group holds.
A first version compared ``bank_d[2]`` with ``bank_d[1]``. No network of up
to 4 gates served without the QN net of ``bank_d[1]``, which has wiring on M5
and above, so the trial was moved to bits whose nets stay on M1 to M4.

.. list-table::
   :header-rows: 1

   * - Cone of ``u_egress.m_axis_tlast``
     - Before (eco1 routed)
     - After mapping
   * - Edit
     - ``u_egress._0833_`` (OA33) B1 on ``net4592``
     - B1 moved to the new net ``eco_map_1``
   * - New logic
     - none
     - NAND2(``u_egress._0013_``, XOR2(XOR2(``net5263``, ``u_egress._0421_``),
       XOR2(``u_egress._0001_``, ``u_egress._0418_``)))
   * - Leaves
     - 7
     - 11 (adds ``bank_d[0]``, ``bank_d[3]``, ``set_d[1]``, ``last_d[1]``)

``net5263``, ``u_egress._0421_``, ``u_egress._0001_`` and ``u_egress._0418_``
carry ``bank_d[3]``, ``last_d[1]``, ``set_d[1]`` and ``bank_d[0]`` at one
polarity or the other, and ``u_egress._0013_`` is the qualified result term.
One pin move cannot give the function, since no net of the block carries the
parity.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Inputs, distance to the nearest pin
     - Output, distance to its load
   * - ``spare_24_xor2``
     - XOR2x1_R
     - 173.1, 60.6
     - ``net5263`` 14.1 um, ``u_egress._0421_`` 17.6 um
     - ``eco_map_3``, 17.9 um
   * - ``spare_09_xor2``
     - XOR2x1_R
     - 190.3, 36.6
     - ``u_egress._0001_`` 12.8 um, ``u_egress._0418_`` 13.4 um
     - ``eco_map_4``, 24.2 um
   * - ``spare_17_xor2``
     - XOR2x1_R
     - 190.7, 60.3
     - ``eco_map_3``, ``eco_map_4``
     - ``eco_map_2``, 1.8 um
   * - ``spare_17_nand2_slvt``
     - NAND2x1_SL
     - 189.2, 60.6
     - ``u_egress._0013_`` 4.7 um, ``eco_map_2``
     - ``eco_map_1``, 4.6 um

The start's setup slack at TLAST is +43.7 ps, less 4 gates at 30 ps, so the
SLVT NAND2 was taken. The route took 13 nets on M2 to M4: the four new nets,
the five existing inputs, the old net ``net4592`` and the tie nets
``spare_09_low``, ``spare_17_low`` and ``spare_24_low``. No net was cut::

   eco_route: 13 nets to route on M2-M4
   eco_route: 0 routing violations, 0 in the check of the block, 1.5 s
   nets_rerouted 13
   upper_layer_changes no: shapes on M5 M6 M7 M8 M9 removed from 0 nets, added to 0

Trial map_flop
--------------

The scratch change adds a register on the free clock and marks the first beat
of each result burst on TUSER[0]::

   always_ff @(posedge clk) begin
     result_late <= result_d[2];
   end
   ...
   out_user = {tile_flag[set_d[2]], ~result_late};

Synthesis gave ``u_egress.result_late$_DFF_P_`` (DFFHQNx1, D from an inverter
of ``result_d[2]``'s QN) and an AO21 at the TUSER[0] flop. The mapping
connects ``spare_17_flop`` D to ``_0004_``, the QN of ``result_d[2]``, so the
spare's QN carries ``result_late`` itself, and puts one OAI21 at the D pin of
``u_egress.m_axis_tuser[0]``:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Inputs, distance to the nearest pin
     - Output, distance to its load
   * - ``spare_17_flop``
     - SDFHx1_R
     - 187.4, 60.6
     - D ``_0004_`` 16.6 um, SE and SI on ``spare_17_low``
     - QN ``eco_map_2``, 2.0 um
   * - ``spare_17_oai21``
     - OAI21x1_R
     - 188.8, 60.1
     - A1 ``eco_map_2``, A2 ``net5350`` 2.2 um, B ``u_egress._0015_`` 1.8 um
     - ``eco_map_1``, 3.2 um

TUSER[0]'s D moved from ``net4820`` (a BUFx10 of the old term, which keeps its
place with no load) to ``eco_map_1``. The setup slack at the start is
+72.7 ps, so no SLVT spare was needed. Seven nets were routed on M2 to M4
(``_0004_``, ``eco_map_1``, ``eco_map_2``, ``net4820``, ``net5350``,
``spare_17_low``, ``u_egress._0015_``), with no violation and no change on M5
and above.

The spare flop is on ``clknet_leaf_109_clock_tree4260``, the free clock's
tree that also clocks ``bank_d[3]``. ``flow/scan_chains.py`` on the routed
netlist still finds 8 chains of 7,659 flops and lists ``spare_17_flop`` among
the 41 spare flops with chain ``none``, under its instance name and not under
the RTL name ``result_late``. The scan shift check of sign-off's scripts
counts only flops whose names do not start with ``spare_``, so the new
register is neither shifted nor counted. The project reports no stuck-at
fault coverage (its coverage figures are the bench's lines, branches and
mutants), so the register's logic is left to the functional bench.

Timing
------

Both trials were signed off with a configuration under ``build/eco_map`` that
includes ``signoff/ntt_engine_1200_eco1.limits.toml``, takes the modes, macro
and inserted ports of ``signoff/ntt_engine_1200_eco1.toml``, and holds M5 to
M9 against eco1's final DEF. ``slack`` (36 items), ``electrical`` (13) and
``frozen`` (10) passed in both. The worst slack of the block stays at
+11.2 ps setup and +7.2 ps hold, as in eco1's sign-off (the figures of run
``signoff-8-1200-eco1``). At the changed endpoints, from ``sta.tsv`` of each
sign-off folder:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Check
     - eco1
     - Trial
     - Trial's worst startpoint
   * - ``m_axis_tlast`` D (map_cone)
     - setup SS, FF
     - +43.7, +191.0 ps
     - +40.8, +189.4 ps
     - ``rst_n``
   * - ``m_axis_tlast`` D (map_cone)
     - hold SS, FF
     - +62.6, +24.2 ps
     - +62.6, +24.2 ps
     - ``last_d[2]``
   * - ``m_axis_tuser[0]`` D (map_flop)
     - setup SS, FF
     - +72.7, +206.7 ps
     - +93.9, +222.9 ps
     - ``rst_n``
   * - ``m_axis_tuser[0]`` D (map_flop)
     - hold SS, FF
     - +106.1, +63.8 ps
     - +66.9, +31.7 ps
     - ``rst_n``, ``spare_17_flop``
   * - ``spare_17_flop`` D (map_flop)
     - setup SS, FF
     - tied
     - +630.3, +723.5 ps
     - ``result_d[2]``
   * - ``spare_17_flop`` D (map_flop)
     - hold SS, FF
     - tied
     - +54.7, +15.2 ps
     - ``result_d[2]``

Sign-off names only the worst path of each endpoint, so each spare output was
also timed with ``report_checks -through`` in a router session that reads
sign-off's SPEF of the corner and the SDC. That session is not sign-off's
own timing. It reads TLAST's worst setup at the slow corner as +29.7 ps where
sign-off reads +40.8 ps, and TUSER[0]'s as +87.4 ps against +93.9 ps. On the
other checks it agrees within 0.8 ps at TLAST, and within 5.2 ps at
TUSER[0], where it names ``spare_17_flop`` as the worst start of the slow
corner's hold and sign-off names ``rst_n``. Its figures below are therefore a
little pessimistic at setup:

.. list-table::
   :header-rows: 1

   * - Through
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``spare_24_xor2/Y``
     - +309.9 ps
     - +199.1 ps
     - +576.2 ps
     - +87.2 ps
   * - ``spare_09_xor2/Y``
     - +364.6 ps
     - +153.1 ps
     - +597.3 ps
     - +60.1 ps
   * - ``spare_17_xor2/Y``
     - +309.9 ps
     - +153.1 ps
     - +576.2 ps
     - +60.1 ps
   * - ``spare_17_nand2_slvt/Y``
     - +100.3 ps
     - +91.1 ps
     - +232.2 ps
     - +46.8 ps
   * - ``spare_17_oai21/Y``
     - +87.4 ps
     - +72.1 ps
     - +226.5 ps
     - +31.7 ps
   * - ``spare_17_flop/QN``
     - +620.8 ps
     - +72.1 ps
     - +716.9 ps
     - +31.7 ps

The NAND2's worst path starts at ``rst_n`` with 100.3 ps to spare, so the
slack rule took an SLVT spare that the path did not need. The rule counts
every new gate against the endpoint's worst slack, whatever the path.

Checks
------

- Each trial's mapping was made again from the same inputs with the
  committed script and gave the same mapping files byte for byte (the cone
  trial's three times).
- The function check was seen to fail on a copy of the eco1 netlist in which
  ``spare_17_oai21`` is an AOI21x1 cell (exit 1)::

     eco map: FAIL: u_egress.m_axis_tuser[0]$_SDFF_PP0_: the mapped netlist does not give the patched function

- ``flow/def_wires.py`` passed on both trials with only the routed nets
  changed, and the driver fails when it reports a change on M5 and above.
- The two trials were rebuilt from the committed files with
  ``flow/eco_map_trial.sh``, in 4.4 and 3.9 minutes, and gave the figures
  above. The mapping takes 2.4 minutes of that for the cone trial and 1.3 for
  the flop trial, most of it in the search at 4 gates.

Not checked
-----------

- Sign-off's equivalence, RTL, structure, routing, DRC and LVS checks were
  not run on the trials, nor were the bench or gate-level simulation. The
  spare flop's instance name differs from the RTL register's, so the checks
  that pair registers by name would need it listed.
- The mapping searches at most 4 spare gates and takes a gate over two new
  gates only as the top of a pair search, so a wider change can fail to map
  where a mapping exists. A change with more than 20 leaves is refused.
- Only registers that exist in both netlists and added registers on the free
  clock are handled. A removed register, an added register that feeds another
  added register, or one on a gated clock is refused or left unchecked.
- The SLVT choice rests on the endpoint's worst slack and a fixed 30 ps a
  gate, not on the path through the edit.
- The scratch edits were not run on ``ntt_engine``, and no edit used an INV,
  BUF, AND2, OR2, NOR2, AOI21 or AO22 spare in a routed trial.
