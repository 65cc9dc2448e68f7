release-2.5
===========

The release run of release 2.5, which changes the interface specification
alone; every level's layout is release 2.4's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - purpose
   * - ``signoff-26``
     - 51fae7a (tag ``release-2.5``)
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with the
       locked limits beside it, nothing else on the machine
     - release bars, against the record of release 2.4

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed 47 of 47
steps at 51fae7a in 1,044 s (17 min 24 s), with the four levels' builds of
the working checkout running beside it. Two CI runs of the same commit came
before it: the first, started with a shortened ``PATH``, was stopped, but one
of its steps went on in the folder of the second, which was cloned into the
same place, so that both wrote one sign-off folder. The second's single
failure (``signoff_function``: the folder held files that its sign-off had
not written) came from that and was not taken; the third ran in a folder of
its own.

Release run
-----------

``make signoff`` built the four levels side by side at 7 threads (9
minutes), then signed them off two at a time, with their own scripts, and
logged the peak resident memory of each level's whole process tree. Each
level's verdict in ``signoff-26``::

    ntt_engine             pass  SIGNOFF PASS ntt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_1200        pass  SIGNOFF PASS ntt_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults; own scripts: 12 passed, 0 failed
    ntt_engine_square      pass  SIGNOFF PASS ntt_engine_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ntt_engine_256x32      pass  SIGNOFF PASS ntt_engine_256x32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own scripts: 11 passed, 0 failed
    ALL LEVELS PASS: 4 levels signed off, every own script passing

=====================  ========  ====================
level                  start     peak resident memory
=====================  ========  ====================
``ntt_engine``         01:37:52  12.15 GB
``ntt_engine_1200``    01:37:52  12.27 GB
``ntt_engine_square``  02:21:10  13.31 GB
``ntt_engine_256x32``  02:22:37  12.38 GB
=====================  ========  ====================

The run took 6,069 s (101 minutes) on 15 cores: 9 minutes of builds, 43
minutes for the first pair and 55 for the second. Every routed DEF equals
its digest of release 2.4 (``base_digest``), both grades' abstracts equal
release 1.3's, the derived levels keep ``ntt_engine``'s pins in their
outlines, no level has more than 4 excess hold buffers (4 of 155 in
``ntt_engine_1200``, none elsewhere), and every level's record check passed
against ``runs/signoff.csv`` (21 or 22 items), so the builds equal the
record runs of release 2.4 in their figures. No check was ended by the
kernel, and nothing else ran on the machine during the run.
