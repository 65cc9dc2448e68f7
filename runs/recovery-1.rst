Hold repair and threshold recovery of revision B (run recovery-1)
================================================================

Revision B must cut standard-cell power, leakage, SLVT share and area against
release 1.3 (record ``baseline-1.3``) while keeping setup at +10 ps and every
ingress input at +30 ps. This record follows the development builds that set
the flow of revision B. Figures are from the census (``flow/census.py``) of
each build's routed database and from the ECO stage's summary, whose timing
is the flow's own on extracted wires. Builds named ``hb``, ``s`` and ``e`` are
scratch runs (``RUN=NAME``), and ``dev2`` is the grades' own build that was
signed off.

Synthesis thresholds
--------------------

The plan leaves SLVT to the timing repair. Synthesis to RVT and LVT alone
(``SYNTH_VTS="RVT LVT"``, build ``hb1``) took the SLVT share of
``ntt_engine_1200`` from 19.2% to 12.1%, and the repair after routing found
setup met. But synthesis then needs more and larger cells on the lane and
butterfly paths: the cell area rose, and global routing of
``ntt_engine_1200`` left 12 to 20 tracks of overflow against 1 at release
1.3.

A stage after the ECO raises thresholds instead (``flow/vt_recover.tcl``).
Every cell whose worst setup path keeps 15 ps on extracted wires goes from
SLVT to LVT, then from LVT to RVT, slackest first. The flavours share one
footprint and pin layout, so no wire changes. A swap also loads the cell's
driver, so swaps on paths that end under the margin are taken back in rounds.
With it, synthesis can keep all three thresholds and the SLVT that stays is
where routed timing needs it.

.. list-table::
   :header-rows: 1

   * - Build
     - Synthesis
     - Threshold raise
     - Standard-cell area (um2), 1067 / 1200
     - SLVT share, 1067 / 1200
     - Overflow (tracks), 1067 / 1200
   * - release 1.3 (``baseline-1.3``)
     - RVT, LVT, SLVT
     - none
     - 6209.8 / 6473.7
     - 11.3% / 19.2%
     - 0 / 1
   * - ``hb1``
     - RVT, LVT
     - none
     - 6341.5 / 6564.2
     - 8.7% / 12.1%
     - 1 / 12
   * - ``dev2``
     - RVT, LVT
     - 15 ps
     - 6382.7 / 6594.1
     - 0.8% / 2.7%
     - 4 / 20
   * - ``s3``
     - RVT, LVT, SLVT
     - 15 ps
     - 6280.2 / 6431.1
     - 2.4% / 4.9%
     - 0 / 3

Sign-off of ``dev2`` read setup 3.3 ps (``ntt_engine``, +18.0 against
+14.7 ps) and 4.5 ps (``ntt_engine_1200``, +15.8 against +11.3 ps) better
than the ECO stage. The next sign-off (``dev3``) read an SRAM write-data
input of ``ntt_engine_1200`` 4 ps below the flow, at +10.1 ps, so the margin
of the threshold raise went to 20 ps, and the ECO stage repairs setup to
12 ps when routing leaves less. The full-load power of ``dev2`` was 30.310 mW and 35.242 mW
against 29.834 and 35.691 mW at release 1.3. Leakage is under 0.3% of it,
so the thresholds move the power by the internal power of the swapped cells
alone (an RVT gate draws about 5% less than LVT in the kit's tables).

Hold repair
-----------

The repairs after the tree and after global routing first left every end
that missed by less than 15 ps to the ECO stage (``HOLD_SLACK_MARGIN = -15``),
and keep the port paths out, because the estimate read every port group 12 to
54 ps low (record ``hold-1``). In ``dev2`` the own check
``signoff/scripts/hold_excess.py`` then found 250 of 622 hold buffers of
``ntt_engine`` excess (40.2%). Of the 176 that went in before detailed routing,
one was excess. Of the 446 that the ECO stage added, 249 were. The ECO's
timing matched sign-off's at the hold buffers' outputs (median +0.6 ps, 10th
to 90th percentile -0.9 to +2.2 ps over 521 runs), so the estimate was not at
fault. The repair pads ends that already meet its margin, unless it is told
to leave them (``-hold_missed_only``). With that option the ECO stage of
build ``e3`` inserted 35 cells in ``ntt_engine`` and 46 in
``ntt_engine_1200`` in place of 607 and 570, and hold stayed at +4.2 ps in
the flow's timing.

The ECO stage now repairs setup to 12 ps when the routed block is under it,
because one build (``e2``) came out of routing at +5.2 ps and the stage
repaired setup only below zero.

The signed-off build ``dev4`` (run ``signoff-10`` before its records were
taken again) then had 138 and 152 hold buffers. In ``ntt_engine`` none was
excess. In ``ntt_engine_1200`` 8 were (5.3%), every one put in before
detailed routing: five on SRAM write-data inputs and three on ingress inputs
whose paths pass a data-enable mux, so that the nets between the port and the
mux were not among the port nets kept from repair. Their bypassed slack was
+10.0 to +33.0 ps, an estimate error of 25 to 48 ps, as record ``hold-1``
measured for single endpoints (down to -28.9 ps after global routing). The
repairs before detailed routing now leave every miss under 30 ps to the ECO
stage (``HOLD_SLACK_MARGIN = -30``).

That build (``dev5``) left 2 of 137 hold buffers excess in
``ntt_engine_1200`` (1.5%) but 7 of 131 in ``ntt_engine`` (5.3%), every one
put in by the ECO stage on the data input of a lane's bypass register
(``u_bypass_1.q``), each keeping +11.2 to +17.4 ps without its buffer. The
threshold raise ran after the ECO's hold repair then, and a raised cell is
slower, so it gave those paths back the hold that the buffers had added. The
ECO stage now raises thresholds first and repairs hold on the raised cells.

Other attempts
--------------

- Power recovery in the repair after the tree with threshold swaps allowed
  (``hb3``) raised the SLVT share of ``ntt_engine`` to 15.2% and the overflow
  to 4 and 30 tracks. Not taken.
- The same with sizing alone (``-skip_vt_swap``, 30 ps setup margin,
  ``e1``) gave 6301.9 and 6422.2 um2, no better than ``s3``, and left
  +3.7 ps of setup in ``ntt_engine_1200``. Not taken.
- A routability target of 0.70 in place of 0.75 (``e3``) gave 2 and 0
  tracks of overflow against 1 and 0 at 0.75 (``e2``). Not taken.

Not checked
-----------

The scratch builds were not signed off, and their power was not measured.
The clock tree of every revision B build holds 757 to 802 buffers against
614 at release 1.3 for the same 7710 sinks, with smaller leaf clusters. The
cause was not traced. Synthesis of the folded RTL gives 34,953 cells against
34,247 for release 1.3's RTL with the same script, although the fold changes
two lines of the egress.
