# Hutchinsonite-NTT reference model

P = 0x78000001
W8 = 0x5EE99486
W512 = 0x688442F9

POINTS = 512
COLUMNS = 4
SEGMENT = 128
RADIX = 8

TWIDDLE_WRITE = 1
COSET_WRITE = 2
GEOMETRY = 3

INVERSE_PAIRS = ((4, 7), (2, 3), (5, 6))


class UndefinedResult(Exception):
    pass


# Index helpers

def bitrev3(s):
    return ((s & 1) << 2) | (s & 2) | ((s >> 2) & 1)


def rev9(j):
    return bitrev3(j >> 6) | (bitrev3((j >> 3) & 7) << 3) | (bitrev3(j & 7) << 6)


def mod_inverse(a):
    if a % P == 0:
        raise ZeroDivisionError("0 has no inverse mod p")
    return pow(a, P - 2, P)


# Standard tables

def powers(base, length=POINTS):
    values = []
    value = 1
    for _ in range(length):
        values.append(value)
        value = value * base % P
    return values


def twiddle_table(w):
    return powers(w)


def coset_table(g):
    return powers(g)


def inverse_tables(w):
    return twiddle_table(mod_inverse(w)), [mod_inverse(POINTS)] * POINTS


# Transform

W8_POWERS = powers(W8, RADIX)
DFT_ROWS = [[W8_POWERS[k * bitrev3(s) % RADIX] for k in range(RADIX)] for s in range(RADIX)]


def check_canonical(value, what):
    if value is None:
        raise UndefinedResult(f"{what} is not loaded")
    if not 0 <= value < P:
        raise UndefinedResult(f"{what} = {value:#x} is not canonical")
    return value


def table_entry(table, index, name):
    return check_canonical(table[index], f"{name} entry {index}")


def transform_plan(twiddles, cosets):
    first, second, third = [], [], []

    # Scale every pass 1 input by its coset entry
    for n in range(64):
        positions = [n + 64 * k for k in range(RADIX)]
        first.append((positions, [table_entry(cosets, q, "coset") for q in positions]))

    # Build pass 2 groups with factor 1 on input 0
    for j2 in range(RADIX):
        step = 8 * bitrev3(j2)
        for b in range(RADIX):
            positions = [64 * j2 + b + 8 * k for k in range(RADIX)]
            factors = [1] + [table_entry(twiddles, step * k, "twiddle") for k in range(1, RADIX)]
            second.append((positions, factors))

    # Build pass 3 groups with factor 1 on input 0
    for j2 in range(RADIX):
        for j1 in range(RADIX):
            step = bitrev3(j2) + 8 * bitrev3(j1)
            positions = [64 * j2 + 8 * j1 + k for k in range(RADIX)]
            factors = [1] + [table_entry(twiddles, step * k, "twiddle") for k in range(1, RADIX)]
            third.append((positions, factors))

    return [first, second, third]


def run_plan(x, plan, inverse, pairs=INVERSE_PAIRS):
    if len(x) != POINTS:
        raise ValueError(f"a column has {POINTS} elements, got {len(x)}")
    values = [check_canonical(value, f"element {i}") for i, value in enumerate(x)]

    # Select slot rows for the direction
    order = list(range(RADIX))
    if inverse:
        for a, b in pairs:
            order[a], order[b] = order[b], order[a]
    rows = [DFT_ROWS[order[s]] for s in range(RADIX)]

    for groups in plan:
        for positions, factors in groups:
            scaled = [values[q] * f % P for q, f in zip(positions, factors)]
            for q, row in zip(positions, rows):
                values[q] = sum(c * a for c, a in zip(row, scaled)) % P
    return values


def transform_column(x, twiddles, cosets, inverse):
    return run_plan(x, transform_plan(twiddles, cosets), inverse)


def closed_form(x, w, g):
    if len(x) != POINTS:
        raise ValueError(f"a column has {POINTS} elements, got {len(x)}")
    weighted = [value * shift % P for value, shift in zip(x, powers(g))]
    weighted.reverse()

    # Evaluate the weighted polynomial at w^f by Horner's rule
    spectrum = []
    for point in powers(w):
        total = 0
        for a in weighted:
            total = (total * point + a) % P
        spectrum.append(total)
    return [spectrum[rev9(j)] for j in range(POINTS)]


# Beat packing

def pack(elements):
    elements = list(elements)
    if len(elements) != COLUMNS:
        raise ValueError(f"a beat holds {COLUMNS} elements, got {len(elements)}")
    word = 0
    for c, value in enumerate(elements):
        if not 0 <= value < 1 << 32:
            raise ValueError(f"element {value:#x} does not fit 32 bits")
        word |= value << (32 * c)
    return word


def unpack(word):
    return [(word >> (32 * c)) & 0xFFFFFFFF for c in range(COLUMNS)]


def header_beat(type, start, count):
    if not 0 <= type < 16:
        raise ValueError(f"type {type} does not fit 4 bits")
    return pack([type, start, count, 0])


