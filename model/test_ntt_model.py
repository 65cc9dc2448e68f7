# Hutchinsonite-NTT model tests

import random
import time
import unittest

import ntt_model as model
from ntt_model import P, POINTS, EngineModel


def say(text):
    print(f"  {text}", flush=True)


def random_columns(rng, length=POINTS):
    return [[rng.randrange(P) for _ in range(length)] for _ in range(model.COLUMNS)]


def root_512(m):
    # Every w = W512^(1 + 8m) has w^64 = W8.
    return pow(model.W512, 1 + 8 * m, P)


def forward_config(w, g):
    return ([(model.geometry_beat(0), 1, 1)]
            + model.table_packet(model.TWIDDLE_WRITE, 0, model.twiddle_table(w))
            + model.table_packet(model.COSET_WRITE, 0, model.coset_table(g)))


def inverse_config(w):
    twiddles, cosets = model.inverse_tables(w)
    return ([(model.geometry_beat(1), 1, 1)]
            + model.table_packet(model.TWIDDLE_WRITE, 0, twiddles)
            + model.table_packet(model.COSET_WRITE, 0, cosets))


def echoes(beats, flagged=False):
    return [(tdata, 1 | (2 if flagged and tlast else 0), tlast) for tdata, _, tlast in beats]


def segment_ends():
    # eco2: TLAST on the last beat of each 128-beat segment
    return [int(j % model.SEGMENT == model.SEGMENT - 1) for j in range(POINTS)]


def result_beats(columns, flagged=False):
    # eco1: a flagged tile has the flag on every result beat
    beats = []
    for j, last in enumerate(segment_ends()):
        beats.append((model.pack(column[j] for column in columns), 2 if flagged else 0, last))
    return beats


def padded(columns):
    return [column[:POINTS] + [0] * (POINTS - len(column[:POINTS])) for column in columns]


def from_bit_reversed(values):
    return [values[model.rev9(i)] for i in range(POINTS)]


def first_difference(actual, expected):
    for index, (a, b) in enumerate(zip(actual, expected)):
        if a != b:
            return f"item {index}: {a!r} against {b!r}"
    return f"length {len(actual)} against {len(expected)}"


class ModelCase(unittest.TestCase):

    # Report the first mismatch only, because difflib is slow on long lists.
    def assertSame(self, actual, expected):
        if list(actual) != list(expected):
            self.fail(first_difference(list(actual), list(expected)))


