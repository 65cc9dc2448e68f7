scan-order-1
============

Until this run the eight scan chains were cut as horizontal stripes of equal
count and stitched west to east by place alone. Consecutive flops then often
hung on different clock gates, and a hop from one gate's branch of the tree to
another sees the skew between them. On a rebuild of commit c871abf, 3,783 of the
6,677 flop-to-flop hops crossed between clock branches, and 1,326 of the 1,542
hold buffers that repair inserted after the clock tree sat on those hops.

The stitching now groups the flops by the clock branch that drives their clock
pin, read from the netlist: the clock gate whose GCLK drives the CLK net, or
``clk`` for the 336 flops on the free clock. The free clock's flops spread over
the whole die, so they are cut into eight parts by height, while each of the 91
gates' flops is kept as one group. The groups are dealt from south to north into
eight chains of 835 or 836 flops, and a group that overflows a chain leaves its
northern flops to the next. Within a chain the pieces run west to east by their
mean x, and the flops of each piece by nearest neighbour. ``scan_in[i]`` is
placed at the height of chain i's first flop and ``scan_out[i]`` at that of its
last, and ``scan_out`` stays gated by ``scan_en``.

Both runs used ``make place cts THREADS=4``, then ``make final views THREADS=4``.
The baseline was built from an export of commit c871abf in a build folder of its
own, and a second build of the new order gave the same summaries. The new order
leaves 97 hops between clock branches::

  Scan stitch: 6685 flops on 92 clock branches
  Scan chain 0: 835 flops, 17 pieces, 15 hops between clock branches
  ...
  Scan chain 7: 836 flops, 11 pieces, 10 hops between clock branches
  [INFO RSZ-0032] Inserted 315 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (c871abf)
     - scan-order-1
   * - hold buffers at the clock tree step
     - 1,542
     - 315
   * - of them on scan hops
     - 1,346
     - 61
   * - cell area after the clock tree (um2)
     - 5,735.6
     - 5,697.8
   * - cells after the clock tree
     - 36,996
     - 35,874
   * - setup WNS at the clock tree step, slow and fast corner (ps)
     - +3.5, +233.0
     - +6.5, +234.4
   * - hold WNS at the clock tree step, slow and fast corner (ps)
     - +18.2, +11.0
     - +21.0, +3.9
   * - clock tree latency and skew (ps)
     - 317.3 to 367.6, 50.3
     - 292.7 to 358.6, 65.9
   * - chain lengths (flops)
     - 835 to 836
     - 835 to 836
   * - scan hops between clock branches
     - 3,783
     - 97
   * - scan hop length, flop to flop after placement (um)
     - 23,370
     - 22,881
   * - hold buffers in the routed block
     - 3,036
     - 1,006
   * - of them on scan hops
     - 2,501
     - 121
   * - cell area routed (um2)
     - 5,829.6
     - 5,736.7
   * - setup WNS routed, slow corner (ps)
     - +19.8
     - +18.4
   * - hold WNS routed, fast corner (ps)
     - +11.3
     - +11.5
   * - global route, gcell edges over capacity
     - 40
     - 30

Hold buffers on scan hops were counted in the database by walking each SI pin
back to the previous flop's QN. The hold buffers left on functional paths rose
from 535 to 885 in the routed block, 164 of them on the data inputs of the
``u_ingress`` registers. The new placement gives a shorter tree, so the
reference arrival from which the port budgets count fell from 169.6 to 152.8 ps
at the fast corner, while the ingress gate's branch stayed near 200 ps. The
worst hold paths at the clock tree step are therefore ports into ``u_ingress``
(``s_axis_tdata[64]``, +3.9 ps) and ``scan_in`` ports into the first flops, not
scan hops. Repair, which times both corners in one session, reported no hold
violation left at its 12 ps margin, but the fast corner's own report reads
+3.9 ps, as it read +11.0 ps in the baseline. The routed block is back at
+11.5 ps.

The floorplan check now also traces each flop's clock back to its gate through
the port buffer and the tree, and counts the hops between clock branches. Every
gate's flops and each of the eight free-clock parts form one piece, and the
seven ends between chains can each cut one more, so the 8 chains hold at most
gates + 15 pieces and gates + 7 hops (98 for 91 gates). The spread of chain
lengths is now held to one flop. The check's chain rules did not assume
stripes, so none had to be dropped. On the baseline's placed DEF the
check fails with ``FAULT 3783 scan hops between clock branches, at most 98 for
91 clock gates``. ``make ci-flow THREADS=4`` and ``make check-floorplan-final``
pass on the new order, and ``make scan-check`` on the routed views shifts every
chain back after its length. Chains 0, 2 and 5 hold 835 flops and return their
data inverted, in both runs.

``make equivalence`` proves the placed netlist equal to the RTL. Sign-off's
slack and electrical groups (``signoff run signoff/ntt_engine.toml --only
slack,electrical``) were run on both routed blocks:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - baseline (c871abf)
     - scan-order-1
   * - setup slack (ps)
     - +23.0
     - +24.4
   * - hold slack (ps)
     - +10.9
     - +11.1
   * - electrical group
     - pass
     - fail, 8 pins over the slew limit

The electrical group fails on the ``scan_en`` tree, not on the chains::

  fail slew/func/SS: 8 pins over; worst u_ingress.beat_data[47]$_DFFE_PP_/SE 0.3217 ns (at most 0.32)

The failing net is driven by ``rebuffer338``, an INVx1 that placement's repair
put into the ``scan_en`` tree, with 11 loads spread over about 29 x 36 um. The
baseline's worst pin on that tree read 300.1 ps, 20 ps from the limit, before
the new order moved the ingress flops. The flow's timer, with ``scan_en`` held
constant, reads 37 ps at the failing pin in the routed block, so the shortfall
is not seen before sign-off. The rest of sign-off was not run.

The ECO stage now checks slew and capacitance with ``scan_en`` free. On the
next build with this order it found the same 8 pins, inserted a buffer and
resized a cell in the tree, and sign-off's electrical group passed (run
``signoff-3``).
