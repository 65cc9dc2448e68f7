Hutchinsonite-NTT specification
===============================

Hutchinsonite-NTT is a batched number-theoretic transform engine for a STARK
proof accelerator, which carries sixteen copies of it. Each copy is a hard
macro in ASAP7, closed flat, with about 39,000 placed cells and ten 256x64
SRAM macros. It is built in two speed grades from one RTL: ``ntt_engine`` at
937.5 ps (1.0667 GHz) and ``ntt_engine_1200`` at 833.3 ps (1.2 GHz), and
``ntt_engine_square`` is ``ntt_engine`` in a square outline. It
transforms tiles of four 512-point columns over the BabyBear field in three
radix-8 passes, one tile every 1536 cycles. What the engine does at its ports
is specified in the interface specification (*Hutchinsonite-NTT interface*),
which is the reference for the bench and the model. This document describes
how the engine is built, and derives its main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Reset stages
     - ``ntt_reset``
     - Two register stages between ``rst_n`` and the internal reset.
   * - Ingress
     - ``ntt_ingress``
     - Beat register, tile and packet framing, zero fill, header checks,
       ``s_axis_tready`` policy, direction register, echo data.
   * - Sequencer
     - ``ntt_sequencer``, ``ntt_stage_counter``
     - Five stage counters that run the transform and the readout.
   * - Address generator
     - ``ntt_address_gen``
     - Bank map, one request for each of the eight banks every cycle.
   * - Data buffer
     - ``ntt_data_buffer``
     - Eight SRAM wrappers, their request registers and write-data select.
   * - Read crossbar and input staging
     - ``ntt_read_crossbar``
     - Stride-permuting read of two banks a cycle into a double group
       buffer, lane operand registers.
   * - Table store
     - ``ntt_table_store``
     - Twiddle and coset SRAMs, factor reads, next and current factor
       registers, table writes in Montgomery form.
   * - Lane multipliers
     - ``ntt_lane_multiplier``
     - Four Montgomery multipliers, 5 stages, with a bypass of equal depth.
   * - Radix-8 butterfly
     - ``ntt_butterfly``
     - Folded 2:1, four elements a cycle, 10 stages.
   * - Output staging and write crossbar
     - ``ntt_output_staging``
     - Double result buffer and bank-ordered write words.
   * - Egress
     - ``ntt_egress``
     - Bit-reversed readout, echo merge, output registers.

The SRAMs are reached only through ``ntt_sram`` and the clock gates only
through ``ntt_clock_gate``. The parameter ``LANES`` in ``ntt_pkg`` is 4. The
schedule below is written for four lanes, and the RTL is built for that
value alone.

The planned size was about 50,000 placed cells until the first synthesis, and
is now about 39,000. Four lanes is already the top of the lane range, and the
lane multipliers and the butterfly came out smaller than first estimated
(3,155 and 9,986 cells against 5,500 and 13,000). No logic is added to reach
the old figure. The stages added for the faster grade raise the count of both
grades, to 38,813 placed cells in ``ntt_engine`` and 41,656 in
``ntt_engine_1200`` (runs ``signoff-5`` and ``signoff-1200-1``).

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock period in mode ``func``
     - Memory
     - Build and sign-off
   * - ``ntt_engine``
     - 937.5 ps (1.0667 GHz)
     - LPDDR5X-8533
     - ``make signoff-1067``, in ``build/flow``
   * - ``ntt_engine_1200``
     - 833.3 ps (1.2 GHz)
     - LPDDR5X-9600
     - ``make signoff-1200``, in ``build/flow_1200``
   * - ``ntt_engine_square``
     - 937.5 ps (1.0667 GHz)
     - LPDDR5X-8533
     - ``make signoff-square``, in ``build/flow_square``

``make signoff`` builds the three levels and signs off each.
``ntt_engine_square`` is the 937.5 ps grade in a square outline, described in
Square outline. The clock of each
grade is the command clock of its memory, at which 128 bits a cycle is one x16
channel. ``ntt_engine_1200`` replaces ``ntt_engine`` unchanged. It has the same outline (193.536 x 120.960 um), the same pins in
the same order and the same behaviour at the ports. Its hand-off views carry
the name ``ntt_engine_1200`` as LEF macro, GDS top cell, Liberty cell and
netlist module, and its LEF differs from that of ``ntt_engine`` in the name
alone.

Both grades are built from one RTL, so that one verification (testbench,
coverage, mutants and equivalence) serves both macros, and the grades differ
only in clock period and layout. The price is paid by ``ntt_engine``. The
stages that 833.3 ps needs raise its latency from 2081 cycles at release 1.0
to 2083 and add registers to it, and it is signed off again at its own limits.

The constraints take the functional period from the Tcl variable ``grade``,
or ``GRADE`` in the environment (1067 or 1200). Everything else in them is
common to both grades: the modes (``func``, and ``shift`` at 10 ns), the
uncertainties (28 ps for setup, 8 ps for hold), the corners with 5% on-chip
variation, and the external delays in picoseconds. Sign-off holds both grades
to the same limits. The static IR drop must stay within 2% of the supply, SLVT
cells within 25% of the cells, and at least 92% of the flops must be behind a
clock gate. Idle and half-load power must stay within 16% and 60% of full
load. Each SRAM is counted at 3 mW in ``ntt_engine`` and at 3.375 mW in
``ntt_engine_1200``, which is 3 mW scaled by the clock. The limits of the
faster grade also fix its die width and height.

Figures that this document gives at 937.5 ps alone were measured on release
1.0. They are kept where they still hold for ``ntt_engine``, and the sections
below give both periods wherever the grades differ.

Arithmetic
----------

Elements are canonical in the data banks, in the staging registers and at the
ports. The lane multipliers use Montgomery multiplication with R = 2^32:
result = a * b * 2^-32 mod p, reduced with p^-1 mod 2^32 = 0x88000001, whose
product with the low word is two shifted additions. The table words are kept
in Montgomery form, t * 2^32 mod p, so that the multiplier returns the plain
product a * t mod p. The engine converts every table entry on its way in: the
payload entries pass through the four lane multipliers with the constant
2^64 mod p (0x45DDDDE3) as factor, which is possible because tables are only
written while the engine is empty. The two converted words of a payload beat
are written MULTIPLIER_LATENCY + 1 and MULTIPLIER_LATENCY + 2 cycles after
the beat is accepted (6 and 7 cycles). The butterfly's constant multipliers
multiply by the Montgomery forms of w8, w8^2 and w8^3 as shift-and-add sums
and reduce in the same way.

Multipliers
-----------

The lane multiplier has five stages (``MULTIPLIER_LATENCY`` in ``ntt_pkg``).
Its bypass carries input 0 of passes 2 and 3 through five registers of its
own, so that both paths have the same depth.

.. list-table:: Lane multiplier
   :header-rows: 1

   * - Stage
     - Register contents
   * - 1
     - Half-word partial products of operand and factor
   * - 2
     - Product, 62 bits
   * - 3
     - High word of the product, and the Montgomery correction formed from
       its low word
   * - 4
     - Remainder, the high word plus the correction, a signed word in (-p, p)
   * - 5
     - Result in the canonical range, or the bypassed operand

The correction is the negated high word of q * p, where q is the low word
times p^-1 mod 2^32. It depends on the low word alone, so it is formed and
registered a stage before the add that uses it.

The butterfly has ten stages (``BUTTERFLY_LATENCY``). It takes a group's
eight elements over two cycles, four at a time, and multiplies by the
eighth-root constants in three constant multipliers.

.. list-table:: Butterfly
   :header-rows: 1

   * - Stages
     - Step
   * - 1
     - First add and subtract of the input pairs
   * - 2 to 5
     - Differences rotated by 1 or w4 and by w8 or w8^3, in two constant
       multipliers of 4 stages. The sums are delayed beside them.
   * - 6
     - Second add and subtract
   * - 7 to 9
     - One output of the second half rotated by w4, in a constant multiplier
       of 3 stages
   * - 10
     - Third add and subtract, slot exchange for the inverse, result

