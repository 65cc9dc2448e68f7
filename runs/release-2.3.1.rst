release-2.3.1
=============

The sign-off runs of release 2.3.1, which signs off ``ntt_engine_256x32`` at
its corrected limits with its tree built without looking at the data paths
(record ``power-256x32-1``). The three released levels are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - purpose
   * - ``so_rel23``
     - the working checkout of 37a30d1, on release 2.3's build
     - ``signoff run signoff/ntt_engine_256x32.toml -j 7 --out
       build/so_rel23``
     - release 2.3's build under the corrected limits (K1)
   * - ``signoff-18``
     - the working checkout of adf60ce
     - ``bash signoff/run.sh 256x32 --record -j 7``
     - the 256x32 level's figures in ``runs/signoff.csv``, its digest in
       ``eco/base/`` and its figures for the release table
   * - ``signoff-19``
     - ee7a61f (tag ``release-2.3.1``)
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with the
       locked limits beside it, nothing else on the machine
     - release bars, against the record

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed 47 of 47
steps at ee7a61f in 941 s, before the release run started. A first CI clone
of fda9ca3 was stopped when ee7a61f mended ``flow/tree_memory.py`` (a
command that ended before the first sample read 0.00 GB in place of failing);
its processes were ended before the clone of ee7a61f ran.

Release run
-----------

``make signoff`` built the four levels side by side at 7 threads (about 6
minutes), then signed them off one after another, each with the project's
own scripts, and logged the peak resident memory of each level's whole
process tree (``flow/tree_memory.py``, sampled once a second). Each level's
verdict in ``signoff-19``::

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
``ntt_engine``         11:54:45  14.43 GB
``ntt_engine_1200``    12:37:17  13.59 GB
``ntt_engine_square``  13:22:34  13.66 GB
``ntt_engine_256x32``  14:08:13  14.89 GB
=====================  ========  ====================

The run took 10,786 s (180 minutes) on 15 cores: about 6 minutes of builds
and 42 to 46 minutes a level, the own scripts' simulations most of it. By
the peaks, two levels side by side would fit in 47 GB and three would not
leave room for the builds' and the system's memory, so the sign-offs stay
one after another.

The own steps that hold the levels to their references pass::

    base digest: PASS, build/flow/final/ntt_engine.def equals eco/base/ntt_engine.digest
    base digest: PASS, build/flow_1200/final/ntt_engine.def equals eco/base/ntt_engine_1200.digest
    base digest: PASS, build/flow_square/final/ntt_engine.def equals eco/base/ntt_engine_square.digest
    base digest: PASS, build/flow_256x32/final/ntt_engine.def equals eco/base/ntt_engine_256x32.digest
    ABSTRACT PASS: ntt_engine and ntt_engine_1200 differ in the macro name alone
    ABSTRACT PASS: ntt_engine_square keeps the 285 pins of ntt_engine, their sides and order, in a 154.98 x 154.98 um outline within the goals
    ABSTRACT PASS: ntt_engine_256x32 keeps the 285 pins of ntt_engine, their sides and order, in a 196.128 x 122.58 um outline within the goals
    HOLD EXCESS PASS: 0 of 93 hold buffers (0.0%) are excess

Release 1.3's abstract (``release_abstract``) passed for both grades. The
256x32 level's final DEF equals ``signoff-18``'s digest, and its record
check passed against the figures that ``signoff-18`` wrote.

Nothing else ran on the machine during the release run. No check was ended
by the kernel.
