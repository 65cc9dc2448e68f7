SRAM check guard: the SRAMs' setup and hold checks derated, and the ECO of every level (record sram-guard-1)
============================================================================================================

The kit's SRAM macros (``fakeram_256x64``, and ``fakeram7_256x32`` in
``ntt_engine_256x32``) have a single typical view, with 50 ps of setup and
50 ps of hold at every address, data, write-enable and chip-enable input.
Up to release 2.5 the constraints derated the macros' delays by 10% either
way (``set_timing_derate -cell_delay`` on their library cells), which leaves
timing checks as they are, so sign-off applied the typical view's 50 ps
unchanged at the slow and the fast corner, and the write side of every SRAM
had no guard for the corners that the view lacks. Release 2.6 adds the guard
(``constraints/sram_checks.sdc``: ``set_timing_derate -early|-late
-cell_check 1.10`` on the same cells) and lays out each level once more by
its ECO stage (specification, SRAM check guard).

The derate's sides were taken from a two-cell test in the timer before any
build: a flop into ``fakeram_256x64``'s ``we_in`` read a library hold time
of 55 ps with ``-early -cell_check 1.10`` alone and 50 ps with ``-late``
alone, and a setup time of 55 ps with ``-late`` alone.

Release 2.4's layouts with the guard
------------------------------------

Runs ``guard-pre`` (one a level): ``signoff run --only slack`` (the two
grades with ``sdc`` as well, the derived levels ``--only timing``), each
with its own ``--out``, on the routed blocks of release 2.5,
which are release 2.4's and rebuilt to their digests, with the guard in
both modes' constraints. Sign-off's hold report then shows 55 ps of library
hold time at the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold without the guard (release 2.5)
     - Hold with the guard, fast corner
     - SRAM inputs under 0 / under 5 ps
     - Worst setup at an SRAM input, with the guard
   * - ``ntt_engine``
     - +0.05 ps
     - **-4.95 ps**, table SRAM ``g_table[1]`` ``wd_in[41]`` from
       ``write_data_q[41]``
     - 5 / 26
     - +30.7 ps (worst setup +20.2 ps, not at an SRAM)
   * - ``ntt_engine_1200``
     - +4.5 ps
     - +1.4 ps
     - 0 / 9
     - +21.1 ps (worst +20.5 ps)
   * - ``ntt_engine_square``
     - +3.4 ps
     - +0.5 ps
     - 0 / 15
     - +32.3 ps (worst +22.3 ps)
   * - ``ntt_engine_256x32``
     - +2.6 ps
     - **-2.44 ps**, table SRAM ``g_table[1]`` ``u_ram_high`` ``wd_in[22]``
       from ``write_data_q[54]``
     - 6 / 66
     - +26.1 ps (worst +16.8 ps)

The guard moves only hold at the SRAM inputs: setup there keeps at least
21 ps, and no worst setup figure moves. ``sdc`` passed with the guard in
all four levels (20 of 20 items in ``ntt_engine_1200``), and so did every
other timing check of the derived levels.
``ntt_engine`` and ``ntt_engine_256x32`` miss; ``ntt_engine_1200`` and the
square level, which pad their SRAM inputs 4 ps in the ECO stage, keep 1.4
and 0.5 ps.

The flow's extraction read ``ntt_engine``'s worst pin, ``wd_in[41]``, at
+2.47 ps without the guard and -2.53 ps with it, where sign-off read +0.05
and -4.95 ps: a gap of 2.4 ps at that pin, in the direction that the
faster grade's ``make sram-inputs`` found at up to 4.4 ps (record
``recovery-2``).

The change
----------

- ``constraints/sram_checks.sdc`` holds the guard. Sign-off reads it after
  the functional constraints in both modes of every level; the ECO stage,
  the final reports, the hand-off views, ``make slack-trace`` and ``make
  sram-inputs`` read it too. The stages up to routing read the functional
  constraints alone, so each level's routed block before the ECO stage is
  release 2.4's: ``ntt_engine``'s ``5_3_fillcell.odb``, rebuilt from the
  floorplan after its settings file changed, equals release 2.4's byte for
  byte, and the first detailed-routing iteration still leaves 1680 and 1558
  violations in the two grades.
- ``ntt_engine`` pads its SRAM inputs 4 ps in the ECO stage
  (``ECO_SRAM_HOLD_MARGIN``), as the faster grade and the square level do,
  for the 2.4 ps gap above. ``ntt_engine_256x32`` keeps none: its gap at the
  SRAM clock pins is 1.4 to 2.6 ps (release 2.3.1), within the ECO's 4 ps
  margin.
- The own step ``hold_excess`` reads every constraints file that sign-off
  lists, in sign-off's order; it refused more than one before. Its bad-input
  case (two of four buffers excess) still fails as it should.