A constant multiplier selects the signed-digit rows of either constant and
adds them in a carry-save tree that stops at four rows (4 x 62 bits), which
are registered. Stage 2 compresses the four rows to two and does the
carry-propagate add. The two units of the first half (1 or w4, w8 or w8^3)
then register the high word beside the correction, and add them and bring the
sum into the canonical range in stage 4. The w4 unit of the second half forms
the correction, adds it and brings the result into the canonical range in its
stage 3.

Bank map
--------

Each of the two bank sets holds one tile in four single-port banks of
256 x 64 bits. A word holds element i of columns 2P and 2P+1 (column pair P),
column 2P in bits 31 to 0. With i = 64 d2 + 8 d1 + d0:

- bank = (d0 + d1 + d2 + 2P) mod 4
- address = {P, d2, d1, d0[2]}

A group at stride 1, 8 or 64 varies one digit through 0 to 7, so its input k
lies in bank (k + r) mod 4, where the rotation r is the sum of the other two
digits plus 2P, mod 4. Every group therefore has exactly two words in each
bank, one with k below 4 and one with k of 4 and above. The two words of an
ingress or egress beat (P = 0 and 1) lie two banks apart.

Schedule
--------

A tile's transform is 192 *positions* of 8 cycles: 64 of pass 1, then 64 of
pass 2, then 64 of pass 3. A position is two *windows* of 4 cycles, one for
each column pair. Positions run pass 1 in the order n = b + 8a with b outer,
pass 2 as (j2, b) with j2 outer, and pass 3 as (j2, j1) with j2 outer.

In cycle phase f of a window (f = 0 to 3), the transform reads banks 0 and 1
(f even) or 2 and 3 (f odd), taking the words with k below 4 in phases 0 and 1
and the others in phases 2 and 3, and writes the group of an earlier window
to the two banks that it does not read. Every bank of the transforming set is
accessed in every cycle, and no bank sees two requests.

.. list-table:: Pipeline of one window, read request in cycle 0
   :header-rows: 1

   * - Cycle
     - Step
   * - -5 to 2
     - Factor reads of the position (table store), one entry a cycle
   * - 0 to 3
     - Bank read requests, registered at the banks
   * - 2 to 5
     - Read data through the crossbar into the staging buffer of the pair
   * - 6 to 9
     - Staging to the lane operand and factor registers, one column half a
       cycle: elements k = 0, 1, 4, 5, then 2, 3, 6, 7 of column 2P, then of
       column 2P+1
   * - 7 to 10
     - Lane multiplier inputs
   * - 12 to 15
     - Butterfly inputs
   * - 22 to 25
     - Butterfly results into the output staging buffer of the pair
   * - 26 to 29
     - Bank write requests, two banks a cycle. The writes land in cycles 27
       to 30.

The read-to-write distance is 26 cycles. ``ntt_pkg`` derives it from the
pipeline depths as ``READ_TO_WRITE_CYCLES`` = ``OUTPUT_OFFSET`` + 6, where
``OUTPUT_OFFSET`` = 5 + ``MULTIPLIER_LATENCY`` + ``BUTTERFLY_LATENCY`` = 20.
The distance must be even, because the reads and writes of one set must fall
on opposite bank halves in every cycle. It must also be at most 40 cycles,
which keeps the writes well ahead of the 64-cycle dependency distance below.

A pass-2 group depends on pass-1 positions at least 8 positions (64 cycles)
earlier, and a pass-3 group on pass-2 positions at least 57 earlier, so every
read finds its data written with 38 cycles to spare. ``ntt_sequencer``
asserts this dependency for every read, and asserts that the read and write
stages of one set stay exactly ``READ_TO_WRITE_CYCLES`` apart, in every
testbench run.

Five stage counters in the sequencer drive this pipeline, each running 1536
cycles: the table stage from the cycle after a tile's ingress end, the read
stage 5 cycles later, the output stage 21 cycles after the read stage
(``OUTPUT_OFFSET`` + 1), the write stage 5 cycles after the output stage, and
then the 512-cycle egress stage. Because the next tile's transform starts at
least 1536 cycles after this one, each counter serves one tile at a time while
the next tile is in the earlier stages. ``ntt_stage_counter`` asserts that a
running stage is never started again.

Factors
-------

The factors of a position are read in the 8 table cycles before the
position's first lane load, into the next-factor registers, and move to the
current-factor registers in the cycle before that lane load. The first
position of a tile therefore reads the tables after the tile's ingress has
ended, and a table written between tiles is always used. Pass 1 reads coset
entries n + 64k. Passes 2 and 3 read twiddle entries 8 r(j2) k and
(r(j2) + 8 r(j1)) k for k = 1 to 7; the largest is 441. Input 0 of passes 2
and 3 passes its multiplier through the bypass registers, and that
multiplier's operand and factor registers hold.

Tile timing
-----------

A tile whose beats arrive without gaps is accepted in cycles T to T + 511. Its
ingress ends in cycle E = T + 512, and the last element reaches its bank in
cycle E + 1. The table stage starts at E + 1, the first bank read request is
at E + 6 and its access at E + 7. The last write access is 1561 cycles after
the first read access, the egress reads the set from the following cycle, and
the first result beat is valid 3 cycles after its read request.

.. list-table:: Latency of a gap-free tile
   :header-rows: 1

   * - Step
     - Cycles
   * - Ingress, 512 beats
     - 512
   * - Ingress end to first read access
     - 7
   * - First read access to last write access
     - 1561
   * - Last write access to first result beat
     - 3
   * - Total
     - 2083

The next tile's first beat is accepted 1024 cycles after this tile's ingress
end, so tiles follow each other every 1536 cycles, against the required 1600,
and the transforms of two tiles never overlap in any stage. A tile that
arrives with gaps moves its own ingress end and everything after it, and the
next tile keeps its 1024 cycles from that ingress end, so its own latency is
again 2083 cycles. The latency is the same in both grades. Release 1.0 of
``ntt_engine`` had 2081 cycles, with one stage fewer in the lane multiplier
and one fewer in the butterfly. The readout
of a set makes its last access 2080 cycles after the ingress end of its tile,
and the next tile into that set writes its first element no earlier than
2562 cycles after it, which leaves 482 cycles of slack.

Egress
------

The egress stage counter reads a tile's results from its bank set in the 512
cycles after the last write access, two bank words a cycle. ``ntt_egress``
follows each read request for two cycles, with the bank set, the bank and the
segment end of the request, and then loads the output registers from the read
data or from the echo of a configuration beat. Results and echoes never meet
in one cycle, because configuration waits for an empty engine.

The engine frames its egress beats by the rules below, which the interface
specification (*Hutchinsonite-NTT interface*, section Tiles) gives at the
ports.

.. list-table:: TLAST and flags on egress
   :header-rows: 1

   * - Beat
     - ``m_axis_tlast``
     - ``m_axis_tuser[1]``
     - ``m_axis_tuser[0]``
   * - Result beat at position 127, 255, 383 or 511
     - 1
     - flag of the tile
     - 0
   * - Any other result beat
     - 0
     - flag of the tile
     - 0
   * - Echo of a packet's last beat
     - 1
     - flag of the packet
     - 1
   * - Echo of any other packet beat
     - 0
     - 0
     - 1

TLAST closes each 128-beat segment of a tile's results, because the hash
engine absorbs results in 128-beat blocks and closes each block on TLAST, and
then needs no beat counter of its own. The segment end is the compare of the
low seven bits of the readout count with 127 (``last_d``). A flagged tile
carries its flag on every result beat, so that the hash engine, which absorbs
results as they arrive, learns of a framing error with the first beat of a
bad tile. The flag of a result beat is the flag of the bank set being read
(``tile_flag``), with no term from the segment end. An echo takes its TLAST
from the beat's ``s_axis_tlast``, and its flag from ingress, which sets it
only with the packet's last beat, since a packet's error is known only at its
end.

