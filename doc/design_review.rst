Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and worked concrete cases through it. A second set
of cases was raised later from the plan and the requirements. A third set, T1
to T5, was worked through the plan of the faster grade, ``ntt_engine_1200`` at
833.3 ps, taking release 1.0's slack at the slow corner less 104.2 ps as the
slack at the faster clock. A fourth set, E1 to E4, was worked through the plan
of release 1.2 (spare cells and the metal-only ECO eco1) against the
interface specification and the release 1.1 RTL and scripts, and a fifth, F1
to F5, through the plan of release 1.3 (the second metal revision eco2)
against eco1's routed databases and ECO stage. A sixth set, G1 to G5, was
worked through the plan of revision B (release 2.0, the full mask set that
folds eco1 and eco2 in) against release 1.3's reports and records, and a
seventh, H1 to H5, through the plan of release 2.1 (revision B's clock tree
and synthesis growth) against release 2.0's reports. An eighth, I1 to I4, was
worked through the plan of release 2.2 (``ntt_engine_square``, release 2.1's
``ntt_engine`` in a square outline) against the physical budgets and limits,
and a ninth, J1 to J3, through the plan of release 2.3
(``ntt_engine_256x32``, built from 256x32 SRAM macros) against the macro's
views, the floorplan's budgets and the limits. A tenth, K1 to K5, was worked
through the plan of release 2.3.1 (the 256x32 level signed off at its
corrected limits, and its full-load power traced) against the level's limits
and release 2.3's records, and an eleventh, L1 to L6, through the plan of
release 2.4 (revision C, power and area recovery of both grades) against the
grades' records of releases 2.1 to 2.3.1, the flow's settings and the
limits. Each fault
that held for the plan is listed here with its fix and the test or run that
covers it. Where the covering run is not yet done, the last column says
open. Bench runs are named by their plusargs (``test=NAME``), and bad-input
cases of the own checks by their case names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile with 100 idle cycles moves its transform, and the next tile,
       accepted 1536 cycles after the previous first beat, shares the
       datapath with it or misses the latency limit.
     - serious
     - The first beat of a tile is accepted no earlier than 1024 cycles after
       the previous ingress end. Every schedule stage asserts that it is never
       started while it runs.
     - ``test=gapped`` (results and fixed latency after a gapped tile);
       assertions in ``ntt_stage_counter``
   * - R2
     - The eighth-root constants are dense, so a full-width butterfly needs 8
       stages and 21,000 to 27,000 cells.
     - serious
     - Butterfly folded 2:1 with three constant multipliers, 9 stages; lane
       multipliers at 4 stages; read-to-write distance 24 cycles. T3 later
       took these to 10, 5 and 26.
     - Per-unit synthesis (record ``arith_units``); placed timing at the slow
       corner (runs/)
   * - R3
     - A tile ended by TLAST at beat 299 keeps counting to 512 and deadlocks
       against a waiting configuration packet; long tiles and resets shift
       every later tile.
     - serious
     - Every packet and tile is framed by TLAST. Short tiles are filled with
       zeros, long tiles lose their extra beats, a TUSER beat ends a tile, and
       each such tile is flagged.
     - ``test=framing``, ``test=reset``
   * - R4
     - Gated control registers keep a random value through reset while their
       gate is closed.
     - serious
     - No flop with a reset sits behind a clock gate; gated banks hold data
       only, and every output that shows them is qualified by a reset control
       flop.
     - Gate-level runs from random starts (sign-off gatesim); four-state reset
       simulation; ``test=reset``
   * - R5
     - A table write at entry 1 touches two words partly, and the SRAM has no
       write mask.
     - moderate
     - Start and count must be multiples of 4; other headers are rejected and
       flagged.
     - ``test=framing``
   * - R6
     - The first position's coset powers, prefetched during the previous
       tile, miss a coset reload between tiles.
     - moderate
     - Factors of a position are read in the 8 cycles before its first lane
       load, so the first position reads after the tile's ingress end.
     - ``test=coset_reload``
   * - R7
     - The central band between the macro rows holds about 104% of the
       datapath's cell area before routing.
     - moderate
     - Macro pairs spread across the width, with logic between them; each
       region sized to at most 60% density.
     - Density and congestion maps of the placement run (runs/)
   * - R8
     - Twiddle entry 0 loaded as 2: a model that reads the table for input 0
       of passes 2 and 3 differs in every output.
     - minor
     - That factor is defined as 1 and input 0 bypasses its multiplier.
     - ``test=entry0``; the model's own tests
   * - R9
     - The last ingress write reaches its bank one or two cycles after the
       ingress ends, while the first transform read may already use it.
     - minor
     - The first read access comes 7 cycles after the ingress end.
     - Bank conflict assertion in ``ntt_address_gen``; every bench run
   * - R10
     - Exchanging output slots 1 and 7, 2 and 6, 3 and 5 gives wrong inverses,
       since slot s holds frequency r(s).
     - minor
     - The inverse exchanges slots 4 and 7, 2 and 3, 5 and 6.
     - ``test=inverse``; the model's own tests
   * - R11
     - The plan gave two tile periods, and half load at 3200 cycles is 48% of
       full-load work.
     - minor
     - The engine's period is 1536 cycles against the required 1600; half
       load offers tiles every 3072 cycles.
     - ``test=workload``, ``test=half``
   * - R12
     - A forward coset transform fed straight into an inverse run does not
       return x.
     - minor
     - Software reorders by rev9 before and after the inverse run, and
       removes the coset itself.
     - ``test=inverse``; the model's own tests
   * - R13
     - After a reset the direction returns to forward while the tables
       survive, so the next tile is neither transform.
     - minor
     - Configuration is loaded again after every reset.
     - ``test=reset``
   * - S1
     - ``s_axis_tready`` has no output budget in ``func``, so an 850 ps
       clock-to-output would pass sign-off and leave the memory controller
       under 90 ps.
     - moderate
     - The SDC gives it a 420 ps output delay, and the locked limits carry
       the same budget for it.
     - Sign-off ``sdc`` and ``slack`` checks in ``func``
   * - S2
     - A header arriving inside a tile is accepted although the engine is
       busy, and its echo could overtake earlier results.
     - moderate
     - The header ends the tile and is held with ``s_axis_tready`` low until
       the engine is empty; its echo follows every earlier result.
     - ``test=framing``
   * - S3
     - A table write with start 508 and count 8 wraps a 9-bit entry counter
       and overwrites entries 0 to 3 without a flag.
     - moderate
     - Any header with start + count above 512 is rejected and flagged, and
       nothing is written.
     - ``test=framing``; the model's own tests
   * - T1
     - ``rst_n`` enters at the west edge and must clear ``m_axis_tdata``,
       ``m_axis_tuser`` and ``m_axis_tlast`` and open the egress output gate
       in the east flank within the same cycle. At 833.3 ps, 108 endpoints
       were predicted at -12 to -27 ps, and a reset register cannot be added
       because the testbench checks zero data while ``m_axis_tvalid`` is low
       from the first cycle of reset.
     - serious
     - The port reset enters last, through the last gate before each output
       flop, and the egress output gate is the named exception to the
       early-enable rule. The fan-out is planned across the die: the 135
       gates of egress in the reset's cone join the output registers in the
       east flank, so the reset crosses the die on one net and fans out
       beside the flops it clears (run ``dev2``).
     - Sign-off slack of ``ntt_engine_1200`` on these endpoints, +33.7 ps
       at the gate and +35.2 ps at the 128 data registers (run
       ``signoff-1200-2``); ``test=reset`` in the locked testbench
   * - T2
     - ``s_axis_tuser`` to the ``s_axis_tready`` flop falls to about -51 ps,
       and registering the inputs first would move ``s_axis_tready`` and
       every echo by a cycle, against the interface specification.
     - serious
     - The beat index's increment and end test are held a cycle ahead in
       registers of their own, and the ready decision is written on the
       present mode and the raw port bits. The counters stay where they are,
       so that ``s_axis_tready`` falls in the cycle after a header or a short
       tile's TLAST and the echo keeps its delay.
     - Sign-off slack on the input paths, +24.8 ps from ``s_axis_tuser`` and
       +38.5 ps to the ``s_axis_tready`` flop (run ``signoff-1200-2``);
       ``test=framing``, ``test=coset_reload``, ``test=reset``;
       co-simulation of the old and the new ingress (record ``first-1200``)
   * - T3
     - Every stage of the lane multiplier and the butterfly fails at
       833.3 ps, so moving logic between stages cannot close them.
     - serious
     - Lane multiplier at 5 stages, with the Montgomery correction
       registered beside the high word. Constant multipliers with a
       four-row carry-save tree, and the two first-half units at 4 stages.
       Butterfly at 10 stages, read-to-write distance 26 cycles, latency
       2083 cycles in both grades.
     - Sign-off slack, +16.8 ps worst, in the lane multipliers' partial
       products (run ``signoff-1200-2``); the testbench's latency figures;
       the SLVT and gated-flop check (17.3% SLVT, 95.2% gated)
   * - T4
     - The plan allowed the read-to-write distance two different figures, and
       at 62 cycles the writes land after the dependent pass-2 reads.
     - moderate
     - One figure: at most 40 cycles, and even. The RTL has 26.
     - Assertions in ``ntt_sequencer`` (distance and pass dependency); every
       bench run
   * - T5
     - The faster grade's outline was held by die area alone, so a
       200 x 117 um die would pass, and nothing compared its pins with
       ``ntt_engine``.
     - moderate
     - The limits of ``ntt_engine_1200`` hold die width and height, and its
       pins, pin order and outline are compared with the final layout of
       ``ntt_engine``.
     - Sign-off's frozen check in the faster grade's sign-off; the LEF
       comparison of ``make check-views``
   * - E1
     - If synthesis merged ``last_d[2]`` into the gate where ``rst_n`` meets
       the ``m_axis_tuser[1]`` flop, remapping that gate onto an RVT spare
       20 um away costs about 35 to 40 ps, against +35 ps on that path at
       833.3 ps.
     - serious
     - The ECO keeps every gate and moves one input pin: a tie from a spare
       tie cell or a net that already carries the needed function. The
       flank groups carry SLVT gates.
     - The ECO moved ``u_egress._0434_/B2`` (the OA33 ahead of the flop) in
       both grades, and the reset's pins stay; sign-off of
       ``ntt_engine_1200_eco1`` gives the egress endpoints the slack of its
       base, +34.6 ps worst from ``rst_n`` and +72.7 ps or more at the
       ``m_axis_tuser`` flops (run ``eco1-1``); the floorplan check's count
       of SLVT spares in the flanks
   * - E2
     - ``[frozen]`` compares the ECO with a base rebuilt from the head of
       main, so a later flow change that moves base cells still passes
       ``base_layers``, while the new masks no longer fit the released base.
     - serious
     - A digest of each grade's base (every instance's master, origin and
       orientation, fill included, and every shape on V4 to M9) is committed
       at the base's sign-off, and the ECO stage stops when its start
       differs. The start is built from the base commit's flow when the base
       inputs have changed.
     - ``flow/base_digest.py`` in the ECO stage; the bad-input case
       ``base_cell_moved`` (one cell moved one site) in CI
   * - E3
     - With the flag rule changed only in a patch, the shipped interface
       specification still says last beat only, and a monitor written from
       it fires on beat 0 of every flagged tile of the ECO macro.
     - moderate
     - The interface specification and the integration notes state the flag
       rule of each revision, base and eco1. Since revision B the interface
       specification states the rule as the design's own, with revision A's
       rules in a section of its own.
     - The bench's flag monitor, written from that rule, on every bench run
       (record ``eco1-function`` for eco1); the bad-input case
       ``flag_last_only`` (the bench on an egress that flags a tile's last
       result beat alone) in CI
   * - E4
     - ASAP7 has plain scan flip-flops only, with no enable or reset flavour.
     - minor
     - The spare flip-flop is ``SDFHx1``, the registers' own kind, with an
       AO22, an AND2 and an inverter in its group.
     - The floorplan check's count by kind on every routed layout
   * - F1
     - The new compare spans the die: the readout counter sits in the west
       flank and ``last_d`` in the east flank, about 175 um apart, and a
       7-input AND of 2-input spares plus an unbuffered wire would add over
       100 ps against at least +24.2 ps on that path.
     - serious
     - The change is made where the existing buffered route begins, from a
       node that the netlist already has: one pin at the head of the route
       moves onto the sequencer's carry net (NAND of count bits 0 to 6). A
       negative setup or hold on a changed path in either grade would send
       the change to the next all-layer revision in both.
     - Sign-off's slack on the changed paths of ``ntt_engine_eco2`` and
       ``ntt_engine_1200_eco2`` (record ``eco2-1``)
   * - F2
     - The route step reroutes each changed net whole on M2 to M4, so a new
       load on a net with wire on M5 to M7 takes those shapes off and the
       frozen M5 to M9 check fails.
     - serious
     - New loads are taken from nets with no wire above M4 wherever one
       serves, and a timing edit whose net has wire above M4 is refused;
       holding M5 to M9 is an own target, and an edit that cannot hold it
       names the masks that change.
     - Sign-off's frozen check (layers M5 to M9) of both eco2 levels;
       ``flow/def_wires.py`` against eco1 shows no change on M5 to M7
       (record ``eco2-1``)
   * - F3
     - Bypass and replacement were both judged on hold without the cell, so
       the spare-buffer replacement was ruled out wherever a bypass was, and
       the plan cited block-worst slacks in place of the ingress paths' own.
     - serious
     - The order is bypass, else a spare buffer judged with that buffer in
       place, else record; the ingress paths' own figures are given.
     - Sign-off's hold and setup on the ingress endpoints in the trials of
       record ``ingress-1`` and in both eco2 levels (record ``eco2-1``)
   * - F4
     - eco1's edit comes from the head's ECO stage, which eco2 changes, so a
       rebuilt eco1 may differ from the released one and eco2 would start
       from masks that were never released.
     - serious
     - eco1 is built by its release commit's ECO stage, unpacked, whenever
       its inputs differ from that commit's; a digest of each eco1 routed
       database (every instance and every shape on M1 to M9) from release
       1.2's build is committed, the eco1 levels check their database
       against it, and the eco2 stage stops when its start differs.
     - The own steps ``release_digest`` (eco1 levels) and ``start_digest``
       (eco2 levels) in release 1.3, and ``start_digest`` of every metal
       revision level of revision B; the bad-input case ``wire_changed``
       (one wire moved a track) in CI, and by hand on eco1's routed DEF
   * - F5
     - Synthesis uses AND3, AND4, NAND3, OA33 and AO332, which no spare group
       holds, and the spare ``SDFHx1`` has output QN only.
     - minor
     - The mapping stage resynthesizes a cone with the groups' kinds alone
       before assigning spares, and a spare flip-flop's inversion is
       absorbed in the cone or taken by a spare inverter.
     - The scratch mapping edits of record ``eco-map-1``
   * - G1
     - A block-wide guard on the hold estimate misses a local error. In
       ``ntt_engine`` of release 1.2 one clock net was estimated at 36.9 ps
       against 13.1 ps extracted, and 128 ingress endpoints read hold 4.3 to
       32.9 ps low. Of about 14,000 endpoints that is under the plan's 1%,
       so the stage would insert ``hold5191`` and ``hold5268`` again, and
       ingress setup would fall back to about +3.5 ps.
     - serious
     - The estimate is compared with sign-off's per endpoint group (unit,
       port inputs, clock branch). A repair before detailed routing fixes
       only misses larger than the measured error, and a group whose median
       reads over 10 ps low gets no buffers before the repair after detailed
       routing.
     - Record ``hold-1``: on release 1.3 every unit and clock branch read
       within 7 ps at the median and every port group 12 to 54 ps low, so
       the port nets are kept from hold repair before detailed routing
       (``flow/hold_ports.tcl``), and that repair fixes only misses beyond
       30 ps, the lowest single-endpoint reading of the units after global
       routing. Sign-off's ingress setup of release 2.0 in both grades
       (README, run ``signoff-10``)
   * - G2
     - The excess hold buffer rested on a flow setting and counted buffers
       in series twice. With the threshold at the flow's margin plus 10 ps,
       raising the margin makes fewer buffers excess while more go in.
       ``hold6606`` and ``hold6082`` in series on a +38.4 ps path each look
       excess alone, and bypassing both leaves about 15 ps.
     - serious
     - Excess is judged in sign-off's timing alone. A run of buffers in
       series is one unit, bypassed as a whole, and it is excess when every
       endpoint that it feeds keeps +10 ps without it, at both corners and in
       both modes.
     - The own sign-off step ``hold_excess`` (``signoff/scripts/hold_excess.py``)
       after every sign-off, in sign-off's own sessions, with its bad-input
       case ``hold_excess``. It failed on release 1.3's layouts (69.0% and
       60.8%, record ``hold-1``), and its counts for release 2.0 are in the
       README (run ``signoff-10``)
   * - G3
     - The first recovery change undid the power and area targets. A
       partial-product pipeline stage in four lanes is about 1,000
       flip-flops, about 1.9 mW at full load (1.9 uW a flop in ``route-5``)
       and 365 um2, against cuts of 1.49 mW and about 125 um2 in
       ``ntt_engine``, which takes the stage too since the grades share one
       RTL.
     - serious
     - The baseline prices every candidate change before it is chosen, and a
       faster structure without flip-flops comes first. Where targets
       conflict, timing ranks first, then power, leakage, SLVT share and
       area, and the record names what gave way.
     - The baseline record ``baseline-1.3`` with the priced candidates, the
       records ``lanes-2`` (the multiplier structures without flip-flops,
       not taken) and ``recovery-1`` (what was taken and what gave way), and
       the before-and-after table of release 2.0 in the README. No stage was
       added
   * - G4
     - One added stage breaks the bank schedule. The read-to-write distance
       is 26 cycles and must be even, because the reads and writes of one set
       alternate between bank pairs by phase. At 27 a write lands on the pair
       being read, and two requests reach a single-port SRAM in one cycle on
       the first transform.
     - serious
     - Stages are added in pairs or with one cycle of padding in output
       staging, and the latency, flip-flop, power and area figures count
       both.
     - No stage was added, since the faster multiplier structures of record
       ``lanes-2`` were not taken. The locked testbench with its SRAM model,
       the bank conflict assertion in ``ntt_address_gen`` and the distance
       assertion in ``ntt_sequencer``, on every bench run
   * - G5
     - The overflow target could be met by a setting. Run ``route-6`` showed
       that lower M6 and M7 global-route adjustments, or another placer seed,
       cut the count while the densest window rose to 106 to 108% of what
       detailed routing fills.
     - moderate
     - Overflow is taken at release 1.3's layer adjustments or tighter, with
       the detailed router's first-iteration violations in the central band
       recorded beside it.
     - Record ``route-8``: the overflow of both grades at release 1.3's
       layer adjustments beside the first-iteration violations in the
       central band (``make drt-first``), for release 1.3, each attempt and
       release 2.0
   * - H1
     - The skew target named another measure than the 41.9 ps. The plan's
       row read "every register and SRAM clock pin, no derate", the clock
       plan's own measure, while 41.9 ps is sign-off's figure (every mode
       and corner, derated, SRAM clock pins aside). On one tree the two
       read 35.5 and 32.8 ps (``clock-1``), more than the 1.9 ps to
       recover, and closing the SRAM measure invites clocking the SRAMs
       later against +2.1 and +3.3 ps of hold at the table store's SRAM
       inputs.
     - serious
     - The target is sign-off's figure as in the release table. The plan's
       measure is recorded by branch, the specification names the measure
       of its 40 ps limit, and skew is not bought by clocking the SRAMs
       later.
     - The specification (section *Clock tree*); both measures by branch
       in record ``clock-tree-2``; hold at the SRAM inputs in release
       2.1's sign-off (README)
   * - H2
     - The ``dev4`` skew figure was misread. Its 39.8 ps is its sign-off
       figure, from the same tree before routing as release 2.0's 41.9 ps;
       the builds differ only after the tree, so settings after the tree
       move skew by more than the gap.
     - serious
     - The branches with the earliest and latest pins are compared between
       ``dev4`` and release 2.0's build, and a skew fix counts only where it
       holds in two builds that differ after the tree.
     - Record ``clock-tree-2``: ``dev4`` rebuilt from its commit (39.8 ps
       again) has its ends on the same two flops as release 2.0, each
       about 1 ps apart; release 2.1's settings and a build that differs
       from them after the tree only (``tr-hold15``) both read under 40 ps
   * - H3
     - The synthesis control was the folded RTL itself: the fold changes
       only the egress, one renamed signal gives a single sample, and
       synthesis optimizes across module borders.
     - serious
     - Several function-neutral variants of each RTL give a spread by unit,
       and the fold's cost is the gap between the two spreads.
     - Record ``clock-tree-2`` (run ``spread-1``): renamed and reordered
       variants of both RTLs give the same netlists, names aside, so the
       spread is that of six synthesis draws of each; the medians lie 150
       cells apart inside spreads of 552 and 703, and the egress keeps 556
       cells at both medians
   * - H4
     - The faster grade's bounds were release 1.3's weaker figures, so a
       setting changed for ``ntt_engine`` could give back 0.55 mW and
       55.5 um2 of ``ntt_engine_1200`` and still pass.
     - serious
     - Each power and area bound is the better of releases 1.3 and 2.0.
     - Release 2.1's table against both releases (README,
       ``flow/release_table.py``)
   * - H5
     - A cause named by buffer count alone leaves the faster grade's clock
       power: 150 extra buffers cost 0.39 mW in ``ntt_engine`` and 68 cost
       0.45 mW in ``ntt_engine_1200``.
     - serious
     - The clock group of both grades is split by buffer size, clock gates
       and clock wire, and a cause is named when one change moves count and
       power back in both grades.
     - Record ``clock-tree-2``: the split (``flow/clock_power.py``; the
       faster grade's rise is in BUFx8 and BUFx12f, not in the count), and
       ``tr-skew40``, which changes the builder's limit alone and takes the
       clock group power below release 1.3's in both grades, and the count
       from 766 and 802 to 661 and 673 (616 and 734 at release 1.3); the
       clock group row of release 2.1's table
   * - I1
     - The outline missed the 53% starting utilization by design. The first
       plan gave the square the base's area (152.874 x 153.090 um), but
       release 2.1's netlist reads 54.5% in the base's core, so cells, taps
       and macros take about 12,391 um2 and 53% needs a core of about
       23,379 um2.
     - serious
     - The square is sized by the 53% rule on release 2.1's netlist at
       aspect 1.0 (154.98 um square, 2.6% larger than the base). The limits
       hold width and height between 154.5 and 155.7 um and the area at
       most 24,250 um2, and the floorplan check judges 53% within 1.5% for
       this level.
     - The specification (section *Square outline*); the floorplan check on
       the square's placed layout in CI (53.1%) and on its routed layout in
       ``make signoff``, and its bad input ``square_die_stretched``
   * - I2
     - The area target was looser than release 2.1's own bound: within 2%
       of release 2.1 allowed 6,254.8 um2 against the bound of 6,209.8 um2.
     - minor
     - Power and area hold release 2.1's bounds (29.83 mW, 6,209.8 um2).
     - The table of release 2.2 (README) and record ``square-1``
   * - I3
     - The band height and row width were derived wrongly. The base's band is
       34.8 um (core 118.8 um less 84 um), and a row of five SRAMs has five
       pin edges, so it needs a third channel and about 113.6 um of row.
     - minor
     - Both figures are derived from the core, with the third channel
       counted.
     - The specification (section *Square outline*); the floorplan check's
       keep-outs, channels and region densities
   * - I4
     - "Every target of the requirements holds" was untrue for this level,
       since the requirements set the aspect at 1.6.
     - minor
     - The aspect of 1.0 is named as the level's one departure from the
       requirements.
     - The specification (section *Square outline*) and the README
   * - J1
     - The SRAM load in the drop was double the requirements' figure. The
       kit's Liberty of the 256x32 macro already draws about 3 mW at
       937.5 ps on its free-running clock, and sign-off adds the limits'
       ``macro_mw`` to it, so 3 mW more would count about 6 mW a macro and
       120 mW for the twenty, and a drop of 1.2% with Liberty power alone
       would read about 2.4%.
     - serious
     - The level's limits add nothing to the macro's Liberty power, so that
       sign-off counts the requirements' 3 mW a macro. The released levels
       keep their 3 mW added. The drop at placement is read with the macros
       at that power, and each macro's power is read from the instance table.
     - The corrected limits of release 2.3.1, which leave ``macro_mw`` out
       for the 256x32 macro, so that sign-off adds nothing to its Liberty
       power (release 2.3's value of 0 was refused, since sign-off takes a
       ``macro_mw`` above zero only; see K1). Sign-off's power and drop
       checks on the release build, with each macro's power in sign-off's
       instance table (record ``power-256x32-1``).
   * - J2
     - Abutted memories left the band to hold the datapath alone. A row of
       five abutted memories with channels of about 5.4 um is about
       110.6 um, and the band under it with the channels gives about
       6,310 um2, against about 8,700 um2 that the datapath needs at 60%
       density.
     - serious
     - The memories stand as the base's do, the two memories of each bank
       pair abutting back to back and regions of 32.18 um on both sides of
       each table (64.4 um of the row in all). Each region's density is
       derived in the specification.
     - The floorplan check's region densities (every region at most 52.3% in
       the release build) and the global-route overflow of the placed
       builds (record ``sram-256x32-1``)
   * - J3
     - The floorplan check's aspect tolerance was looser than the limits.
       Within 1% of 1.6 accepts 1.584 to 1.616, so a die of 196.992 x
       122.31 um (1.6106) passes the check in CI and fails the aspect goal
       in sign-off.
     - minor
     - The floorplan check and the derived-abstract check read the
       outline's bounds, aspect included, from the level's limits.
     - The bad inputs ``die_past_aspect`` and ``abstract_past_aspect`` in
       CI
   * - K1
     - Removing the key does not sign the level off. The record check holds
       the main figures within 2% of ``runs/signoff.csv``, which had no
       power figure for the level, so a release run on the unchanged
       database fails the record check; and the scratch figures (87.64 mW,
       1.21%) came from an early build, not the release build.
     - serious
     - The final build is signed off with ``--record``, its figures and
       digest are committed, and only then is the release tagged and run.
       The release quotes that build's power and drop.
     - Release 2.3's build under the corrected limits passed power and drop
       and failed the record check on ``power_mw`` alone (run ``so_rel23``
       of record ``power-256x32-1``); the record run ``signoff-18`` and the
       release run ``signoff-19`` (record ``release-2.3.1``)
   * - K2
     - The builder's limit could not close the gap: 35 ps saved 0.17 mW net
       for 10.4 ps of skew, the limit rule allows 31.7 ps, and even with
       the combinational rise removed the level would draw 29.87 mW.
     - serious
     - The limit is no attempt. Each attempt is aimed at a cause that the
       trace names, with its expected net saving written before its build.
     - Record ``power-256x32-1``: the trace by part and by net, and attempt 1
       (the tree built without looking at the data paths), expected 0.30
       to 0.40 mW, measured 0.47 mW (30.19 to 29.72 mW) at the same limit
   * - K3
     - A dedicated SRAM clock branch as first drawn broke slew and the SRAM
       timing window: unbuffered stubs to the channels' far ends would give
       an edge near 125 ps, and a branch that reaches the SRAMs about 150 ps
       after ``clk`` makes every SRAM capture 150 ps early.
     - serious
     - The branch is taken only where the trace shows that its buffers are
       a large share, and then buffered at each channel, within today's
       SRAM arrival window, within the slew limit and with its hold margin
       set from the extraction gap on the new tree.
     - Record ``power-256x32-1``: the buffers that serve SRAM clock pins
       alone cost 0.125 mW of the tree's 3.51 mW (0.056 mW more than
       ``ntt_engine``'s), so no branch was built
   * - K4
     - The combinational rise was put down to cells that were not added:
       cells outside the tree fell by 8, and the rise comes from 100 more
       SRAM input pins and 1.7% more signal wire.
     - minor
     - Switching power is traced by net, and the macros' fixed costs are
       named apart from what can be removed.
     - Record ``power-256x32-1``: SRAM address, enable and write pins
       +0.045 mW, signal wire +0.113 mW, SRAM clock pins +0.131 mW, fixed;
       the tree +0.77 mW, removable
   * - K5
     - The release run's memory rule did not bound memory: the 5 GB figure
       was one process, and each level's sessions come on top.
     - minor
     - The sign-offs run one after another once the builds finish, and each
       level's whole process tree is measured (``flow/tree_memory.py``; one
       level's sign-off reached 11.7 GB).
     - ``signoff/run_all.sh`` and the release run's log, which names each
       level's peak
   * - L1
     - A setting for one grade reached the other levels: both grades read
       one settings file, both derived levels include it, and the ECO stage
       read its hold margins from the files' text, which ignores make's
       conditions, so a margin written for ``ntt_engine_1200`` would move
       every level's routed DEF off its digest, and a second line would
       break every ECO stage.
     - serious
     - Each grade has a settings file of its own that includes the common
       one, every stage reads each setting through make from the level's
       own file, and all four levels rebuild to their digests before any
       grade changes.
     - Commit 3776f0c: all four levels rebuilt equal to their digests, and a
       margin set in the faster grade's file read 0, 3, 4 and 0 in the four
       levels (record ``recovery-2``); the release run ``signoff-25``
   * - L2
     - The trace had no reference on the grades: removable meant the
       derivative's excess over ``ntt_engine``, which gives ``ntt_engine``
       nothing, and the cited 0.47 mW came from a tree level the grades do
       not have.
     - serious
     - References named before any attempt (the best probe tree on the
       grade's own placement; release 1.3's build and the release build's
       own slack for logic, repair and hold cells), and the attempts at an
       aim stop where the removable part is smaller than its gap.
     - Record ``recovery-2``: release 1.3's builds of both grades made from
       f14c341 and priced alike, the slack trace (``make slack-trace``) and
       six probe trees a grade; ``ntt_engine``'s power aim stopped (0.356 mW
       removable at most against 0.83 mW)
   * - L3
     - "Every target of release 2.1's table" could not tell standing still
       from getting worse: a rebuild at 3 tracks of overflow fails the
       target no more than one at 1 track.
     - serious
     - Each grade is held to its release 2.1 figure where that is better
       than the bound or misses it: at most 1 track in ``ntt_engine``, none
       in ``ntt_engine_1200``, and ``ntt_engine_1200``'s area at most 6344.2
       um2.
     - Record ``recovery-2``: the targets of the taken attempt against
       release 2.1, from the record runs ``signoff-22`` and ``signoff-24``
   * - L4
     - Expected savings were not comparable with the measured figure: the
       probe prices the clock group at the slow corner on placement wires,
       the bound is judged at the typical corner on the routed build.
     - minor
     - Each expectation at the typical corner of the own power script, with
       the registers' change as a range.
     - Record ``recovery-2``: each attempt's expected and measured figures
       (the probe trees scaled by the release tree's ratio, 1.212 and 1.219)
   * - L5
     - The builder's limit rule did not bind on the grades: at 35 and 40 ps
       the builder gave the same trees, and ``ntt_engine_1200``'s estimate
       (36.8 ps) is already over its limit.
     - minor
     - The limit never rises above 35 ps, and a tree change on
       ``ntt_engine_1200`` is taken only with the builder's estimate within
       its limit and sign-off's skew at most 40 ps in two builds.
     - Record ``recovery-2``: no probe tree on ``ntt_engine_1200``'s
       placement is within its limit at less power, so no tree change was
       made on either grade; sign-off's skew in the release builds and in
       release 2.1's, which share the tree, is 28.8 and 30.3 ps
       (``ntt_engine``) and 36.5 and 38.6 ps (``ntt_engine_1200``)
   * - L6
     - "The eight scan chains are fixed" conflicted with a new placement,
       since the chains are stitched by location after global placement.
     - minor
     - The chain count, ends and balance are fixed, and the order is read
       from the new chain file.
     - Revision C changes no placement before the ECO stage, so the chain
       file is release 2.1's; the scan shift simulation through every chain
       and the floorplan check's chain figures in ``signoff-22`` and
       ``signoff-24``
