# ----------------------------------------------------------------------------
# ptd_model.py: bit-accurate reference model of Drizzly-PTD
# ----------------------------------------------------------------------------

from collections import namedtuple

# ----------------------------------------------------------------------------
# Sizes and register map
# ----------------------------------------------------------------------------

SECTORS = 12
ENGINES = 6
SEEDS = 2
OUTER = 8
SEGMENT_BITS = 22
LANE_BITS = 220
WORD_BITS = 660
OUTPUT_BITS = 96
LATENCY = 14
ROWS = 512
TABLE_ENTRIES = 1024

RATIO_D = (16, 18, 20, 20)
CANDIDATES_DEFAULT = 24
CANDIDATES_RANGE = range(12, 25)

CTRL = 0x000
CONFIG = 0x004
FRAMES = 0x008
FRAME_ERRORS = 0x00C
ID = 0x010
ID_VALUE = 0x50544404
SECTOR_MASK = 0x014
TABLE_BASE = 0x10000
TABLE_STRIDE = 0x2000
TABLE_END = TABLE_BASE + ENGINES * TABLE_STRIDE

RESET_VALUES = {CTRL: 0, CONFIG: 0, FRAMES: 0, FRAME_ERRORS: 0, ID: ID_VALUE,
                SECTOR_MASK: 0}
WRITE_MASKS = {CTRL: 0x1, CONFIG: 0x33, SECTOR_MASK: 0xFFF}

OKAY = 0
ERROR = 1

Segment = namedtuple("Segment", "valid quality phi slope")
EMPTY = Segment(0, 0, 0, 0)


# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Segments, lanes and frames
# ----------------------------------------------------------------------------

def pack_segment(segment):
    return ((segment.valid & 1) << 21 | (segment.quality & 3) << 19
            | (segment.phi & 0x7FF) << 8 | (segment.slope & 0xFF))


def unpack_segment(bits):
    return Segment(field(bits, 21, 1), field(bits, 19, 2), field(bits, 8, 11),
                   signed(bits, 8))


def pack_lane(segments):
    # segments: seed 0, seed 1, outer 0..7
    assert len(segments) == SEEDS + OUTER
    lane = 0
    for index, segment in enumerate(segments):
        lane |= pack_segment(segment) << (SEGMENT_BITS * index)
    return lane


def unpack_lane(lane):
    return [unpack_segment(field(lane, SEGMENT_BITS * n, SEGMENT_BITS))
            for n in range(SEEDS + OUTER)]


def lane_sector(word, lane):
    return 4 * lane + word


def pack_frame(sectors):
    """sectors[s] is a list of ten segments; returns the four input words."""
    words = []
    for word in range(4):
        bits = 0
        for lane in range(3):
            bits |= pack_lane(sectors[lane_sector(word, lane)]) << (LANE_BITS * lane)
        words.append(bits)
    return words


def unpack_frame(words):
    sectors = [None] * SECTORS
    for word in range(4):
        for lane in range(3):
            sectors[lane_sector(word, lane)] = unpack_lane(
                field(words[word], LANE_BITS * lane, LANE_BITS))
    return sectors


def masked_frame(sectors, mask):
    """The frame as the engines see it: every segment of a masked sector not valid."""
    return [[segment._replace(valid=0) for segment in lane] if mask >> sector & 1 else lane
            for sector, lane in enumerate(sectors)]


# ----------------------------------------------------------------------------
# Candidate lists
# ----------------------------------------------------------------------------

def neighbour_counts(candidates):
    if candidates not in CANDIDATES_RANGE:
        raise ValueError("CANDIDATES must be 12 to 24")
    left = (candidates - OUTER) // 2
    return left, candidates - OUTER - left


def candidate_list(sectors, sector, candidates=CANDIDATES_DEFAULT):
    """Candidates of a seed in `sector` in index order, as (segment, offset)."""
    left_count, right_count = neighbour_counts(candidates)
    left_outer = sectors[(sector + SECTORS - 1) % SECTORS][SEEDS:]
    own_outer = sectors[sector][SEEDS:]
    right_outer = sectors[(sector + 1) % SECTORS][SEEDS:]

    # nearest valid segments to the shared edge
    left_valid = [s for s in left_outer if s.valid]
    left = left_valid[max(0, len(left_valid) - left_count):]
    left = left + [EMPTY] * (left_count - len(left))
    right = [s for s in right_outer if s.valid][:right_count]
    right = right + [EMPTY] * (right_count - len(right))

    return ([(s, -2048) for s in left] + [(s, 0) for s in own_outer]
            + [(s, 2048) for s in right])


