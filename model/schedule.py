import argparse
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass
from functools import lru_cache

from model import dslash

SITES = dslash.SITES_PER_SLICE
RING_SITES = 21
RING_WORDS = 12


# EVENTS

@dataclass(frozen=True)
class Slot:
    cycle: int
    meaning: tuple


@dataclass(frozen=True)
class Access:
    cycle: int
    macro: str
    write: bool
    address: int
    tag: tuple
    sources: tuple = ()


@dataclass(frozen=True)
class Load:
    cycle: int
    register: str
    location: tuple
    tag: tuple
    source: tuple


@dataclass(frozen=True)
class Issue:
    cycle: int
    lane: int
    bus: str
    vector: tuple
    matrix: tuple
    conj: bool
    negate: bool
    shift: tuple
    scale: bool
    targets: tuple      # (accumulator, phase, load)
    reads: tuple        # (register, location)


@dataclass(frozen=True)
class Take:
    cycle: int
    lane: int
    acc: int
    entry: tuple


@dataclass(frozen=True)
class Snapshot:
    cycle: int
    site: tuple
    contributions: tuple    # ((spin, color), ((lane, accumulator), ...))


@dataclass(frozen=True)
class Output:
    cycle: int
    site: tuple
    beat: int


@dataclass
class Schedule:
    lanes: int
    streams: list
    slots: list
    accesses: list
    loads: list
    issues: list
    takes: list
    snapshots: list
    outputs: list
    starts: dict        # (stream, period) -> first cycle, period -1 the lead-in


# DESIGNS

class Design:
    """Positions that differ between lane counts, relative to a period's first cycle."""

    lanes = 4
    direction_cycles = 6
    rebuild_offset = 0
    prefetch_start = 40
    link_slots = tuple(range(21, 25)) + tuple(range(27, 31)) + tuple(range(33, 37))
    clover_direct = False
    output_start = 9

    @property
    def link_phase(self):
        return 8 * self.direction_cycles

    def period(self, n):
        return 264 // self.lanes

    def clover_slot(self, n, beat):
        return beat

    def normalizer(self, n):
        contributions = {}
        for spin in range(4):
            for color in range(3):
                lanes = [(color, spin)]
                if spin == 3:
                    lanes.append((3, color))
                contributions[(spin, color)] = lanes
        return [(3, contributions)]


class ThreeLanes(Design):
    lanes = 3
    direction_cycles = 8
    rebuild_offset = 6
    prefetch_start = 54
    link_slots = tuple(range(21, 25)) + tuple(range(27, 31)) + tuple(range(35, 39))

    def normalizer(self, n):
        return [(3, {(spin, color): [(color, spin)] for spin in range(4) for color in range(3)})]