The flag of a bank set is decided during the tile's ingress, at the latest at
its ingress end, 1571 cycles before the first result beat. It is written again
only when the first beat of the next tile into the same set is accepted, at
least 2560 cycles after that ingress end, while the tile's last result beat
is valid 2082 cycles after it. The flag therefore holds through the whole
readout with 478 cycles to spare, and a reset clears it with the outputs.

Clocks and gating
-----------------

There is one clock port, ``clk``. In mode ``func`` its period is 937.5 ps in
``ntt_engine`` and 833.3 ps in ``ntt_engine_1200``. In mode ``shift``, where
``scan_en`` is 1, it is 10 ns in both grades. Every flop is a scan flop without
asynchronous reset, stitched into eight chains by the layout flow.

Register banks that hold data sit behind ``ntt_clock_gate`` cells (the kit's
ICG, with its test enable on ``scan_en``). Each gate's enable is a flop that
says, one cycle ahead, that the bank loads at the next edge, so that the path
from enable to gate is short although the gate's clock arrives earlier than
the flops'. The egress output gate is the one exception. Its enable
(``out_valid | m_axis_tvalid | ~rst_n``) also opens the gate at the first edge
of a reset, because the registered reset stages may start in any state, so it
cannot come from a flop a cycle early. Pipeline stages of the multipliers and
the butterfly load only in cycles that carry work, so the arithmetic holds its
operands in the idle multiplier slot and while the engine loads tables or
idles.

The gates form one level, each on the free clock. Unit gates near the clock
root, ahead of these bank gates, were left out, because without them the
standard-cell power at idle is already 7.0% of full load (run ``signoff-2``)
against a limit of 16%, and a gate ahead of a gate only adds insertion delay
to the enable paths. At least 92% of the flops must be behind a gate. The
routed block of release 1.0 has 95.0%, and the share is 95.2% in both
grades now (runs ``signoff-5`` and ``signoff-1200-1``).

No flop with a reset sits behind a clock gate. Control flops (stage counters,
valid chains, the ingress state) run on the free clock and take the reset
directly. Gated banks hold data only, and every output that could show a
gated value is qualified by a reset control flop (``m_axis_tdata`` is cleared
while ``m_axis_tvalid`` is 0). This replaces forcing every gate enable on
during reset.

Clock tree
----------

The clock tree follows the data flow of the block. ``flow/clock_tree.tcl``
places the gates, the trunk and the root before the tree builder runs, and
``flow/clock_nets.tcl`` gives the nets their routing rule after it. The
figures measured on the routed block are in the record of run ``clock-1``
under runs/.

``clk`` enters at the middle of the west edge, at the height of the central
band's middle line (60.48 um). A BUFx16f buffer (LVT) stands at the pin and
drives the trunk, one straight run east along that line to the root buffer,
also a BUFx16f, at the centre of the 6,695 register and SRAM clock pins
(89 to 91 um from the west edge in the runs so far). The tree fans out from the root, so its
longest branch is half the die width instead of the whole width. The trunk
runs over the datapath in the band, between the SRAM rows, where no macro
obstructs M4 to M7. Both trunk buffers are placed by the script and kept as
placed, because the port's driver (a BUFx2 by the constraints) cannot drive
an 89 um run within the slew limit.

Below the root, the tree builder places the branch and leaf buffers. The
SRAM clock pins lie on the pin edges that face the channels, and the tree
takes them as ordinary sinks, so that each SRAM is balanced with the
registers around it.

Each of the 91 bank gates is moved to the middle of the flops that it
clocks before the tree is built. Its gated subtree then starts inside the
bank, and its own clock arrives earlier than its flops' by only that short
subtree. The placer had left some gates next to their enable logic, up to
about 100 um from their banks. The longer enable path that results is a flop to a
gate within one cycle and has several hundred picoseconds to spare.

.. list-table:: Clock plan, both grades
   :header-rows: 1

   * - Item
     - Choice
   * - Cells
     - BUFx4, BUFx8, BUFx12f and BUFx16f in LVT, no inverters, no delay cells
   * - Leaf clusters
     - At most 32 sinks within 25 um
   * - Slew at every clock pin
     - At most 75 ps at the slow corner (``set_max_transition -clock_path``)
   * - Skew, sign-off's clock skew figure: the largest spread of the
       register clock pins' arrivals over every mode and corner, derated,
       SRAM clock pins aside
     - At most 40 ps after routing (4.3% of 937.5 ps, 4.8% of 833.3 ps);
       35 ps for the builder at placement
   * - Insertion delay, clk pin to register
     - At most 350 ps at the slow corner (37% of 937.5 ps, 42% of 833.3 ps)
   * - Trunk and branch nets
     - Rule ``clock_double``: twice the width and spacing on M4 to M7
   * - Leaf nets
     - Default rule
   * - Clock routing layers
     - M4 to M7, lower layers only to reach pins

One plan serves both grades, with the same cells, clusters, rule, layers and
limits. The tree uses buffers only, so every clock pin sees the same edge
through the same kind of cell, and is balanced by cell size and wire alone,
without delay cells. LVT gives sharper edges and less insertion delay than
RVT, and does not count against the SLVT budget. A full cluster of 32 SDFH
clock pins (0.45 fF each) and its wire comes to about 25 fF, which a BUFx12f
(LVT) drives with a 30 ps edge at the slow corner and a BUFx4 with 74 ps. The
builder sizes each leaf between the two.

The slew limit of 75 ps follows from the kit's tables. Clock buffer edges are
about 1.55 times as slow at the slow corner as at the typical one (BUFx4 into
23 fF: 91 ps against 57 ps), so 75 ps at the slow corner is about 48 ps at the
typical corner, below the 60 ps that sign-off allows there. Between a 20 ps
and a 75 ps clock edge, the clock-to-output delay of the SDFHx1 flop grows by
about 16 ps at the slow corner, which the tree absorbs as long as the edges of
neighbouring flops are alike. None of this depends on the clock period, so
both grades take the same limit.

The skew target is 40 ps after routing. Sign-off allows 5% of the period
between a port register and the mean clock arrival, which is 46.9 ps at
937.5 ps and 41.7 ps at 833.3 ps. The target of 40 ps is 4.3% and 4.8% of the
two periods, below the allowance of either grade, so it is kept for both.
The 40 ps hold sign-off's clock skew figure: over every mode and corner, with
derates, at the register clock pins. The plan's own measure, the late
arrivals at every register and SRAM clock pin without derates at the slow
corner (the stage reports), reads differently on the same tree and is
recorded beside it by branch (record ``clock-tree-2``). The SRAMs are not
clocked later to close either measure, since that takes hold from the table
store's SRAM inputs.

The builder balances against wire estimates at placement and keeps back its
own reserve for what legalizing and routing add, 49 to 52 ps on this block,
inside the limit that it is given. Up to release 2.0 that limit was 25 ps,
below the reserve alone, and the builder's tree swung with the placement,
from 614 buffers to 822 over the twelve trees of record ``clock-tree-2``
built at that limit, with one more level in release 2.0's. The limit is now 35 ps, the 40 ps target
less the largest rise seen from the builder's own estimate to sign-off's
figure (+5.0 ps). At 40 ps the same placements took 621 to 671 buffers, and
release 2.1's trees have 630 and 621 at 35 ps. The limit does not bound
the skew of every placement (one trace build read 51.8 ps at it), so the
skew of each layout is sign-off's to hold.

The insertion delay budget is 350 ps. The trunk costs about 80 ps (two
buffers and 89 um of wire), and below the root at most five buffer levels of
about 40 ps and one gate of about 50 ps come to 330 ps. The tree does not
change with the period, so the budget is the same for both grades, although
it is 42% of 833.3 ps against 37% of 937.5 ps. The port budgets count from
the mean clock arrival at the registers, so insertion delay takes nothing
from them. The accelerator sees this delay at each of its sixteen copies of
the block, and its own tree must match it.

