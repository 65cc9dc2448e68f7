release-2.4
===========

The sign-off runs of release 2.4, revision C of both grades (record
``recovery-2``). The two derived levels are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - purpose
   * - ``signoff-20``
     - the working checkout of b3137ab
     - ``make signoff-1067 SIGNOFF_ARGS="--record -j 7"``
     - ``ntt_engine``'s attempt 3 build: failed the electrical check on four
       slew pins (record ``recovery-2``); not a record
   * - ``signoff-21``
     - the working checkout of b3137ab
     - ``make signoff-1200 SIGNOFF_ARGS="--record -j 7"``
     - ``ntt_engine_1200``'s attempt 3 build: ``SIGNOFF PASS``, superseded by
       the slew fix; not a record
   * - ``signoff-22``
     - the working checkout of 0ad8c92
     - ``make signoff-1067 SIGNOFF_ARGS="--record -j 7"``
     - ``ntt_engine``'s figures in ``runs/signoff.csv``, its digest in
       ``eco/base/`` and its figures for the release table
   * - ``signoff-23``
     - the working checkout of 0ad8c92
     - ``make signoff-1200 SIGNOFF_ARGS="--record -j 7"``
     - ``ntt_engine_1200``'s fixed build: failed hold by 0.8 ps at an SRAM
       address input; stopped, not a record
   * - ``signoff-24``
     - the working checkout of 13782cb
     - ``make signoff-1200 SIGNOFF_ARGS="--record -j 7"``
     - ``ntt_engine_1200``'s figures in ``runs/signoff.csv``, its digest and
       its figures for the release table
   * - ``signoff-25``
     - 080b53f (tag ``release-2.4``)
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with the
       locked limits beside it, nothing else on the machine
     - release bars, against the record

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed 47 of 47
steps at 080b53f in 630 s (10 min 30 s), before the release run started. An earlier CI
clone of b3137ab failed six bad-input cases of the floorplan check, which
the settings split had left without the ``--config`` argument (fixed in
7484090); a second of 13782cb passed 47 of 47.

Release run
-----------

``make signoff`` built the four levels side by side at 7 threads, then
signed them off two at a time, as many as 16 GB each fit in four fifths of
the 46 GB available (``signoff/run_all.sh``, review K5), each with the
project's own scripts, and logged the peak resident memory of each level's
whole process tree. Each level's verdict in ``signoff-25``::

    ntt_engine             pass  SIGNOFF PASS ntt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_1200        pass  SIGNOFF PASS ntt_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 12 passed, 0 failed
    ntt_engine_square      pass  SIGNOFF PASS ntt_engine_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_256x32      pass  SIGNOFF PASS ntt_engine_256x32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ALL LEVELS PASS: 4 levels signed off, every own script passing

Each level's sign-off and own scripts, their start and the peak of their
whole process tree:

=====================  ========  ====================
level                  start     peak resident memory
=====================  ========  ====================
``ntt_engine``         18:45:53  12.31 GB
``ntt_engine_1200``    18:45:53  12.20 GB
``ntt_engine_square``  19:18:40  14.27 GB
``ntt_engine_256x32``  19:20:30  13.82 GB
=====================  ========  ====================

The run took 4,322 s (72 minutes) on 15 cores, against 180 minutes one
level at a time in ``signoff-19``: about 5 minutes of builds and 33 to 35
minutes a pair. Two levels side by side peaked at 26.5 GB together, within
the 46 GB available.

The own steps that hold the levels to their references::

    base digest: PASS, build/flow/final/ntt_engine.def equals eco/base/ntt_engine.digest
    base digest: PASS, build/flow_1200/final/ntt_engine.def equals eco/base/ntt_engine_1200.digest
    base digest: PASS, build/flow_square/final/ntt_engine.def equals eco/base/ntt_engine_square.digest
    base digest: PASS, build/flow_256x32/final/ntt_engine.def equals eco/base/ntt_engine_256x32.digest
    ABSTRACT PASS: ntt_engine and ntt_engine differ in the macro name alone
    ABSTRACT PASS: ntt_engine and ntt_engine_1200 differ in the macro name alone
    ABSTRACT PASS: ntt_engine_square keeps the 285 pins of ntt_engine, their sides and order, in a 154.98 x 154.98 um outline within the goals
    ABSTRACT PASS: ntt_engine_256x32 keeps the 285 pins of ntt_engine, their sides and order, in a 196.128 x 122.58 um outline within the goals
    HOLD EXCESS PASS: 0 of 114 hold buffers (0.0%) are excess
    HOLD EXCESS PASS: 4 of 155 hold buffers (2.6%) are excess
    HOLD EXCESS PASS: 0 of 110 hold buffers (0.0%) are excess
    HOLD EXCESS PASS: 0 of 93 hold buffers (0.0%) are excess

The first two abstract lines are release 1.3's abstract (``release_abstract``)
against each grade. Every level's record check passed against
``runs/signoff.csv`` (21 or 22 items), so the grades' release builds equal
the record runs ``signoff-22`` and ``signoff-24`` in their figures, and the
derived levels those of ``signoff-14`` and ``signoff-18``. No check was ended
by the kernel.

Nothing else ran on the machine during the release run.