class FiveLanes(Design):
    """Five sites in 264 cycles: periods of 52, 53, 53, 53 and 53 cycles.

    The short period comes first in each group of five, so that a stream
    whose site count is not a multiple of five still averages at most 264
    lane-cycles a site. Lanes 0 to 3 run the four-lane link phase, then a
    clover phase of 5 (or 4) cycles on columns j < 5 (or 4) of block 1, rows
    0 to 3. Lane 4 runs the rest of the clover products without a break, 52
    (or 56) a site, starting at positions 3, 7, 6, 5 and 4 of the group's
    periods, and issues a site's last products at position 2 to 6 of the
    next period. It has two banks of twelve accumulators, one per output
    element, used by alternate sites. Each bank keeps its own copy of the
    site's largest exponent and own exponent, loaded where the shared ones
    switch, because lane 4 still issues a site's clover products after that
    switch. The clover register loads straight from the input, the own
    spinor register has a bank per site parity, and the clover beats of a
    52-cycle site come one cycle earlier so that the latency stays fixed.
    """

    lanes = 5
    clover_direct = True
    lane4_lead = 7
    output_start = 16

    def period(self, n):
        return 52 if n % 5 == 0 else 53

    def clover_slot(self, n, beat):
        return beat - 1 if n % 5 == 0 else beat

    def lane4_start(self, n):
        return 3 if n % 5 == 0 else self.lane4_lead + 1 - n % 5

    def lane4_exponents(self, bank):
        return ('lane4_emax', (bank,)), ('lane4_own', (bank,))

    def clover_columns(self, n):
        return self.period(n) - self.link_phase

    def normalizer(self, n):
        first = {}
        second = {}
        for spin in range(4):
            for color in range(3):
                lanes = [(color, spin)]
                if (spin, color) == (3, 0):
                    lanes.append((3, 0))
                first[(spin, color)] = lanes
                second[(spin, color)] = [(4, lane4_accumulator(n, spin // 2, 3 * (spin % 2) + color))]
        return [(3, first), (self.lane4_lead + 3, second)]


DESIGNS = {3: ThreeLanes, 4: Design, 5: FiveLanes}


def lane4_accumulator(n, block, row):
    return 12 * (n % 2) + 6 * block + row


# OPERAND HELPERS

@lru_cache(maxsize=None)
def clover_values(block, row, col):
    base = 36 * block
    if row == col:
        return (base + row,)
    low = min(row, col)
    high = max(row, col)
    upper = low * (11 - low) // 2 + high - low - 1
    return (base + 6 + 2 * upper, base + 7 + 2 * upper)


def clover_beat(block, row, col):
    return clover_values(block, row, col)[0] // 8


@lru_cache(maxsize=None)
def element_mantissas(spin, color):
    index = (spin * 3 + color) * 2
    return (index, index + 1)


@lru_cache(maxsize=None)
def half_spinor_words(direction, spin, color):
    words = {1}
    for source in (spin, dslash.partner_spin(direction, spin)):
        words.update(m // 16 for m in element_mantissas(source, color))
    return tuple(sorted(words))


neighbour = lru_cache(maxsize=None)(dslash.neighbour)


@lru_cache(maxsize=None)
def link_values(row, col):
    index = (row * 3 + col) * 2
    return (index, index + 1)


def link_word_values(direction, word):
    return [value for value in range(12) if (12 * direction + value) // 8 == word]


def lane4_products(columns):
    taken = {(1, row, col) for row in range(4) for col in range(columns)}
    products = [(block, row, col) for block in range(2) for row in range(6) for col in range(6)
                if (block, row, col) not in taken]
    return sorted(products, key=lambda product: (clover_beat(*product), product))


# GENERATOR

class Generator:

    def __init__(self, design, streams):
        self.design = design
        self.schedule = Schedule(design.lanes, list(streams), [], [], [], [], [], [], [], {})

    def run(self):
        cycle = 0
        for stream, slices in enumerate(self.schedule.streams):
            cycle = self.add_stream(stream, slices, cycle)
        return self.schedule

    def add_stream(self, stream, slices, start):
        self.stream = stream
        self.slices = slices
        self.sites = SITES * slices
        self.slot_cycles = {}
        design = self.design

        # PREAMBLE
        layout = dslash.stream_layout(slices)
        for position, meaning in enumerate(layout[:dslash.PREAMBLE_BEATS]):
            self.slot(start + position, meaning)
        for slice_ in dslash.PREAMBLE_SLICES:
            for index in range(dslash.SPINORS_PER_SLICE):
                self.write_spinor(slice_, index)

        # PERIODS
        self.starts = {-1: start + dslash.PREAMBLE_BEATS}
        for n in range(-1, self.sites + 1):
            self.starts[n + 1] = self.starts[n] + design.period(n)
        for n, cycle in self.starts.items():
            self.schedule.starts[(stream, n)] = cycle
        for n in range(-1, self.sites + 1):
            self.period(n)
        return self.starts[self.sites + 1]

    # EVENT HELPERS

    def tag(self, *fields):
        return (fields[0], self.stream) + fields[1:]

    def slot(self, cycle, meaning):
        meaning = (meaning[0], self.stream) + tuple(meaning[1:])
        self.slot_cycles[meaning] = cycle
        self.schedule.slots.append(Slot(cycle, meaning))

    def access(self, cycle, macro, write, address, tag, sources=()):
        self.schedule.accesses.append(Access(cycle, macro, write, address, tag, tuple(sources)))

    def load(self, cycle, register, location, tag, source):
        self.schedule.loads.append(Load(cycle, register, location, tag, source))

    def write_spinor(self, slice_, index):
        beats = [self.tag('spinor', slice_, index, beat) for beat in range(3)]
        macro = f'u_bank{slice_ % 4}'
        self.access(self.slot_cycles[beats[1]] + 1, macro, True, 2 * index, self.tag('spinor', slice_, index, 0),
                    beats[:2])
        self.access(self.slot_cycles[beats[2]] + 1, macro, True, 2 * index + 1,
                    self.tag('spinor', slice_, index, 1), beats[2:])

    def site_base(self, n):
        return RING_WORDS * (n % RING_SITES)

    def neighbour(self, n, direction):
        t, k = divmod(n, SITES)
        return dslash.neighbour(k, t, direction)

    # PERIOD

    def period(self, n):
        design = self.design
        start = self.starts[n]
        site = 0 <= n < self.sites
        following = n + 1 < self.sites

        # INPUT SLOTS
        if site:
            for beat in range(9):
                cycle = start + design.clover_slot(n, beat)
                self.slot(cycle, ('clover', n, beat))
                meaning = self.tag('clover', n, beat)
                if design.clover_direct:
                    for value in range(8 * beat, 8 * beat + 8):
                        self.load(cycle + 1, 'clover_register', (value,), self.tag('clover', n, value),
                                  ('beat', meaning))
                else:
                    self.access(cycle + 1, 'u_site_stage', True, self.site_base(n) + beat,
                                self.tag('cloverword', n, beat), [meaning])
        if following:
            fills = dslash.fill_spinors(self.slices, n + 1)
            for f, (slice_, index) in enumerate(fills):
                for beat in range(3):
                    self.slot(start + 9 + 3 * f + beat, ('spinor', slice_, index, beat))
                self.write_spinor(slice_, index)
            for beat in range(3):
                cycle = start + 18 + beat
                self.slot(cycle, ('own', n + 1, beat))
                meaning = self.tag('own', n + 1, beat)
                self.access(cycle + 1, 'u_site_stage', True, self.site_base(n + 1) + 9 + beat,
                            self.tag('ownword', n + 1, beat), [meaning])
            self.load(start + 21, 'own_exponent', (), self.tag('own_exponent', n + 1),
                      ('beat', self.tag('own', n + 1, 2)))
            for beat, position in enumerate(design.link_slots):
                cycle = start + position
                self.slot(cycle, ('link', n + 1, beat))
                self.access(cycle + 1, 'u_link_stage', True, self.site_base(n + 1) + beat,
                            self.tag('linkword', n + 1, beat), [self.tag('link', n + 1, beat)])

        # GATHER
        if site:
            for direction in range(8):
                slice_, index = self.neighbour(n, direction)
                for word in range(2):
                    cycle = start + design.direction_cycles * direction - 4 + word
                    tag = self.tag('spinor', slice_, index, word)
                    self.access(cycle, f'u_bank{slice_ % 4}', False, 2 * index + word, tag)
                    self.load(cycle + 1, 'spinor_buffer', (direction % 2, word), tag, ('read', f'u_bank{slice_ % 4}'))
        if following:
            for direction in range(8):
                slice_, index = self.neighbour(n + 1, direction)
                cycle = start + design.prefetch_start + direction
                macro = f'u_bank{slice_ % 4}'
                self.access(cycle, macro, False, 2 * index + 1, self.tag('spinor', slice_, index, 1))
                self.load(cycle + 1, 'exponent', (direction,), self.tag('exponent', slice_, index), ('read', macro))
            reads = tuple(('exponent', (direction,)) for direction in range(8)) + (('own_exponent', ()),)
            own = (('own_exponent', ()),)
            cycle = self.starts[n + 1] - 2
            self.load(cycle, 'emax', (), self.tag('emax', n + 1), ('registers', reads))
            self.load(cycle, 'e_own', (), self.tag('e_own', n + 1), ('registers', own))
            if design.lanes == 5:
                bank = (n + 1) % 2
                self.load(cycle, 'lane4_emax', (bank,), self.tag('emax', n + 1), ('registers', reads))
                self.load(cycle, 'lane4_own', (bank,), self.tag('e_own', n + 1), ('registers', own))

        # REBUILD
        for slot in range(8):
            if slot < 6:
                link_site, direction = n, slot + 2
            else:
                link_site, direction = n + 1, slot - 6
            if not 0 <= link_site < self.sites:
                continue
            cycle = start + design.direction_cycles * slot + design.rebuild_offset
            self.link_reads(link_site, direction, cycle - 4)
            self.rebuild(cycle, link_site, direction)

        # LINK PHASE
        if site:
            for c in range(design.link_phase):
                direction, k = divmod(c, design.direction_cycles)
                if k >= 6:
                    continue
                spin, col = divmod(k, 3)
                for row in range(3):
                    self.link_issue(start + c, row, n, direction, spin, col)

        # SITE STAGE AND CLOVER PHASE
        if design.lanes == 5:
            if following:
                self.own_reads(start, n + 1, (n + 1) % 2)
            if site:
                self.five_lane_clover(n, start)
        elif site:
            for word in range(9):
                cycle = start + 10 + word
                self.access(cycle, 'u_site_stage', False, self.site_base(n) + word, self.tag('cloverword', n, word))
                for value in range(8 * word, 8 * word + 8):
                    self.load(cycle + 1, 'clover_register', (value,), self.tag('clover', n, value),
                              ('read', 'u_site_stage'))
            self.own_reads(start, n, 0)
            if design.lanes == 4:
                self.four_lane_clover(n, start)
            else:
                self.three_lane_clover(n, start)

        # NORMALIZER
        if site:
            following_start = self.starts[n + 1]
            for position, contributions in design.normalizer(n):
                items = tuple((key, tuple(value)) for key, value in sorted(contributions.items()))
                self.schedule.snapshots.append(Snapshot(following_start + position, (self.stream, n), items))
            for beat in range(dslash.RESULT_BEATS):
                self.schedule.outputs.append(Output(following_start + design.output_start + beat,
                                                    (self.stream, n), beat))

    def own_reads(self, start, n, bank):
        for word in range(3):
            cycle = start + 22 + word
            self.access(cycle, 'u_site_stage', False, self.site_base(n) + 9 + word, self.tag('ownword', n, word))
            for mantissa in range(8 * word, 8 * word + 8):
                self.load(cycle + 1, 'own_register', (bank, mantissa), self.tag('own', n, mantissa),
                          ('read', 'u_site_stage'))

    def link_reads(self, n, direction, cycle):
        first = 3 * direction // 2
        for word in (first, first + 1):
            self.access(cycle, 'u_link_stage', False, self.site_base(n) + word, self.tag('linkword', n, word))
            register = (8 * n + direction) % 3
            for value in link_word_values(direction, word):
                self.load(cycle + 1, 'link_register', (register, value), self.tag('link', n, direction, value),
                          ('read', 'u_link_stage'))
            cycle += 1

    # ISSUE HELPERS

    def issue(self, cycle, lane, bus, vector, matrix, conj, negate, shift, scale, targets, reads):
        self.schedule.issues.append(Issue(cycle, lane, bus, vector, matrix, conj, negate, shift, scale,
                                          tuple(targets), tuple(reads)))

    def link_register_reads(self, n, direction, row, col):
        register = (8 * n + direction) % 3
        return [('link_register', (register, value)) for value in link_values(row, col)]

    def link_issue(self, cycle, row, n, direction, spin, col):
        t = n // SITES
        vector = self.tag('half', n, direction, spin, col)
        if direction & 1:
            entry_row, entry_col = col, row
        else:
            entry_row, entry_col = row, col
        matrix = self.tag('U', n, direction, entry_row, entry_col)
        reads = [('spinor_buffer', (direction % 2, word)) for word in half_spinor_words(direction, spin, col)]
        if entry_row == 2:
            reads.append(('rebuilt', (direction % 2, entry_col)))
        else:
            reads.extend(self.link_register_reads(n, direction, entry_row, entry_col))
        reads.append(('emax', ()))
        load = direction == 0 and col == 0
        targets = [(spin, dslash.PLUS_ONE, load),
                   (dslash.partner_spin(direction, spin), dslash.reconstruction_phase(direction, spin), load)]
        self.issue(cycle, row, 'V', vector, matrix, bool(direction & 1),
                   dslash.time_boundary_negated(self.slices, t, direction), self.tag('neighbour', n, direction),
                   False, targets, reads)

    def rebuild_issue(self, cycle, lane, bus, n, direction, first, second, acc, phase, load):
        reads = self.link_register_reads(n, direction, 0, first) + self.link_register_reads(n, direction, 1, second)
        self.issue(cycle, lane, bus, self.tag('a', n, direction, first), self.tag('b', n, direction, second),
                   False, False, None, False, [(acc, phase, load)], reads)

    def rebuild_take(self, cycle, lane, acc, n, direction, entry):
        tag = self.tag('rebuilt', n, direction, entry)
        self.schedule.takes.append(Take(cycle, lane, acc, tag))
        self.load(cycle + 1, 'rebuilt', (direction % 2, entry), tag, ('take',))

    def rebuild(self, cycle, n, direction):
        if self.design.lanes == 3:
            plan = (
                (0, 'V', 1, 2, 0, dslash.PLUS_ONE, True),
                (1, 'R', 2, 0, 1, dslash.PLUS_ONE, True),
                (2, 'V', 1, 0, 2, dslash.MINUS_ONE, True),
                (0, 'R', 2, 1, 0, dslash.MINUS_ONE, False),
                (1, 'V', 0, 2, 1, dslash.MINUS_ONE, False),
                (2, 'V', 0, 1, 2, dslash.PLUS_ONE, False),
            )
            for position, (lane, bus, first, second, entry, phase, load) in enumerate(plan):
                self.rebuild_issue(cycle + position // 3, lane, bus, n, direction, first, second, 4, phase, load)
            for entry in range(3):
                self.rebuild_take(cycle + 5, entry, 4, n, direction, entry)
            return
        for k in range(6):
            entry, term = divmod(k, 2)
            if term == 0:
                self.rebuild_issue(cycle + k, 3, 'R', n, direction, (entry + 1) % 3, (entry + 2) % 3, 3,
                                   dslash.PLUS_ONE, True)
            else:
                self.rebuild_issue(cycle + k, 3, 'R', n, direction, (entry + 2) % 3, (entry + 1) % 3, 3,
                                   dslash.MINUS_ONE, False)
                self.rebuild_take(cycle + k + 4, 3, 3, n, direction, entry)

    def clover_issue(self, cycle, lane, bus, n, block, row, col, acc, load, own_bank=0,
                     exponents=(('emax', ()), ('e_own', ()))):
        spin = 2 * block + col // 3
        color = col % 3
        reads = [('own_register', (own_bank, m)) for m in element_mantissas(spin, color)]
        reads.extend(('clover_register', (value,)) for value in clover_values(block, row, col))
        reads.extend(exponents)
        self.issue(cycle, lane, bus, self.tag('psi', n, spin, color), self.tag('C', n, block, row, col),
                   row > col, False, self.tag('own', n), True, [(acc, dslash.PLUS_ONE, load)], reads)

    def four_lane_clover(self, n, start):
        for q in range(18):
            cycle = start + 48 + q
            for row in range(3):
                if q < 12:
                    col, half = divmod(q, 2)
                    self.clover_issue(cycle, row, 'V', n, 0, 3 * half + row, col, half, False)
                else:
                    self.clover_issue(cycle, row, 'V', n, 1, row, q - 12, 2, False)
            col, m = divmod(q, 3)
            self.clover_issue(cycle, 3, 'R', n, 1, 3 + m, col, m, q < 3)

    def three_lane_clover(self, n, start):
        for q in range(24):
            block, rest = divmod(q, 12)
            col, half = divmod(rest, 2)
            for row in range(3):
                self.clover_issue(start + 64 + q, row, 'V', n, block, 3 * half + row, col, 2 * block + half, False)

    def five_lane_clover(self, n, start):
        design = self.design
        bank = n % 2
        columns = design.clover_columns(n)
        for q in range(columns):
            cycle = start + 48 + q
            for row in range(3):
                self.clover_issue(cycle, row, 'V', n, 1, row, q, 2, False, bank)
            self.clover_issue(cycle, 3, 'R', n, 1, 3, q, 0, q == 0, bank)
        cycle = start + design.lane4_start(n)
        loaded = set()
        for block, row, col in lane4_products(columns):
            acc = lane4_accumulator(n, block, row)
            self.clover_issue(cycle, 4, 'W', n, block, row, col, acc, acc not in loaded, bank,
                              design.lane4_exponents(bank))
            loaded.add(acc)
            cycle += 1


def generate(lanes, streams):
    """Schedule of back-to-back streams with the given slice counts."""
    return Generator(DESIGNS[lanes](), streams).run()


# CHECKER

def port_count(lanes, lane):
    if lanes == 3 or lane < 3:
        return 2
    return 1


def macro_location(tag):
    kind = tag[0]
    if kind == 'spinor':
        _, _, slice_, index, word = tag
        return f'u_bank{slice_ % 4}', 2 * index + word
    base = RING_WORDS * (tag[2] % RING_SITES)
    if kind == 'linkword':
        return 'u_link_stage', base + tag[3]
    if kind == 'cloverword':
        return 'u_site_stage', base + tag[3]
    if kind == 'ownword':
        return 'u_site_stage', base + 9 + tag[3]
    raise ValueError(f'no macro holds {tag}')


def write_sources(tag):
    kind, stream = tag[:2]
    if kind == 'spinor':
        _, _, slice_, index, word = tag
        beats = (0, 1) if word == 0 else (2,)
        return {('spinor', stream, slice_, index, beat) for beat in beats}
    beat_kind = {'linkword': 'link', 'cloverword': 'clover', 'ownword': 'own'}[kind]
    return {(beat_kind, stream, tag[2], tag[3])}


def derived_from_word(tag, word):
    kind = tag[0]
    if kind == 'spinor':
        return tag == word
    if kind == 'exponent':
        return word == ('spinor',) + tag[1:] + (1,)
    if kind == 'link':
        _, stream, n, direction, value = tag
        return word == ('linkword', stream, n, (12 * direction + value) // 8)
    if kind == 'clover':
        return word == ('cloverword', tag[1], tag[2], tag[3] // 8)
    if kind == 'own':
        return word == ('ownword', tag[1], tag[2], tag[3] // 8)
    return False


def derived_from_beat(tag, beat):
    if tag[0] == 'own_exponent':
        return beat == ('own', tag[1], tag[2], 2)
    if tag[0] == 'clover':
        return beat == ('clover', tag[1], tag[2], tag[3] // 8)
    return False


class Checker:
    """Checks a schedule cycle by cycle, counting unstalled cycles only.

    A register written in cycle w is seen by reads in later cycles, so a
    read in the cycle of a write still finds the old value. A macro read in
    cycle r gives its word in cycle r + 1, and a register takes it at the end
    of that cycle. An issue reads its operand registers in the cycle before
    it, and its product is in the accumulator from four cycles after it.
    """

    def __init__(self, schedule):
        self.schedule = schedule
        self.errors = []
        self.latencies = {}

    def error(self, text):
        self.errors.append(text)

    def run(self):
        self.products = {}
        for issue in self.schedule.issues:
            self.products[id(issue)] = product_of(issue, self.schedule.streams)
        self.check_slots()
        self.check_static()
        self.check_timed()
        self.check_products()
        self.check_snapshots()
        self.check_outputs()
        self.check_throughput()
        return self.errors

    # STREAM ORDER

    def check_slots(self):
        expected = []
        for stream, slices in enumerate(self.schedule.streams):
            expected.extend((meaning[0], stream) + tuple(meaning[1:]) for meaning in dslash.stream_layout(slices))
        slots = sorted(self.schedule.slots, key=lambda slot: slot.cycle)
        cycles = Counter(slot.cycle for slot in slots)
        for cycle, count in cycles.items():
            if count > 1:
                self.error(f'{count} input beats in cycle {cycle}')
        taken = [slot.meaning for slot in slots]
        if taken != expected:
            for position, (got, want) in enumerate(zip(taken, expected)):
                if got != want:
                    self.error(f'beat {position} is taken as {got}, the stream carries {want}')
                    break
            else:
                self.error(f'{len(taken)} beats taken, the streams carry {len(expected)}')
        self.slot_cycle = {slot.meaning: slot.cycle for slot in slots}

    # PORTS, SOURCES AND ISSUE RULES

    def check_static(self):
        schedule = self.schedule
        per_port = Counter((access.macro, access.cycle) for access in schedule.accesses)
        for (macro, cycle), count in sorted(per_port.items()):
            if count > 1:
                self.error(f'{macro} has {count} accesses in cycle {cycle}')
        self.reads_by_cycle = {(access.macro, access.cycle): access for access in schedule.accesses
                               if not access.write}
        for access in schedule.accesses:
            if macro_location(access.tag) != (access.macro, access.address):
                self.error(f'{access.tag} belongs at {macro_location(access.tag)}, '
                           f'accessed at {access.macro} {access.address}')
            if access.write:
                if set(access.sources) != write_sources(access.tag):
                    self.error(f'write of {access.tag} takes its data from {access.sources}')
                for beat in access.sources:
                    if self.slot_cycle.get(beat, access.cycle) >= access.cycle:
                        self.error(f'write of {access.tag} in cycle {access.cycle} before its beat {beat} is taken')

        per_location = Counter((load.register, load.location, load.cycle) for load in schedule.loads)
        for key, count in per_location.items():
            if count > 1:
                self.error(f'{count} loads of {key[0]} {key[1]} in cycle {key[2]}')
        takes = {(take.cycle, take.entry) for take in schedule.takes}
        for load in schedule.loads:
            kind = load.source[0]
            if kind == 'read':
                access = self.reads_by_cycle.get((load.source[1], load.cycle - 1))
                if access is None or not derived_from_word(load.tag, access.tag):
                    self.error(f'load of {load.tag} in cycle {load.cycle} has no read of its word the cycle before')
            elif kind == 'beat':
                beat = load.source[1]
                if not derived_from_beat(load.tag, beat) or self.slot_cycle.get(beat, load.cycle) >= load.cycle:
                    self.error(f'load of {load.tag} in cycle {load.cycle} before its beat {beat} is taken')
            elif kind == 'take':
                if (load.cycle - 1, load.tag) not in takes:
                    self.error(f'load of {load.tag} in cycle {load.cycle} without a take the cycle before')

        per_lane = Counter((issue.lane, issue.cycle) for issue in schedule.issues)
        for (lane, cycle), count in per_lane.items():
            if count > 1:
                self.error(f'lane {lane} issues {count} products in cycle {cycle}')
        buses = defaultdict(set)
        for issue in schedule.issues:
            buses[(issue.bus, issue.cycle)].add(issue.vector)
            if issue.lane >= schedule.lanes:
                self.error(f'issue on lane {issue.lane} of {schedule.lanes}')
            if len(issue.targets) > port_count(schedule.lanes, issue.lane):
                self.error(f'lane {issue.lane} accumulates {len(issue.targets)} values in cycle {issue.cycle}')
        for (bus, cycle), vectors in sorted(buses.items()):
            if len(vectors) > 1:
                self.error(f'bus {bus} carries {len(vectors)} elements in cycle {cycle}')

    # OPERANDS, MACROS AND ACCUMULATORS

    def required_tags(self, issue):
        vector = issue.vector
        kind = vector[0]
        stream = vector[1]
        tags = set()
        if kind == 'half':
            _, _, n, direction, spin, color = vector
            t, k = divmod(n, SITES)
            slice_, index = neighbour(k, t, direction)
            tags.update(('spinor', stream, slice_, index, word)
                        for word in half_spinor_words(direction, spin, color))
        elif kind == 'psi':
            _, _, n, spin, color = vector
            tags.update(('own', stream, n, m) for m in element_mantissas(spin, color))
        elif kind == 'a':
            _, _, n, direction, col = vector
            tags.update(('link', stream, n, direction, value) for value in link_values(0, col))
        matrix = issue.matrix
        if matrix[0] == 'U':
            _, _, n, direction, row, col = matrix
            if row == 2:
                tags.add(('rebuilt', stream, n, direction, col))
            else:
                tags.update(('link', stream, n, direction, value) for value in link_values(row, col))
        elif matrix[0] == 'b':
            _, _, n, direction, col = matrix
            tags.update(('link', stream, n, direction, value) for value in link_values(1, col))
        elif matrix[0] == 'C':
            _, _, n, block, row, col = matrix
            tags.update(('clover', stream, n, value) for value in clover_values(block, row, col))
        if issue.shift is not None:
            tags.add(('emax', stream, issue.shift[2]))
            if issue.shift[0] == 'own':
                tags.add(('e_own', stream, issue.shift[2]))
        return tags

    def emax_inputs(self, tag):
        _, stream, n = tag
        t, k = divmod(n, SITES)
        inputs = {('own_exponent', stream, n)}
        if tag[0] == 'e_own':
            return inputs
        for direction in range(8):
            slice_, index = neighbour(k, t, direction)
            inputs.add(('exponent', stream, slice_, index))
        return inputs

    def check_timed(self):
        schedule = self.schedule
        reads = defaultdict(list)
        writes = defaultdict(list)
        for access in schedule.accesses:
            (writes if access.write else reads)[access.cycle].append(('macro', access))
        for load in schedule.loads:
            writes[load.cycle].append(('register', load))
            if load.source[0] == 'registers':
                reads[load.cycle - 1].append(('inputs', load))
        for issue in schedule.issues:
            reads[issue.cycle - 1].append(('operands', issue))
            writes[issue.cycle + 3].append(('land', issue))
        for take in schedule.takes:
            reads[take.cycle].append(('take', take))
        for snapshot in schedule.snapshots:
            reads[snapshot.cycle].append(('snapshot', snapshot))

        macros = {}
        registers = {}
        self.accumulators = {}
        self.snapshot_contents = defaultdict(Counter)
        for cycle in sorted(set(reads) | set(writes)):
            for kind, event in reads.get(cycle, ()):
                if kind == 'macro':
                    held = macros.get((event.macro, event.address))
                    if held != event.tag:
                        self.error(f'{event.macro} read in cycle {cycle} finds {held}, wanted {event.tag}')
                elif kind == 'operands':
                    found = {registers.get(read) for read in event.reads}
                    missing = self.required_tags(event) - found
                    if missing:
                        self.error(f'lane {event.lane} issue in cycle {event.cycle} lacks {sorted(missing)[0]}'
                                   f'{" and more" if len(missing) > 1 else ""}')
                elif kind == 'inputs':
                    found = {registers.get(read) for read in event.source[1]}
                    if found != self.emax_inputs(event.tag):
                        self.error(f'{event.tag} formed in cycle {cycle} from the wrong exponents')
                elif kind == 'take':
                    held = Counter(self.accumulators.get((event.lane, event.acc), ()))
                    if held != expected_rebuild(event.entry):
                        self.error(f'take of {event.entry} in cycle {cycle} finds {sorted(held)}')
                elif kind == 'snapshot':
                    for key, lanes in event.contributions:
                        for lane_acc in lanes:
                            self.snapshot_contents[(event.site, key)].update(self.accumulators.get(lane_acc, ()))
            landed = set()
            for kind, event in writes.get(cycle, ()):
                if kind == 'macro':
                    macros[(event.macro, event.address)] = event.tag
                elif kind == 'register':
                    registers[(event.register, event.location)] = event.tag
                else:
                    product = self.products[id(event)][0]
                    for acc, phase, load in event.targets:
                        key = (event.lane, acc)
                        if key in landed:
                            self.error(f'lane {event.lane} accumulator {acc} takes two values in cycle {cycle}')
                        landed.add(key)
                        old = [] if load else self.accumulators.get(key, [])
                        self.accumulators[key] = old + [(product, phase)]

    # PRODUCTS

    def check_products(self):
        issued = Counter()
        for issue in self.schedule.issues:
            product, problem = self.products[id(issue)]
            if problem:
                self.error(f'lane {issue.lane} issue in cycle {issue.cycle}: {problem}')
            issued[product] += 1
        expected = Counter()
        for stream, slices in enumerate(self.schedule.streams):
            for n in range(SITES * slices):
                expected.update(site_products(stream, n))
        for product in sorted(set(issued) | set(expected), key=str):
            if issued[product] != expected[product]:
                self.error(f'{product} issued {issued[product]} times, wanted {expected[product]}')
                if len(self.errors) > 50:
                    return

    def check_snapshots(self):
        for stream, slices in enumerate(self.schedule.streams):
            for n in range(SITES * slices):
                for spin in range(4):
                    for color in range(3):
                        held = self.snapshot_contents.get(((stream, n), (spin, color)), Counter())
                        if held != expected_output(stream, n, spin, color):
                            self.error(f'site {n} of stream {stream} output ({spin}, {color}) '
                                       f'holds the wrong products')

    def check_outputs(self):
        outputs = sorted(self.schedule.outputs, key=lambda output: output.cycle)
        for first, second in zip(outputs, outputs[1:]):
            if first.cycle == second.cycle:
                self.error(f'two result beats in cycle {first.cycle}')
        by_site = defaultdict(list)
        for output in outputs:
            by_site[output.site].append(output)
        last_snapshot = {}
        for snapshot in self.schedule.snapshots:
            last_snapshot[snapshot.site] = max(snapshot.cycle, last_snapshot.get(snapshot.site, snapshot.cycle))
        order = []
        for stream, slices in enumerate(self.schedule.streams):
            for n in range(SITES * slices):
                beats = by_site.get((stream, n), [])
                cycles = [output.cycle for output in beats]
                if not beats or [output.beat for output in beats] != list(range(dslash.RESULT_BEATS)) or \
                        cycles != list(range(cycles[0], cycles[0] + dslash.RESULT_BEATS)):
                    self.error(f'site {n} of stream {stream} does not send seven consecutive beats')
                    continue
                if cycles[0] < last_snapshot.get((stream, n), cycles[0]) + 6:
                    self.error(f'site {n} of stream {stream} sends before its normalizer finishes')
                order.append(cycles[0])
                last = self.slot_cycle.get(('clover', stream, n, 8))
                if last is not None:
                    self.latencies[(stream, n)] = cycles[0] - last
        if order != sorted(order):
            self.error('results leave out of site order')
        if len(set(self.latencies.values())) > 1:
            self.error(f'latency varies from {min(self.latencies.values())} to {max(self.latencies.values())}')


    def check_throughput(self):
        starts = self.schedule.starts
        for stream, slices in enumerate(self.schedule.streams):
            sites = SITES * slices
            cycles = starts[(stream, sites)] - starts[(stream, 0)]
            figure = self.schedule.lanes * cycles / sites
            if figure > 264:
                self.error(f'stream {stream} has site periods of {figure:.4f} lane-cycles a site, over 264')


def product_of(issue, streams):
    """Product identity of an issue and a description of what is wrong with it."""
    vector = issue.vector
    matrix = issue.matrix
    kind = vector[0]
    stream = vector[1]
    if kind == 'half' and matrix[0] == 'U':
        _, _, n, direction, spin, col = vector
        if matrix[2:4] != (n, direction):
            return None, 'matrix of another link'
        row_index, col_index = matrix[4:]
        if direction & 1:
            row, ok = col_index, row_index == col and issue.conj
        else:
            row, ok = row_index, col_index == col and not issue.conj
        t = n // SITES
        if not ok:
            return None, f'wrong link entry {matrix} for {vector}'
        if issue.negate != dslash.time_boundary_negated(streams[stream], t, direction):
            return None, 'wrong time boundary negation'
        if issue.shift != ('neighbour', stream, n, direction) or issue.scale:
            return None, 'wrong alignment'
        return ('link', stream, n, direction, spin, row, col), None
    if kind == 'a' and matrix[0] == 'b':
        if vector[2:4] != matrix[2:4] or vector[4] == matrix[4]:
            return None, f'{vector} and {matrix} are no rebuild pair'
        if issue.conj or issue.negate or issue.shift is not None or issue.scale:
            return None, 'rebuild product with sign, shift or scale'
        return ('rebuild', stream) + vector[2:] + (matrix[4],), None
    if kind == 'psi' and matrix[0] == 'C':
        _, _, n, spin, color = vector
        _, _, site, block, row, col = matrix
        if site != n or spin != 2 * block + col // 3 or color != col % 3:
            return None, f'{vector} does not meet column {col} of block {block}'
        if issue.conj != (row > col) or issue.negate:
            return None, 'wrong clover conjugation'
        if issue.shift != ('own', stream, n) or not issue.scale:
            return None, 'wrong clover alignment'
        return ('clover', stream, n, block, row, col), None
    return None, f'{vector} cannot meet {matrix}'


def site_products(stream, n):
    products = []
    for direction in range(8):
        for spin in range(2):
            for row in range(3):
                for col in range(3):
                    products.append(('link', stream, n, direction, spin, row, col))
        for first in range(3):
            for second in range(3):
                if first != second:
                    products.append(('rebuild', stream, n, direction, first, second))
    for block in range(2):
        for row in range(6):
            for col in range(6):
                products.append(('clover', stream, n, block, row, col))
    return products


def expected_output(stream, n, spin, color):
    held = Counter()
    for direction in range(8):
        for upper in range(2):
            for col in range(3):
                product = ('link', stream, n, direction, upper, color, col)
                if spin == upper:
                    held[(product, dslash.PLUS_ONE)] += 1
                if spin == dslash.partner_spin(direction, upper):
                    held[(product, dslash.reconstruction_phase(direction, upper))] += 1
    block = spin // 2
    for col in range(6):
        held[(('clover', stream, n, block, 3 * (spin % 2) + color, col), dslash.PLUS_ONE)] += 1
    return held


def expected_rebuild(entry):
    _, stream, n, direction, j = entry
    first = ('rebuild', stream, n, direction, (j + 1) % 3, (j + 2) % 3)
    second = ('rebuild', stream, n, direction, (j + 2) % 3, (j + 1) % 3)
    return Counter({(first, dslash.PLUS_ONE): 1, (second, dslash.MINUS_ONE): 1})


def check(schedule):
    checker = Checker(schedule)
    errors = checker.run()
    return errors, checker.latencies


# EVALUATION

class Evaluator:
    """Runs a schedule's products on stream contents with the model's arithmetic."""

    def __init__(self, schedule, contents):
        self.schedule = schedule
        self.contents = contents
        self.rebuilt = {}

    def operand_site(self, stream, n):
        if (stream, n) not in self.sites:
            self.sites[(stream, n)] = dslash.site_operands(self.contents[stream], n)
        return self.sites[(stream, n)]

    def vector(self, vector):
        kind, stream, n = vector[:3]
        packet, neighbours, emax = self.operand_site(stream, n)
        if kind == 'half':
            direction, spin, col = vector[3:]
            return dslash.half_spinor(neighbours[direction], direction, spin, col)
        if kind == 'psi':
            return packet.own.element(*vector[3:])
        return dslash.link_entry(packet.links[vector[3]], 0, vector[4])

    def matrix(self, matrix):
        kind, stream, n = matrix[:3]
        packet = self.operand_site(stream, n)[0]
        if kind == 'U':
            direction, row, col = matrix[3:]
            if row == 2:
                return self.rebuilt[('rebuilt', stream, n, direction, col)]
            return dslash.link_entry(packet.links[direction], row, col)
        if kind == 'b':
            return dslash.link_entry(packet.links[matrix[3]], 1, matrix[4])
        return dslash.clover_entry(packet.clover, *matrix[3:])[0]

    def shift(self, shift):
        if shift is None:
            return 0
        packet, neighbours, emax = self.operand_site(shift[1], shift[2])
        if shift[0] == 'neighbour':
            return emax - neighbours[shift[3]].exponent
        return emax - packet.own.exponent

    def run(self):
        self.sites = {}
        issues = defaultdict(list)
        takes = defaultdict(list)
        snapshots = defaultdict(list)
        for issue in self.schedule.issues:
            issues[issue.cycle].append(issue)
        for take in self.schedule.takes:
            takes[take.cycle].append(take)
        for snapshot in self.schedule.snapshots:
            snapshots[snapshot.cycle].append(snapshot)
        remaining = Counter(snapshot.site for snapshot in self.schedule.snapshots)
        accumulators = {}
        landings = defaultdict(list)
        sums = defaultdict(lambda: [0] * 24)
        results = {}
        for cycle in sorted(set(issues) | {cycle + 3 for cycle in issues} | set(takes) | set(snapshots)):
            for take in takes.get(cycle, ()):
                re, im = accumulators[(take.lane, take.acc)]
                self.rebuilt[take.entry] = (dslash.sat16(dslash.rne(re, 14)), dslash.sat16(dslash.rne(-im, 14)))
            for snapshot in snapshots.get(cycle, ()):
                values = sums[snapshot.site]
                for (spin, color), lanes in snapshot.contributions:
                    for lane_acc in lanes:
                        for part in range(2):
                            index = (spin * 3 + color) * 2 + part
                            values[index] = dslash.wrap(values[index] + accumulators[lane_acc][part], dslash.ACC_WIDTH)
                remaining[snapshot.site] -= 1
                if remaining[snapshot.site] == 0:
                    stream, n = snapshot.site
                    results[snapshot.site] = dslash.normalize(values, self.operand_site(stream, n)[2])
            for issue in issues.get(cycle, ()):
                product = dslash.multiply(self.vector(issue.vector), self.matrix(issue.matrix), issue.conj,
                                          issue.negate)
                value = dslash.align(product, self.shift(issue.shift), issue.scale)
                landings[cycle + 3].append((issue, value))
            for issue, value in landings.pop(cycle, ()):
                for acc, phase, load in issue.targets:
                    key = (issue.lane, acc)
                    accumulators[key] = dslash.accumulate(accumulators.get(key), value, phase, load)
        return results


def evaluate(schedule, contents):
    """Results by (stream, site) of running the schedule on a list of stream contents."""
    return Evaluator(schedule, contents).run()


# REPORT

def summary(schedule, latencies):
    periods = []
    for (stream, n), cycle in schedule.starts.items():
        slices = schedule.streams[stream]
        if 0 <= n < SITES * slices:
            periods.append(schedule.starts[(stream, n + 1)] - cycle)
    product_cycles = sum(periods)
    sites = len(periods)

    # Each stream from its first slot to the end of its drain
    stream_cycles = 0
    for stream, slices in enumerate(schedule.streams):
        first_slot = schedule.starts[(stream, -1)] - dslash.PREAMBLE_BEATS
        stream_cycles += schedule.starts[(stream, SITES * slices + 1)] - first_slot
    return {
        'lanes': schedule.lanes,
        'period': product_cycles / sites,
        'lane_cycles_per_site': schedule.lanes * stream_cycles / sites,
        'site_period_lane_cycles_per_site': schedule.lanes * product_cycles / sites,
        'latency': sorted(set(latencies.values())),
        'bound': min(periods) + 14,
        'utilization': len(schedule.issues) / (schedule.lanes * product_cycles),
    }


def position_table(schedule, stream, n):
    """Positions of period n's slots, macro accesses, snapshots and result beats, relative to its start."""
    start = schedule.starts[(stream, n)]
    end = schedule.starts[(stream, n + 1)]
    t = max(n, 0) // SITES
    table = defaultdict(list)
    for slot in schedule.slots:
        if start <= slot.cycle < end:
            kind = 'fill' if slot.meaning[0] == 'spinor' else slot.meaning[0]
            table[('slot', kind)].append(slot.cycle - start)
    for access in schedule.accesses:
        if start <= access.cycle < end:
            macro = access.macro
            if macro.startswith('u_bank'):
                offset = (int(macro[-1]) - t) % 4
                macro = ('bank t', 'bank t+1', 'bank t+2', 'bank t-1')[offset]
            table[(macro, 'write' if access.write else 'read')].append(access.cycle - start)
    for snapshot in schedule.snapshots:
        if snapshot.site == (stream, n - 1):
            table[('normalizer', 'snapshot')].append(snapshot.cycle - start)
    for output in schedule.outputs:
        if output.site == (stream, n - 1):
            table[('normalizer', 'beat')].append(output.cycle - start)
    return {key: sorted(value) for key, value in table.items()}


def format_positions(positions):
    runs = []
    for position in positions:
        if runs and position == runs[-1][1] + 1:
            runs[-1][1] = position
        else:
            runs.append([position, position])
    return ', '.join(str(a) if a == b else f'{a}..{b}' for a, b in runs)


def print_tables(schedule, stream, n, out):
    table = position_table(schedule, stream, n)
    print(f'period {n} of stream {stream}, {schedule.lanes} lanes', file=out)
    for key in sorted(table):
        print(f'  {key[0]:<16} {key[1]:<8} {format_positions(table[key])}', file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description='generate and check the lane schedule')
    parser.add_argument('--lanes', type=int, action='append', choices=sorted(DESIGNS))
    parser.add_argument('--slices', type=int, action='append')
    parser.add_argument('--tables', action='store_true', help='print the positions of a few periods')
    arguments = parser.parse_args(argv)
    failed = False
    for lanes in arguments.lanes or sorted(DESIGNS):
        runs = [[slices] for slices in arguments.slices or (1, 2, 5)] + [[1, 1]]
        for streams in runs:
            schedule = generate(lanes, streams)
            errors, latencies = check(schedule)
            report = summary(schedule, latencies)
            status = 'FAIL' if errors else 'pass'
            print(f'{status} lanes {lanes} slices {"+".join(map(str, streams))}: '
                  f'period {report["period"]:.3f}, {report["lane_cycles_per_site"]:.4f} lane-cycles a site '
                  f'({report["site_period_lane_cycles_per_site"]:.4f} in the site periods), '
                  f'latency {report["latency"]} (bound {report["bound"]:.1f}), '
                  f'utilization {100 * report["utilization"]:.1f}%')
            for error in errors[:20]:
                print(f'  {error}')
            failed |= bool(errors)
        if arguments.tables:
            slices = max(arguments.slices or (2,))
            generated = generate(lanes, [slices])
            for n in (-1, 5, 6, 31, SITES * slices - 1, SITES * slices):
                print_tables(generated, 0, n, sys.stdout)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