# ----------------------------------------------------------------------------
# Pair arithmetic
# ----------------------------------------------------------------------------

def dphi_of(seed, outer, offset):
    return seed.phi - (outer.phi + offset)


def in_band(slope, dphi, spacing, tol):
    return (spacing * (2 * slope - 2 * tol - 1) <= 32 * dphi
            < spacing * (2 * slope + 2 * tol + 1))


def is_high(quality):
    return quality >= 2


def pair_class(seed, outer):
    high = is_high(seed.quality) + is_high(outer.quality)
    return 2 - high


def pair_match(seed, outer, offset, ratio, tol):
    if not (seed.valid and outer.valid):
        return False
    dphi = dphi_of(seed, outer, offset)
    spacing = RATIO_D[ratio & 3]
    return in_band(seed.slope, dphi, spacing, tol) and in_band(outer.slope, dphi, spacing, tol)


def window_bounds(row):
    return [(signed(field(row, 16 * t, 8), 8), signed(field(row, 16 * t + 8, 8), 8))
            for t in range(4)]


def window_pass(row, dphi):
    return [low <= dphi <= high for low, high in window_bounds(row)]


def table_row(seed):
    return seed.phi >> 2


# ----------------------------------------------------------------------------
# Ranking and sector summary
# ----------------------------------------------------------------------------

BestPair = namedtuple("BestPair", "klass dphi index offset outer")


def seed_best(seed, candidate_pairs, ratio, tol):
    best = None
    for index, (outer, offset) in enumerate(candidate_pairs):
        if not pair_match(seed, outer, offset, ratio, tol):
            continue
        dphi = dphi_of(seed, outer, offset)
        entry = BestPair(pair_class(seed, outer), dphi, index, offset, outer)
        if best is None or (entry.klass, abs(entry.dphi)) < (best.klass, abs(best.dphi)):
            best = entry
    return best


def pack_sector_word(counts, code, phi, bend):
    word = 0
    for t in range(4):
        word |= (counts[t] & 3) << (24 + 2 * t)
    return word | (code & 7) << 21 | (phi & 0xFFF) << 9 | (bend & 0x1FF)


def unpack_sector_word(word):
    return {"counts": [field(word, 24 + 2 * t, 2) for t in range(4)],
            "code": field(word, 21, 3), "phi": field(word, 9, 12),
            "bend": signed(word, 9)}


def sector_detail(sectors, sector, tables, ratio, tol, candidates=CANDIDATES_DEFAULT, mask=0):
    sectors = masked_frame(sectors, mask)
    pairs = candidate_list(sectors, sector, candidates)
    seeds = sectors[sector][:SEEDS]
    results = [seed_best(seed, pairs, ratio, tol) for seed in seeds]

    counts = [0] * 4
    for seed, result in zip(seeds, results):
        if result is None:
            continue
        row = tables[sector][table_row(seed)]
        for t, passed in enumerate(window_pass(row, result.dphi)):
            counts[t] += passed

    # seed 0 wins a full tie; the candidate index plays no part here
    winner = None
    for number, result in enumerate(results):
        if result is None:
            continue
        if winner is None or (result.klass, abs(result.dphi)) < (
                results[winner].klass, abs(results[winner].dphi)):
            winner = number

    if winner is None:
        return {"word": pack_sector_word([0] * 4, 7, 0, 0), "results": results,
                "winner": None}
    best = results[winner]
    phi = saturate(2 * seeds[winner].phi - best.dphi, 0, 4095)
    bend = saturate(best.dphi, -256, 255)
    return {"word": pack_sector_word(counts, best.klass, phi, bend), "results": results,
            "winner": winner}


def sector_word(sectors, sector, tables, ratio, tol, candidates=CANDIDATES_DEFAULT, mask=0):
    return sector_detail(sectors, sector, tables, ratio, tol, candidates, mask)["word"]