Trunk and branch nets are every clock net that drives no register pin. Twice
the width halves their resistance, and twice the spacing halves their
coupling to neighbouring signals. Leaf nets keep the default rule, so that
they do not crowd pin access in the rows. Near pins, where the cuts of the
wide rule do not fit, the router keeps the default width.

Hold repair
~~~~~~~~~~~

Before detailed routing the flow times the clock tree and the signal wires
from global-route estimates, and these can read hold well below what sign-off
extracts. Compared with sign-off per endpoint group (record ``hold-1``), every
unit's registers and every clock branch read within 7 ps at the median, but
every port group read 12 to 54 ps low in one grade or the other. The repairs
after the clock tree and after global routing therefore fix only misses
larger than 30 ps (``HOLD_SLACK_MARGIN`` = -30 in ``flow/config.mk``, the
settings common to every level), since
single endpoints of the units read up to 28.9 ps low after global routing, and
the nets of the port paths (every input's endpoints and every output) are
``dont_touch`` until the ECO stage, so that no port group gets a hold buffer
before detailed routing (``flow/hold_ports.tcl``).

The last repair runs after detailed routing, in the ECO stage
(``flow/eco.tcl``), on extracted parasitics at both corners and in both
modes. It buffers only the ends that miss 4 ps (``ECO_HOLD_MARGIN``), and
leaves the ends that meet it as they are, because padding those made 40% of
the hold buffers excess in sign-off's timing (record ``recovery-1``). It also
repairs setup to 12 ps (``ECO_SETUP_MARGIN``) where routing left less. It
runs in up to two rounds (more with the area and power recovery below). Each round routes again only the nets of new,
resized or moved cells, and the next round times the result on extracted
wires again. The constraints are read again after extraction for every round,
so that the port budgets count from the clock arrivals of the routed tree, as
sign-off takes them.

Where the flow's extraction reads an SRAM input's hold higher than
sign-off's, a level's own settings pad the SRAMs' hold checks beyond the
margin in the ECO stage alone (``ECO_SRAM_HOLD_MARGIN``,
``flow/sram_hold_margin.tcl``): 4 ps in ``ntt_engine_square`` (3.2 ps read,
record ``square-1``), in ``ntt_engine_1200`` from revision C (up to 4.4 ps
at the pins that sign-off keeps under 20 ps, ``make sram-inputs``, record
``recovery-2``) and in ``ntt_engine`` from release 2.6 (2.4 ps at the table
SRAM write data input that sign-off held at +0.05 ps, record
``sram-guard-1``); ``ntt_engine_256x32`` has none, since its gap is 1.4 to
2.6 ps, within the ECO's 4 ps.

A hold buffer, or a run of hold buffers in series taken as one, is excess
when every endpoint that it feeds keeps at least +10 ps of hold with it
bypassed, at both corners and in both modes, in sign-off's timing. At most 5%
of the hold buffers may be excess. The own sign-off step ``hold_excess``
(``signoff/scripts/hold_excess.py``) counts them in sign-off's own sessions
and reports the buffers on scan hops apart.

SRAM check guard
~~~~~~~~~~~~~~~~

The kit's SRAM macros have a single typical view (25 C, 0.7 V), with a
setup and a hold time of 50 ps at every address, data, write-enable and
chip-enable input, and that view stands in at the slow and the fast corner.
The functional constraints derate the macros' delays by 10% either way, in
place of the 5% of the other cells (``set_timing_derate -cell_delay``); a
delay derate leaves timing checks as they are. So that the macros' write
side has the same guard as their read side, ``constraints/sram_checks.sdc``
derates their setup and hold checks by 10% as well (``-cell_check``, late
1.10 for setup and early 1.10 for hold): 55 ps each in this kit's view.

Synthesis, placement, the clock tree and routing read the functional
constraints alone. The ECO stage on the routed block reads the guard after
them, and closes the SRAM inputs against it with the margins above; the
final reports, the hand-off views (whose written constraints carry it) and
sign-off read it too, in both modes. Every setup and hold figure at an SRAM
input rests on the typical view, widened by the guard, and is an estimate
(record ``sram-guard-1`` gives each level's worst).

Synthesis draws
~~~~~~~~~~~~~~~

Synthesis meets the gates in an order that any change of the logic draws
anew, and the netlist moves with the draw by about 2% of its cells. Renamed
signals and reordered declarations draw nothing: such variants of both RTLs
gave the same netlists, names aside. Six draws of release 1.3's RTL gave
34,237 to 34,789 standard cells for ``ntt_engine`` and six of revision B's
34,240 to 34,943; the egress, the only unit that the fold changed, kept 556
cells at the median of both (record ``clock-tree-2``). So synthesis builds
eight draws (``SYNTH_TRIES``) and keeps the best by its own estimate of the
layout, in place of the one draw that its default order gives.

Thresholds
~~~~~~~~~~

Synthesis maps to RVT, LVT and SLVT, and the ECO stage first raises the
threshold of every cell whose worst setup path keeps 20 ps on extracted wires
(``VT_SETUP_MARGIN``, ``flow/vt_recover.tcl``), SLVT to LVT first and then
LVT to RVT, slackest first. The three flavours of a cell share one footprint
and pin layout, so no wire changes. A swap also loads the cell's driver, so
the stage takes swaps back on any path that ends under the margin. The SLVT
cells that stay are those that routed timing needs. The raise comes before
the stage's repairs, because a raised cell is slower and would leave a hold
buffer put in before it with hold to spare. Clock cells, spares and
fill keep their flavour.

Area and power recovery
~~~~~~~~~~~~~~~~~~~~~~~

Timing repair before routing works on estimated wires, and on the routed
block a share of its buffers and upsized cells sit on paths that keep large
slack (record ``recovery-2``). Where a level's settings give
``ECO_RECOVER_MARGIN`` (both grades from revision C; the derived levels leave
it empty), the ECO stage takes them back after the threshold raise and ahead
of its repairs (``flow/area_recover.tcl``), each step in a round of its own
that is routed and extracted before the next:

- a non-inverting buffer that timing repair named goes where setup keeps
  40 ps at its output and at its input's driver and hold keeps 20 ps at its
  output in both modes (``ECO_RECOVER_MARGIN``, ``ECO_RECOVER_HOLD_MARGIN``);
  inverters stay, since they may carry a scan flop's QN to the logic;
- a round of repairs mends the slew and setup misses that the removed
  buffers' loads bring;
- a logic or repair cell whose outputs keep 20 ps (``ECO_RECOVER_SIZE_MARGIN``,
  the threshold raise's margin) steps down to the next smaller allowed size
  of its function and flavour, slackest first; a step that leaves its
  outputs under 20 ps, or sits on a path that the others pushed under it, is
  taken back, and the slew and capacitance limits are repaired.

Registers, clock cells, hold buffers, ties, spares and fill keep their size.
The stage's repairs then get up to two rounds as before, and with the
recovery on its slew repairs keep 5% of the limit in hand, since sign-off's
extraction read a sized-down cell's pin 0.7% over the limit where the
stage's own read it under.

Reset
-----

``rst_n`` is synchronous to ``clk``. It passes two register stages
(``reset_early``, then ``rst``) before it reaches the control flops. The ports
take it directly: ``s_axis_tready`` and ``m_axis_tvalid`` are cleared at the
first edge that samples ``rst_n`` low. ``s_axis_tready`` rises again in the
third cycle with ``rst_n`` high, the first cycle in which the ingress logic is
out of reset.

At egress the port reset enters last, through the last gate in front of
each output flop (``m_axis_tdata <= {128{rst_n}} & data_kept``), because it
must cross the die from the west edge to the egress registers in the east
flank within what the input budget leaves of the cycle. The registered reset
stages join earlier in the cone. Synthesis merges the reset into one egress
enable that a single gate fans out to the data registers. The region script
finds egress's gates in the port reset's cone (135 of them, up to the output
flops' inputs) and places them in the east flank with the output registers,
so the reset crosses the die on one net, which repair buffers along its
route, and fans out beside the flops it clears. At 833.3 ps sign-off gives
these paths +33.7 ps at the output gate and +35.2 ps at the data registers
(run ``signoff-1200-2``).

A reset of one cycle already clears every control flop, since the second
stage holds ``rst`` for one cycle after ``rst_n`` rises. The specification
asks for at least 5 cycles, which covers the two reset stages, the enable
stage and two cycles of margin. The SRAM contents survive a reset, but the
configuration is loaded again after it.

Port paths
----------

The external delays are the same in picoseconds in both grades, so the port
paths inside the block lose all of the 104.2 ps by which the period shrinks.
The table gives the time left for logic inside the block, the period less the
external delay and the 28 ps of setup uncertainty, before derates and the
flop's own setup or clock-to-output time.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ps)
     - Left at 937.5 ps (ps)
     - Left at 833.3 ps (ps)
   * - ``s_axis_*`` inputs, ``rst_n``, ``scan_en``, ``scan_in``
     - 420
     - 489.5
     - 385.3
   * - ``s_axis_tready``
     - 420
     - 489.5
     - 385.3
   * - ``m_axis_*``, ``scan_out``
     - 375
     - 534.5
     - 430.3

Ingress keeps its inputs' paths short. The increment of the beat index and
its end test (index equal to 511) are held a cycle ahead in registers of
their own (``index_plus_one``, ``index_at_end``), so that the port bits only
choose between values that are ready. The ``s_axis_tready`` decision is
written on the present mode and the raw port bits. It is high in TILE and
DISCARD, in IDLE once the acceptance window has counted down, and in PACKET
except in the cycle after a payload beat that is not the packet's last. The
behaviour at the ports and the echo delays are those of release 1.0. A
co-simulation of the old and the new ingress over 3 million random cycles gave
identical outputs, and it failed on a planted error.

The counters are not moved behind a boundary register, because
``s_axis_tready`` must fall in the cycle after a header or the TLAST of a
short tile, and the echo must stay exactly where the interface specification
puts it.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as tall, sized at RTL freeze for
53% starting utilization (cells, taps and macros over the core), and it is
the same in both grades. Sign-off of ``ntt_engine_1200`` checks its die width
and height, and compares its pins, pin order and outline with the final
layout of ``ntt_engine``. The own step ``release_abstract`` compares the
abstract of each grade with that of release 1.3, so that revision B keeps
revision A's outline, pins and obstructions. Ingress is on the west edge and
egress on the east edge, because the block sits in a chain from the memory
controller to the hash engine.

- The four banks of set A and the twiddle SRAM stand in a row along the north
  edge, set B and the coset SRAM along the south edge, bank An above bank Bn.
  Macros are paired back to back, so that the pin edges of a pair face one
  channel that opens onto the central band.
- The central band carries the datapath, in the order that the placer takes
  from the data flow (run ``place-4``). Every unit between the banks reads or
  writes all eight of them, because the bank rotation changes from group to
  group. The read crossbar and egress's bank read mux stand together on the
  read data at the west gap, by the west pair's channel mouth, with the lane
  multipliers round them and the table store at the table SRAMs' pin edge.
  The output staging and the butterfly follow towards the east pair. Fences
  that ran the transform west to east in one region per unit lost on wire
  length and overflowed global routing.
- Soft blockages keep the cells of global placement off the four channel
  mouths, from 6 um into the band to the end of the read-data pins, and
  placement runs at half density, so that the read data can leave the
  channels (run ``route-6``).
- Each scan chain runs through the flops of one clock gate at a time, ordered
  by place, so that a hop between two flops rarely crosses from one clock
  branch to another.
- Ingress, configuration decode and the sequencer take the west flank, and
  egress's output registers the east flank, with the egress gates of the
  port reset's cone. Egress's bank read mux and echo merge sit with the read
  crossbar on the read data.
- Pins: ``s_axis_*``, ``rst_n``, ``scan_en`` and ``scan_in`` on the west edge
  with ``clk`` at its middle; ``m_axis_*`` and ``scan_out`` on the east edge.
  The scan pins keep the heights that release 1.0 gave them, so that both
  grades and every later build have the same pins in the same order.
- Power: M1 rails, M5 and M6 straps (M5 also over the macros, joining their M4
  supply pins), M7, and an M8/M9 mesh whose M9 straps are the block's supply
  pins. Signals route on M1 to M7.

The figures of the floorplan (die size, channel widths, region densities)
come from the first synthesis and are derived in the floorplan record under
runs/.

Square outline
--------------

``ntt_engine_square`` is ``ntt_engine`` of release 2.1 in a square outline,
for the accelerator's square engine slots. It keeps the RTL, the synthesized
netlist (the same script, draws and kept draw), the bench and cases, the ports
and their behaviour cycle for cycle, the clock, modes, uncertainties, corners,
port budgets and every limit of ``ntt_engine``. Its aspect of 1.0 replaces the
aspect of 1.6 that the requirements set for the base's slot, and this is the
level's one departure from the requirements. Only the physical design is
derived again: the outline, the SRAM and pin places, the regions, the power
grid's offsets, the clock root and trunk, the scan order and the spare
groups. The flow takes the outline and the grid's offsets from
``flow/config_square.mk`` (``OUTLINE=square``), and every script finds its
objects by query, so that no shape of the base is carried over.

The outline is sized as the base's was, for 53% starting utilization (cells,
taps and macros over the core, the core four rows inside the die), here on
release 2.1's netlist (``flow/outline.py --aspect 1.0``):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells of the netlist
     - 34,291 cells, 5,219.4 um2
   * - SRAMs
     - 10 x 702.24 = 7,022.4 um2
   * - Taps, estimated
     - about 4,877 x 0.0292 = 142.2 um2
   * - Core at 53%
     - 23,366 um2
   * - Die, on pairs of rows (0.54 um) and on sites
     - 154.980 x 154.980 um (24,018.8 um2), 2.6% more than the base
   * - Core
     - 152.820 x 152.820 um (23,354.0 um2)
   * - Starting utilization
     - 53.0% estimated, 53.1% with the placed taps (floorplan check)

The limits hold the die width and height between 154.5 and 155.7 um and its
area at most 24,250 um2, and the floorplan check holds this level's starting
utilization to 53% within 1.5 points and its aspect to 1.0 within 1%. A square
of the base's area would read 54.5%, because the base's outline was sized on
release 1.0's smaller netlist.

The SRAMs stand as in the base, in a row of five along each of the north and
south core edges, each row west to east as bank 0, bank 1, the table, bank 2
and bank 3, with set A and the twiddle table to the north and set B and the
coset table to the south, bank An above bank Bn. The two banks of a pair face
their pin edges across a 10 um channel, and the single table faces its pin
edge west across the gap before it. A pin edge carries 139 signal pins (64
read data, 64 write data, 8 address, write and chip enable, and the clock)
over 42 um. The two edges of a channel put 278 wires into it, against about 510 vertical
tracks on M3, M5 and M7 in the 8 um that the keep-outs leave, so 10 um keeps
each channel near half full. The figures of the rows follow from the core:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Pair
     - 2 x 16.72 + 10 = 43.44 um
   * - West flank
     - 238.7 um2 of cells at half density over 152.82 um is 3.1 um, so the
       8.0 um that the port buffers need
   * - East flank
     - 108.6 um2 of cells, so 8.0 um
   * - Gap between the groups of a row (the third pin channel and the gap
       east of the single table)
     - (152.82 - 2 x 8.0 - 2 x 43.44 - 16.72) / 2 = 16.61 um
   * - SRAM columns, west edges
     - 9.08, 35.80, 69.13, 102.46 and 129.18 um
   * - Central band
     - 152.82 - 2 x 42.0 = 68.82 um high, against 34.8 um in the base

A row of five then takes 136.82 um of the core width. The flanks need only
their minimum, so the rest widens the third channel and the gap beside it
to 16.61 um, where the base's gaps were 35.89 um. The band is twice the
base's height, so the datapath spreads north and south as well as east and
west. The units, regions, soft blockages at the channel mouths and placement
density are those of the base. The floorplan check measures each region
over the room that keep-outs leave; every region stays under 60% (densities
of the release build in record ``square-1``).

The pins keep the base's names, layers (M4), directions, sides and order.
The west edge carries 143 pins and the east edge 140. The bus pins are
spread evenly over the 154.98 um edges (1.148 um apart, against 0.896 um in
the base), ``clk`` at the middle of the west edge, and the scan pins at
release 1.0's heights scaled to the die (154.98 / 120.96), which keeps every
pin in the base's order. The own step ``abstracts`` compares the square's
abstract with ``ntt_engine``'s pin by pin and holds its outline to the
limits.

The power grid is the base's, with the same layers, widths and pitches. The
M7 straps (10.8 um pitch) and the M8/M9 mesh (21.6 um pitch) are centred on
the square core: 14 pairs of M7 straps from x = 6.75 um and 7 pairs of M8 and
M9 straps whose VSS straps stand at 11.07 + 21.6 k um and VDD straps at
14.27 + 21.6 k um (k = 0 to 6), in x on M9 and in y on M8. Placed from the
base's offsets, the mesh ended 15.7 um short of the north and east edges,
and the drop was 1.69% against 1.35% centred.

The clock plan is the base's (Clock tree), with the trunk along the die's
middle line at the height of ``clk`` and the root at the centre of the
registers. The tree builder takes 30 ps in place of 35 ps on this outline.
At 35 ps it built the release placement's tree with its own estimate at
46.6 ps, over its limit, and sign-off read 43.1 ps. At 30 ps it kept its
limit, and the largest rise from its estimate to sign-off's figure on this
outline was 3.4 ps (record ``square-1``).

The spare groups follow the base's plan. The core's 152.82 um height takes
six stripes 25.47 um apart, and with the flank groups the square has 38
groups (12 in the flanks) and 542 cells, every row position within 20 um of
a group. The eight scan chains are stitched by location as in the base, each
with 962 or 963 flops, the 38 spare flops among them.

256x32 memories
---------------

``ntt_engine_256x32`` is ``ntt_engine`` of release 2.1 built from the kit's
256x32 SRAM macro (``fakeram7_256x32``, 8.36 x 42 um, one 32-bit element a
word, pins on its west edge in M4 at 0.528 um pitch), for a product whose
memory compiler gives 32-bit words only. Each of the ten 256x64 memories is
two macros, twenty in all, and the macro is the level's one departure from
the requirements. The ports, packets, bank map, schedule and latency are
release 2.1's cycle for cycle, and so are the clock, modes, uncertainties,
corners, port budgets, synthesis script, thresholds and draws.

The change to the RTL is a second body of ``ntt_sram`` in
``rtl/ntt_sram_256x32.sv``, which ``design_256x32.json`` lists in place of
``rtl/ntt_sram.sv`` and no other design file compiles (``make
check-designs``). Both macros see the address, enable and write strobe of
every access:

.. list-table::
   :header-rows: 1

   * - Instance
     - Word bits
     - Holds
   * - ``u_ram_low``
     - 31 to 0
     - element i of column 2P
   * - ``u_ram_high``
     - 63 to 32
     - element i of column 2P+1

The level's own netlist has 34,146 cells against ``ntt_engine``'s 34,291,
because another RTL text draws another order in synthesis. Every unit
stays within 85 cells of its count in ``ntt_engine`` (record
``sram-256x32-1``). The flow finds the macros from the level's memory
settings in ``flow/config_256x32.mk`` (``SRAM_MASTER``, ``SRAM_INSTANCES``
and ``SRAM_MODEL``), and every script takes them from there.

The outline is sized by the 53% rule on this netlist at aspect 1.6
(``flow/outline.py``):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells of the netlist
     - 34,146 cells, 5,209.0 um2
   * - SRAMs
     - 20 x 351.12 = 7,022.4 um2
   * - Taps, estimated
     - about 4,574 x 0.0292 = 133.4 um2
   * - Die, on pairs of rows and on sites
     - 196.128 x 122.580 um (24,041.4 um2), aspect 1.600
   * - Core
     - 193.968 x 120.420 um (23,357.6 um2)
   * - Starting utilization
     - 52.9% estimated, 53.2% with the placed taps (floorplan check)

The limits hold the width between 194.6 and 198.2 um, the height between
121.6 and 123.9 um, the aspect between 1.59 and 1.61 and the area at most
24,450 um2. The floorplan check judges the starting utilization at 53% within
1.5 points and reads the outline's bounds, aspect included, from the level's
limits.

The memories stand where the base's do: set A and the twiddle table along
the north edge, set B and the coset table along the south edge, each row
west to east as bank 0, bank 1, the table, bank 2 and bank 3, bank An above
bank Bn. A memory's two macros face each other across one pin channel, the
low macro to the west and mirrored, so that the shared address, enable and
write nets and all 128 data bits meet in one channel. A channel carries 150
signal pins, against 278 in the base's 10 um channels, which scales to 5.4 um.
It is 6.0 um, because every channel then holds the same 4 um between the
keep-outs. The two memories of each bank pair abut back to back, and regions
of cells stand on both sides of each table:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Memory
     - 2 x 8.36 + 6.0 = 22.72 um
   * - Flanks
     - 8.0 um each (239.1 and 108.6 um2 of cells at half density need less)
   * - Regions beside each table
     - (193.968 - 2 x 8.0 - 5 x 22.72) / 2 = 32.18 um
   * - Memory columns, west edges
     - 9.08, 31.80, 86.70, 141.61 and 164.33 um
   * - Central band
     - 120.42 - 2 x 42.0 = 36.42 um high, against 34.8 um in the base

The band alone gives about 6,300 um2 of room and the four regions about
5,100 um2 more, against about 8,700 um2 that the datapath needs at 60%. In
the release build the densest region is a region beside a table at 52.3%,
the band is at 44.4% and each channel at 38.4% or less (floorplan check on
the routed block). The units and the placement density are the base's. The
soft blockages at the ten channel mouths reach 10 um into the band in place
of the base's 6 um, because at 6 um the output staging's clock gates stood at
the foot of the twiddle table's channel, where global routing overflowed
across an M5 strap column; at 10 um the overflow fell from 2 tracks to 1
and the tree's skew from 35.7 to 23.2 ps (record ``sram-256x32-1``).

The pins keep the base's names, layers, directions, sides and order, spread
over the 122.58 um edges with ``clk`` at the middle of the west edge and the
scan pins at release 1.0's heights scaled to the die. The own step
``abstracts`` compares the level's abstract with ``ntt_engine``'s pin by pin
and holds its outline to the limits.

The power grid is the base's. The M7 straps and the M8/M9 mesh are centred on
the core: 18 pairs of M7 straps from x = 5.72 um, and 9 pairs of M9 and 6 of
M8 straps, their VSS straps at 10.04 + 21.6 k um in x and 5.67 + 21.6 k um in
y. The base's M5 pitch of 5.4 um leaves a macro 8.36 um wide one pair of
straps over its M4 supply stripes where it sits badly, so each macro takes M5
straps of its own grid at 2.7 um, three pairs from 0.3 um inside its edge,
joined to the M6 straps above. The block's M5 straps give way over the
macros. A macro that abuts another keeps two pairs, and the floorplan check
holds every macro to at least two straps of each rail. Read at placement
with the macros at their Liberty power (3.0 mW each) and the cells at a
default activity, the drop is 1.13% on VDD and 0.91% on VSS, below the
1.6% at which the straps over the rows would be made denser. Sign-off reads
1.19% on VDD and 1.05% on VSS on the routed block (release 2.3.1), with
each macro at its Liberty power and nothing added, 60.97 mW for the twenty.

The clock plan is the base's, with twenty SRAM clock pins. The tree builder
takes 30 ps on this floorplan, the 40 ps target less the largest rise from
its estimate to sign-off's figure here (+8.1 ps at 35 ps on the first
floorplan, +8.3 ps at 35 ps on the release floorplan, +0.9 ps at 30 ps).
The builder builds this level's tree without looking at the data paths.
Timing-driven, it put the bank gates and the leaves one level deeper than
``ntt_engine``'s tree (847 cells, 30.19 mW at full load against the bound of
29.83 mW); without it the same placement takes a tree of ``ntt_engine``'s
depth, gates at levels 3 to 5 and registers at levels 5 to 7 below the port
(record ``power-256x32-1``). Release 2.3.1's tree has 671 cells with the
trunk, the builder's estimate 23.7 ps (the same at 30 and 35 ps, so the
limit does not bind it) and sign-off's skew 29.4 ps (27.5 ps in a build that
differs after the tree only). No SRAM is clocked later to buy skew.

