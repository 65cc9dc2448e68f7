Hutchinsonite-NTT interface
===========================

The engine ``ntt_engine`` computes forward number-theoretic transforms over
the BabyBear field, p = 2^31 - 2^27 + 1 (0x78000001), on tiles of four
512-point columns. A tile enters as 512 beats on an AXI4-Stream ingress port
and leaves as 512 beats on an AXI4-Stream egress port, in bit-reversed order.
Configuration packets on the same ingress port load the twiddle table, the
coset table and the direction. This page gives everything that is seen at
the ports, in enough detail to verify the engine from it.

The engine is built in two speed grades, ``ntt_engine`` and
``ntt_engine_1200``. They have the same ports and the same behaviour at them,
and differ in their functional clock period alone.

.. list-table::
   :header-rows: 1

   * - Macro
     - Functional clock period
     - Latency of a gap-free tile (cycles)
   * - ``ntt_engine``
     - 937.5 ps (1.0667 GHz)
     - 2083
   * - ``ntt_engine_1200``
     - 833.3 ps (1.2 GHz)
     - 2083

Release 1.0 of ``ntt_engine`` had a latency of 2081 cycles. Every other
figure on this page holds for both grades. This page describes revision B
(release 2.0). Macros of revision A differ from it as Revision A gives.

Every port is synchronous to the rising edge of ``clk``. In the text below a
beat is *accepted* in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high, and cycles are counted from that cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Functional clock, 937.5 ps in ``ntt_engine`` and 833.3 ps in
       ``ntt_engine_1200``. Scan shift clock, 10 ns, in shift mode.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``s_axis_tvalid``
     - in
     - 1
     - Ingress beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - Ingress beat accepted when high together with ``s_axis_tvalid``.
       Driven from a register.
   * - ``s_axis_tdata``
     - in
     - 128
     - Element of column c in bits 32c+31 to 32c, c = 0 to 3.
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 on every beat of a configuration packet, 0 on tile beats.
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a tile or packet.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Egress beat valid. There is no ``m_axis_tready``: the receiver
       always accepts.
   * - ``m_axis_tdata``
     - out
     - 128
     - Result element of column c in bits 32c+31 to 32c, or the echoed
       configuration beat.
   * - ``m_axis_tuser``
     - out
     - 2
     - Bit 0 is 1 on an echoed configuration beat. Bit 1 is the framing error
       flag (see TLAST and flags).
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of each 128-beat segment of a tile's results, and of an
       echoed packet (see TLAST and flags).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs.