Each level was laid out once more by its ECO stage, at 7 threads, from the
working checkout of commit 086cd19. What the ECO put in, against release
2.4's routed DEF (fill, decap and taps aside; the stage names its buffers
anew, so a name can stand in both):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells put in by the ECO stage (``eco.summary``)
     - Hold buffers (own ``hold_excess``)
     - New and removed instances against release 2.4
     - Flow's hold after the ECO, with guard and pads
   * - ``ntt_engine``
     - 224 (184)
     - 163 (114)
     - 99 new (37 BUFx2, 32 HB1xp67, 20 HB2xp67, 8 BUFx3), 47 gone, 267
       masters changed
     - +4.3 ps
   * - ``ntt_engine_1200``
     - 240 (227)
     - 168 (155)
     - 40 new, 25 gone, 297 masters changed
     - +4.5 ps
   * - ``ntt_engine_square``
     - 106 (88)
     - 128 (110)
     - 18 new (HB1xp67), none gone, 11 masters changed
     - +4.1 ps
   * - ``ntt_engine_256x32``
     - 104 (84)
     - 113 (93)
     - 20 new (HB1xp67), none gone, 26 masters changed
     - +4.2 ps

In the grades the ECO stage's recovery runs again after the threshold raise
(Area and power recovery), so its choices move beyond the SRAM inputs; the
derived levels, whose recovery is off, took the hold delay cells alone and
the sizes that their repair chose around them.

Sign-off of the new layouts (run ``signoff-27``)
------------------------------------------------

``make signoff-LEVEL SIGNOFF_ARGS="--record -j 7"`` for each level, two at a
time, from the working checkout of 086cd19: ``SIGNOFF PASS`` for all four,
with every own script passing (11, 12, 11 and 11), the new digests and
abstracts checked (both grades' abstracts equal release 1.3's; the derived
levels keep ``ntt_engine``'s pins), and peaks of 12.72, 11.93, 13.07 and
14.12 GB. The sign-off part took 16 to 17 minutes a level, and the own
scripts another 35.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold, sign-off (where)
     - Worst SRAM input: hold / setup, guarded
     - Setup, sign-off
     - Skew
     - Full-load power, area spares aside
   * - ``ntt_engine``
     - +3.32 ps, a lane multiplier's bypass register (+0.05)
     - +6.83 / +39.5 ps
     - +20.0 ps (+20.2)
     - 28.6 ps (28.8)
     - 28.92 mW, 6083.4 um2 (28.91, 6079.4)
   * - ``ntt_engine_1200``
     - +3.26 ps, an ingress data register (+4.52)
     - +7.33 / +25.3 ps
     - +18.3 ps, an egress data register from ``rst_n`` (+20.5)
     - 39.5 ps (36.5)
     - 33.77 mW, 6290.6 um2 (33.76, 6289.3)
   * - ``ntt_engine_square``
     - +3.44 ps, an ingress register's scan input (+3.44)
     - +4.99 / +32.3 ps
     - +22.3 ps (+22.3)
     - 33.4 ps (33.4)
     - 29.45 mW, 6143.0 um2 (29.45, 6141.8)
   * - ``ntt_engine_256x32``
     - +2.69 ps, a twiddle table SRAM's ``wd_in[23]`` (+2.56)
     - +2.69 / +32.0 ps
     - +16.8 ps (+16.8)
     - 29.4 ps (29.4)
     - 29.72 mW, 6138.6 um2 (29.71, 6137.2)

Figures in brackets are release 2.4's (runs ``signoff-22``, ``-24``,
``-14`` and ``-18``). Every target of release 2.4's table is held; the
power aim that ``ntt_engine`` missed is missed by 0.58 mW in place of 0.57,
and its area aim is met by 2.2 um2 in place of 6.2. The excess hold buffers
are 1 of 163, 0 of 168, 0 of 128 and 1 of 113.

What the release leaves:

- ``ntt_engine_1200``'s skew rose 3.0 ps to 39.5 ps, 0.5 ps under its
  target, and its setup fell 2.2 ps. The tree is release 2.1's; the ECO
  stage moves and resizes cells around its new buffers and routes their
  nets again, and where the skew rose was not traced.
- The 256x32 level's worst hold (+2.7 ps) is at an SRAM input, so it rests
  on the typical view; it has no SRAM pad, since the ECO's 4 ps margin
  covered the 2.4 ps it missed by.
- Every figure at an SRAM input is an estimate on the typical view, now
  widened by the guard; the kit has no slow or fast SRAM view.
- The spare mapping trials (``flow/eco_map_trial.sh``), which do not ship,
  time their edits on the functional constraints alone; their sign-off
  reads the guard through the level's configuration.
