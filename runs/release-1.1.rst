release-1.1
===========

The sign-off runs of release 1.1, two for each grade, each from a fresh clone
at 8 threads with the locked limits beside it:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - command
     - purpose
   * - ``signoff-5``
     - ``ntt_engine``
     - b6c9632
     - ``make signoff SIGNOFF_ARGS=--record``
     - write the figures of the deeper RTL into ``runs/signoff.csv``
   * - ``signoff-1200-1``
     - ``ntt_engine_1200``
     - b6c9632
     - ``make signoff-1200 SIGNOFF_ARGS=--record``
     - write the faster grade's first figures
   * - ``signoff-6``
     - ``ntt_engine``
     - 8ea2fe2
     - ``make signoff SIGNOFF_ARGS=--release``
     - release bars, against the record
   * - ``signoff-1200-2``
     - ``ntt_engine_1200``
     - 8ea2fe2
     - ``make signoff-1200 SIGNOFF_ARGS=--release``
     - release bars, against the record

Sign-off does not take ``--record`` and ``--release`` in one run, so the
figures were recorded first and committed (8ea2fe2), and the release runs
then rebuilt both layouts from that commit. Between the two commits only the
floorplan and views checks and the run records changed.
The final DEFs of the release runs are byte for byte those of the record
runs and of builds ``dev2`` and ``dev2-1200``, so every figure below holds for
all three.

Release runs
------------

``signoff-6``, ``ntt_engine`` at 937.5 ps::

    PASS  frozen: N/A (the configuration freezes nothing)
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 28968 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 406 of 23860 compare points rest on 20000 random cycles
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ntt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff-1200-2``, ``ntt_engine_1200`` at 833.3 ps::

    PASS  lock         3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 29793 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 415 of 23860 compare points rest on 20000 random cycles
    PASS  goals        9 of 9 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ntt_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own scripts then passed on each release build, 8 of 8 for
``ntt_engine`` and 9 of 9 for ``ntt_engine_1200``:

.. list-table::
   :header-rows: 1

   * - script
     - ``ntt_engine`` (``signoff-6``)
     - ``ntt_engine_1200`` (``signoff-1200-2``)
   * - netlist figures
     - 95.2% of flops gated, 10.5% SLVT
     - 95.2% of flops gated, 17.3% SLVT
   * - floorplan and scan targets
     - 0 faults, starting utilization 54.5%
     - 0 faults, starting utilization 55.4% (printed, not judged)
   * - four-state reset, RTL and netlist
     - pass
     - pass
   * - scan shift
     - 8 chains, 7,659 flops
     - 8 chains, 7,659 flops
   * - clock slew, 3 corners and 2 modes
     - 65.5 ps worst
     - 65.8 ps worst
   * - views read back
     - pass
     - pass, with the slow and typical views 5.2 and 3.5 ps pessimistic at
       ingress setup (``views-2``)
   * - power ratios
     - idle 7.4%, half load 54.4%
     - idle 6.2%, half load 53.8%
   * - abstracts of the two grades
     - 
     - the macro name is the one difference

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``signoff-4``)
     - ``ntt_engine`` (``signoff-6``)
     - ``ntt_engine_1200`` (``signoff-1200-2``)
   * - period
     - 937.5 ps
     - 937.5 ps
     - 833.3 ps
   * - setup slack, slow corner
     - +33.2 ps
     - +27.2 ps
     - +16.8 ps
   * - hold slack, fast corner
     - +9.8 ps
     - +12.1 ps
     - +8.7 ps
   * - latency, gap-free tile
     - 2081 cycles
     - 2083 cycles
     - 2083 cycles
   * - synthesized cells
     - 32,309
     - 34,237
     - 36,760
   * - placed cells
     - 36,529
     - 38,813
     - 41,656
   * - cell area
     - 5,760 um2
     - 6,213 um2
     - 6,458 um2
   * - SLVT share
     - 12.0%
     - 10.5%
     - 17.3%
   * - flops behind clock gates
     - 95.0%
     - 95.2%
     - 95.2%
   * - wire length
     - 387,953 um
     - 392,365 um
     - 406,249 um
   * - clock skew, sign-off
     - 26.8 ps
     - 30.8 ps
     - 29.6 ps
   * - worst clock-pin slew, slow corner
     - 65.7 ps
     - 65.5 ps
     - 65.8 ps
   * - IR drop
     - 1.16%
     - 1.16%
     - 1.58%
   * - power, sign-off's count
     - 85.5 mW
     - 87.7 mW
     - 99.9 mW
   * - standard cells at full load, own power run
     - 27.59 mW
     - 29.96 mW
     - 35.37 mW
   * - idle and half load, share of full load
     - 7.4%, 54.7%
     - 7.4%, 54.4%
     - 6.2%, 53.8%
   * - overflow into detailed routing
     - 1 track
     - 1 track
     - 2 tracks
   * - ECO changes
     - none
     - none
     - 4 cells resized or moved

``ntt_engine`` gave up 6 ps of setup slack and gained 2 ps of hold against
release 1.0, with 2,284 placed cells more (the 974 added registers, their
clock and hold buffers). The faster grade's SLVT cells are 7,225, 2,842 more
than release 1.0's 4,383, within the plan's headroom of about 4,750. Of these
4,239 are in the lane multipliers (28% of their cells, mostly in the
partial-product stage), 1,443 in the butterfly (13%) and 987 among the tree,
hold and repair buffers.

Mutants: both grades leave the same two survivors as release 1.0, both
equivalent by reasoning (run ``verification-1``), and no new one. Coverage is
100% of lines and branches in both.

Not checked: the 2 tracks of overflow of the faster grade at the start of
detailed routing were not traced to their gcells, since detailed routing
ended without violations in both grades.
