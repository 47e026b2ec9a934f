#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py: testbench programs and expected vectors
# ----------------------------------------------------------------------------
#
# Regenerate from the project root with:
#   python3 tests/gen_cases.py
# The output in tests/cases/ is committed. Every run writes the same files.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import ptd_model as ptd  # noqa: E402
from ptd_model import Segment, EMPTY  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
COMMAND = "python3 tests/gen_cases.py"

# ----------------------------------------------------------------------------
# Program opcodes (must match tb/drizzly_ptd_tb.sv)
# ----------------------------------------------------------------------------

OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_READ_EITHER = 3
OP_STREAM = 4
OP_STREAM_BG = 5
OP_WAIT_STREAM = 6
OP_DRAIN = 7
OP_IDLE = 8
OP_ERROR_XFER = 9
OP_NO_TAKE = 10
OP_CORE_RESET = 11
OP_RESET_IN_XFER = 12
OP_HRESET = 13
OP_FOLLOW = 14
OP_SHORT_RESET = 15
OP_WAIT_READY = 16
OP_CONFIG_STREAM = 17
OP_CONFIG_AT = 18
OP_DISABLE_STREAM = 19
OP_WATCHDOG = 20
OP_TEST_MODE = 21
OP_TIMED_RESET = 22
OP_STOPPED_RESET = 23
OP_STROBES = 24
OP_REPEAT = 25
OP_CUT_WRITE = 26

NO_TAKE_IDLE = 0
NO_TAKE_BUSY = 1
NO_TAKE_UNSELECTED = 2
NO_TAKE_NOT_READY = 3

STREAM_MEASURE = 1
CORE_RESET_CYCLES = 40


def config_value(ratio, tol):
    return (tol & 3) << 4 | (ratio & 3)


def round_half_up(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def clamp_slope(value):
    return max(-128, min(127, value))


# ----------------------------------------------------------------------------
# Program builder
# ----------------------------------------------------------------------------

class Program:
    """One bench run: AHB program, segment stream and expected frames."""

    framer_class = ptd.Framer

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.records = []
        self.words = []
        self.expected = {n: [] for n in ptd.CANDIDATES_RANGE}
        self.registers = ptd.Registers()
        self.framer = self.framer_class()
        self.loaded = [set() for _ in range(ptd.SECTORS)]
        self.common_rows = False

    def op(self, code, a=0, b=0, c=0, d=0):
        self.records.append((code, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF,
                             d & 0xFFFFFFFF))

    # register access
    def write(self, address, data):
        assert self.registers.write(address, data) == ptd.OKAY
        self.op(OP_WRITE, address, data)

    def read(self, address):
        response, data = self.registers.read(address)
        assert response == ptd.OKAY
        self.op(OP_READ, address, data)

    def read_counters(self):
        self.registers.values[ptd.FRAMES] = self.framer.frames
        self.registers.values[ptd.FRAME_ERRORS] = self.framer.errors
        self.read(ptd.FRAMES)
        self.read(ptd.FRAME_ERRORS)

    def configure(self, ratio, tol):
        self.write(ptd.CONFIG, config_value(ratio, tol))

    def enable(self, on=True):
        self.write(ptd.CTRL, int(on))

    def core_reset(self):
        self.registers.core_reset()
        self.framer.reset()

    # tables
    def random_row(self):
        row = 0
        for t in range(4):
            low = self.rng.randint(-90, 12)
            high = self.rng.randint(-12, 90)
            row |= (low & 0xFF) << (16 * t) | (high & 0xFF) << (16 * t + 8)
        return row

    def load_rows(self, rows_by_bank):
        for bank, rows in enumerate(rows_by_bank):
            for row in sorted(rows):
                value = self.random_row()
                self.write(ptd.bank_address(bank, row, 0), value & 0xFFFFFFFF)
                self.write(ptd.bank_address(bank, row, 1), value >> 32)
                self.loaded[bank].add(row)

    def setting(self):
        return self.registers.ratio, self.registers.tol, self.registers.mask

    def write_mask(self, mask):
        self.write(ptd.SECTOR_MASK, mask)

    # segment stream
    def expect(self, words, configs):
        sectors = ptd.unpack_frame(words)
        for bank in range(ptd.SECTORS):
            for seed in sectors[bank][:ptd.SEEDS]:
                assert not seed.valid or ptd.table_row(seed) in self.loaded[bank], (
                    self.name, bank, seed)
        for n in ptd.CANDIDATES_RANGE:
            for config in configs:
                # a setting without a mask takes the register's
                ratio, tol, mask = (tuple(config) + (self.registers.mask,))[:3]
                self.expected[n].append(ptd.output_words(sectors, self.registers.tables,
                                                         ratio, tol, n, mask))

    def cycles(self, cycles, configs=None, reset_at=None):
        """Append stream words; returns the number of frames marked."""
        configs = configs or [self.setting()]
        marked = 0
        for index, (strobe, data) in enumerate(cycles):
            if index == reset_at:
                self.core_reset()
            words = self.framer.cycle(strobe, data, self.registers.enable)
            mark = words is not None
            if mark:
                self.expect(words, configs)
                marked += 1
            self.words.append(mark << 661 | strobe << 660 | data)
        return marked

    def stream(self, cycles, measure=False):
        start = len(self.words)
        self.cycles(cycles)
        self.op(OP_STREAM, len(self.words) - start, STREAM_MEASURE if measure else 0)

    def strobes(self, count):
        """Strobe high with zero data for count cycles. A stream must follow at once."""
        for _ in range(count):
            assert self.framer.cycle(1, 0, self.registers.enable) is None
        self.op(OP_STROBES, count)

    def repeat(self, frames, passes):
        """Back-to-back frames, stored once and streamed passes times."""
        cycles = self.frame_cycles(frames)
        start = len(self.words)
        self.cycles(cycles)
        marks = [word >> 661 & 1 for word in self.words[start:]]
        for _ in range(passes - 1):
            for (strobe, data), mark in zip(cycles, marks):
                words = self.framer.cycle(strobe, data, self.registers.enable)
                assert (words is not None) == mark
        self.op(OP_REPEAT, len(cycles), passes)

    # frames
    def seed_phi(self, bank):
        return self.rng.choice(sorted(self.loaded[bank])) * 4 + self.rng.randrange(4)

    def random_segment(self, phi=None, valid=None):
        return Segment(int(self.rng.random() < 0.7) if valid is None else valid,
                       self.rng.randrange(4),
                       self.rng.randrange(2048) if phi is None else phi,
                       self.rng.randint(-128, 127))

    def random_frame(self, spacing=None, near_edge=0.3):
        rng = self.rng
        sectors = []
        for bank in range(ptd.SECTORS):
            outers = [self.random_segment() for _ in range(ptd.OUTER)]
            if rng.random() < 0.7:
                phis = sorted(s.phi for s in outers)
                outers = [s._replace(phi=p) for s, p in zip(outers, phis)]
            seeds = [self.random_segment(self.seed_phi(bank), int(rng.random() < 0.85))
                     for _ in range(ptd.SEEDS)]
            sectors.append(seeds + outers)

        # pull an outer segment onto most valid seeds
        for bank in range(ptd.SECTORS):
            for number in range(ptd.SEEDS):
                seed = sectors[bank][number]
                if not seed.valid or rng.random() > 0.8:
                    continue
                dphi = rng.randint(-90, 90) if rng.random() < 0.8 else rng.randint(-8, 8)
                side = rng.choices((0, -1, 1), (1 - 2 * near_edge, near_edge, near_edge))[0]
                offset = 2048 * side
                phi = seed.phi - dphi - offset
                if not 0 <= phi <= 2047:
                    side, offset = 0, 0
                    phi = max(0, min(2047, seed.phi - dphi))
                    dphi = seed.phi - phi
                target = (bank + side) % ptd.SECTORS
                if side < 0:
                    slot = rng.choice((7, 7, 6, 5, rng.randrange(8)))
                elif side > 0:
                    slot = rng.choice((0, 0, 1, 2, rng.randrange(8)))
                else:
                    slot = rng.randrange(8)
                spacing_used = spacing or rng.choice(ptd.RATIO_D)
                slope = round_half_up(16 * dphi, spacing_used)
                sectors[target][ptd.SEEDS + slot] = Segment(
                    1, rng.randrange(4), phi, clamp_slope(slope + rng.randint(-3, 3)))
                sectors[bank][number] = seed._replace(
                    slope=clamp_slope(slope + rng.randint(-3, 3)))
        return sectors

    def junk(self):
        # where junk can fall inside a frame, it must only use loaded rows
        if self.common_rows:
            return self.rng.choice(ptd.pack_frame(self.random_frame()))
        return self.rng.getrandbits(ptd.WORD_BITS)

    def frame_cycles(self, frames, gap=0):
        cycles = []
        for sectors in frames:
            words = ptd.pack_frame(sectors)
            cycles += [(int(k == 0), words[k]) for k in range(4)]
            cycles += [(0, self.junk()) for _ in range(gap)]
        return cycles

    # output
    def save(self, cases=CASES, header=None):
        header = header or "// generated by {}, do not edit\n".format(COMMAND)
        os.makedirs(cases, exist_ok=True)
        with open(os.path.join(cases, self.name + ".prog"), "w") as handle:
            handle.write(header)
            for record in self.records + [(OP_END, 0, 0, 0, 0)]:
                handle.write("".join("%08x" % field for field in record) + "\n")
        with open(os.path.join(cases, self.name + ".seg"), "w") as handle:
            handle.write(header)
            for word in self.words:
                handle.write("%0166x\n" % word)
        # the default CANDIDATES in full, other values as differences only
        base = self.expected[ptd.CANDIDATES_DEFAULT]
        with open(os.path.join(cases, self.name + ".exp"), "w") as handle:
            handle.write(header)
            for words in base:
                handle.write(pack_output(words) + "\n")
        for n, frames in self.expected.items():
            if n == ptd.CANDIDATES_DEFAULT:
                continue
            folder = os.path.join(cases, "c%d" % n)
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, self.name + ".exp"), "w") as handle:
                handle.write(header)
                for index, words in enumerate(frames):
                    if words != base[index]:
                        handle.write("@%x %s\n" % (index, pack_output(words)))