The spare groups follow the base's plan with a stripe pitch of 30.2 um in
place of 28 um. Five stripes of 28 um would give each of the ten pin
channels two groups a row and the spares 1.9% of the cells. Four stripes put
one through each macro row and two along the band's edges, which reach the
channels' band ends: 43 groups (8 in the flanks), 591 cells (1.55%), every
row position within 20 um of a group. The eight chains hold 962 or 963 flops
each, the 43 spare flops among them.

Spare cells
-----------

Both grades carry groups of spare cells in their base layers, so that a fix
after tape-out can be made in the metal layers alone. The groups are placed
by ``flow/spares.tcl`` after global placement and before the clock tree, and
the detailed placer legalizes them with the rest of the logic. Each group
contains the gates that a small fix most often needs:

.. list-table::
   :header-rows: 1

   * - Cell
     - Threshold
     - Where
   * - ``TIELOx1``, ``TIEHIx1``
     - RVT
     - every group
   * - ``INVx2``, ``NAND2x1``, ``AND2x2``, ``AOI21x1``, ``AO22x1``, ``BUFx4f``
     - LVT
     - every group
   * - ``NOR2x1``, ``OR2x2``, ``OAI21x1``, ``XOR2x1``
     - RVT
     - every group
   * - ``SDFHx1`` (the registers' scan flip-flop)
     - RVT
     - every group
   * - ``INVx2``, ``NAND2x1``, ``AND2x2``, ``AO22x1``
     - SLVT
     - groups in the two flanks

The gates a fix on a timed path is likeliest to take (inverter, NAND, AND,
AOI, AO22 and the buffer) are LVT, and the rest RVT, as most of the logic is.
The flanks hold the port registers, whose paths have the least slack (about
+35 ps from the port reset to the egress flops at 833.3 ps), and an RVT gate
20 um away costs about that much, so their groups add SLVT gates. ASAP7 has
no scan flip-flop with an enable or a reset, so the spare flip-flop is the
plain ``SDFHx1`` and its group has the AO22, AND2 and inverter that make an
enable or a synchronous clear in front of it.

Every input of a group, except the scan input and scan enable of the
flip-flop, is tied to the group's tie-low cell, which an ECO can also take a
low from. The tie-high cell's output is left open for an ECO. Outputs of the
other logic cells are open. The logic spares and the tie nets are
``dont_touch``, so that repair neither sizes nor buffers them.

The spare flip-flops are clocked by the free clock, so the tree builder
balances them with the other sinks, and they are on the scan chains from the
start. After the groups are placed, each spare flop is inserted into the chain
hop where it adds the least wire. A hop that adds a crossing between clock
branches is priced as 10 um more, and a hop that the spare drives beyond 20 um
is priced at four times the excess, because repair upsizes a spare that drives
50 um or more. Each chain takes as many spares as bring it to within one flop
of the others, and the chain ends stay where the stitching put them. The
spare's D stays on its group's tie-low cell, and SE is on the scan enable
tree. A flop taken into use by an ECO then needs only its D and QN wires. It
is already scan-tested, and the chain table lists it in its chain with
``spare`` set to 1. The floorplan check and the scan shift check fail when a
spare flop is on no chain or when two chains differ by more than one flop
(run ``spare-chains-1``). The 41 spare flip-flops are ungated, which lowers
the gated share by about half a point.

Groups stand on five horizontal stripes, 23.76 um apart, two across each SRAM
row and one along the middle of the band. On each stripe they are spread
evenly over each free stretch between macros, one group for every 28 um or
part of it, and each flank gets one group a stripe. This puts a group in
every channel between an SRAM pair. Every row position is then at most
20 um from a group in a straight line. At that distance the design review
(*Design review*, item E1) puts the cost of an RVT spare on the port reset
path at 35 to 40 ps, which the flank groups' SLVT gates are there to cut. A
finer grid soon costs too many cells (about twice the groups for a reach of
14 um), and a coarser one leaves the channels between SRAM pairs without a
group. The script adds a group at any row position that the stripes leave
farther away, and the floorplan check measures the reach on the placed and
the routed layout.

There are 41 groups (10 in the flanks) and 573 cells, about 1.5% of the
placed cells. They are counted in the cell ceiling and in the SLVT share.

Metal revisions of revision B
-----------------------------

A change after tape-out is made in metal on the routed base of a grade, with
the base layers unchanged. A metal revision ``NAME`` is a folder ``eco/NAME``
that holds its patches of the RTL, the model and the bench (``*.patch``), and
where needed ``timing.tcl`` with timing edits and ``runs`` with the bench runs
that it adds. ``make views REVISION=NAME`` (with ``GRADE`` as for the base)
builds level ``ntt_engine_NAME`` or ``ntt_engine_1200_NAME`` in
``build/NAME/flow`` or ``build/NAME/flow_1200``, and its views keep the
macro's name. The steps are these:

1. ``eco/apply.py`` copies the RTL, the model and the bench to
   ``build/NAME/src``, applies the patches and writes the cases of the patched
   model. The committed ``rtl/`` stays as it is.
2. The patched RTL is synthesized with the base's script and settings.
3. The grade's base is built, and its routed DEF is checked against the digest
   of revision B's routed base (``eco/base/ntt_engine.digest``,
   ``eco/base/ntt_engine_1200.digest``), which is committed at revision B's
   sign-off. The digest covers the master, origin and orientation of every
   instance, fill included, and every shape on V4 to M9. A base that differs
   stops the build, because the revision's masks are drawn for the base layers
   that were released.
