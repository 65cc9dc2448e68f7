release-2.6
===========

The sign-off runs of release 2.6: the SRAM check guard, revision D of both
grades and the derived levels' ECO (record ``sram-guard-1``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - purpose
   * - ``guard-pre``
     - the working checkout of 51fae7a with the guard and the sign-off
       configurations of 086cd19, before any layout changed
     - ``signoff run signoff/LEVEL.toml --only slack,sdc`` (the grades) or
       ``--only timing`` (the derived levels), each with its own ``--out``,
       on release 2.4's routed blocks
     - how far release 2.4's layouts miss the guard; not a record
   * - ``signoff-27``
     - the working checkout of 086cd19
     - ``make signoff-LEVEL SIGNOFF_ARGS="--record -j 7"``, two levels at a
       time
     - the figures in ``runs/signoff.csv``, the digests in ``eco/base/``
       and the figures of the release table
   * - ``signoff-28``
     - 53064d8 (tag ``release-2.6``)
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with the
       locked limits beside it, nothing else on the machine
     - release bars, against the record

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed 47 of 47
steps at 53064d8 in 980 s (16 min 20 s), alone on the machine, before the
release run started.

Release run
-----------

``make signoff`` built the four levels side by side at 7 threads (8
minutes), then signed them off two at a time, with their own scripts, and
logged the peak resident memory of each level's whole process tree. Each
level's verdict in ``signoff-28``::

    ntt_engine             pass  SIGNOFF PASS ntt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_1200        pass  SIGNOFF PASS ntt_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 12 passed, 0 failed
    ntt_engine_square      pass  SIGNOFF PASS ntt_engine_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_256x32      pass  SIGNOFF PASS ntt_engine_256x32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ALL LEVELS PASS: 4 levels signed off, every own script passing

=====================  ========  ====================
level                  start     peak resident memory
=====================  ========  ====================
``ntt_engine``         05:24:49  12.26 GB
``ntt_engine_1200``    05:24:49  13.04 GB
``ntt_engine_square``  06:19:49  14.88 GB
``ntt_engine_256x32``  06:20:34  12.74 GB
=====================  ========  ====================

The run took 7,487 s (125 minutes) on 15 cores: 8 minutes of builds, 55
minutes for the first pair and 62 for the second. The own steps that hold
the levels to their references::

    base digest: PASS, build/flow/final/ntt_engine.def equals eco/base/ntt_engine.digest
    base digest: PASS, build/flow_1200/final/ntt_engine.def equals eco/base/ntt_engine_1200.digest
    base digest: PASS, build/flow_square/final/ntt_engine.def equals eco/base/ntt_engine_square.digest
    base digest: PASS, build/flow_256x32/final/ntt_engine.def equals eco/base/ntt_engine_256x32.digest
    ABSTRACT PASS: ntt_engine and ntt_engine differ in the macro name alone
    ABSTRACT PASS: ntt_engine and ntt_engine_1200 differ in the macro name alone
    ABSTRACT PASS: ntt_engine_square keeps the 285 pins of ntt_engine, their sides and order, in a 154.98 x 154.98 um outline within the goals
    ABSTRACT PASS: ntt_engine_256x32 keeps the 285 pins of ntt_engine, their sides and order, in a 196.128 x 122.58 um outline within the goals
    HOLD EXCESS PASS: 1 of 163 hold buffers (0.6%) are excess
    HOLD EXCESS PASS: 0 of 168 hold buffers (0.0%) are excess
    HOLD EXCESS PASS: 0 of 128 hold buffers (0.0%) are excess
    HOLD EXCESS PASS: 1 of 113 hold buffers (0.9%) are excess

Every level's record check passed against ``runs/signoff.csv`` (21 or 22
items), and sign-off's setup, hold and skew equal those of ``signoff-27``
(+20.0, +18.3, +22.3 and +16.8 ps; +3.3, +3.3, +3.4 and +2.7 ps; 28.6,
39.5, 33.4 and 29.4 ps). No check was ended by the kernel, and nothing else
ran on the machine during the run.