def pack_output(words):
    return "%096x" % (words[3] << 288 | words[2] << 192 | words[1] << 96 | words[0])


def edge_rows(rng, extra):
    return [{0, 511} | {rng.randrange(1, 511) for _ in range(extra)}
            for _ in range(ptd.SECTORS)]


def blank_frame():
    return [[EMPTY] * (ptd.SEEDS + ptd.OUTER) for _ in range(ptd.SECTORS)]


# ----------------------------------------------------------------------------
# Dense-match frames
# ----------------------------------------------------------------------------

LEFT, OWN, RIGHT = 0, 1, 2
DECOY, LOSER, FILLER = "decoy", "loser", "filler"

# seed high, outer high for HH, HL, LH, LL
QUALITY_PAIRS = ((1, 1), (1, 0), (0, 1), (0, 0))

# roles of the seven other slots, counted on from the winner slot
NEIGHBOUR_ROLES = ((DECOY, 0), (DECOY, 1), (LOSER, 0), (DECOY, 1), (DECOY, 0), (LOSER, 1),
                   (FILLER, 1))
OWN_ROLES = ((DECOY, 1), (LOSER, 1), (DECOY, 1), (FILLER, 1), (DECOY, 1), (LOSER, 1),
             (FILLER, 1))

# seed rows kept few, so that the table load stays short
EDGE_ROWS = (1, 4, 8, 12, 17, 22, 26, 30)
SEED_ROWS = {LEFT: EDGE_ROWS, RIGHT: tuple(511 - row for row in EDGE_ROWS),
             OWN: (70, 110, 150, 190, 230, 270, 310, 350, 390, 430)}


def slot_candidates(sectors, sector):
    """The 24 candidates of a seed in slot order, invalid ones in place, as (segment, offset)."""
    left = sectors[(sector + ptd.SECTORS - 1) % ptd.SECTORS][ptd.SEEDS:]
    right = sectors[(sector + 1) % ptd.SECTORS][ptd.SEEDS:]
    return ([(s, -2048) for s in left] + [(s, 0) for s in sectors[sector][ptd.SEEDS:]]
            + [(s, 2048) for s in right])


def best_track(sectors, sector, ratio, tol, forced=None):
    """(class, phi, bend, seed, index) of a sector at 24 candidates, or None.

    forced = (index, class) replaces the class of every pair on that candidate index.
    """
    best = None
    pairs = slot_candidates(sectors, sector)
    for number, seed in enumerate(sectors[sector][:ptd.SEEDS]):
        for index, (outer, offset) in enumerate(pairs):
            if not ptd.pair_match(seed, outer, offset, ratio, tol):
                continue
            dphi = ptd.dphi_of(seed, outer, offset)
            klass = ptd.pair_class(seed, outer)
            if forced is not None and forced[0] == index:
                klass = forced[1]
            key = (klass, abs(dphi), number, index)
            if best is None or key < best[0]:
                best = (key, ptd.saturate(2 * seed.phi - dphi, 0, 4095),
                        ptd.saturate(dphi, -256, 255))
    if best is None:
        return None
    (klass, _, number, index), phi, bend = best
    return klass, phi, bend, number, index


def visible(track):
    return None if track is None else track[:3]


class DenseCase:
    """One seed of one sector whose best pair must sit on a chosen candidate index."""

    def __init__(self, sector, number, index, klass):
        self.sector = sector
        self.number = number
        self.index = index
        self.klass = klass
        self.decoys = []
        self.shadow = False


def dense_values(rng, kind, spacing, tol):
    """Seed phi and slope with the dphi values that match it, split by side."""
    while True:
        if kind == LEFT:
            slope = rng.randint(6, 100)
        elif kind == RIGHT:
            slope = rng.randint(-100, -6)
        else:
            slope = rng.choice((-1, 1)) * rng.randint(6, 100)
        values = [d for d in range(-256, 256) if ptd.in_band(slope, d, spacing, tol)]
        if len(values) < 4 or min(values) * max(values) <= 0:
            continue
        if kind == LEFT:
            # own pairs need dphi <= seed phi, left pairs dphi > seed phi
            boundary = values[-4]
            return boundary, slope, [d for d in values if d <= boundary], values[-3:]
        if kind == RIGHT:
            # own pairs need dphi >= seed phi - 2047, right pairs below that
            boundary = values[3]
            return 2047 + boundary, slope, [d for d in values if d >= boundary], values[:3]
        phi = 4 * rng.choice(SEED_ROWS[OWN]) + rng.randrange(4)
        return phi, slope, values, values