4. ``flow/eco_patch.py`` compares the synthesized netlists of the base and
   the patched RTL. Synthesis maps the whole block again, so thousands of
   registers differ in structure. Only those whose cone holds logic of the
   changed instance (``u_egress``) are judged by function, over every
   combination of up to 20 cone inputs, or 16,384 random ones beyond that.
   For each register whose next state changes, it tries every input pin of
   the register's cone in the routed netlist, tied low or high, or moved to
   another net of the cone or of the changed instance. An edit is kept when it
   gives the patched function and leaves every other register input, scan
   input, clock gate enable, macro pin and port as it was.
5. ``flow/eco_functional.tcl`` takes the kept edit whose new source is
   nearest the pin, then applies the timing edits of ``eco/NAME/timing.tcl``,
   and routes the changed nets on M2 to M4 with every other net held
   (``flow/eco_route.tcl``). The whole block is then checked for routing
   faults.
6. The stock flow's final steps write the database, DEF and GDS, and the
   views are written as for the base.

A tie comes from the nearest spare tie cell, and is taken over a move to a
live net within 100 um, because it adds no load to a net that switches. A
source whose wire reaches M5 or above is taken only when no other serves. The
old net is cut off the pin: the shapes that land on the pin go, and so does
every path on M1 to M4 that is then left hanging, up to the net's other pins
or an upper via, which keeps its landing. The rest of the old wire stays. Where
the cut leaves an M4 landing under an upper via that would lose its minimum
area with the V3 via below it, the cut keeps that via's M4 enclosure as a
patch. The search changes one pin for each register, and may move it to any
net whose function rests on the register's cone inputs alone, inside the cone
or not (a counter's carry, for example). A change that no pin edit gives is
mapped onto the spare cells (see Mapping onto spare cells).

A timing edit bypasses a hold buffer in metal (``flow/eco_timing.tcl``). Its
loads move to its driver's net, its input is tied from the nearest spare tie
cell, and the cell stays in place. A bypass is taken where hold without the
buffer stays at or above the level's worst hold slack elsewhere, judged by
sign-off at both corners. Otherwise the nearest spare ``BUFx4f`` of the flank
groups replaces it, judged with that buffer in place. A buffer whose driver
net has wire above M4 is refused, because the route step would lay that net
on M2 to M4 alone.

A metal revision adds, removes, resizes and moves no cell, and it changes no
wire on M5 and above, so only the masks of M1 to M4 and V1 to V3 change. It
is made on the routed base alone. Revisions do not stack as they did in
revision A, where eco2 was made on eco1. Sign-off of the level checks its
start against the base's digest and its abstract against the base's (own
steps ``start_digest`` and ``abstract_of_base``). Each level also needs a
sign-off configuration of its own, with its limits, whose frozen check holds
the base layers, pins, pin order, outline, clock tree and M5 to M9 against
the base, and whose goals hold the cell figures at zero and the rerouted nets
at the count that the edits need.

Mapping onto spare cells
------------------------

A change that no single pin edit gives is built from the spare groups of
revision B's routed base (``flow/eco_map.py``, applied in the router session
by ``flow/eco_map.tcl``). For each changed register the stage finds the pins
of the routed cone where the new function can enter, forces each to 0 and 1 to
learn the function that it must carry, and builds that function from existing
nets with the groups' kinds alone (NAND2, NOR2, AND2, OR2, INV, AOI21, OAI21,
AO22, XOR2 and BUF). Synthesis maps logic onto AND3, AND4, NAND3, OA33, AO332
and a full adder, which no group holds, so the stage searches networks of up
to four spare gates over the nets of the cone, of ``u_egress`` and of the
gates near the leaves, fewest gates first, and takes a net with wire above M4
only when no network serves without it. The mapped cone is evaluated over
every combination of its leaves against the patched function.

