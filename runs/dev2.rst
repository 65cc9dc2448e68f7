dev2
====

Both grades rebuilt after two flow changes, with the RTL of commit ce3e96f:
release 1.0's scan pin heights fixed in the pin script (run ``dev1``), and
the port reset's egress gates placed in the east flank with the egress
registers (design review T1). ``dev2`` builds ``ntt_engine`` at 937.5 ps,
``dev2-1200`` builds ``ntt_engine_1200`` at 833.3 ps, 8 threads each, and
each was signed off with a scratch configuration pointing at its build
folder. The flow of these builds is that of commit c425f2f.

Reset plan
----------

The region script walks three gates into the port reset's cone from the
``rst_n`` net and finds 135 gates of egress: the gate that combines the port
reset with the registered resets and the output valid, the enable gate that
fans out to the 128 data bits, and one AND-OR gate at each output flop's
input. They join the 143 egress registers in the east flank, 278 cells in
all::

    Regions: 135 egress gates in the port reset's cone
    Regions: 278 cells of u_egress in the east flank

The reset therefore crosses the die from the west pin on one net, and repair
buffers that net along its route, while the fan-out stays inside the flank.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dev1``
     - ``dev2``
     - ``dev1-1200``
     - ``dev2-1200``
   * - sign-off setup slack (ps)
     - +24.7
     - +27.2
     - +19.3
     - +16.8
   * - sign-off hold slack (ps)
     - +11.0
     - +12.1
     - +11.7
     - +8.7
   * - clock skew, sign-off (ps)
     - 41.2
     - 30.8
     - 42.8
     - 29.6
   * - placed cells
     - 39,369
     - 38,813
     - 41,144
     - 41,656
   * - SLVT share
     - 10.8%
     - 10.5%
     - 15.3%
     - 17.3%
   * - overflow into detailed routing (tracks)
     - 3
     - 1
     - 2
     - 2
   * - IR drop
     - 1.32%
     - 1.16%
     - 1.39%
     - 1.58%
   * - frozen check (pins, pin order, outline)
     - not judged
     - not judged
     - fails on 15 scan pins
     - passes
   * - verdict
     - all but record
     - all but record
     - all but record, frozen
     - all but record

Both grades now pass every check but the record, which needs a run of its
own with the new figures. The skew falls back under the clock plan's 40 ps
in both grades. Of the 7,225 SLVT cells of ``dev2-1200``, 4,239 are in the
lane multipliers (28.1% of their cells, mostly in the partial-product stage,
which the RTL did not split), 1,443 in the butterfly (12.8%) and 987 among
the flow's tree, hold and repair buffers.

Not checked here: the project's own sign-off scripts, which run in the record
and release builds. Overflow into detailed routing is 1 and 2 tracks against
an aim of none, and detailed routing ends without violations in both.