class TransformTest(ModelCase):

    def setUp(self):
        self.rng = random.Random(0x5EED)

    def test_constants(self):
        say("check W8 and W512 powers and the index reversals")
        self.assertEqual(pow(model.W8, 2, P), 0x67055C21)
        self.assertEqual(pow(model.W8, 3, P), 0x0C9EA3BA)
        self.assertEqual(pow(model.W8, 4, P), P - 1)
        self.assertEqual(pow(model.W512, 64, P), model.W8)
        self.assertEqual(pow(model.W512, 256, P), P - 1)
        self.assertEqual([model.bitrev3(s) for s in range(8)], [0, 4, 2, 6, 1, 5, 3, 7])
        self.assertEqual(model.rev9(1), 256)
        self.assertEqual(model.rev9(0b000000110), 0b011000000)
        self.assertEqual(sorted(model.rev9(j) for j in range(POINTS)), list(range(POINTS)))

    def test_forward_against_closed_form(self):
        for trial in range(3):
            m = self.rng.randrange(64)
            g = 1 if trial == 0 else self.rng.randrange(1, P)
            w = root_512(m)
            x = [self.rng.randrange(P) for _ in range(POINTS)]
            say(f"forward column, w = W512^{1 + 8 * m}, g = {g:#x}")
            result = model.transform_column(x, model.twiddle_table(w), model.coset_table(g), False)
            self.assertSame(result, model.closed_form(x, w, g))

    def test_inverse_round_trip(self):
        m = self.rng.randrange(64)
        w = root_512(m)
        g = self.rng.randrange(2, P)
        x = [self.rng.randrange(P) for _ in range(POINTS)]
        say(f"forward with coset {g:#x}, reorder by rev9, inverse run, reorder, remove coset")
        forward = model.transform_column(x, model.twiddle_table(w), model.coset_table(g), False)
        spectrum = from_bit_reversed(forward)

        twiddles, cosets = model.inverse_tables(w)
        inverse = model.transform_column(spectrum, twiddles, cosets, True)
        scale = model.mod_inverse(POINTS)
        expected = [value * scale % P for value in model.closed_form(spectrum, model.mod_inverse(w), 1)]
        self.assertSame(inverse, expected)

        shift = model.mod_inverse(g)
        recovered = [value * pow(shift, i, P) % P for i, value in enumerate(from_bit_reversed(inverse))]
        self.assertSame(recovered, x)

        say("skip the reorder of the inverse output, which must not give x back")
        unordered = [value * pow(shift, i, P) % P for i, value in enumerate(inverse)]
        self.assertNotEqual(unordered, x)

        say("feed the forward result without reordering, which must not give x back")
        straight = model.transform_column(forward, twiddles, cosets, True)
        unshifted = [value * pow(shift, i, P) % P for i, value in enumerate(from_bit_reversed(straight))]
        self.assertNotEqual(unshifted, x)

    def test_inverse_slot_pairs(self):
        w = root_512(3)
        x = [self.rng.randrange(P) for _ in range(POINTS)]
        twiddles, cosets = model.inverse_tables(w)
        scale = model.mod_inverse(POINTS)
        expected = [value * scale % P for value in model.closed_form(x, model.mod_inverse(w), 1)]
        plan = model.transform_plan(twiddles, cosets)

        say("inverse with slot pairs 4/7, 2/3, 5/6")
        self.assertSame(model.run_plan(x, plan, True), expected)

        say("inverse with slot pairs 1/7, 2/6, 3/5, which must differ")
        wrong = model.run_plan(x, plan, True, pairs=((1, 7), (2, 6), (3, 5)))
        self.assertNotEqual(wrong, expected)

    def test_first_input_bypass(self):
        twiddles = [self.rng.randrange(P) for _ in range(POINTS)]
        cosets = [self.rng.randrange(P) for _ in range(POINTS)]
        twiddles[0] = 2

        # An impulse at position 0 meets only input 0 of passes 2 and 3.
        say("impulse at position 0 with twiddle entry 0 = 2 gives coset entry 0 everywhere")
        impulse = [1] + [0] * (POINTS - 1)
        self.assertSame(model.transform_column(impulse, twiddles, cosets, False), [cosets[0]] * POINTS)

        say("a model that takes input 0's factor from the table differs in every output")
        x = [self.rng.randrange(P) for _ in range(POINTS)]
        plan = model.transform_plan(twiddles, cosets)
        reading = model.transform_plan(twiddles, cosets)
        for groups in reading[1:]:
            for _, factors in groups:
                factors[0] = twiddles[0]
        bypassed = model.run_plan(x, plan, False)
        self.assertSame(bypassed, model.transform_column(x, twiddles, cosets, False))
        differing = sum(a != b for a, b in zip(bypassed, model.run_plan(x, reading, False)))
        say(f"{differing} of {POINTS} outputs differ")
        self.assertEqual(differing, POINTS)

        # Entry 0 still scales inputs 1 to 7 of the groups whose step is 0.
        say("twiddle entry 0 = 1 instead of 2 changes the result through inputs 1 to 7")
        standard = list(twiddles)
        standard[0] = 1
        self.assertNotEqual(model.transform_column(x, standard, cosets, False), bypassed)

    def test_unknown_and_unused_entries(self):
        w = root_512(0)
        x = [self.rng.randrange(P) for _ in range(POINTS)]
        twiddles = model.twiddle_table(w)
        cosets = model.coset_table(5)

        say("twiddle entries above 441 are never read")
        sparse = list(twiddles)
        sparse[442:] = [None] * (POINTS - 442)
        self.assertSame(model.transform_column(x, sparse, cosets, False), model.closed_form(x, w, 5))

        say("unknown twiddle entry 441 and coset entry 511 raise")
        sparse[441] = None
        with self.assertRaises(model.UndefinedResult):
            model.transform_column(x, sparse, cosets, False)
        holed = list(cosets)
        holed[511] = None
        with self.assertRaises(model.UndefinedResult):
            model.transform_column(x, twiddles, holed, False)

        say("non-canonical element and table entry raise")
        with self.assertRaises(model.UndefinedResult):
            model.transform_column([P] + x[1:], twiddles, cosets, False)
        with self.assertRaises(model.UndefinedResult):
            model.transform_column(x, twiddles, [P] + cosets[1:], False)

    def test_column_time(self):
        x = [self.rng.randrange(P) for _ in range(POINTS)]
        twiddles = model.twiddle_table(model.W512)
        cosets = model.coset_table(7)
        start = time.perf_counter()
        for _ in range(10):
            model.transform_column(x, twiddles, cosets, False)
        elapsed = (time.perf_counter() - start) / 10
        say(f"one column transform takes {elapsed * 1000:.1f} ms")
        self.assertLess(elapsed, 0.05)