def dense_frame(program, kind, winner_slot, number, ratio, tol):
    """Every sector tests one seed on candidate index 8 kind + winner_slot."""
    rng = program.rng
    spacing = ptd.RATIO_D[ratio]
    index = 8 * kind + winner_slot
    roles = OWN_ROLES if kind == OWN else NEIGHBOUR_ROLES
    sectors = blank_frame()
    cases = []

    for sector in range(ptd.SECTORS):
        seed_high, outer_high = QUALITY_PAIRS[(2 * (sector % 2) + number + index) % 4]
        klass = 2 - seed_high - outer_high
        case = DenseCase(sector, number, index, klass)
        while True:
            seed_phi, seed_slope, own_values, side_values = dense_values(rng, kind, spacing, tol)
            if ptd.table_row(Segment(1, 0, seed_phi, 0)) in SEED_ROWS[kind]:
                break
        seed = Segment(1, rng.choice((2, 3)) if seed_high else rng.choice((0, 1)), seed_phi,
                       seed_slope)
        sectors[sector][number] = seed
        winner_values = sorted(side_values, key=abs)
        winner_dphi = winner_values[len(winner_values) // 2] if kind != OWN else \
            winner_values[rng.randrange(2, len(winner_values) - 2)]

        def place(slot, on_side, dphi, pair_class, valid):
            side = kind if on_side else OWN
            offset = (side - 1) * 2048
            target = (sector + side - 1) % ptd.SECTORS
            high = 2 - pair_class - seed_high
            assert high in (0, 1)
            low_slope, high_slope = slope_limits(dphi, spacing, tol)
            outer = Segment(valid, rng.choice((2, 3)) if high else rng.choice((0, 1)),
                            seed_phi - dphi - offset, rng.randint(low_slope, high_slope))
            assert 0 <= outer.phi <= 2047
            sectors[target][ptd.SEEDS + slot] = outer
            return 8 * side + slot

        place(winner_slot, True, winner_dphi, klass, 1)
        classes = (0, 1) if seed_high else (1, 2)
        for step, (role, on_side) in enumerate(roles, 1):
            slot = (winner_slot + step) % ptd.OUTER
            values = side_values if on_side else own_values
            if role == DECOY:
                options = [(c, d) for c in classes if c <= klass for d in values
                           if c < klass or abs(d) < abs(winner_dphi)]
            elif role == LOSER:
                options = [(c, d) for c in classes if c >= klass for d in values
                           if d != winner_dphi and (c > klass or abs(d) > abs(winner_dphi))]
            else:
                options = []
            if options:
                pair_class, dphi = rng.choice(options)
                position = place(slot, on_side, dphi, pair_class, int(role == LOSER))
                if role == DECOY:
                    case.decoys.append(position)
            elif kind != OWN and not on_side:
                # own-sector segment far from every tested seed
                sectors[sector][ptd.SEEDS + slot] = program.random_segment(
                    rng.randint(600, 1400))
            else:
                target = (sector + kind - 1) % ptd.SECTORS if on_side else sector
                sectors[target][ptd.SEEDS + slot] = program.random_segment(
                    (seed_phi + rng.randint(500, 1500)) % 2048 if kind == OWN
                    else rng.randint(600, 1400), valid=0)

        # the other seed: out of reach, invalid, or an invalid better copy
        other = 1 - number
        choice = rng.randrange(3)
        if choice == 2 and not seed_high:
            sectors[sector][other] = seed._replace(valid=0, quality=rng.choice((2, 3)))
            case.shadow = True
        elif choice == 1:
            sectors[sector][other] = program.random_segment(valid=0)
        else:
            rows = [row for row in SEED_ROWS[OWN] if abs(4 * row - seed_phi) > 500]
            far = 4 * rng.choice(rows) + rng.randrange(4)
            sectors[sector][other] = Segment(1, rng.randrange(4), far, rng.randint(-128, 127))
        cases.append(case)

    return sectors, cases


def dense_case_holds(sectors, case, ratio, tol):
    """The case's winner shows on the outputs, and so does any fault on it or a decoy."""
    track = best_track(sectors, case.sector, ratio, tol)
    if track is None or track[3:] != (case.number, case.index) or track[0] != case.klass:
        return False
    word = ptd.unpack_sector_word(ptd.sector_word(sectors, case.sector, ptd.empty_tables(),
                                                  ratio, tol))
    assert (word["code"], word["phi"], word["bend"]) == track[:3]
    shown = visible(track)

    for klass in range(3):
        if klass != case.klass and visible(best_track(
                sectors, case.sector, ratio, tol, (case.index, klass))) == shown:
            return False
    candidates = slot_candidates(sectors, case.sector)
    for position in case.decoys:
        outer = candidates[position][0]
        assert not outer.valid
        side, slot = divmod(position, 8)
        changed = [list(lane) for lane in sectors]
        target = (case.sector + side - 1) % ptd.SECTORS
        changed[target][ptd.SEEDS + slot] = outer._replace(valid=1)
        if visible(best_track(changed, case.sector, ratio, tol)) == shown:
            return False
    if case.shadow:
        changed = [list(lane) for lane in sectors]
        other = 1 - case.number
        changed[case.sector][other] = changed[case.sector][other]._replace(valid=1)
        if visible(best_track(changed, case.sector, ratio, tol)) == shown:
            return False
    return True


def dense_frames(program, ratio, tol):
    """Each candidate index with each seed, the four quality pairs over an engine's slots."""
    frames = []
    winners = set()
    decoys = set()
    for index in range(24):
        for number in range(ptd.SEEDS):
            kind, slot = divmod(index, 8)
            for _ in range(200):
                sectors, cases = dense_frame(program, kind, slot, number, ratio, tol)
                if all(dense_case_holds(sectors, case, ratio, tol) for case in cases):
                    break
            else:
                raise RuntimeError("no dense frame for index %d, seed %d" % (index, number))
            frames.append(sectors)
            for case in cases:
                engine = case.sector // 2
                seed = sectors[case.sector][case.number]
                outer = slot_candidates(sectors, case.sector)[case.index][0]
                winners.add((engine, case.index, ptd.is_high(seed.quality),
                             ptd.is_high(outer.quality)))
                decoys.update((engine, position) for position in case.decoys)

    # every pair unit of every engine wins with HH, HL, LH and LL and holds a decoy
    assert len(winners) == ptd.ENGINES * 24 * 4, len(winners)
    assert len(decoys) == ptd.ENGINES * 24, len(decoys)
    return frames


def seed_rows(frames):
    rows = [set() for _ in range(ptd.SECTORS)]
    for sectors in frames:
        for bank in range(ptd.SECTORS):
            for seed in sectors[bank][:ptd.SEEDS]:
                if seed.valid:
                    rows[bank].add(ptd.table_row(seed))
    return rows


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def workload():
    program = Program("workload", 11)
    program.op(OP_WATCHDOG, 400)
    program.configure(1, 2)
    program.load_rows(edge_rows(program.rng, 4))
    program.enable()
    program.read(ptd.CTRL)
    program.read(ptd.CONFIG)
    frames = [program.random_frame(spacing=18) for _ in range(256)]
    program.stream(program.frame_cycles(frames), measure=True)
    program.op(OP_DRAIN)
    program.read_counters()
    return program


def tables():
    program = Program("tables", 12)
    program.op(OP_WATCHDOG, 200)
    rng = program.rng
    entries = []
    for table in range(ptd.ENGINES):
        for entry in (0, 1, 511, 512, 513, 1023, rng.randrange(1024), rng.randrange(1024)):
            entries.append((table, entry))
    entries = sorted(set(entries))

    # both halves of every entry
    values = {}
    for table, entry in entries:
        for half in range(2):
            value = rng.getrandbits(32)
            values[table, entry, half] = value
            program.write(ptd.table_address(table, entry, half), value)
    order = list(values)
    rng.shuffle(order)
    for table, entry, half in order:
        program.read(ptd.table_address(table, entry, half))

    # one half rewritten, the other kept
    for table, entry in entries[::3]:
        half = rng.randrange(2)
        program.write(ptd.table_address(table, entry, half), rng.getrandbits(32))
        program.read(ptd.table_address(table, entry, 1 - half))
        program.read(ptd.table_address(table, entry, half))

    # registers and reserved bits
    program.read(ptd.ID)
    program.read(ptd.CTRL)
    program.read(ptd.CONFIG)
    program.write(ptd.CONFIG, 0xFFFFFFFF)
    program.read(ptd.CONFIG)
    program.write(ptd.CONFIG, 0x00000021)
    program.read(ptd.CONFIG)
    program.write(ptd.CTRL, 0xFFFFFFFE)
    program.read(ptd.CTRL)
    program.write(ptd.CTRL, 0xFFFFFFFF)
    program.read(ptd.CTRL)
    program.write(ptd.CTRL, 0)
    program.read(ptd.CTRL)
    program.read_counters()
    return program


def config_changes():
    program = Program("config", 13)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    program.load_rows(edge_rows(rng, 2))
    program.configure(0, 0)
    program.enable()

    # every ratio and tol with back-to-back frames between writes
    pairs = [(ratio, tol) for ratio in range(4) for tol in range(4)]
    rng.shuffle(pairs)
    for ratio, tol in pairs:
        program.configure(ratio, tol)
        frames = [program.random_frame() for _ in range(3)]
        program.stream(program.frame_cycles(frames))
    program.op(OP_DRAIN)

    # writes landing while frames are in flight
    changes = [(0, 3), (2, 0), (1, 1), (3, 2), (0, 0), (2, 3)]
    configs = [(program.registers.ratio, program.registers.tol)] + changes
    frames = [program.random_frame() for _ in range(64)]
    cycles = program.frame_cycles(frames)
    program.cycles(cycles, configs=configs)
    program.op(OP_CONFIG_STREAM, len(cycles), len(changes))
    for number, (ratio, tol) in enumerate(changes):
        program.op(OP_CONFIG_AT, 12 + 45 * number + (number % 4), config_value(ratio, tol))
    program.registers.write(ptd.CONFIG, config_value(*changes[-1]))
    program.op(OP_DRAIN)
    program.read(ptd.CONFIG)
    program.read_counters()
    return program


def band_limits(slope, spacing, tol):
    low = -((-spacing * (2 * slope - 2 * tol - 1)) // 32)
    high = -((-spacing * (2 * slope + 2 * tol + 1)) // 32) - 1
    return low, high


def slope_limits(dphi, spacing, tol):
    slopes = [s for s in range(-128, 128) if ptd.in_band(s, dphi, spacing, tol)]
    return (slopes[0], slopes[-1]) if slopes else (None, None)


def band():
    program = Program("band", 14)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    program.load_rows([{250, 251} for _ in range(ptd.SECTORS)])
    program.enable()

    def one_pair_frames(cases):
        # one seed and one own outer segment per sector
        frames = []
        for start in range(0, len(cases), ptd.SECTORS):
            sectors = blank_frame()
            for bank, (seed_slope, outer_slope, dphi) in enumerate(cases[start:start + ptd.SECTORS]):
                phi = 1000 + rng.randrange(8)
                quality = rng.randrange(4), rng.randrange(4)
                sectors[bank][rng.randrange(2)] = Segment(1, quality[0], phi, seed_slope)
                sectors[bank][ptd.SEEDS + rng.randrange(8)] = Segment(1, quality[1], phi - dphi,
                                                                      outer_slope)
            frames.append(sectors)
        return frames

    # manual example, its mirror and the negative slopes
    program.configure(0, 3)
    cases = [(20, 20, 20), (20, 20, -20), (-20, -20, -20), (-20, -20, 20)] * 3
    program.stream(program.frame_cycles(one_pair_frames(cases)))

    # each spacing and tol at both band edges
    slopes = (-128, -77, -20, -1, 0, 1, 20, 127)
    for ratio in range(4):
        for tol in range(4):
            spacing = ptd.RATIO_D[ratio]
            cases = []
            for slope in slopes:
                low, high = band_limits(slope, spacing, tol)
                for dphi in (low - 1, low, high, high + 1):
                    cases.append((slope, slope, dphi))
                for dphi in (low, high):
                    first, last = slope_limits(dphi, spacing, tol)
                    if last < 127:
                        cases.append((slope, last + 1, dphi))
                    if first > -128:
                        cases.append((first - 1, slope, dphi))
            rng.shuffle(cases)
            program.configure(ratio, tol)
            program.stream(program.frame_cycles(one_pair_frames(cases), gap=rng.randrange(3)))
    program.op(OP_DRAIN)
    program.read_counters()
    return program


def ring():
    program = Program("ring", 15)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    rows = [{0, 1, 24, 25, 50, 510, 511} for _ in range(ptd.SECTORS)]
    program.load_rows(rows)
    program.configure(0, 3)
    program.enable()
    frames = []

    # candidate index tie, left neighbour against own
    for sector in (1, 0, 7):
        sectors = blank_frame()
        left = (sector + 11) % 12
        sectors[sector][0] = Segment(1, 2, 1, 0)
        sectors[sector][ptd.SEEDS + 0] = Segment(1, 2, 3, 0)
        sectors[left][ptd.SEEDS + 7] = Segment(1, 2, 2047, 0)
        frames.append(sectors)

    # two seeds on one candidate, and seeds on different indices
    sectors = blank_frame()
    sectors[5][0] = Segment(1, 0, 101, 0)
    sectors[5][1] = Segment(1, 0, 99, 0)
    sectors[5][ptd.SEEDS + 4] = Segment(1, 1, 100, 0)
    sectors[8][0] = Segment(1, 3, 101, 0)
    sectors[8][1] = Segment(1, 3, 203, 0)
    sectors[8][ptd.SEEDS + 2] = Segment(1, 2, 204, 0)
    sectors[8][ptd.SEEDS + 5] = Segment(1, 3, 100, 0)
    sectors[10][0] = Segment(1, 1, 99, 0)
    sectors[10][1] = Segment(1, 1, 101, 0)
    sectors[10][ptd.SEEDS + 6] = Segment(1, 3, 100, 0)
    frames.append(sectors)

    # ring wrap and phi saturation
    for seed_phi, outer_phi in ((2040, 3), (2047, 2047), (2045, 0), (2046, 40)):
        sectors = blank_frame()
        sectors[11][0] = Segment(1, 3, seed_phi, 0)
        sectors[0][ptd.SEEDS + rng.randrange(8)] = Segment(1, 3, outer_phi, 0)
        sectors[0][1] = Segment(1, 2, 2047 - seed_phi, 0)
        sectors[11][ptd.SEEDS + 7] = Segment(1, 1, 2047 - outer_phi, 0)
        frames.append(sectors)

    # lone neighbour segments in the far slots
    sectors = blank_frame()
    sectors[4][0] = Segment(1, 3, 5, 0)
    sectors[3][ptd.SEEDS + 0] = Segment(1, 3, 2044, 0)
    sectors[8][1] = Segment(1, 2, 2044, 0)
    sectors[9][ptd.SEEDS + 7] = Segment(1, 2, 3, 0)
    frames.append(sectors)

    # nearest valid segments win over better ones further in
    sectors = blank_frame()
    sectors[2][0] = Segment(1, 3, 2, 0)
    for slot, phi in ((0, 2047), (3, 2040), (6, 2036), (7, 2033)):
        sectors[1][ptd.SEEDS + slot] = Segment(1, 3, phi, 0)
    sectors[6][1] = Segment(1, 3, 2045, 0)
    for slot, phi in ((0, 9), (1, 6), (4, 4), (7, 0)):
        sectors[7][ptd.SEEDS + slot] = Segment(1, 3, phi, 0)
    frames.append(sectors)
    program.stream(program.frame_cycles(frames, gap=1))

    # full neighbours with one matching slot, to place every list boundary
    frames = []
    for slot in range(ptd.OUTER):
        for side in (-1, 1):
            sectors = blank_frame()
            for bank in range(ptd.SECTORS):
                for other in range(ptd.OUTER):
                    sectors[bank][ptd.SEEDS + other] = Segment(1, 2, 800 + 40 * other, 100)
                edge_phi = 2046 if side < 0 else 1
                sectors[bank][ptd.SEEDS + slot] = Segment(1, 3, edge_phi, 0)
                seed_phi = 1 if side < 0 else 2046
                sectors[bank][0 if side < 0 else 1] = Segment(1, 3, seed_phi, 0)
            frames.append(sectors)
    program.stream(program.frame_cycles(frames))

    # random frames crowded at the sector edges
    for ratio, tol in ((0, 3), (2, 1)):
        program.configure(ratio, tol)
        frames = [program.random_frame(near_edge=0.45) for _ in range(24)]
        program.stream(program.frame_cycles(frames))
    program.op(OP_DRAIN)
    program.read_counters()
    return program


def framing():
    program = Program("framing", 16)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    program.load_rows([{0, 100, 511}] * ptd.SECTORS)
    program.common_rows = True
    program.configure(2, 2)
    program.enable()

    def frame_words():
        return ptd.pack_frame(program.random_frame())

    def word(strobe, data=None):
        return strobe, program.junk() if data is None else data

    # frame, gap, strobes cut short at word 1, 2 and 3, missing strobe
    cycles = []
    for cut in (None, 1, 2, 3, None):
        words = frame_words()
        cycles += [word(int(k == 0), words[k]) for k in range(4 if cut is None else cut)]
        if cut is None:
            cycles += [word(0) for _ in range(rng.randrange(1, 4))]
    words = frame_words()
    cycles += [word(0, words[k]) for k in range(4)]
    words = frame_words()
    cycles += [word(int(k == 0), words[k]) for k in range(4)]
    program.stream(cycles)

    # random strobes
    cycles = []
    for _ in range(240):
        strobe = int(rng.random() < 0.35)
        data = frame_words()[0] if rng.random() < 0.5 else program.junk()
        cycles.append((strobe, data))
    words = frame_words()
    cycles += [word(int(k == 0), words[k]) for k in range(4)]
    program.stream(cycles)
    program.op(OP_DRAIN)
    program.read_counters()

    # strobes ignored while processing is disabled
    program.enable(False)
    frames = [program.random_frame() for _ in range(6)]
    program.stream(program.frame_cycles(frames, gap=1))
    program.op(OP_DRAIN)
    program.read_counters()

    # processing disabled in the middle of back-to-back frames
    program.enable()
    frames = [program.random_frame() for _ in range(40)]
    cycles = program.frame_cycles(frames)
    program.cycles(cycles)
    program.op(OP_DISABLE_STREAM, len(cycles), 30, program.framer.frames - len(frames))
    program.op(OP_DRAIN)
    return program


def ahb_errors():
    program = Program("ahb_errors", 17)
    program.op(OP_WATCHDOG, 200)
    table_word = ptd.table_address(3, 700, 1)
    program.write(table_word, 0x5A5AA5A5)
    program.configure(1, 1)

    # sizes other than a word, read and write
    for size in (0, 1, 3, 4, 5, 6, 7):
        for address in (ptd.CONFIG, table_word, ptd.CTRL):
            for write in (1, 0):
                program.op(OP_ERROR_XFER, address, 0xFFFFFFFF, size, write)
    # unaligned
    for offset in (1, 2, 3):
        for address in (ptd.CONFIG, table_word, ptd.CTRL):
            for write in (1, 0):
                program.op(OP_ERROR_XFER, address + offset, 0xFFFFFFFF, 2, write)
    # unmapped
    for address in (0x01C, 0x018, 0x020, 0x0FC, 0x100, 0x1000, 0x8000, 0xFFFC,
                    0x1C000, 0x1C008, 0x1E004, 0x1FFFC):
        for write in (1, 0):
            program.op(OP_ERROR_XFER, address, 0xFFFFFFFF, 2, write)
    program.read(ptd.CONFIG)
    program.read(ptd.CTRL)
    program.read(table_word)

    # transfers that must not be taken
    for mode in (NO_TAKE_IDLE, NO_TAKE_BUSY, NO_TAKE_UNSELECTED, NO_TAKE_NOT_READY):
        program.op(OP_NO_TAKE, ptd.CONFIG, 0x32, mode, 1)
        program.op(OP_NO_TAKE, table_word, 0x12345678, mode, 1)
        program.op(OP_NO_TAKE, ptd.CTRL, 1, mode, 1)
        program.op(OP_NO_TAKE, ptd.ID, 0, mode, 0)
    program.read(ptd.CONFIG)
    program.read(ptd.CTRL)
    program.read(table_word)

    # read-only registers ignore writes
    for address in (ptd.FRAMES, ptd.FRAME_ERRORS, ptd.ID):
        program.op(OP_WRITE, address, 0xFFFFFFFF)
        program.read(address)

    # an error followed at once by a legal access
    program.op(OP_ERROR_XFER, ptd.CONFIG, 0x11, 0, 1)
    program.configure(2, 3)
    program.op(OP_ERROR_XFER, 0x018, 0, 2, 0)
    program.read(ptd.CONFIG)
    program.read(ptd.ID)
    return program


def core_reset():
    program = Program("core_reset", 18)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    program.load_rows(edge_rows(rng, 1))
    program.configure(1, 3)
    program.enable()

    # core reset in the middle of back-to-back frames
    frames = [program.random_frame() for _ in range(80)]
    cycles = program.frame_cycles(frames)
    reset_at = 150
    program.cycles(cycles, reset_at=reset_at)
    program.op(OP_STREAM_BG, len(cycles))
    program.op(OP_CORE_RESET, reset_at, CORE_RESET_CYCLES)
    program.op(OP_WAIT_READY)
    program.read(ptd.CTRL)
    program.read(ptd.CONFIG)
    program.op(OP_WAIT_STREAM)
    program.op(OP_DRAIN)
    program.read_counters()

    # frames only after processing is enabled again
    program.configure(2, 1)
    program.enable()
    frames = [program.random_frame() for _ in range(12)]
    program.stream(program.frame_cycles(frames, gap=rng.randrange(3)))
    program.op(OP_DRAIN)
    program.read_counters()

    # core reset while a table access is outstanding or before it is taken
    spare = ptd.bank_address(6, 300, 0)
    for index in range(6):
        program.write(spare + 8 * index, rng.getrandbits(32))
    for delay, write in ((12, 1), (12, 0), (-5, 1), (-30, 1), (15, 1)):
        old = program.registers.read(spare)[1]
        new = rng.getrandbits(32)
        program.op(OP_RESET_IN_XFER, spare, new, write, delay)
        program.core_reset()
        program.op(OP_WAIT_READY)
        if write and delay > 0:
            program.op(OP_READ_EITHER, spare, old, new)
            program.write(spare, new)
        program.read(spare)
        program.read(ptd.CTRL)
        spare += 8

    # table write and read during frames, then a core reset
    program.configure(0, 2)
    program.enable()
    frames = [program.random_frame() for _ in range(40)]
    cycles = program.frame_cycles(frames)
    program.cycles(cycles)
    program.op(OP_STREAM_BG, len(cycles))
    program.write(spare, 0x0BADCAFE)
    program.read(spare)
    program.op(OP_WAIT_STREAM)
    program.op(OP_DRAIN)
    program.read_counters()

    # core resets at known phases after a clk_core edge, inside output bursts
    for number, (assert_ps, release_ps) in enumerate(((400, 7400), (2600, 300), (4300, 5100),
                                                      (6900, 2200), (7600, 3800))):
        program.configure(rng.randrange(4), rng.randrange(4))
        program.enable()
        frames = [program.random_frame() for _ in range(24)]
        cycles = program.frame_cycles(frames)
        offset = 40 + 9 * number
        program.cycles(cycles, reset_at=offset + 1)
        program.op(OP_STREAM_BG, len(cycles))
        program.op(OP_TIMED_RESET, offset, assert_ps, 6 + 2 * number, release_ps)
        program.read(ptd.CTRL)
        program.read(ptd.CONFIG)
        program.op(OP_WAIT_STREAM)
        program.op(OP_DRAIN)
        program.read_counters()
    return program


def ahb_reset():
    program = Program("ahb_reset", 19)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    program.load_rows(edge_rows(rng, 1))
    program.configure(3, 1)
    program.enable()
    words = {}
    for index in range(8):
        address = ptd.bank_address(index, 400 + index, index & 1)
        words[address] = rng.getrandbits(32)
        program.write(address, words[address])
    addresses = sorted(words)

    # AHB resets during table reads while frames run
    frames = [program.random_frame() for _ in range(120)]
    cycles = program.frame_cycles(frames)
    program.cycles(cycles)
    program.op(OP_STREAM_BG, len(cycles))
    for number, (delay, length) in enumerate(((1, 1), (2, 1), (3, 2), (4, 1), (6, 3), (2, 4))):
        interrupted = addresses[number % len(addresses)]
        follow = addresses[(number + 3) % len(addresses)]
        program.op(OP_HRESET, interrupted, delay, length)
        if number % 2:
            value = rng.getrandbits(32)
            program.registers.write(follow, value)
            words[follow] = value
            program.op(OP_FOLLOW, follow, value, 1)
            program.read(follow)
        else:
            program.op(OP_FOLLOW, follow, words[follow], 0)
    program.op(OP_WAIT_STREAM)
    program.op(OP_DRAIN)
    program.read(ptd.CTRL)
    program.read(ptd.CONFIG)
    program.read_counters()
    for address in addresses:
        program.read(address)
    return program


def short_reset():
    program = Program("short_reset", 20)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    program.load_rows(edge_rows(rng, 1))
    for length, delay in ((1, 0), (2, 0), (3, 1), (1, 2), (4, 3), (2, 5), (1, 7),
                          (3, 9), (2, 12), (1, 16)):
        value = config_value(rng.randrange(1, 4), rng.randrange(4))
        program.op(OP_SHORT_RESET, length, delay, value)
        program.core_reset()
        program.configure(rng.randrange(4), rng.randrange(4))
        program.enable()
        frames = [program.random_frame() for _ in range(3)]
        program.stream(program.frame_cycles(frames))
        program.op(OP_DRAIN)
        program.read_counters()
    return program


def dense():
    program = Program("dense", 21)
    program.op(OP_WATCHDOG, 400)
    settings = ((2, 3), (0, 2))
    passes = [dense_frames(program, ratio, tol) for ratio, tol in settings]
    rows = seed_rows(sum(passes, []))
    program.load_rows(rows)
    program.enable()
    for (ratio, tol), frames in zip(settings, passes):
        program.configure(ratio, tol)
        program.stream(program.frame_cycles(frames))
        program.op(OP_DRAIN)
    program.read_counters()
    return program


def test_mode():
    program = Program("test_mode", 22)
    program.op(OP_WATCHDOG, 400)
    program.op(OP_TEST_MODE, 1)
    rng = program.rng
    dense_set = dense_frames(program, 2, 3)
    rows = seed_rows(dense_set)
    for bank, extra in enumerate(edge_rows(rng, 2)):
        rows[bank] |= extra
    program.load_rows(rows)
    program.configure(2, 3)
    program.enable()

    # function unchanged
    frames = [program.random_frame() for _ in range(24)]
    program.stream(program.frame_cycles(frames) + program.frame_cycles(dense_set))
    program.op(OP_DRAIN)
    program.read_counters()

    # core reset with clk_core stopped in an output burst
    frames = [program.random_frame() for _ in range(24)]
    cycles = program.frame_cycles(frames)
    offset = 50
    program.cycles(cycles, reset_at=offset)
    program.op(OP_STREAM_BG, len(cycles))
    program.op(OP_STOPPED_RESET, offset, 30)
    program.read(ptd.CTRL)
    program.read(ptd.CONFIG)
    program.op(OP_WAIT_STREAM)
    program.op(OP_DRAIN)
    program.read_counters()

    # core reset with the clock running, acting in the same cycle
    program.configure(1, 1)
    program.enable()
    frames = [program.random_frame() for _ in range(24)]
    cycles = program.frame_cycles(frames)
    offset = 45
    program.cycles(cycles, reset_at=offset + 1)
    program.op(OP_STREAM_BG, len(cycles))
    program.op(OP_TIMED_RESET, offset, 1700, 7, 5900)
    program.read(ptd.CTRL)
    program.read(ptd.CONFIG)
    program.op(OP_WAIT_STREAM)
    program.op(OP_DRAIN)
    program.read_counters()

    # frames after the resets
    program.configure(0, 3)
    program.enable()
    frames = [program.random_frame() for _ in range(16)]
    program.stream(program.frame_cycles(frames, gap=1))
    program.op(OP_DRAIN)
    program.read_counters()
    return program


# ----------------------------------------------------------------------------
# Counter limits
# ----------------------------------------------------------------------------

# FRAME_ERRORS is 16 bits and saturates, FRAMES is 32 bits and wraps
ERRORS_MAX = 0xFFFF
FRAMES_16_BITS = 0xFFFF


def cut_then_frame(program):
    """Word 0 of a frame, then a whole frame whose strobe abandons it."""
    cut = ptd.pack_frame(program.random_frame())
    return [(1, cut[0])] + program.frame_cycles([program.random_frame()])


def strobe_run(program, count):
    """count strobes in a row, then words 1 to 3 that complete the frame the last one started."""
    program.strobes(count)
    words = ptd.pack_frame(program.random_frame())
    program.stream([(0, words[k]) for k in range(1, 4)])


def error_limit():
    program = Program("error_limit", 23)
    program.op(OP_WATCHDOG, 1500)
    rng = program.rng
    program.load_rows([{0, 511} | {rng.randrange(1, 511) for _ in range(3)}] * ptd.SECTORS)
    program.configure(1, 2)
    program.enable()

    # counters below the limit
    program.stream(program.frame_cycles([program.random_frame() for _ in range(4)]))
    program.op(OP_DRAIN)
    program.read_counters()

    # every strobe after the first abandons a frame, up to one short of the limit
    strobe_run(program, ERRORS_MAX - program.framer.errors)
    program.op(OP_DRAIN)
    program.read_counters()
    assert program.framer.errors == ERRORS_MAX - 1

    # the last error, read twice, and one past it
    program.stream(cut_then_frame(program))
    program.op(OP_DRAIN)
    program.read_counters()
    program.read(ptd.FRAME_ERRORS)
    program.stream(cut_then_frame(program))
    program.op(OP_DRAIN)
    program.read_counters()

    # errors past the limit, alone and among frames
    strobe_run(program, 3000)
    cycles = []
    for _ in range(160):
        strobe = int(rng.random() < 0.35)
        cycles.append((strobe, ptd.pack_frame(program.random_frame())[rng.randrange(4)]))
    cycles += program.frame_cycles([program.random_frame()])
    program.stream(cycles)
    program.op(OP_DRAIN)
    program.read_counters()

    # frames still taken and counted at the limit
    program.stream(program.frame_cycles([program.random_frame() for _ in range(16)]))
    program.op(OP_DRAIN)
    program.read_counters()

    # a core reset clears the saturated count, which then counts again
    program.op(OP_SHORT_RESET, 2, 0, config_value(2, 3))
    program.core_reset()
    program.read_counters()
    program.configure(0, 1)
    program.enable()
    program.stream(cut_then_frame(program))
    program.op(OP_DRAIN)
    program.read_counters()
    return program


def frame_limit():
    program = Program("frame_limit", 24)
    program.op(OP_WATCHDOG, 3000)
    program.load_rows(edge_rows(program.rng, 4))
    program.configure(2, 1)
    program.enable()

    # 65,535 frames back to back, a block of five sent 13,107 times
    block = [program.random_frame() for _ in range(5)]
    program.repeat(block, FRAMES_16_BITS // len(block))
    program.op(OP_DRAIN)
    program.read_counters()
    assert program.framer.frames == FRAMES_16_BITS

    # the carry into bit 16
    program.stream(program.frame_cycles([program.random_frame()]))
    program.op(OP_DRAIN)
    program.read_counters()

    # on from there, with gaps and a framing error that must leave FRAMES alone
    program.stream(program.frame_cycles([program.random_frame() for _ in range(3)], gap=2)
                   + cut_then_frame(program))
    program.op(OP_DRAIN)
    program.read_counters()
    program.read(ptd.FRAMES)
    return program


# ----------------------------------------------------------------------------
# Sector mask
# ----------------------------------------------------------------------------

MASK_ROWS = (0, 100, 200, 250, 300, 511)
CODE_NONE = ptd.pack_sector_word([0] * 4, 7, 0, 0)


def edge_pairs_frame(sector):
    """Pairs of a sector with both neighbours, each beating a worse pair of that neighbour.

    With RATIO 0 and TOL 0 a pair matches only where dphi equals both slopes, so
    every slope below is used by exactly one pair.
    """
    left = (sector + ptd.SECTORS - 1) % ptd.SECTORS
    right = (sector + 1) % ptd.SECTORS
    far = (sector + 6) % ptd.SECTORS
    outer = ptd.SEEDS
    sectors = blank_frame()

    # own pair, and the sector's seed 1 on the right neighbour's slot 0
    sectors[sector][0] = Segment(1, 3, 400, 4)
    sectors[sector][outer + 3] = Segment(1, 3, 396, 4)
    sectors[sector][1] = Segment(1, 2, 2044, -4)
    sectors[right][outer + 0] = Segment(1, 3, 0, -4)

    # left neighbour: seed 0 on the sector's slot 0, seed 1 on a worse own pair
    sectors[left][0] = Segment(1, 3, 2045, -5)
    sectors[sector][outer + 0] = Segment(1, 3, 2, -5)
    sectors[left][1] = Segment(1, 3, 1000, 7)
    sectors[left][outer + 2] = Segment(1, 3, 993, 7)

    # right neighbour: seed 1 on the sector's slot 7, seed 0 on a worse own pair
    sectors[right][1] = Segment(1, 2, 3, 6)
    sectors[sector][outer + 7] = Segment(1, 3, 2045, 6)
    sectors[right][0] = Segment(1, 3, 1200, 8)
    sectors[right][outer + 4] = Segment(1, 1, 1192, 8)

    # a sector the mask must leave alone
    sectors[far][0] = Segment(1, 1, 800, 2)
    sectors[far][outer + 1] = Segment(1, 2, 798, 2)
    return sectors


def sector_words(frame, tables, ratio, tol, mask, candidates=ptd.CANDIDATES_DEFAULT):
    return [ptd.sector_word(frame, s, tables, ratio, tol, candidates, mask)
            for s in range(ptd.SECTORS)]


def check_edge_pairs(frame, sector, tables, mask):
    """The mask of the sector takes its own word and both neighbours' pairs with it."""
    left = (sector + ptd.SECTORS - 1) % ptd.SECTORS
    right = (sector + 1) % ptd.SECTORS
    for n in ptd.CANDIDATES_RANGE:
        clear = sector_words(frame, tables, 0, 0, 0, n)
        masked = sector_words(frame, tables, 0, 0, mask, n)
        assert masked[sector] == CODE_NONE != clear[sector]
        for neighbour, winner in ((left, 1), (right, 0)):
            before = ptd.unpack_sector_word(clear[neighbour])
            after = ptd.unpack_sector_word(masked[neighbour])
            seed = frame[neighbour][winner]
            assert after["code"] != 7 and after["phi"] != before["phi"], (n, neighbour)
            assert after["bend"] == seed.slope, (n, neighbour, after)
        for other in range(ptd.SECTORS):
            if other not in (left, sector, right) and not mask >> other & 1:
                assert masked[other] == clear[other]


def mask_ring():
    program = Program("mask_ring", 25)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    rows = edge_rows(rng, 2)
    for bank in rows:
        bank.update(MASK_ROWS)
    program.load_rows(rows)
    tables = program.registers.tables
    program.configure(0, 0)
    program.enable()

    # an interior sector, then sector 0 and sector 11 across the wrap
    for sector in (5, 0, 11):
        frame = edge_pairs_frame(sector)
        check_edge_pairs(frame, sector, tables, 1 << sector)
        program.write_mask(0)
        program.stream(program.frame_cycles([frame]))
        program.write_mask(1 << sector)
        program.read(ptd.SECTOR_MASK)
        program.stream(program.frame_cycles([frame, edge_pairs_frame((sector + 6) % 12)]
                                            + [program.random_frame() for _ in range(2)]))

    # both sides of the wrap at once
    program.write_mask(0x801)
    program.stream(program.frame_cycles([edge_pairs_frame(0), edge_pairs_frame(11)], gap=1))

    # every sector masked
    program.write_mask(0xFFF)
    frames = [edge_pairs_frame(5)] + [program.random_frame() for _ in range(5)]
    for frame in frames:
        assert sector_words(frame, tables, 0, 0, 0xFFF) == [CODE_NONE] * ptd.SECTORS
    program.stream(program.frame_cycles(frames))

    # each sector alone, crowded at the edges
    program.configure(0, 3)
    for sector in range(ptd.SECTORS):
        program.write_mask(1 << sector)
        program.stream(program.frame_cycles(
            [program.random_frame(near_edge=0.45) for _ in range(3)]))

    # random masks and settings
    for number in range(24):
        program.configure(rng.randrange(4), rng.randrange(4))
        mask = (0, 0xFFF)[number % 2] if number % 8 == 7 else rng.getrandbits(12)
        program.write_mask(mask)
        frames = [program.random_frame(near_edge=0.4) for _ in range(6)]
        program.stream(program.frame_cycles(frames, gap=rng.randrange(2)))
    program.op(OP_DRAIN)
    program.read(ptd.SECTOR_MASK)
    program.read_counters()
    return program


def distinct_frame(program, settings):
    """A random frame whose output changes at every step through the settings."""
    tables = program.registers.tables
    while True:
        frame = program.random_frame()
        outputs = [ptd.output_words(frame, tables, *setting) for setting in settings]
        if all(a != b for a, b in zip(outputs, outputs[1:])):
            return frame


def mask_inflight():
    program = Program("mask_inflight", 26)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    program.load_rows(edge_rows(rng, 2))
    program.configure(2, 1)
    program.write_mask(0x040)
    program.enable()

    # mask writes, and one CONFIG write, landing while frames stream back to back
    changes = [(ptd.SECTOR_MASK, 0x001), (ptd.SECTOR_MASK, 0x800), (ptd.SECTOR_MASK, 0x0F0),
               (ptd.CONFIG, config_value(0, 3)), (ptd.SECTOR_MASK, 0xFFF),
               (ptd.SECTOR_MASK, 0x000), (ptd.SECTOR_MASK, 0x421), (ptd.SECTOR_MASK, 0x30C)]
    settings = [program.setting()]
    for address, value in changes:
        program.registers.write(address, value)
        settings.append(program.setting())
    program.registers.write(ptd.CONFIG, config_value(2, 1))
    program.registers.write(ptd.SECTOR_MASK, 0x040)

    frames = [distinct_frame(program, [(ratio, tol, ptd.CANDIDATES_DEFAULT, mask)
                                       for ratio, tol, mask in settings])
              for _ in range(80)]
    cycles = program.frame_cycles(frames)
    program.cycles(cycles, configs=settings)
    program.op(OP_CONFIG_STREAM, len(cycles), len(changes))
    for number, (address, value) in enumerate(changes):
        program.op(OP_CONFIG_AT, 10 + 37 * number + (number % 3), value, address)
    for address, value in changes:
        program.registers.write(address, value)
    program.op(OP_DRAIN)
    program.read(ptd.SECTOR_MASK)
    program.read(ptd.CONFIG)
    program.read_counters()

    # the last mask stays in use
    program.stream(program.frame_cycles([program.random_frame() for _ in range(8)]))
    program.op(OP_DRAIN)
    program.read_counters()
    return program


def mask_regs():
    program = Program("mask_regs", 27)
    program.op(OP_WATCHDOG, 200)
    program.read(ptd.ID)
    program.read(ptd.SECTOR_MASK)

    # reserved bits, and no effect on the other registers
    program.write_mask(0xFFFFFFFF)
    program.read(ptd.SECTOR_MASK)
    program.read(ptd.CTRL)
    program.read(ptd.CONFIG)
    program.write(ptd.CONFIG, 0x33)
    program.write(ptd.CTRL, 1)
    program.read(ptd.SECTOR_MASK)
    program.write_mask(0xFFFFF000)
    program.read(ptd.SECTOR_MASK)
    program.read(ptd.CONFIG)
    program.read(ptd.CTRL)
    for bit in range(12):
        program.write_mask(1 << bit)
        program.read(ptd.SECTOR_MASK)
    for value in (0xA5A5A5A5, 0x5A5A5A5A):
        program.write_mask(value)
        program.read(ptd.SECTOR_MASK)
    program.write(ptd.CTRL, 0)
    program.write(ptd.CONFIG, 0)
    program.read(ptd.SECTOR_MASK)

    # the register window ends at 0x017, and 0x014 has no aliases
    for address in (0x018, 0x01C, 0x034, 0x054, 0x094, 0x114, 0x414, 0x8014, 0x1C014):
        for write in (1, 0):
            program.op(OP_ERROR_XFER, address, 0xFFFFFFFF, 2, write)
    program.read(ptd.SECTOR_MASK)
    for size in (0, 1, 3, 4):
        for write in (1, 0):
            program.op(OP_ERROR_XFER, ptd.SECTOR_MASK, 0x0F0F, size, write)
    for offset in (1, 2, 3):
        for write in (1, 0):
            program.op(OP_ERROR_XFER, ptd.SECTOR_MASK + offset, 0x0F0F, 2, write)
    program.read(ptd.SECTOR_MASK)
    for mode in (NO_TAKE_IDLE, NO_TAKE_BUSY, NO_TAKE_UNSELECTED, NO_TAKE_NOT_READY):
        program.op(OP_NO_TAKE, ptd.SECTOR_MASK, 0x123, mode, 1)
    program.read(ptd.SECTOR_MASK)

    # writes to the read-only registers leave the mask
    for address in (ptd.FRAMES, ptd.FRAME_ERRORS, ptd.ID):
        program.op(OP_WRITE, address, 0xFFFFFFFF)
        program.read(address)
    program.read(ptd.SECTOR_MASK)
    program.write_mask(0)
    program.read(ptd.SECTOR_MASK)
    program.read(ptd.ID)
    return program


def mask_core_reset():
    program = Program("mask_core_reset", 28)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    program.load_rows(edge_rows(rng, 1))
    program.configure(2, 2)
    program.write_mask(0x6C9)
    program.enable()

    # core reset in back-to-back masked frames, a mask write in the first cycle after it
    frames = [program.random_frame() for _ in range(60)]
    cycles = program.frame_cycles(frames)
    reset_at = 130
    program.cycles(cycles, reset_at=reset_at)
    program.op(OP_STREAM_BG, len(cycles))
    program.op(OP_CORE_RESET, reset_at, CORE_RESET_CYCLES, ptd.SECTOR_MASK, 0xFFF)
    program.op(OP_WAIT_READY)
    program.read(ptd.SECTOR_MASK)
    program.read(ptd.CTRL)
    program.read(ptd.CONFIG)
    program.op(OP_WAIT_STREAM)
    program.op(OP_DRAIN)
    program.read_counters()

    # frames after it use no mask
    program.configure(2, 2)
    program.enable()
    program.stream(program.frame_cycles([program.random_frame() for _ in range(16)]))
    program.op(OP_DRAIN)
    program.read_counters()

    # a reset at a known phase inside an output burst
    program.configure(1, 3)
    program.write_mask(0x9A5)
    program.enable()
    frames = [program.random_frame() for _ in range(24)]
    cycles = program.frame_cycles(frames)
    offset = 44
    program.cycles(cycles, reset_at=offset + 1)
    program.op(OP_STREAM_BG, len(cycles))
    program.op(OP_TIMED_RESET, offset, 3300, 8, 4400)
    program.read(ptd.SECTOR_MASK)
    program.op(OP_WAIT_STREAM)
    program.op(OP_DRAIN)
    program.read_counters()
    program.configure(1, 3)
    program.enable()
    program.stream(program.frame_cycles([program.random_frame() for _ in range(8)], gap=1))
    program.op(OP_DRAIN)
    program.read(ptd.SECTOR_MASK)
    program.read_counters()
    return program


def mask_ahb_reset():
    program = Program("mask_ahb_reset", 29)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    program.load_rows(edge_rows(rng, 1))
    table_word = ptd.bank_address(9, 321, 1)
    program.write(table_word, 0x600DF00D)
    program.configure(3, 2)
    mask = 0x2C1
    program.write_mask(mask)
    program.enable()

    # AHB resets during mask and table reads while masked frames run
    frames = [program.random_frame() for _ in range(100)]
    cycles = program.frame_cycles(frames)
    program.cycles(cycles)
    program.op(OP_STREAM_BG, len(cycles))
    for number, (delay, length) in enumerate(((1, 1), (2, 2), (3, 1), (5, 3), (2, 1))):
        interrupted = (ptd.SECTOR_MASK, table_word)[number % 2]
        program.op(OP_HRESET, interrupted, delay, length)
        if number % 2:
            program.op(OP_FOLLOW, ptd.SECTOR_MASK, mask, 0)
        else:
            program.op(OP_FOLLOW, table_word, 0x600DF00D, 0)
    program.op(OP_WAIT_STREAM)
    program.op(OP_DRAIN)
    program.read(ptd.SECTOR_MASK)
    program.read(ptd.CTRL)
    program.read(ptd.CONFIG)
    program.read_counters()

    # the kept mask still acts, and a new one takes over
    program.stream(program.frame_cycles([program.random_frame() for _ in range(6)]))
    program.write_mask(0x000)
    program.stream(program.frame_cycles([program.random_frame() for _ in range(6)]))
    program.op(OP_DRAIN)
    program.read_counters()
    return program


# hclk cycles from a write's address phase to hresetn. The request needs the
# write data, so it is raised at the earliest at the end of the first data-phase
# cycle (interface specification, section 4), and a reset inside that cycle
# leaves the write untaken. From that edge the core's synchronizer and access
# edge take at most three core cycles (23.6 ns), while the acknowledge needs two
# hclk edges to cross back, so 30 ns and 50 ns later the core has taken the write
# and the transfer is still open.
CUT_UNTAKEN = 1
CUT_TAKEN = (3, 4)


def mask_write_reset():
    program = Program("mask_write_reset", 30)
    program.op(OP_WATCHDOG, 400)
    rng = program.rng
    program.load_rows(edge_rows(rng, 1))
    program.configure(1, 2)
    program.write_mask(0x0A4)
    program.enable()

    # each write cut off by an AHB reset, untaken and taken in turn, then read back
    cuts = [(0x3C0, CUT_UNTAKEN, 1), (0x3C0, CUT_TAKEN[0], 1), (0x00F, CUT_UNTAKEN, 2),
            (0x00F, CUT_TAKEN[1], 2), (0x801, CUT_TAKEN[0], 3), (0xFFF, CUT_UNTAKEN, 1),
            (0x000, CUT_TAKEN[1], 1), (0x555, CUT_UNTAKEN, 3)]
    for value, delay, length in cuts:
        old = program.registers.mask
        settings = [(1, 2, ptd.CANDIDATES_DEFAULT, mask) for mask in (old, value)]
        program.stream(program.frame_cycles([distinct_frame(program, settings)
                                             for _ in range(2)]))
        program.op(OP_CUT_WRITE, ptd.SECTOR_MASK, value, delay, length)
        if delay != CUT_UNTAKEN:
            program.registers.write(ptd.SECTOR_MASK, value)
        program.read(ptd.SECTOR_MASK)
        program.stream(program.frame_cycles([distinct_frame(program, settings)
                                             for _ in range(4)]))
    program.op(OP_DRAIN)
    program.read(ptd.CONFIG)
    program.read(ptd.CTRL)
    program.read_counters()
    return program


RUNS = (workload, tables, config_changes, band, ring, framing, ahb_errors, core_reset,
        ahb_reset, short_reset, dense, test_mode, error_limit, frame_limit, mask_ring,
        mask_inflight, mask_regs, mask_core_reset, mask_ahb_reset, mask_write_reset)


# ----------------------------------------------------------------------------
# Planted counter model
# ----------------------------------------------------------------------------

class WrappingFramer(ptd.Framer):
    """FRAMES and FRAME_ERRORS as 16-bit wrapping counters, which the block must not match."""

    def reset(self):
        super().reset()
        self.all_errors = 0

    def cycle(self, strobe, data, enable=True):
        if self.position is not None and strobe:
            self.all_errors += 1
        words = super().cycle(strobe, data, enable)
        self.errors = self.all_errors & 0xFFFF
        self.frames &= 0xFFFF
        return words


PLANTS = {"wrapping_counters": WrappingFramer}


def main():
    names = [make.__name__ if make is not config_changes else "config" for make in RUNS]
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("runs", nargs="*", metavar="RUN",
                        help="runs to write, all when none is named")
    parser.add_argument("--out", default=CASES, help="case folder (tests/cases)")
    parser.add_argument("--plant", choices=sorted(PLANTS),
                        help="expect the counters of a wrong model, for the self-test")
    args = parser.parse_args()
    for name in args.runs:
        if name not in names:
            parser.error("no run named %s" % name)

    header = None
    if args.plant:
        Program.framer_class = PLANTS[args.plant]
        header = "// generated by {} --plant {}, deliberately wrong counters\n".format(
            COMMAND, args.plant)
    for name, make in zip(names, RUNS):
        if args.runs and name not in args.runs:
            continue
        program = make()
        program.save(args.out, header)
        print("%-12s %4d records %5d words %4d frames" % (
            program.name, len(program.records) + 1, len(program.words),
            len(program.expected[24])))


if __name__ == "__main__":
    main()
