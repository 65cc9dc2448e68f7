spare-chains-1
==============

The 41 spare flip-flops of each grade were put on the scan chains, so that a
flop that an ECO takes into use is already scan-tested and has its place in
the chain records. Both grades were built with ``RUN=spares`` through the
views, and the scan shift check and the floorplan check were run on the
routed block.

Change
------

``flow/spares.tcl`` now ends by inserting each spare flop into a chain hop
after the groups are placed. The chains are traced from ``scan_in`` through
buffers and inverters, each chain is given the number of spares that brings
it to within one flop of the others, and the spares are dealt to the chains
by cost, with pairs swapped between chains while that lowers the cost. Each
spare then takes the hop of its chain that costs least. The cost is the wire
added to the hop, plus 10 um for each clock branch crossing that it adds, plus
four times the spare's own hop beyond 20 um. The spare's SI takes the net that
fed the next flop, its QN drives that flop's SI, its SE joins the next flop's
scan enable net, D stays on the group's tie and the clock stays on ``clk``.
The chain ends are never moved. ``scan_stitch.tcl`` is unchanged. It has no
lockup cells and no rule on synchronizer stages, and the insertion keeps both
chain ends where it put them.

The spares' SI and SE are no longer tied at creation, because the tie nets are
``dont_touch`` and their pins cannot be moved afterwards (``ODB-0372`` on the
first build).

The first build priced only added wire and branch crossings. Spares then went
into the long hops between chain pieces, where they add almost no wire but
drive up to 78 um, and repair upsized the 7 that drove 50 um or more to
``SDFHx2``, which the floorplan check reported::

    FAULT 34 of 41 spare groups hold every kind: wrong in 03 06 10 22 24

No spare that drove 43 um or less was upsized. The penalty on the spare's own hop
beyond 20 um removed the fault in both grades.

The chain records (``ntt_engine_scan_chains.csv``) have a fifth column,
``spare``, which is 1 for a spare flop. A spare flop that is off the chains
with SI tied low, as in the release 1.3 bases, is still written with chain
``none``. The scan shift check counts the spares on each chain, names them,
and fails on a spare flop that is on no whole chain and on chains more than
one flop apart. The floorplan check requires every spare flop on a chain, SE
on ``scan_en`` through buffers and inverter pairs, and D tied. Both checks
take ``--spares-off-chain`` for a release 1.3 base.

Chains
------

.. list-table:: Chains of the routed views, run ``spare-chains-1``
   :header-rows: 1

   * - Chain
     - ``ntt_engine`` flops
     - Spares
     - Inverted
     - ``ntt_engine_1200`` flops
     - Spares
     - Inverted
   * - 0
     - 963
     - 6
     - yes
     - 963
     - 6
     - yes
   * - 1
     - 962
     - 5
     - no
     - 962
     - 5
     - no
   * - 2
     - 963
     - 5
     - yes
     - 962
     - 4
     - no
   * - 3
     - 962
     - 5
     - no
     - 963
     - 6
     - yes
   * - 4
     - 962
     - 5
     - no
     - 962
     - 5
     - no
   * - 5
     - 962
     - 4
     - no
     - 962
     - 4
     - no
   * - 6
     - 963
     - 6
     - yes
     - 963
     - 6
     - yes
   * - 7
     - 963
     - 5
     - yes
     - 963
     - 5
     - yes

Before the spares go in, the stitched chains hold 957 or 958 flops (7659 in
all). The floorplan check on the routed blocks gives:

.. list-table:: Spare hops on the routed blocks
   :header-rows: 1

   * - Figure
     - ``ntt_engine``
     - ``ntt_engine_1200``
   * - Hops between clock branches, spares left out (limit 109)
     - 107
     - 107
   * - Hops between clock branches at spare flops
     - 48
     - 53
   * - Wire added to the chains by the spares
     - 196.1 um
     - 204.4 um
   * - Longest hop driven by a spare
     - 25.5 um
     - 24.6 um

Checks
------

``make scan-check RUN=spares`` passes in both grades::

    scan: 7700 scan flops, 7700 on the 8 whole chains, 41 of them spare
    chain 5 shifts through the spare flops spare_00_flop spare_08_flop spare_21_flop spare_38_flop
    SCAN PASS: 8 chains, 7700 flops, 41 of them spare

``make check-floorplan-final RUN=spares GRADE=1200`` passes with no fault. The
same check on ``ntt_engine`` passes every scan and spare item and fails only
on the starting utilization of the netlist that the run synthesized, which
the spares do not change::

    ok    7700 of 7700 scan flops chained
    ok    41 of 41 spare flops on a chain
    ok    chains within 1 flops (962 to 963), at most 1
    FAULT starting utilization 55.2% (cells 5394, macros and taps 7163 um2)

The bad input is made by ``tests/cases/own/spare_off_chain.sh``. It picks a
spare flop on a shortest chain from the chain records of the placed netlist,
opens its SI and feeds the next flop from the hop before it, in the placed
netlist and in the placed DEF. On ``ntt_engine`` it took ``spare_16_flop``
off chain 1, and both checks failed::

    scan: fault: spare_16_flop: SI unconnected
    scan: fault: spare flop spare_16_flop is on no whole chain
    scan: fault: chains of 961 to 963 flops, more than 1 apart
    SCAN FAIL: 1 scan flops on no whole chain

    FAULT 7699 of 7700 scan flops chained
    FAULT 40 of 41 spare flops on a chain: off are spare_16_flop
    FAULT chains within 2 flops (961 to 963), at most 1
    FAULT 1 spare pins not tied low or left open: spare_16_flop/SI

``flow/scan_chains.py`` refuses the same netlist (``spare_16_flop has no SI
connection``). On eco2's routed views of the release 1.3 base, the scan shift
check fails with ``41 scan flops on no whole chain`` and passes with
``--spares-off-chain``.

Timing
------

The comparison build used the same synthesized netlist, a copy of the
checkout taken a few minutes after the build with the change, and
``flow/spares.tcl`` as it was before this change.

.. list-table:: ``ntt_engine`` at the ECO stage (eco.summary)
   :header-rows: 1

   * - Figure
     - Spares off the chains
     - Spares on the chains
   * - Setup WNS after the tree, slow corner
     - +23.8 ps
     - +25.9 ps
   * - Setup WNS after the ECO
     - +41.4 ps
     - +24.2 ps
   * - Hold WNS after the ECO (functional and shift)
     - +6.5 ps
     - +5.2 ps
   * - Cells inserted by the ECO
     - 493
     - 523

After the tree the worst setup path of both builds ends in a lane multiplier.
The scan hops are not timed in the functional mode, where ``scan_en`` is held
at 0, so the 17 ps between the two after the ECO is taken as the spread of
routing between two placements. The worst path after the ECO was not traced. The ECO
stage inserted 30 more cells, in line with the hold buffers that the added
branch crossings need. ``ntt_engine_1200`` ends at +11.0 ps setup and +6.5 ps
hold, and was not built without the change.

Not checked
-----------

- ``ntt_engine_1200`` without the change, so its timing has no comparison.
- Sign-off, equivalence and the clock-slew and power checks on these builds.
- An ECO that maps a register onto a spare flop on a chain. The mapping
  leaves SI and SE as they are, so the flop should stay on its chain, but
  no trial was run.
- The bad input in CI. The case runs by hand on a placed build and is not in
  the list of the own checks.
- Placement is not repeatable between runs of this flow, so the spare that
  each chain receives, and the figures above, change from build to build.