class EngineTest(ModelCase):

    def setUp(self):
        self.rng = random.Random(0xB0B)
        self.w = root_512(self.rng.randrange(64))
        self.g = self.rng.randrange(2, P)

    def configured(self):
        engine = EngineModel()
        engine.feed(forward_config(self.w, self.g))
        engine.outputs.clear()
        return engine

    def expected_tile(self, engine, columns, flagged):
        results = [model.transform_column(column, engine.twiddles, engine.cosets, engine.inverse)
                   for column in padded(columns)]
        return result_beats(results, flagged)

    # Tiles

    def test_normal_tile(self):
        engine = self.configured()
        columns = random_columns(self.rng)
        say("configure, then one 512-beat tile against the closed form")
        engine.feed(model.tile_beats(columns))
        expected = [model.closed_form(column, self.w, self.g) for column in columns]
        self.assertSame(engine.outputs, result_beats(expected))

    def test_short_tile(self):
        engine = self.configured()
        columns = random_columns(self.rng, 300)
        packet = model.table_packet(model.COSET_WRITE, 0, model.coset_table(1))
        say("tile with TLAST on beat 299, then a coset packet")
        expected = self.expected_tile(engine, columns, flagged=True)
        engine.feed(model.tile_beats(columns) + packet)
        self.assertSame(engine.outputs, expected + echoes(packet))
        self.assertSame(engine.cosets, [1] * POINTS)

    def test_one_beat_tile(self):
        engine = self.configured()
        columns = random_columns(self.rng, 1)
        say("tile with TLAST on beat 0")
        expected = self.expected_tile(engine, columns, flagged=True)
        engine.feed(model.tile_beats(columns))
        self.assertSame(engine.outputs, expected)

    def test_long_tile(self):
        engine = self.configured()
        long_columns = random_columns(self.rng, 600)
        next_columns = random_columns(self.rng)
        say("600-beat tile, then a normal tile")
        expected = (self.expected_tile(engine, long_columns, flagged=True)
                    + self.expected_tile(engine, next_columns, flagged=False))
        engine.feed(model.tile_beats(long_columns) + model.tile_beats(next_columns))
        self.assertSame(engine.outputs, expected)

    def test_header_ends_tile(self):
        engine = self.configured()
        columns = random_columns(self.rng, 200)
        entries = [self.rng.randrange(P) for _ in range(8)]
        packet = model.table_packet(model.TWIDDLE_WRITE, 16, entries)
        say("200 tile beats without TLAST, then a twiddle packet")
        expected = self.expected_tile(engine, columns, flagged=True)
        tile = [(tdata, 0, 0) for tdata, _, _ in model.tile_beats(columns)]
        engine.feed(tile + packet)
        self.assertSame(engine.outputs, expected + echoes(packet))
        self.assertSame(engine.twiddles[16:24], entries)

    def test_header_while_discarding(self):
        engine = self.configured()
        columns = random_columns(self.rng, 520)
        packet = [(model.geometry_beat(1), 1, 1)]
        say("520 tile beats without TLAST, then a geometry packet")
        expected = self.expected_tile(engine, columns, flagged=True)
        tile = [(tdata, 0, 0) for tdata, _, _ in model.tile_beats(columns)]
        engine.feed(tile + packet)
        self.assertSame(engine.outputs, expected + echoes(packet))
        self.assertTrue(engine.inverse)

    def test_output_order(self):
        engine = self.configured()
        first = random_columns(self.rng)
        second = random_columns(self.rng)
        packet = model.table_packet(model.COSET_WRITE, 0, model.coset_table(self.g))
        geometry = [(model.geometry_beat(0), 1, 1)]
        say("tile, coset packet, tile, geometry packet")
        expected = (self.expected_tile(engine, first, False) + echoes(packet)
                    + self.expected_tile(engine, second, False) + echoes(geometry))
        engine.feed(model.tile_beats(first) + packet + model.tile_beats(second) + geometry)
        self.assertSame(engine.outputs, expected)

    def test_direction_and_tables_as_loaded(self):
        engine = self.configured()
        columns = random_columns(self.rng)
        say("forward tile, load inverse tables and direction, same tile again")
        engine.feed(model.tile_beats(columns))
        engine.feed(inverse_config(self.w))
        engine.outputs.clear()
        engine.feed(model.tile_beats(columns))
        scale = model.mod_inverse(POINTS)
        results = [[value * scale % P for value in model.closed_form(column, model.mod_inverse(self.w), 1)]
                   for column in columns]
        self.assertSame(engine.outputs, result_beats(results))

    def test_flag_on_every_beat(self):
        # eco1: m_axis_tuser[1] on all 512 result beats of a flagged tile, on
        # none of an unflagged tile's, and on the echo of a packet's last beat only
        engine = self.configured()

        def rows(length):
            return model.tile_beats(random_columns(self.rng, length))

        def unterminated(beats):
            return [(tdata, 0, 0) for tdata, _, _ in beats]

        bad = model.table_packet(model.COSET_WRITE, 0, [1] * 8, count=4)
        shapes = (
            ("short tile, TLAST on beat 99", rows(100), True),
            ("beat 511 without TLAST, two beats discarded", unterminated(rows(514))[:-1] + [(5, 0, 1)], True),
            ("header as beat 300", unterminated(rows(300)) + [(model.geometry_beat(0), 1, 1)], True),
            ("normal tile", rows(POINTS), False),
            ("one-beat tile", rows(1), True),
            ("normal tile", rows(POINTS), False),
        )
        beats = []
        for _, tile, _ in shapes:
            beats += tile
        beats += bad
        engine.feed(beats)
        outputs = list(engine.outputs)
        for name, tile, flagged in shapes:
            say(f"{name}: flag on {'all 512' if flagged else 'none'} of its result beats")
            results, outputs = outputs[:POINTS], outputs[POINTS:]
            self.assertEqual([tuser for _, tuser, _ in results], [2 if flagged else 0] * POINTS)
            self.assertEqual([tlast for _, _, tlast in results], segment_ends())
            if tile[-1][1]:
                echo, outputs = outputs[:1], outputs[1:]
                self.assertSame(echo, echoes(tile[-1:]))
        say("flagged coset packet beside the tiles: flag on the echo of its last beat only")
        self.assertSame(outputs, echoes(bad, flagged=True))
        self.assertEqual([tuser for _, tuser, _ in outputs], [1] * (len(bad) - 1) + [3])

    def test_tlast_closes_segments(self):
        # eco2: TLAST on result beats 127, 255, 383 and 511 of every tile and on
        # the echo of a packet's last beat, so that a receiver closing on TLAST
        # takes each tile as four 128-beat segments and each packet as one
        engine = self.configured()

        def rows(length):
            return model.tile_beats(random_columns(self.rng, length))

        def unterminated(beats):
            return [(tdata, 0, 0) for tdata, _, _ in beats]

        def header_at(i, packet):
            return unterminated(rows(i)) + packet

        geometry = [(model.geometry_beat(0), 1, 1)]
        cosets = model.table_packet(model.COSET_WRITE, 64, [self.rng.randrange(P) for _ in range(16)])
        bad = model.table_packet(model.COSET_WRITE, 0, [1] * 8, count=4)
        shapes = (
            ("normal tile", rows(POINTS), 1),
            ("short tile, TLAST on beat 99", rows(100), 1),
            ("beat 511 without TLAST, two beats discarded", unterminated(rows(514))[:-1] + [(5, 0, 1)], 1),
            ("header as beat 300", header_at(300, geometry), 1),
            ("one-beat tile", rows(1), 1),
            ("short tiles, TLAST on beats 126, 127, 128 and 510", rows(127) + rows(128) + rows(129) + rows(511), 4),
            ("headers as beats 1, 127, 128 and 511", header_at(1, geometry) + header_at(127, cosets)
             + header_at(128, geometry) + header_at(511, bad), 4),
            ("beat 511 without TLAST, a coset packet ends the discard", unterminated(rows(515)) + cosets, 1),
            ("three normal tiles back to back", rows(POINTS) * 3, 3),
            ("inverse configuration, then an inverse tile", inverse_config(self.w) + rows(POINTS), 1),
            ("flagged packet, then a normal tile", bad + rows(POINTS), 1),
        )
        for name, beats, tiles in shapes:
            say(f"{name}: TLAST closes every segment")
            engine.outputs.clear()
            engine.feed(beats)
            self.assertReceived(engine.outputs, beats, tiles)

        say("reset after a tile, then a tile of the new configuration")
        engine.feed(rows(POINTS))
        engine.reset()
        engine.feed(forward_config(self.w, self.g))
        engine.outputs.clear()
        engine.feed(rows(200))
        self.assertReceived(engine.outputs, [], 1)

    def assertReceived(self, outputs, beats, tiles):
        # Close a segment on every TLAST, with no beat counter
        segments, open_segment = [], []
        for beat in outputs:
            open_segment.append(beat)
            if beat[2]:
                segments.append(open_segment)
                open_segment = []
        self.assertEqual(open_segment, [], "beats left after the last TLAST")

        results = [segment for segment in segments if not segment[0][1] & 1]
        self.assertEqual([len(segment) for segment in results], [model.SEGMENT] * 4 * tiles)
        for segment in results:
            self.assertEqual([tuser & 1 for _, tuser, _ in segment], [0] * model.SEGMENT)
        for index in range(tiles):
            tile = [beat for segment in results[4 * index:4 * index + 4] for beat in segment]
            self.assertEqual([tlast for _, _, tlast in tile], segment_ends())
            self.assertEqual(len({tuser for _, tuser, _ in tile}), 1, "flag changes inside a tile")

        # Echoes keep the TLAST of their packet beats, every one with TUSER here
        echoed = [beat for segment in segments if segment[0][1] & 1 for beat in segment]
        self.assertEqual([(tdata, tlast) for tdata, _, tlast in echoed],
                         [(tdata, tlast) for tdata, tuser, tlast in beats if tuser])

    # Configuration packets

    def test_packet_echo(self):
        engine = EngineModel()
        packets = forward_config(self.w, self.g)
        say("geometry, twiddle and coset packets, every beat echoed")
        engine.feed(packets)
        self.assertSame(engine.outputs, echoes(packets))
        self.assertSame(engine.twiddles, model.twiddle_table(self.w))
        self.assertSame(engine.cosets, model.coset_table(self.g))

    def test_ignored_header_bits(self):
        engine = self.configured()
        entries = [self.rng.randrange(P) for _ in range(4)]
        packet = model.table_packet(model.COSET_WRITE, 40, entries)
        header = packet[0][0] | (0xFFFFFFF << 4) | (0xFFFFFFFF << 96)
        packet[0] = (header, 1, 0)
        say("coset write with header bits 31:4 and 127:96 set")
        engine.feed(packet)
        self.assertSame(engine.outputs, echoes(packet))
        self.assertSame(engine.cosets[40:44], entries)

    def check_rejected(self, packet):
        engine = self.configured()
        before = (engine.inverse, list(engine.twiddles), list(engine.cosets))
        engine.feed(packet)
        self.assertSame(engine.outputs, echoes(packet, flagged=True))
        self.assertEqual(engine.inverse, before[0])
        self.assertSame(engine.twiddles, before[1])
        self.assertSame(engine.cosets, before[2])

    def test_reject_type(self):
        for kind in (0, 4, 15):
            say(f"header of type {kind}")
            packet = model.table_packet(kind, 0, [self.rng.randrange(P) for _ in range(4)])
            self.check_rejected(packet)

    def test_reject_unaligned_start(self):
        say("twiddle write with start 2 and count 4")
        self.check_rejected(model.table_packet(model.TWIDDLE_WRITE, 2, [11, 12, 13, 14]))

    def test_reject_unaligned_count(self):
        say("coset write with start 0 and count 6 in two beats")
        self.check_rejected(model.table_packet(model.COSET_WRITE, 0, [11, 12, 13, 14, 15, 16]))

    def test_reject_zero_count(self):
        say("twiddle write with count 0 and no payload")
        self.check_rejected(model.table_packet(model.TWIDDLE_WRITE, 0, []))

    def test_reject_past_end(self):
        say("twiddle write with start 508 and count 8")
        self.check_rejected(model.table_packet(model.TWIDDLE_WRITE, 508, list(range(11, 19))))

    def test_reject_direction(self):
        say("geometry with direction 2")
        self.check_rejected([(model.geometry_beat(2), 1, 1)])

    def test_reject_columns(self):
        say("inverse geometry with 2 columns")
        self.check_rejected([(model.geometry_beat(1, columns=2), 1, 1)])

    def test_reject_points(self):
        say("inverse geometry with 256 points")
        self.check_rejected([(model.geometry_beat(1, points=256), 1, 1)])

    def test_short_packet(self):
        engine = self.configured()
        entries = [self.rng.randrange(P) for _ in range(8)]
        packet = model.table_packet(model.TWIDDLE_WRITE, 64, entries, count=16)
        say("twiddle write with count 16 and 2 payload beats")
        before = list(engine.twiddles)
        engine.feed(packet)
        self.assertSame(engine.outputs, echoes(packet, flagged=True))
        self.assertSame(engine.twiddles, before[:64] + entries + before[72:])

    def test_long_packet(self):
        engine = self.configured()
        entries = [self.rng.randrange(P) for _ in range(12)]
        packet = model.table_packet(model.COSET_WRITE, 504, entries, count=8)
        say("coset write with start 504, count 8 and 3 payload beats")
        before = list(engine.cosets)
        engine.feed(packet)
        self.assertSame(engine.outputs, echoes(packet, flagged=True))
        self.assertSame(engine.cosets, before[:504] + entries[:8])

    def test_header_only_packet(self):
        engine = self.configured()
        packet = [(model.header_beat(model.COSET_WRITE, 0, 4), 1, 1)]
        say("coset write with count 4 and TLAST on the header")
        engine.feed(packet)
        self.assertSame(engine.outputs, echoes(packet, flagged=True))

    def test_geometry_with_payload(self):
        engine = self.configured()
        packet = [(model.geometry_beat(1), 1, 0), (0x1234, 1, 1)]
        say("inverse geometry with one payload beat")
        engine.feed(packet)
        self.assertSame(engine.outputs, echoes(packet, flagged=True))
        self.assertTrue(engine.inverse)

    def test_payload_without_tuser(self):
        engine = self.configured()
        entries = [self.rng.randrange(P) for _ in range(8)]
        packet = model.table_packet(model.TWIDDLE_WRITE, 0, entries)
        packet[1] = (packet[1][0], 0, 0)
        say("twiddle write whose first payload beat has TUSER 0")
        engine.feed(packet)
        self.assertSame(engine.outputs, echoes(packet, flagged=True))
        self.assertSame(engine.twiddles[:8], entries)

    # Reset

    def test_reset_clears_configuration(self):
        engine = EngineModel()
        engine.feed(inverse_config(self.w))
        engine.reset()
        say("reset after inverse configuration gives forward and unknown tables")
        self.assertFalse(engine.inverse)
        self.assertSame(engine.outputs, [])
        columns = random_columns(self.rng)
        with self.assertRaises(model.UndefinedResult):
            engine.feed(model.tile_beats(columns))

        say("reload the inverse configuration and run an inverse tile")
        engine.reset()
        engine.feed(inverse_config(self.w))
        engine.outputs.clear()
        engine.feed(model.tile_beats(columns))
        scale = model.mod_inverse(POINTS)
        results = [[value * scale % P for value in model.closed_form(column, model.mod_inverse(self.w), 1)]
                   for column in columns]
        self.assertSame(engine.outputs, result_beats(results))

    def test_reset_mid_tile(self):
        engine = self.configured()
        say("reset at tile beat 200, reload, then a normal tile")
        engine.feed([(tdata, 0, 0) for tdata, _, _ in model.tile_beats(random_columns(self.rng, 200))])
        engine.reset()
        engine.feed(forward_config(self.w, self.g))
        engine.outputs.clear()
        columns = random_columns(self.rng)
        expected = self.expected_tile(engine, columns, flagged=False)
        engine.feed(model.tile_beats(columns))
        self.assertSame(engine.outputs, expected)

    def test_reset_mid_packet(self):
        engine = self.configured()
        say("reset inside a coset write, then a twiddle packet")
        engine.feed(model.table_packet(model.COSET_WRITE, 0, [1] * 8)[:2])
        engine.reset()
        packet = model.table_packet(model.TWIDDLE_WRITE, 0, model.twiddle_table(self.w))
        engine.feed(packet)
        self.assertSame(engine.outputs, echoes(packet))
        self.assertSame(engine.twiddles, model.twiddle_table(self.w))
        self.assertSame(engine.cosets, [None] * POINTS)

if __name__ == "__main__":
    unittest.main(verbosity=2)
