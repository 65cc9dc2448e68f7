eco2-1
======

The second metal revision eco2 on the eco1 routed databases of release 1.2,
in both grades, built with ``make views REVISION=eco2`` at 7 threads from the
working tree at commit 3e93d06, and signed off with
``REVISION=eco2 bash signoff/run.sh GRADE --record -j 7``, the two levels side
by side. The record wrote the eco2 levels' figures into ``runs/signoff.csv``.
The later commits up to ca9c72c changed no input of the layouts: a rebuild
with the summary of moved pins gave both eco2 DEFs byte for byte.

Start
-----

eco1's inputs differ from those of its release commit, since eco2 changes the
ECO stage, so eco1 was built by dc5e7fd's own stage, unpacked under
``build/eco_start/dc5e7fd`` with its build folders linked to this checkout's
base and ``build/eco1``. Each eco1 routed database equals the digest committed
from release 1.2's build (run ``signoff-8``)::

    base digest: instances 106003 a09196b274a8208ef6a3cbee8be4ccdede6d3f719ea8c1c882f6474b30b36f8a
    base digest: held_shapes 933987 c36b71171fdaa4406bfac81e7a7701f7d14692e9e7c4df0248ba374b63862a1e
    base digest: PASS, build/eco1/flow/final/ntt_engine.def equals eco/eco1/ntt_engine_eco1.digest

The same check fails on eco1's routed DEF with one M4 segment moved a track
(``derive.py wire-moved``, by hand, against the committed digest)::

    derive: wire at x 186417 moved to 186453 in NETS: + ROUTED M4 ( 186417 49116 ) ( 186489 * )
    base digest: held_shapes differs: 933987 against 933987 committed
    base digest: FAIL: build/e2dev/digest/moved.def is not the base of eco/eco1/ntt_engine_eco1.digest

Edits
-----

The patch search compares the synthesized netlists of eco1 and of the eco2
sources. Only ``u_egress.last_d[1]`` changes its next state, over the 9 bits
of the readout count. No pin of its cone gives the new function from the
cone's own nets, so the search now also takes nets outside the cone whose
function rests on the same leaves. It finds the sequencer's carry into bit 7,
the NAND of count bits 0 to 6::

    eco patch: u_egress.last_d[1]$_DFF_P_: 434 nets of the cone and of u_egress, 33 more on the same leaves
    eco patch: u_egress.last_d[1]$_DFF_P_: 2 edits of one pin give the patched function
    eco patch:   rebuffer3254 (INVx1_ASAP7_75t_SL) pin A from net2109 to u_sequencer.u_egress_stage._021_
    eco patch:   u_sequencer.u_egress_stage._035_ (INVx1_ASAP7_75t_L) pin A from net2110 to u_sequencer.u_egress_stage._021_

``ntt_engine`` takes the second, 0.3 um from the carry's driver; the first
would hang 167 um of unbuffered wire on the carry. ``ntt_engine_1200`` has one
edit, at the route's first inverter after the node that the sequencer's own
end of readout shares::

    eco: u_egress.last_d[1]$_DFF_P_: u_sequencer.u_egress_stage._035_/A moved from net2110 to u_sequencer.u_egress_stage._021_ (0.30 um)
    eco: u_egress.last_d[1]$_DFF_P_: rebuffer3234/A moved from u_sequencer.u_egress_stage._004_ to u_sequencer.u_egress_stage._021_ (49.61 um)

The first route of ``ntt_engine`` failed the block's check with a minimum
area fault on ``net2110``: the cut took the V3 via under an upper via's M4
landing, which then measured 0.076 by 0.024 um against 0.002 um2. The cut now
keeps the top enclosure of each removed via whose landing stays, so the M4
shape is the one that eco1 had::

    eco: net2110: landing of VIA34 kept on M4 at 7821,11628

The ingress edits of ``eco/eco2/ingress.tcl`` follow (record ``ingress-1``)::

    eco_timing: hold5191 bypassed: rebuffer794/A moved from net4938 to port_net3838 (0.34 um from port_buffer3838/Y), 5 shapes cut
    eco_timing: hold5191/A tied low from spare_16_tie_low on spare_16_low, 6.51 um
    eco_timing: hold6082 bypassed: u_ingress._1425_/A3 moved from net5733 to net6257 (0.34 um from hold6606/Y), 7 shapes cut
    eco_timing: hold6082/A tied low from spare_08_tie_low on spare_08_low, 5.69 um