def geometry_beat(inverse, columns=COLUMNS, points=POINTS):
    return pack([GEOMETRY, int(inverse), columns, points])


def tile_beats(columns):
    if len(columns) != COLUMNS or len({len(column) for column in columns}) != 1:
        raise ValueError(f"a tile needs {COLUMNS} columns of equal length")
    length = len(columns[0])
    return [(pack(column[i] for column in columns), 0, int(i == length - 1)) for i in range(length)]


def table_packet(type, start, entries, count=None):
    if count is None:
        count = len(entries)
    payload = [list(entries[i:i + COLUMNS]) for i in range(0, len(entries), COLUMNS)]
    words = [header_beat(type, start, count)]
    words += [pack(chunk + [0] * (COLUMNS - len(chunk))) for chunk in payload]
    return [(word, 1, int(i == len(words) - 1)) for i, word in enumerate(words)]


# Port-level engine

class EngineModel:
    IDLE, TILE, DISCARD, PACKET = range(4)

    def __init__(self):
        self.reset()

    def reset(self):
        self.inverse = False
        self.twiddles = [None] * POINTS
        self.cosets = [None] * POINTS
        self.outputs = []
        self.state = self.IDLE
        self.tile_rows = []

    def feed(self, beats):
        for tdata, tuser, tlast in beats:
            self.beat(tdata, tuser, tlast)

    def beat(self, tdata, tuser, tlast):
        if not 0 <= tdata < 1 << 128:
            raise ValueError(f"tdata {tdata:#x} does not fit 128 bits")
        if tuser not in (0, 1) or tlast not in (0, 1):
            raise ValueError("tuser and tlast are single bits")
        tuser, tlast = int(tuser), int(tlast)

        if self.state == self.PACKET:
            self.packet_beat(tdata, tuser, tlast)
            return

        # End any open tile on a header beat
        if tuser:
            if self.state == self.TILE:
                self.end_tile(flagged=True)
            self.state = self.IDLE
            self.open_packet(tdata, tlast)
            return

        # Drop the rest of a long tile
        if self.state == self.DISCARD:
            if tlast:
                self.state = self.IDLE
            return

        self.state = self.TILE
        self.tile_rows.append(unpack(tdata))
        if tlast:
            self.state = self.IDLE
            self.end_tile(flagged=len(self.tile_rows) < POINTS)
        elif len(self.tile_rows) == POINTS:
            self.state = self.DISCARD
            self.end_tile(flagged=True)

    def end_tile(self, flagged):
        rows = self.tile_rows + [[0] * COLUMNS] * (POINTS - len(self.tile_rows))
        self.tile_rows = []

        # Transform every column with the tables as loaded
        plan = transform_plan(self.twiddles, self.cosets)
        results = [run_plan([row[c] for row in rows], plan, self.inverse) for c in range(COLUMNS)]

        # eco1: a flagged tile has m_axis_tuser[1] on every one of its result
        # beats (the release 1.1 RTL has it on the last beat alone). eco2: TLAST
        # closes each 128-beat segment of the results, not the tile alone.
        for j in range(POINTS):
            last = j % SEGMENT == SEGMENT - 1
            tuser = 2 if flagged else 0
            self.outputs.append((pack(column[j] for column in results), tuser, int(last)))

    def open_packet(self, tdata, tlast):
        kind, first, second, third = unpack(tdata)
        kind &= 0xF
        self.packet_kind = kind
        self.packet_start = first
        self.packet_received = 0

        # Check the header
        if kind in (TWIDDLE_WRITE, COSET_WRITE):
            self.packet_valid = (first % 4 == 0 and second % 4 == 0 and second > 0
                                 and first + second <= POINTS)
            self.packet_expected = second // 4
        elif kind == GEOMETRY:
            self.packet_valid = first <= 1 and second == COLUMNS and third == POINTS
            self.packet_expected = 0
        else:
            self.packet_valid = False
            self.packet_expected = 0
        self.packet_flagged = not self.packet_valid

        if self.packet_valid and kind == GEOMETRY:
            self.inverse = bool(first)

        self.state = self.PACKET
        self.echo(tdata, tlast)

    def packet_beat(self, tdata, tuser, tlast):
        index = self.packet_received
        self.packet_received += 1
        if not tuser:
            self.packet_flagged = True

        # Write entries within the count only
        if self.packet_valid and self.packet_kind != GEOMETRY and index < self.packet_expected:
            table = self.twiddles if self.packet_kind == TWIDDLE_WRITE else self.cosets
            base = self.packet_start + 4 * index
            table[base:base + COLUMNS] = unpack(tdata)

        self.echo(tdata, tlast)

    def echo(self, tdata, tlast):
        flagged = False
        if tlast:
            flagged = self.packet_flagged or self.packet_received != self.packet_expected
            self.state = self.IDLE
        self.outputs.append((tdata, 1 | (2 if flagged else 0), tlast))
