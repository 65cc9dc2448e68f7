dev1
====

The first full builds with the deeper RTL of commit ce3e96f, one for each
grade: ``dev1`` builds ``ntt_engine`` at 937.5 ps and ``dev1-1200`` builds
``ntt_engine_1200`` at 833.3 ps, both with the release 1.0 flow, 8 and 7
threads. Each went to the final database and GDS, and each was then signed
off with a scratch configuration that pointed at its build folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dev1`` (937.5 ps)
     - ``dev1-1200`` (833.3 ps)
   * - sign-off setup slack, slow corner
     - +24.7 ps
     - +19.3 ps
   * - sign-off hold slack, fast corner
     - +11.0 ps
     - +11.7 ps
   * - placed cells
     - 39,369
     - 41,144
   * - SLVT share
     - 10.8%
     - 15.3% (6,292 cells)
   * - flops behind a clock gate
     - 95.2%
     - 95.2%
   * - clock skew, sign-off
     - 41.2 ps
     - 42.8 ps
   * - global-route overflow into detailed routing
     - 3 tracks
     - 2 tracks
   * - IR drop
     - 1.32%
     - 1.39%
   * - verdict
     - every check passes but the record
     - every check passes but the record and the frozen check

The deeper RTL closes the faster grade with 1,909 SLVT cells more than release
1.0 (4,383), well inside the 25% share, against 22.3% for release 1.0's
netlist closed by repair alone (run ``first-1200``). At 833.3 ps the worst
path is a lane multiplier's remainder add (+19.3 ps), and the port classes of
the design review stand at +26.1 ps (``s_axis_tvalid`` to ``s_axis_tready``),
+30.2 ps (ingress beat registers), +36.4 ps (ingress counters) and +41.8 ps
(``rst_n`` to 118 egress data registers). The record check fails on both,
since their figures moved from release 1.0's (more registers, more wire,
another latency) and no row exists yet for ``ntt_engine_1200``.

Frozen check
------------

Sign-off's frozen check, which holds the faster grade to the pins, pin order
and outline of the routed ``ntt_engine``, failed::

    pins: 15 changes: scan_in[0] (was M4 0.0 29.088 0.084 29.112, is M4 0.0 25.536 0.084 25.56), ...
    pin_order: 43 changes: m_axis_tdata[100] (was right edge after scan_out[7], is right edge after m_axis_tdata[99]), ...
    outline: 0 changes

The pin script placed ``scan_in[i]`` and ``scan_out[i]`` at the heights of
chain i's first and last flops, and the two builds stitched their chains
differently, so the scan pins moved and the egress bus pins between them
changed order. A placement rebuilt from release 1.0's commit 5a10dc3, at 8 threads as in its
release run, gives the heights that release 1.0's pin script chose, and the
pin script now places the scan pins at those fixed heights in every build of
either grade. The bus pins never
moved.

Not checked here: the project's own sign-off scripts, which run in the release
builds, and the skew against the clock plan's target of 40 ps after routing,
which both builds miss by 1 to 3 ps (run ``dev2``).
