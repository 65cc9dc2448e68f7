clock-1
=======

Up to ``signoff-2`` the tree was the tree builder's own, built with its
default settings from wherever it chose to put the root, of 13 sizes of RVT
buffer with 54 HB1 delay cells among them. Run ``clock-1`` builds it to the
clock plan of the specification (section *Clock tree*): the bank gates moved
to the middle of their banks, a trunk buffer at the ``clk`` pin, one straight
run along the band's middle line to a root buffer at the centre of the
registers, LVT buffers only, leaf clusters of at most 32 sinks within 25 um,
25 ps of skew for the builder, and the rule ``clock_double`` on trunk and
branch nets. The scan chains were still the stripes of ``signoff-2``.

The first try stopped at the tree: the root buffer took only one of the 437
loads of the trunk, because it was inserted on the net rather than before the
loads, so the trunk buffer drove every gate and register over the whole die
(2 ns edges, 836 ps of skew). The root now takes the trunk's load pins by
name. The ECO stage read 17 ps of hold misses on that run because its
extraction did not reach the timer; it now extracts for timing, and on this
run it found nothing to fix.

The skew that ``cts-2`` gave as 18 ps was the builder's estimate at
placement; sign-off measured 47 ps on the same kind of tree in ``signoff-2``.
The table gives both measures, and the spread of the late arrivals at all
6,695 register and SRAM clock pins without derates, from the stage reports
(``flow/report.tcl`` on the final database with extracted parasitics).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - clock-1
   * - insertion delay, slow corner, late arrivals (ps)
     - 311 to 356
     - 301 to 337
   * - skew, slow corner, late arrivals (ps)
     - 44.3
     - 35.5
   * - insertion delay, fast corner (ps)
     - 163 to 193
     - 171 to 195
   * - skew, fast corner (ps)
     - 29.9
     - 24.0
   * - sign-off clock skew and mean latency (ps)
     - 46.6, 320.7
     - 32.8, 304.6
   * - sign-off port register skew (ps)
     - 27.1
     - 21.4
   * - builder's estimate after the tree (ps)
     - 49.1 (304 to 353)
     - 29.3 (285 to 314)
   * - clock tree cells
     - 513 (54 of them HB1)
     - 681, all LVT buffers
   * - clock power, workload (mW)
     - 2.96
     - 3.66
   * - hold buffers after the clock tree
     - 1,691
     - 1,974
   * - hold buffers, final
     - 3,452
     - 4,183
   * - sign-off setup slack (ps)
     - +20.1
     - +25.0
   * - sign-off hold slack (ps)
     - +9.5
     - +9.3
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The plan takes 16 ps off the insertion delay and a quarter off the skew at
both corners. It costs 0.7 mW of clock power, from 168 more buffers (the
smaller clusters) and the wider wires of the trunk and branches. Without the
routing rule, the same tree gave 52 ps of early-to-late latency spread
against 54 ps with it, so the rule is kept for its lower resistance and
coupling rather than for skew.

The latest sinks are the two ingress banks in the west flank
(``u_ingress.u_beat_gate`` and ``u_stage_gate``, 326 to 337 ps), whose
128 flops each stand in a column 80 um tall in an 8 um flank, and one
output staging bank. The earliest are the SRAMs and the table store's next
factor banks (301 to 306 ps).

The hold buffers rose, because the stripe chains cross from one branch to
another at most hops and the new tree puts those branches at other
arrivals. Ordering the chains by gate (``scan-order-1``) answers that.

An experiment with the place-and-route tool's own clock tree repair on the
routed block, to even out the tree after routing, made the skew worse (83 ps)
and was undone by the tool itself. It is not part of the flow.