Each gate goes to the free spare of its kind with the least distance to its
load and its inputs, every spare taken once, and the flank groups' SLVT spares
are taken where the endpoint's setup slack at the start, less 30 ps for each
new gate, falls below 30 ps. An added register goes on a spare ``SDFHx1``.
Its QN is absorbed by taking the inverse of the next state as D where a net
carries it, or else a spare inverter. In revision B the spare flop is already
on a scan chain, and it keeps its place there: only its D moves, and its QN
net, which drives the next flop's scan input, takes the cone's loads as well.
A spare flop whose QN net has wire above M4 is passed over, because the new
loads would take that net off the upper layers. A used spare leaves its tie
only on the inputs that it takes, keeps its ``dont_touch``, and a net that
loses a pin is routed again when it has no wire above M4.

``make eco-map-trial TRIAL=map_cone`` or ``TRIAL=map_flop`` runs one of two
scratch edits, which do not ship, on ``ntt_engine_1200``'s routed base. Both
were last run on revision A, on ``ntt_engine_1200``'s eco1 database, where
the spare flop was off the chains with its scan inputs tied (record
``eco-map-1``):

.. list-table:: Spare mapping trials on revision A (record eco-map-1)
   :header-rows: 1

   * - Trial
     - Spares used
     - Nets routed
     - Changed endpoint, setup at the slow corner
   * - ``map_cone``: TLAST qualified by a 4-bit parity
     - 3 ``XOR2`` and an SLVT ``NAND2``, 1.8 to 24.2 um from their loads
     - 13
     - +43.7 to +40.8 ps
   * - ``map_flop``: a new register into ``m_axis_tuser[0]``
     - ``SDFHx1`` and ``OAI21``, 2.0 and 3.2 um from their loads
     - 7
     - +72.7 to +93.9 ps