All egress outputs are driven from registers. ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` are 0 in every cycle in which
``m_axis_tvalid`` is 0.

Elements
--------

Elements are 32-bit words. Tile elements and table entries must be canonical,
that is less than p. Only the result values of a tile that reads a
non-canonical element or table entry are not defined. Its framing, flags and
timing, and every tile that reads none, are as this page gives. Every result
element is canonical.

Transform
---------

Let x[i], i = 0 to 511, be the elements of one column in the order of the
ingress beats, c[e] the coset table and w[e] the twiddle table, e = 0 to 511,
both as loaded. Let w8 = 0x5EE99486, a fixed primitive eighth root of unity
(w8^2 = 0x67055C21, w8^3 = 0x0C9EA3BA, w8^4 = p - 1), r(s) the reversal of
the three bits of s, and rev9(j) the reversal of the nine bits of j.

The column is transformed in place in three radix-8 passes. A group takes
eight positions, multiplies input k by its factor, and applies the 8-point
transform: output slot s is y[s] = sum over k of a[k] * w8^(k * r(s)) mod p,
and slot s is written back to the position of input s. A position is written
p = 64 j2 + 8 j1 + j0.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stride
     - Group inputs, k = 0 to 7
     - Factor of input k
   * - 1
     - 64
     - n + 64 k, n = 0 to 63
     - c[n + 64 k]
   * - 2
     - 8
     - 64 j2 + b + 8 k, j2 and b = 0 to 7
     - w[8 r(j2) k], and 1 for k = 0
   * - 3
     - 1
     - 64 j2 + 8 j1 + k, j2 and j1 = 0 to 7
     - w[(r(j2) + 8 r(j1)) k], and 1 for k = 0

The factor of input 0 in passes 2 and 3 is exactly 1, whatever entry 0 of the
twiddle table holds. Any other factor is the table entry as loaded, entry 0
included. After pass 3, result beat j carries position j of each column.

When the tables hold w[e] = w^e for a primitive 512th root of unity w with
w^64 = w8, and c[e] = g^e for a coset shift g, result beat j of a column
holds X[rev9(j)], where X[f] = sum over i of x[i] g^i w^(i f) mod p. For
example w = 0x688442F9 satisfies w^64 = w8.

Inverse transforms run on the same hardware. When the direction is inverse,
the 8-point transform of every group exchanges output slots 4 and 7, 2 and 3,
and 5 and 6, which exchanges frequencies f and 8 - f. To invert, load
w[e] = w^-e as twiddles, n^-1 = 512^-1 mod p in every coset entry, and the
inverse direction. The engine takes natural order in and gives bit-reversed
order out in both directions and applies no coset on its output. To invert
the engine's own result, software reorders it by rev9 before the inverse run,
reorders the inverse run's result by rev9 again, and removes the coset
itself, multiplying element i by g^-i.

Configuration packets
---------------------

A configuration packet has ``s_axis_tuser`` = 1 on its first beat, the
header, and ends with the beat that has ``s_axis_tlast`` = 1. Every beat
from the header up to and including that beat belongs to the packet.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Twiddle write (type 1) or coset write (type 2)
     - Geometry (type 3)
   * - 3:0
     - Type
     - Type
   * - 31:4
     - Ignored
     - Ignored
   * - 63:32
     - Start entry
     - Direction: 0 forward, 1 inverse
   * - 95:64
     - Count of entries
     - Columns, must be 4
   * - 127:96
     - Ignored
     - Points, must be 512

A table write carries count / 4 payload beats after its header. Element e of
payload beat b (bits 32e+31 to 32e) is written to entry start + 4 b + e. A
geometry packet has no payload and sets the direction.

A header is rejected, and nothing of its packet is written, when its type is
not 1, 2 or 3, when a table write has a start or count that is not a multiple
of 4, a count of 0, or start + count above 512, or when a geometry packet has
a direction above 1, columns other than 4 or points other than 512. The
packet is then flagged.

A packet whose payload beats differ in number from count / 4 (for geometry,
from 0) is flagged. Payload beats beyond the count are echoed but not
written. When the packet ends short, the entries of the beats received stay
written. A packet beat with ``s_axis_tuser`` = 0 is taken as a payload beat
and flags the packet.

Every beat of a packet is echoed on egress, with ``m_axis_tdata`` equal to
the beat's data and with TLAST and flags as TLAST and flags gives. A beat is
echoed 3
cycles after the cycle in which it is accepted, except a header that waits
for the engine to empty (see below), which is echoed exactly 2 cycles after
the last result beat of the tiles before it.

A payload beat is accepted at most every second cycle, because it is written
to the table at one 64-bit word a cycle. After a header is accepted,
``s_axis_tready`` is 0 until the cycle before the header's echo. After a
payload beat it is 0 for one cycle, except after the packet's last beat. In
every other cycle of a packet, and in the cycle after its last payload beat,
it is 1.

Configuration is accepted only while the engine is empty, with no tile in
ingress, transform or egress. A header that arrives while the engine is busy
is accepted, held, and taken up in the cycle in which the last result beat of
the last tile is on egress. A header accepted in that cycle does not wait.
``s_axis_tready`` is 0 from the cycle after the header is accepted up to and
including that cycle, so the echo of every packet follows the results of every
tile that came before it.

Tiles
-----

A tile starts with a beat that has ``s_axis_tuser`` = 0 and arrives while no
tile or packet is open. Its beats carry elements 0, 1, 2 and so on of its
four columns.

.. list-table:: Tile framing
   :header-rows: 1

   * - Case
     - Outcome
   * - ``s_axis_tlast`` on beat 511
     - Normal tile.
   * - ``s_axis_tlast`` on beat i, i below 511
     - Elements i + 1 to 511 are 0. The tile is transformed and flagged.
   * - Beat 511 without ``s_axis_tlast``
     - The tile is transformed and flagged. Later beats with
       ``s_axis_tuser`` = 0 are accepted and discarded up to and including the
       next beat with ``s_axis_tlast``.
   * - A beat with ``s_axis_tuser`` = 1 arrives as beat i of the tile, or
       while discarding
     - The tile ends with the beats before it, elements i to 511 are 0, and
       the tile is transformed and flagged. The beat is the header of a new
       packet, which waits for the engine to empty.

After the beat with ``s_axis_tlast`` that ends a discard, ``s_axis_tready`` is
1 from the next cycle, or from 1024 cycles after the tile's ingress end if
that is later.

The results of a tile are 512 beats on 512 consecutive cycles, in order of
position 0 to 511. Tiles leave in the order in which they arrived.

TLAST and flags
---------------

``m_axis_tlast`` and ``m_axis_tuser`` mark the egress beats as below. A
flagged tile or packet is one that the sections above flag.

.. list-table::
   :header-rows: 1

   * - Egress beat
     - ``m_axis_tlast``
     - ``m_axis_tuser[1]``
     - ``m_axis_tuser[0]``
   * - Result beat at position 127, 255, 383 or 511
     - 1
     - 1 if the tile is flagged
     - 0
   * - Any other result beat
     - 0
     - 1 if the tile is flagged
     - 0
   * - Echo of a packet's last beat
     - 1
     - 1 if the packet is flagged
     - 1
   * - Echo of any other packet beat
     - 0
     - 0
     - 1

A receiver takes a tile's results as four segments of 128 beats and closes
each on TLAST, with no beat count of its own. Note that TLAST does not tell
the four segments of a tile apart, so a receiver that must find the tile's
end counts segments. A reset during readout ends the results where they stand
(see Reset), so a segment that was open then never sees its TLAST, and the
receiver must drop it on reset.

A flagged tile carries its flag from its first result beat. A packet's flag
is known only at its end, so it stands on the echo of the packet's last beat
alone. The flag of a tile is decided at its ingress end, 1571 cycles or more
before its first result beat, and does not change until its last result beat
has left.

Tile schedule and throughput
----------------------------

The engine holds two tiles in its two bank sets: while one is transformed,
the other streams the previous results out and then takes the next tile in.
A tile's *ingress end* is the cycle after its last beat is accepted, or after
its last zero element is filled in for a short tile. The first beat of the
next tile is accepted 1024 cycles after the ingress end of the tile before
it at the earliest, and in exactly that cycle if it is offered by then and
no configuration is pending. Tiles offered back to back are therefore
accepted every 1536 cycles, and the engine's sustained throughput is one
tile every 1536 cycles, against the required 1600.

Inside a tile, ``s_axis_tready`` is high in every cycle until the tile ends.
After a short tile, it stays low while the missing elements are filled in, one
a cycle from the cycle after the beat that ends the tile.

Latency
-------

The latency of a tile is counted from the cycle in which its first beat is
accepted to the cycle in which its first result beat is valid on egress. It is
exactly 2083 cycles in both grades for every tile whose 512 beats are
accepted in 512 consecutive cycles, whatever came before it. A tile with gaps
has its results 2083 cycles after its first beat plus the cycles that its
beats were late, that is 1571 cycles after its ingress end.

Direction and tables apply to every tile taken in after they were loaded.
Requests never meet on one resource at the ports: a table write is only taken
up when no tile uses the tables, and egress carries either a tile's results or
a packet's echo, never both in one cycle.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk`` and must be held low for
at least 5 consecutive cycles. In every cycle after the first edge that
samples it low, ``s_axis_tready`` and ``m_axis_tvalid`` are 0. Every tile in
flight and every open packet is dropped, and a beat accepted in the cycle
before that edge is dropped too. ``s_axis_tready`` rises in the third cycle in
which ``rst_n`` is high (two cycles of 0 after reset ends), and a beat that is
offered from the first cycle after reset is accepted then.

After reset the direction is forward and no tile is open. The contents of the
twiddle and coset tables are not defined after reset, so the geometry packet
and both tables must be loaded again before the first tile.

Scan
----

With ``scan_en`` = 1, the engine's flip-flops form eight scan chains from
``scan_in[i]`` to ``scan_out[i]``, shifted by ``clk`` at up to 100 MHz. The
chains are inserted by the layout flow, and their lengths and order are given
in the hand-off files. With ``scan_en`` = 0, ``scan_in`` is ignored and the
RTL drives ``scan_out`` to 0.

Revision A
----------

Revision A macros (releases 1.0 to 1.3) have the ports and the behaviour
that this page gives, except for TLAST and the tile flag on result beats, and
the latency of release 1.0 given above. In every revision an echoed packet has
its TLAST on the echo of its last beat and its flag on that echo alone.

.. list-table::
   :header-rows: 1

   * - Revision A level
     - Result beats with ``m_axis_tlast`` = 1
     - Result beats of a flagged tile with ``m_axis_tuser[1]`` = 1
   * - Base (``ntt_engine``, ``ntt_engine_1200``)
     - Position 511
     - Position 511
   * - eco1 (release 1.2)
     - Position 511
     - Every one of the 512
   * - eco2 (release 1.3)
     - Positions 127, 255, 383 and 511
     - Every one of the 512

eco2 behaves at the ports exactly as revision B.
