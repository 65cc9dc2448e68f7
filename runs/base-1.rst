base-1
======

Both grades with spare cells, built at commit dc5311e (7 threads, the two
grades side by side) and signed off from the working tree, against release
1.1 (runs ``signoff-6`` and ``signoff-1200-2``). The routed databases of this
run are the ones whose digests ``eco/base/`` holds, and the start of the ECO
eco1.

Spares
------

``flow/spares.tcl`` placed 41 groups, 573 cells, after global placement:
10 groups of 17 cells in the flanks and 31 of 13 in the rest of the core. The
floorplan check on the routed layouts::

    ok    41 of 41 spare groups hold every kind
    ok    10 spare groups with SLVT gates in the flanks
    ok    0 spare pins not tied low or left open
    ok    every row position within 15.5 um of a spare group at (96.1, 76.5) um, at most 20
    ok    0 of 41 spare flops on a chain

The first build failed sign-off's netlist reads in six checks, because each
tie-low cell and the net it drives had the same name
(``Cannot add cell `\spare_00_tie_low' because a signal with the same name
was already created``), and the parasitics check also counted those 41 nets as
open. The nets are named ``spare_NN_low`` since.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ntt_engine`` 1.1
     - ``ntt_engine`` base-1
     - ``ntt_engine_1200`` 1.1
     - ``ntt_engine_1200`` base-1
   * - Setup, slow corner
     - +27.2 ps
     - +3.5 ps
     - +16.8 ps
     - +11.2 ps
   * - Hold
     - +12.1 ps
     - +11.4 ps
     - +8.7 ps
     - +7.2 ps
   * - Overflow where detailed routing starts
     - 0 tracks (1 counted)
     - 0 tracks
     - 2 tracks
     - 1 track
   * - Placed cells
     - 38,813
     - 39,536
     - 41,656
     - 42,301
   * - SLVT share
     - 10.5%
     - 11.3%
     - 17.3%
     - 19.0%
   * - Flops behind a clock gate
     - 95.2%
     - 94.7%
     - 95.2%
     - 94.7%
   * - Static IR drop
     - 1.16%
     - 1.40%
     - 1.58%
     - 1.46%
   * - Clock skew at the slow corner
     - 30.8 ps
     - 36.9 ps
     - 29.6 ps
     - 34.7 ps
   * - Standard cells at full load
     - 29.96 mW
     - 29.83 mW
     - 35.37 mW
     - 35.69 mW
   * - Half load against full load
     - 54.4%
     - 54.4%
     - 53.8%
     - 54.1%
   * - Idle against full load
     - 7.4% (2.21 mW)
     - 7.4% (2.20 mW)
     - 6.2% (2.19 mW)
     - 6.9% (2.46 mW)

Sign-off passed every check of ``ntt_engine_1200``, and every check of
``ntt_engine`` but ``record``, because its setup slack moved by more than 2%
of the period from the recorded +27.2 ps. The own scripts passed for both.
The 1.1 overflow of ``ntt_engine`` is the figure that run
``overflow-trace-1`` found: the flow counted 1 track from an entry that an
earlier route of the step had left in the report. The Makefile now removes
the reports before the step, and ``make overflow-trace`` reads the gcell grid.

Setup of ``ntt_engine``
-----------------------

The worst setup paths of ``ntt_engine`` moved from the lane multipliers
(+14.3 ps now) to the ingress inputs::

    +3.5  u_ingress.mode[2]/D              port s_axis_tuser -> u_ingress.mode
    +4.6  u_ingress.index_plus_one[8]/D    port s_axis_tuser -> u_ingress.index_plus_one
    +5.8  u_ingress.beat_data[34]/D        port s_axis_tvalid -> u_ingress.beat_data

    0.0395  0.7894 v port_buffer3838/Y (BUFx2_ASAP7_75t_R)
    0.0911  0.8806 v hold5191/Y (HB3xp67_ASAP7_75t_R)

A hold buffer of 91 ps sits behind the ``s_axis_tuser`` port buffer, while the
same inputs have at least +49 ps of hold at the fast corner in sign-off. At
release 1.1 these paths had +63 ps of setup. The buffer was put in by the
flow's hold repair, which times at its own estimate of the clock tree. The
spares and the move from 8 to 7 threads both changed the placement and the
tree, and which of them led to the buffer was not traced. It was left in: the
grade meets its limits, and taking it out is a change to the base layers that
the ECO starts from.

The idle power of ``ntt_engine_1200`` rose by 0.27 mW, with 814 more SLVT
cells (40 of them spares), most of them from repair.

Not checked
-----------

The own scripts of this run were run by hand after sign-off, because the
sign-off script was edited while it ran and stopped after sign-off itself;
every one passed. The record check was not renewed here: the record runs
are ``signoff-7``.
