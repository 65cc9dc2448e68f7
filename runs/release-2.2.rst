release-2.2
===========

The sign-off runs of release 2.2, which adds ``ntt_engine_square``
(record ``square-1``) to release 2.1's two grades. ``make signoff`` builds
the three levels side by side at 7 threads and signs each off with the
project's own scripts after it (``signoff/run_all.sh``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - purpose
   * - ``signoff-14``
     - 97caab7
     - ``bash signoff/run.sh square --record -j 7`` on build ``sq4``, in
       this checkout
     - the square's figures in ``runs/signoff.csv``, its digest in
       ``eco/base/`` and its figures for the release table
   * - ``signoff-15``
     - c9c0100
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with the
       locked limits beside it
     - release bars, against the record

``signoff-14`` built the square at 97caab7. The commits up to c9c0100 add
the record and the digest only. In ``signoff-14`` every own script of the
square passed, ``base_digest`` after the digest had been written from its
DEF.

Release run
-----------

Each level's verdict in ``signoff-15``, with the project's own scripts after
it::

    ntt_engine             pass  SIGNOFF PASS ntt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_1200        pass  SIGNOFF PASS ntt_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 12 passed, 0 failed
    ntt_engine_square      pass  SIGNOFF PASS ntt_engine_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ALL LEVELS PASS: 3 levels signed off, every own script passing

``signoff-15`` took 58 minutes on 15 cores. The final DEFs of the
three levels equal, byte for byte, those of the record runs (``signoff-12``
for both grades, ``signoff-14`` for the square), and the record check of
each level passes against them (21 of 21 items). The own steps that hold the levels to their
references pass::

    base digest: PASS, build/flow/final/ntt_engine.def equals eco/base/ntt_engine.digest
    base digest: PASS, build/flow_1200/final/ntt_engine.def equals eco/base/ntt_engine_1200.digest
    base digest: PASS, build/flow_square/final/ntt_engine.def equals eco/base/ntt_engine_square.digest
    ABSTRACT PASS: ntt_engine and ntt_engine differ in the macro name alone
    ABSTRACT PASS: ntt_engine and ntt_engine_1200 differ in the macro name alone
    ABSTRACT PASS: ntt_engine_square keeps the 285 pins of ntt_engine, their sides and order, in a 154.98 x 154.98 um outline within the goals
    ok    outline 154.980 x 154.980 um, 1.000:1, within 1% of 1.0:1
    ok    starting utilization 53.1% (cells 5219, macros and taps 7170 um2), 53% within 1.5%
    HOLD EXCESS PASS: 0 of 108 hold buffers (0.0%) are excess
    HOLD EXCESS PASS: 0 of 134 hold buffers (0.0%) are excess
    HOLD EXCESS PASS: 0 of 110 hold buffers (0.0%) are excess

The square level's own steps are the base's, with ``abstracts`` comparing
its abstract with ``ntt_engine``'s pin by pin and its outline with its
limits. ``release_abstract`` was not run for it, since its outline is its
own, and the run's log says so.

CI (``.ci/run`` in a clean clone at 132ef34 with an empty ``HOME``) passed
34 of 34 steps in 11 minutes.
