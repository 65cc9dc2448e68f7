Floorplan
=========

The outline, the SRAM rows and the pin edges are set by ``flow/config.mk`` and
its hooks. This record derives the sizes from the first synthesis
(``first-synthesis``), as ``flow/outline.py`` computes them. You can repeat the
derivation with ``python3 flow/outline.py build/flow/synth/ntt_engine.synth.v``.

Outline
-------

Starting utilization counts the synthesized cells, the taps and the SRAMs over
the core. The core keeps four rows (1.08 um) from the die on each side, so that
only the M9 straps reach the die edge (see ``place-1``).

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells of the first synthesis
     - 32,847 cells, 4,904.9 um2 (LEF sizes)
   * - SRAMs
     - 10 x 16.72 x 42.00 um = 7,022.4 um2
   * - taps, estimated
     - 4,475 x 0.029 um2 = 130.5 um2
   * - core at 53%
     - 22,750 um2
   * - die
     - 193.536 x 120.960 um (1.600:1)
   * - core
     - 191.376 x 118.800 um, 22,735.5 um2
   * - starting utilization
     - 53.0% (the floorplan check reads 53.0% with the placed taps)

The tap estimate (one every 25 um of each row and two and a half for end caps)
was fitted to the 4,529 taps of the first floorplan.

SRAM rows and channels
----------------------

Each row holds two pairs and one single SRAM: set A and the twiddle table on the
north core edge, set B and the coset table on the south edge, bank An above bank
Bn. The SRAMs of a pair face their pin edges across a 10 um channel. Ingress,
the sequencer and the reset stages are held to the west flank, and egress to the
east flank, each flank being only as wide as its cells need at half density, but
at least 8 um for the port buffers. The two gaps between the three groups of
SRAMs take the rest of the width.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - pair width
     - 2 x 16.72 + 10 = 43.44 um
   * - west flank
     - 232.5 um2 of cells over 118.8 um at 50% = 3.9 um, so 8.0 um
   * - east flank
     - 108.6 um2 of cells, so 8.0 um
   * - gap between groups
     - (191.376 - 2 x 8.0 - 2 x 43.44 - 16.72) / 2 = 35.89 um
   * - central band
     - 118.800 - 2 x 42.0 = 34.8 um high
   * - keep-out
     - rows cut 1 um around each SRAM; the grid keeps a 1 um halo

The central band is narrower than the 42 to 46 um that the plan estimated,
because the first synthesis came to 4,905 um2 of cells against the planned
6,500 to 7,200. The placer targets 60% in every bin, and the floorplan check
measures each region over the room that keep-outs leave:

.. list-table::
   :header-rows: 1

   * - region
     - cell density (``route-5`` placement)
   * - west flank, east flank
     - 33%, 17%
   * - central band
     - 50%
   * - gaps between groups
     - 24% to 47%
   * - channels
     - 3% to 23%

The order of the units inside the band is left to the placer, because the read
crossbar, the output staging and egress each reach all eight banks across the
width. It put the read crossbar at the east end of the band, the multipliers in
the middle and the gaps, and the butterfly and output staging in the west half.
Run ``place-4`` later decided the order from the data flow and freed egress's
bank read mux from the east flank, after which the placer puts the read
crossbar at the west gap.

Pins and grid
-------------

Ingress pins are spread over the west edge on M4 in bit order, egress pins over
the east edge, with ``clk`` at the middle of the west edge and ``scan_in[i]``
and ``scan_out[i]`` at the middle of chain i's stripe. The supply grid has M1 and
M2 rails, M5 and M6 straps at 5.4 um (M5 also over the SRAMs, with vias to their
M4 supply stripes), M7 at 10.8 um, and M8 and M9 at 21.6 um, 1.6 um wide. Only
the M9 straps are pins.