Each grade routes three nets on M2 to M4 with every other net held, with no
violation in the route or in the check of the whole block, and cuts two.
``flow/def_wires.py`` against eco1's DEF:

.. list-table::
   :header-rows: 1

   * - Net
     - ``ntt_engine_eco2``
     - Net
     - ``ntt_engine_1200_eco2``
   * - ``_021_`` (carry)
     - 2 shapes added on M1, V1, M2
     - ``_021_`` (carry)
     - 16 added, M1 to M4
   * - ``net2110`` (old compare)
     - 5 removed, 1 added on M4
     - ``_004_`` (old compare)
     - 5 removed, 1 added on M4
   * - ``port_net3838``
     - routed again, M1 to M3
     - ``net6257``
     - routed again, M1 to M3
   * - ``spare_16_low``
     - routed again, M1 to M4
     - ``spare_08_low``
     - routed again, M1 to M4
   * - ``net4938``
     - wire taken off (M1 to M3)
     - ``net5733``
     - wire taken off (M1 to M3)

No shape on M5 to M7 changed in either grade (``upper_layer_changes no``), so
eco2 changes the masks of M1 to M4 and V1 to V3 against eco1.

Sign-off
--------

::

    SIGNOFF PASS ntt_engine_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ntt_engine_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed 10 of 10 items in both (base layers, pins, pin order,
outline, clock tree, M5 to M9 against eco1's DEF), ``equiv`` proved the
routed netlists equal to the resynthesized eco2 RTL, and the goals held 0
cells added, removed, resized or moved and 5 nets rerouted.

Sign-off slack on the changed paths, eco1 against eco2 (functional mode, ps,
the worst path of each endpoint):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Check
     - ``ntt_engine`` eco1
     - eco2
     - ``ntt_engine_1200`` eco1
     - eco2
   * - ``u_egress.last_d[1]/D``
     - setup SS
     - +247.7
     - +144.3
     - +214.6
     - +94.7
   * - ``u_egress.last_d[1]/D``
     - hold FF
     - +166.0
     - +133.3
     - +142.9
     - +137.4
   * - ``count[7]/D`` (the carry's own load)
     - setup SS
     - +242.3
     - +236.5
     - +180.4
     - +94.0
   * - ``u_ingress.mode`` worst
     - setup SS
     - +3.5
     - +41.1
     - +11.2
     - +33.3
   * - ``u_ingress.mode`` worst
     - hold FF
     - +67.5
     - +41.9
     - +37.7
     - +27.1

The ingress ports' worst endpoints, eco1 against eco2 (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - ``s_axis_tuser``
     - ``s_axis_tvalid``
     - ``s_axis_tlast``
   * - ``ntt_engine``
     - setup SS
     - +3.5 to +134.9
     - +5.8 to +5.7
     - +30.1 to +30.0
   * - ``ntt_engine``
     - hold FF
     - (none worst) to +38.7
     - +49.0 to +49.0
     - +67.5 to (none worst)
   * - ``ntt_engine_1200``
     - setup SS
     - +11.2 to +25.4
     - +20.1 to +20.1
     - (none worst)
   * - ``ntt_engine_1200``
     - hold FF
     - +34.6 to +34.6
     - +38.4 to +38.4
     - +30.7 to +27.1

"(none worst)" means that no endpoint has its worst path from that port, so
sign-off's table gives no figure for it. The levels' worst setup moved from
+3.5 to +5.7 ps (``s_axis_tvalid`` to ``u_ingress.beat_data[34]``) and from
+11.2 to +14.4 ps (the lane multipliers); worst hold stayed at +11.4 and
+7.2 ps, the floors of the ingress edits.

Own scripts
-----------

Every own script passed in both levels but the power ratios, which failed
first::

    POWER FAIL: workload: the testbench found errors in the netlist's results

The script ran the base bench and cases on the eco2 netlist, whose TLAST now
closes every segment. It now takes the bench and cases of the level's
revision (``--design``), and passed on both eco2 levels, with the standard-cell
power of eco1 (29.835 and 35.691 mW at full load, 54.4% and 54.1% at half
load, 7.4% and 6.9% idle). The eco1 levels now run eco1's bench and cases, whose
workload, half and idle runs have no flagged tile. The revised script has not
yet run on the base and eco1 levels here; the release run runs it on all six.

Not checked here
----------------

The eco1 levels' new digest step and the make of all six levels from a clean
checkout were left to the release run. No other edit than the one chosen was
timed by sign-off in this run.