Both trials passed sign-off's slack, electrical and frozen checks at 833.3 ps,
and the block's worst slack stayed at +11.2 ps setup and +7.2 ps hold. The
search stops at four gates and 20 cone inputs, so a wider change may fail to
map even where a mapping exists. The stage then stops and names the register.

Revision history
----------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - ``m_axis_tlast`` on result beats
     - Flag of a flagged tile
     - Masks
   * - A, base
     - 1.0 and 1.1 (RTL), 1.2 (base layers with spares)
     - Position 511
     - Last result beat
     - Full set
   * - A, eco1
     - 1.2
     - Position 511
     - Every result beat
     - M1 to M4, V1 to V3
   * - A, eco2
     - 1.3
     - Positions 127, 255, 383 and 511
     - Every result beat
     - M1 to M4, V1 to V3
   * - B
     - 2.0
     - Positions 127, 255, 383 and 511
     - Every result beat
     - Full set
   * - C
     - 2.4
     - Positions 127, 255, 383 and 511
     - Every result beat
     - Full set
   * - D
     - 2.6
     - Positions 127, 255, 383 and 511
     - Every result beat
     - Full set

Revision A is the first mask set. Its RTL is that of release 1.0 for
``ntt_engine`` and of release 1.1, which added ``ntt_engine_1200`` and
deepened the multipliers of both grades. Release 1.2 built both bases again
with the spare cells in their base layers, and its layers are the base of both
metal revisions.

eco1 (release 1.2) puts the flag on every result beat of a flagged tile. With
the flag on the last beat alone, the hash engine learned of a framing error
only after it had absorbed 511 beats of a bad tile. In each grade one input
pin of the gate ahead of the ``m_axis_tuser[1]`` flop moved, and two nets
changed (record ``eco1-1``).

eco2 (release 1.3) was made on eco1 and ends each 128-beat segment of a tile's
results with TLAST, for the hash engine's 128-beat blocks. In each grade one
input pin at the head of the buffered route from the readout counter to the
TLAST flop moved onto the counter's carry net (the NAND of count bits 0 to 6).
eco2 also bypassed one hold buffer on an ingress input in each grade
(``hold5191`` in ``ntt_engine``, ``hold6082`` in ``ntt_engine_1200``), to
give back the setup that release 1.2 had lost there. Both came from the hold
repair before detailed routing. In ``ntt_engine`` that repair worked from a
global-route estimate that priced one clock tree net at 36.9 ps against
13.1 ps extracted, and in ``ntt_engine_1200`` it put two buffers in series
where one would have served (record ``ingress-1``). Five nets changed in each
grade (record ``eco2-1``).

Revision B (release 2.0) is a full mask set of both grades. It folds eco1 and
eco2 into the RTL, the model and the cases, which equal release 1.3's eco2
sources byte for byte (record ``fold-1``), so its ports behave as eco2's. It
keeps the macro names, the outline, every pin's shape, layer and place, the
modes and the limits, so that a revision B macro takes a revision A macro's
place. Its flow repairs hold as Hold repair describes. Revision A's six levels
are built and signed off from release 1.3's commit f14c341 with
``make signoff``.

Revision C (release 2.4) is an all-layer revision of both grades that
changes no function: the RTL, constraints, outline, pins, macro places,
power grid, spare stripes and scan chains are revision B's, and the
abstracts stay release 1.3's, so a revision C macro takes a revision B
macro's place. Only the ECO stage differs: it recovers area and power on the
routed block (Area and power recovery). Full-load standard-cell power fell
from 29.17 to 28.91 mW in ``ntt_engine`` and from 34.03 to 33.76 mW in
``ntt_engine_1200``, and the area, spares aside, from 6132.2 to 6079.4 and
from 6342.3 to 6289.3 um2 (record ``recovery-2``).

Revision D (release 2.6) is an all-layer revision of both grades that
changes no function either: everything up to the routed block before the
ECO stage is revision C's, byte for byte, and so are the abstracts. Its ECO
stage closes the SRAM inputs against the SRAM check guard, with
``ntt_engine``'s SRAM inputs padded 4 ps as the other grade's are (Hold
repair). The derived levels took the same ECO on their own routed blocks.