def output_words(sectors, tables, ratio, tol, candidates=CANDIDATES_DEFAULT, mask=0):
    """The four 96-bit output words of a frame."""
    sectors = masked_frame(sectors, mask)
    summary = [sector_word(sectors, s, tables, ratio, tol, candidates) for s in range(SECTORS)]
    return [summary[3 * k] | summary[3 * k + 1] << 32 | summary[3 * k + 2] << 64
            for k in range(4)]


# ----------------------------------------------------------------------------
# Table address mapping
# ----------------------------------------------------------------------------

def table_address(table, entry, half):
    return TABLE_BASE + table * TABLE_STRIDE + 8 * entry + 4 * half


def bank_address(bank, row, half):
    """AHB address of one half of a row of the bank of a sector."""
    return table_address(bank // 2, (bank % 2) << 9 | row, half)


def decode_table(address):
    """(bank, row, half) of a table address, or None."""
    if not TABLE_BASE <= address < TABLE_END:
        return None
    table, offset = divmod(address - TABLE_BASE, TABLE_STRIDE)
    entry, half = offset >> 3, (offset >> 2) & 1
    return 2 * table + (entry >> 9), entry & (ROWS - 1), half


def empty_tables():
    return [[0] * ROWS for _ in range(SECTORS)]


# ----------------------------------------------------------------------------
# AHB register model
# ----------------------------------------------------------------------------

class Registers:
    """Register and table contents as seen over AHB."""

    def __init__(self, tables=None):
        self.tables = tables if tables is not None else empty_tables()
        self.core_reset()

    def core_reset(self):
        self.values = dict(RESET_VALUES)

    @property
    def enable(self):
        return self.values[CTRL] & 1

    @property
    def ratio(self):
        return self.values[CONFIG] & 3

    @property
    def tol(self):
        return (self.values[CONFIG] >> 4) & 3

    @property
    def mask(self):
        return self.values[SECTOR_MASK]

    @staticmethod
    def legal(address, size):
        if size != 2 or address & 3:
            return False
        return address in RESET_VALUES or decode_table(address) is not None

    def write(self, address, data, size=2):
        if not self.legal(address, size):
            return ERROR
        table = decode_table(address)
        if table is not None:
            bank, row, half = table
            shift = 32 * half
            value = self.tables[bank][row] & ~(0xFFFFFFFF << shift)
            self.tables[bank][row] = value | (data & 0xFFFFFFFF) << shift
        elif address in WRITE_MASKS:
            self.values[address] = data & WRITE_MASKS[address]
        return OKAY

    def read(self, address, size=2):
        if not self.legal(address, size):
            return ERROR, 0
        table = decode_table(address)
        if table is not None:
            bank, row, half = table
            return OKAY, field(self.tables[bank][row], 32 * half, 32)
        return OKAY, self.values[address]


# ----------------------------------------------------------------------------
# Input framing
# ----------------------------------------------------------------------------

class Framer:
    """Cycle model of the input framing and its counters."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.position = None
        self.words = []
        self.frames = 0
        self.errors = 0

    def cycle(self, strobe, data, enable=True):
        """Returns the four words when this cycle carries word 3 of a frame."""
        if self.position is not None and strobe:
            self.errors = min(self.errors + 1, 0xFFFF)
            self.position = None
        if self.position is None:
            if strobe and enable:
                self.position, self.words = 0, [data]
            return None
        self.position += 1
        self.words.append(data)
        if self.position < 3:
            return None
        self.position = None
        self.frames = (self.frames + 1) & 0xFFFFFFFF
        return self.words


# ----------------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------------

def _blank_frame():
    return [[EMPTY] * (SEEDS + OUTER) for _ in range(SECTORS)]


def _self_check():
    manual_seed = Segment(1, 3, 1000, 20)
    manual_outer = Segment(1, 3, 980, 20)
    assert pair_match(manual_seed, manual_outer, 0, 0, 3)
    assert not pair_match(manual_outer, manual_seed, 0, 0, 3)
    assert pair_match(Segment(1, 3, 980, -20), Segment(1, 3, 1000, -20), 0, 0, 3)

    # D = 20, tol = 0, s = 1 accepts dphi = 1 only
    assert [d for d in range(-8, 9) if in_band(1, d, 20, 0)] == [1]
    # D = 16, tol = 1, s = 2: 16 * 1 <= 32 dphi < 16 * 7
    assert [d for d in range(-8, 9) if in_band(2, d, 16, 1)] == [1, 2, 3]
    assert [d for d in range(-12, 1) if in_band(-3, d, 18, 2)] == [-6, -5, -4, -3, -2, -1]

    frame = _blank_frame()
    frame[1][0] = Segment(1, 2, 1, 0)
    frame[1][SEEDS + 3] = Segment(1, 2, 3, 0)
    frame[0][SEEDS + 7] = Segment(1, 2, 2047, 0)
    tables = empty_tables()
    for candidates in CANDIDATES_RANGE:
        word = unpack_sector_word(sector_word(frame, 1, tables, 0, 3, candidates))
        assert word["code"] == 0 and word["phi"] == 0 and word["bend"] == 2, word

    frame = _blank_frame()
    frame[5][0] = Segment(1, 0, 101, 0)
    frame[5][1] = Segment(1, 0, 99, 0)
    frame[5][SEEDS + 4] = Segment(1, 1, 100, 0)
    word = unpack_sector_word(sector_word(frame, 5, tables, 0, 3))
    assert word["code"] == 2 and word["phi"] == 201 and word["bend"] == 1, word

    frame = _blank_frame()
    frame[4][0] = Segment(1, 3, 50, 0)
    frame[3][SEEDS + 0] = Segment(1, 3, 2045, 0)
    frame[5][SEEDS + 7] = Segment(1, 3, 2, 0)
    for candidates in CANDIDATES_RANGE:
        pairs = candidate_list(frame, 4, candidates)
        assert len(pairs) == candidates
        assert sum(s.valid for s, _ in pairs) == 2

    words = pack_frame(frame)
    assert unpack_frame(words) == frame

    # a mask on either side of the wrap takes the pair away, and only that pair
    frame = _blank_frame()
    frame[11][0] = Segment(1, 3, 2045, -3)
    frame[0][SEEDS + 0] = Segment(1, 3, 0, -3)
    frame[0][1] = Segment(1, 3, 2, 3)
    frame[11][SEEDS + 7] = Segment(1, 3, 2047, 3)
    frame[6][0] = Segment(1, 2, 700, 0)
    frame[6][SEEDS + 2] = Segment(1, 2, 700, 0)
    for candidates in CANDIDATES_RANGE:
        clear = [unpack_sector_word(sector_word(frame, s, tables, 0, 0, candidates))
                 for s in range(SECTORS)]
        assert clear[11]["code"] == 0 and clear[0]["code"] == 0, clear
        for mask, lost in ((1 << 0, {0, 11}), (1 << 11, {0, 11}), (1 << 6, {6}),
                           (0xFFF, set(range(SECTORS))), (0x7BE, set())):
            for s in range(SECTORS):
                word = unpack_sector_word(sector_word(frame, s, tables, 0, 0, candidates, mask))
                assert word == (unpack_sector_word(pack_sector_word([0] * 4, 7, 0, 0))
                                if s in lost else clear[s]), (mask, s, word)

    registers = Registers()
    assert registers.read(SECTOR_MASK) == (OKAY, 0)
    assert registers.write(SECTOR_MASK, 0xFFFFFFFF) == OKAY
    assert registers.read(SECTOR_MASK) == (OKAY, 0xFFF) and registers.mask == 0xFFF
    assert registers.read(SECTOR_MASK + 4) == (ERROR, 0)
    assert registers.read(ID) == (OKAY, 0x50544404)
    registers.core_reset()
    assert registers.mask == 0
    assert bank_address(11, 511, 1) == 0x1_0000 + 5 * 0x2000 + 8 * 1023 + 4
    assert decode_table(0x1_0000 + 2 * 0x2000 + 8 * 513) == (5, 1, 0)
    assert decode_table(0x1_C000) is None
    print("ptd_model self-check passed")


if __name__ == "__main__":
    _self_check()
