release-2.3
===========

The sign-off runs of release 2.3, which adds ``ntt_engine_256x32`` (record
``sram-256x32-1``) to release 2.2's three levels. ``make signoff`` builds
the four levels side by side at 7 threads and signs each off with the
project's own scripts after it (``signoff/run_all.sh``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - purpose
   * - ``signoff-16``
     - the working checkout of 60dea6c
     - ``make signoff-256x32 SIGNOFF_ARGS="--record -j 7"``
     - the 256x32 level's figures in ``runs/signoff.csv``, its digest in
       ``eco/base/`` and its figures for the release table
   * - ``signoff-17``
     - 60dea6c
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with the
       locked limits beside it
     - release bars, against the record

Release run
-----------

Each level's verdict in ``signoff-17``, with the project's own scripts after
it::

    ntt_engine             pass  SIGNOFF PASS ntt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_1200        pass  SIGNOFF PASS ntt_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 12 passed, 0 failed
    ntt_engine_square      pass  SIGNOFF PASS ntt_engine_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_256x32      FAIL  SIGNOFF FAIL ntt_engine_256x32 (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 12 passed, 0 failed

The own steps that hold the levels to their references pass::

    base digest: PASS, build/flow/final/ntt_engine.def equals eco/base/ntt_engine.digest
    base digest: PASS, build/flow_1200/final/ntt_engine.def equals eco/base/ntt_engine_1200.digest
    base digest: PASS, build/flow_square/final/ntt_engine.def equals eco/base/ntt_engine_square.digest
    base digest: PASS, build/flow_256x32/final/ntt_engine.def equals eco/base/ntt_engine_256x32.digest
    ABSTRACT PASS: ntt_engine and ntt_engine_1200 differ in the macro name alone
    ABSTRACT PASS: ntt_engine_square keeps the 285 pins of ntt_engine, their sides and order, in a 154.98 x 154.98 um outline within the goals
    ABSTRACT PASS: ntt_engine_256x32 keeps the 285 pins of ntt_engine, their sides and order, in a 196.128 x 122.58 um outline within the goals
    HOLD EXCESS PASS: 1 of 106 hold buffers (0.9%) are excess
    IR PASS: both rails within 2.0%

The first sign-off of ``ntt_engine_1200`` in ``signoff-17`` stopped after
its grid check, when the kernel's out-of-memory killer ended its Python
process (4.98 GB) while the four sign-offs shared the machine with a CI run
in another clone. It ran again alone, in the same clone on the same build
(``bash signoff/run.sh 1200 --release -j 7``), and the line above is that
run's. ``signoff-17`` took 73 minutes for the builds and the four sign-offs
on 15 cores, and the second sign-off of ``ntt_engine_1200`` 40 minutes.

``ntt_engine_256x32`` does not pass under the release bars, because its
power and drop checks stop on its locked limit of 0 mW of added macro power,
which misstated the limits (sign-off takes a ``macro_mw`` above zero only;
release 2.3.1's limits leave the key out), and the release bars take no
pending row. Its own scripts, the own drop
check among them, pass. Every level's final DEF equals its committed
digest, and the 256x32 level's equals ``signoff-16``'s byte for byte.

The commits after 60dea6c mend two CI steps (a quote in the equivalence
script's message that broke its parsing, and the 256x32 bench cases, which
ran under ``ntt_engine``'s SRAM settings) and add documents and pending
notes. Nothing that ``make signoff`` builds from changed. CI (``.ci/run`` in
a clean clone with an empty ``HOME``) passed 47 of 47 steps at b20f741 in 17 minutes. At 60dea6c
its equivalence steps and the seven 256x32 bench cases failed on the two
faults that those commits mend.
