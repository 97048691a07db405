from dataclasses import dataclass

SITES_PER_SLICE = 32
SPINORS_PER_SLICE = 80
HALO_SPINORS = 48
PREAMBLE_SLICES = (-1, 0, 1)
PREAMBLE_BEATS = 3 * SPINORS_PER_SLICE * len(PREAMBLE_SLICES)
PACKET_FIXED_BEATS = 3 + 12 + 9
RESULT_BEATS = 7
ACC_WIDTH = 48
SHIFT_LIMIT = 63
# Output exponent = emax + shift - EXPONENT_OFFSET (14 fraction bits of a link).
EXPONENT_OFFSET = 14

# PHASES
PLUS_ONE = 0
PLUS_I = 1
MINUS_ONE = 2
MINUS_I = 3

# SPIN BASIS
# Forward direction (1 - gamma_mu), indexed [mu][upper spin].
PARTNER = ((3, 2), (3, 2), (2, 3), (2, 3))
PROJECTION = (
    (MINUS_I, MINUS_I),
    (PLUS_ONE, MINUS_ONE),
    (MINUS_I, PLUS_I),
    (MINUS_ONE, MINUS_ONE),
)
RECONSTRUCTION = (
    (PLUS_I, PLUS_I),
    (PLUS_ONE, MINUS_ONE),
    (PLUS_I, MINUS_I),
    (MINUS_ONE, MINUS_ONE),
)

FORWARD_TIME = 6
BACKWARD_TIME = 7


def partner_spin(direction, spin):
    return PARTNER[direction >> 1][spin]


def projection_phase(direction, spin):
    return (PROJECTION[direction >> 1][spin] + 2 * (direction & 1)) % 4


def reconstruction_phase(direction, spin):
    return (RECONSTRUCTION[direction >> 1][spin] + 2 * (direction & 1)) % 4


# NUMBER FORMATS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rne(value, shift):
    """Divide by 2**shift and round to nearest, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def apply_phase(phase, value):
    re, im = value
    if phase == PLUS_ONE:
        return (re, im)
    if phase == PLUS_I:
        return (-im, re)
    if phase == MINUS_ONE:
        return (-re, -im)
    return (im, -re)


def multiply(vector, matrix, conj=False, negate=False):
    """Exact complex product of a 17-bit vector element and a 16-bit matrix entry."""
    vector_re, vector_im = vector
    matrix_re, matrix_im = matrix
    if conj:
        matrix_im = -matrix_im
    re = vector_re * matrix_re - vector_im * matrix_im
    im = vector_re * matrix_im + vector_im * matrix_re
    if negate:
        return (-re, -im)
    return (re, im)


def align(product, shift, scale):
    # The bus clamps the shift to 63. Every product is below 2**37, so the
    # clamp gives the same result as the full shift.
    shift = min(shift, SHIFT_LIMIT)
    re, im = product
    if scale:
        re <<= 3
        im <<= 3
    return (re >> shift, im >> shift)


def accumulate(old, value, phase, load):
    value = apply_phase(phase, value)
    if load:
        return (wrap(value[0], ACC_WIDTH), wrap(value[1], ACC_WIDTH))
    return (wrap(old[0] + value[0], ACC_WIDTH), wrap(old[1] + value[1], ACC_WIDTH))


# DATA

@dataclass
class Spinor:
    mantissas: list     # 24 values, index (spin * 3 + color) * 2 + part
    exponent: int

    def element(self, spin, color):
        index = (spin * 3 + color) * 2
        return (self.mantissas[index], self.mantissas[index + 1])


@dataclass
class Packet:
    own: Spinor
    links: list         # 8 links of 12 values, entry (row * 3 + col) * 2 + part
    clover: list        # 72 values, block 0 first


@dataclass
class Stream:
    slices: int
    window: dict        # slice -> 80 odd spinors, slices -1 .. slices
    packets: list       # one per even site, slice order then site order


@dataclass
class Result:
    mantissas: list
    exponent: int


# LATTICE INDEXING

def even_site(k, t):
    y = (k >> 1) & 3
    z = k >> 3
    x = 2 * (k & 1) + ((y + z + t) & 1)
    return (x, y, z)


def interior_index(x, y, z):
    return HALO_SPINORS + ((x + 4 * y + 16 * z) >> 1)


def halo_index(face, x, y, z):
    if face < 2:
        h = (y >> 1) + 2 * z
    elif face < 4:
        h = (x >> 1) + 2 * z
    else:
        h = (x >> 1) + 2 * y
    return 8 * face + h


def neighbour(k, t, direction):
    """Slice and window index of the odd spinor next to even site k of slice t."""
    x, y, z = even_site(k, t)
    if direction == FORWARD_TIME:
        return (t + 1, interior_index(x, y, z))
    if direction == BACKWARD_TIME:
        return (t - 1, interior_index(x, y, z))
    position = [x, y, z]
    position[direction >> 1] += -1 if direction & 1 else 1
    if all(0 <= coordinate < 4 for coordinate in position):
        return (t, interior_index(*position))
    return (t, halo_index(direction ^ 1, *position))


def window_position(slice_, index):
    """Block coordinates of a window spinor, which lie just outside the block for the halo."""
    if index >= HALO_SPINORS:
        q = index - HALO_SPINORS
        y = (q >> 1) & 3
        z = q >> 3
        x = 2 * (q & 1) + ((1 + y + z + slice_) & 1)
        return (x, y, z)
    face, h = divmod(index, 8)
    outside = -1 if face % 2 == 0 else 4
    if face < 2:
        z = h >> 1
        y = 2 * (h & 1) + ((1 + outside + z + slice_) & 1)
        return (outside, y, z)
    if face < 4:
        z = h >> 1
        x = 2 * (h & 1) + ((1 + outside + z + slice_) & 1)
        return (x, outside, z)
    y = h >> 1
    x = 2 * (h & 1) + ((1 + outside + y + slice_) & 1)
    return (x, y, outside)


def time_boundary_negated(slices, t, direction):
    return (direction == FORWARD_TIME and t == slices - 1) or (direction == BACKWARD_TIME and t == 0)


# STREAM FORMAT

def fill_share(slices, n):
    t, k = divmod(n, SITES_PER_SLICE)
    if t == slices - 1:
        return 0
    return 3 if k % 2 == 0 else 2


def fill_spinors(slices, n):
    """Window spinors (slice, index) carried by packet n."""
    t, k = divmod(n, SITES_PER_SLICE)
    first = 5 * (k // 2) + 3 * (k % 2)
    return [(t + 2, first + f) for f in range(fill_share(slices, n))]


def stream_layout(slices):
    """Meaning of every beat of a stream, in order."""
    layout = []
    for slice_ in PREAMBLE_SLICES:
        for index in range(SPINORS_PER_SLICE):
            layout.extend(('spinor', slice_, index, beat) for beat in range(3))
    for n in range(SITES_PER_SLICE * slices):
        for slice_, index in fill_spinors(slices, n):
            layout.extend(('spinor', slice_, index, beat) for beat in range(3))
        layout.extend(('own', n, beat) for beat in range(3))
        layout.extend(('link', n, beat) for beat in range(12))
        layout.extend(('clover', n, beat) for beat in range(9))
    return layout


def stream_length(slices):
    fill_beats = 3 * SPINORS_PER_SLICE * (slices - 1)
    return PREAMBLE_BEATS + SITES_PER_SLICE * slices * PACKET_FIXED_BEATS + fill_beats


def last_beat_indices(slices):
    layout = stream_layout(slices)
    return [index for index, meaning in enumerate(layout) if meaning[0] == 'clover' and meaning[2] == 8]


def pack_values(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def unpack_values(word, count):
    return [wrap((word >> (16 * position)) & 0xFFFF, 16) for position in range(count)]


def build_beats(stream, noise=None):
    """Beats (tdata, tuser, tlast), with random tuser values from noise where tuser is ignored."""
    beats = []
    for meaning in stream_layout(stream.slices):
        kind = meaning[0]
        tuser = noise.randrange(256) if noise else 0
        if kind in ('spinor', 'own'):
            if kind == 'spinor':
                spinor = stream.window[meaning[1]][meaning[2]]
                beat = meaning[3]
            else:
                spinor = stream.packets[meaning[1]].own
                beat = meaning[2]
            tdata = pack_values(spinor.mantissas[8 * beat:8 * beat + 8])
            if beat == 2:
                tuser = spinor.exponent
        elif kind == 'link':
            packet = stream.packets[meaning[1]]
            values = [value for link in packet.links for value in link]
            tdata = pack_values(values[8 * meaning[2]:8 * meaning[2] + 8])
        else:
            packet = stream.packets[meaning[1]]
            tdata = pack_values(packet.clover[8 * meaning[2]:8 * meaning[2] + 8])
        beats.append([tdata, tuser, 0])
    beats[-1][2] = 1
    return [tuple(beat) for beat in beats]


def parse_beats(beats, slices):
    layout = stream_layout(slices)
    if len(beats) != len(layout):
        raise ValueError(f'stream of {slices} slices has {len(layout)} beats, got {len(beats)}')
    window = {}
    parts = {}
    for (tdata, tuser, _), meaning in zip(beats, layout):
        kind = meaning[0]
        values = unpack_values(tdata, 8)
        if kind == 'spinor':
            key = ('spinor', meaning[1], meaning[2])
            beat = meaning[3]
        else:
            key = (kind, meaning[1])
            beat = meaning[2]
        parts.setdefault(key, []).extend(values)
        if kind in ('spinor', 'own') and beat == 2:
            parts[key].append(tuser)
    for key, values in parts.items():
        if key[0] == 'spinor':
            window.setdefault(key[1], [None] * SPINORS_PER_SLICE)[key[2]] = Spinor(values[:24], values[24])
    packets = []
    for n in range(SITES_PER_SLICE * slices):
        own = parts[('own', n)]
        links = parts[('link', n)]
        packets.append(Packet(Spinor(own[:24], own[24]), [links[12 * d:12 * d + 12] for d in range(8)],
                              parts[('clover', n)]))
    return Stream(slices, window, packets)


# SITE ARITHMETIC

def link_entry(link, row, col):
    index = (row * 3 + col) * 2
    return (link[index], link[index + 1])


def rebuild_row(link):
    """Row 2 of a link as lane 3 forms it: two products an entry, then rne and sat16."""
    row = []
    for j in range(3):
        first = multiply(link_entry(link, 0, (j + 1) % 3), link_entry(link, 1, (j + 2) % 3))
        second = multiply(link_entry(link, 0, (j + 2) % 3), link_entry(link, 1, (j + 1) % 3))
        value = accumulate(None, first, PLUS_ONE, load=True)
        value = accumulate(value, second, MINUS_ONE, load=False)
        row.append((sat16(rne(value[0], 14)), sat16(rne(-value[1], 14))))
    return row


def matrix_entry(link, rebuilt, row, col):
    if row == 2:
        return rebuilt[col]
    return link_entry(link, row, col)


def half_spinor(spinor, direction, spin, color):
    upper = spinor.element(spin, color)
    lower = apply_phase(projection_phase(direction, spin), spinor.element(partner_spin(direction, spin), color))
    return (upper[0] + lower[0], upper[1] + lower[1])


def clover_entry(clover, block, row, col):
    """Entry (row, col) of a clover block and whether the lane conjugates it."""
    base = 36 * block
    if row == col:
        return (clover[base + row], 0), False
    low = min(row, col)
    high = max(row, col)
    upper = low * (11 - low) // 2 + high - low - 1
    return (clover[base + 6 + 2 * upper], clover[base + 7 + 2 * upper]), row > col


def site_operands(stream, n):
    t, k = divmod(n, SITES_PER_SLICE)
    packet = stream.packets[n]
    neighbours = []
    for direction in range(8):
        slice_, index = neighbour(k, t, direction)
        neighbours.append(stream.window[slice_][index])
    emax = max([packet.own.exponent] + [spinor.exponent for spinor in neighbours])
    return packet, neighbours, emax


def site_accumulators(stream, n):
    """Lane accumulators acc[lane][a] of site n after the four-lane schedule, and emax."""
    t = n // SITES_PER_SLICE
    packet, neighbours, emax = site_operands(stream, n)
    rebuilt = [rebuild_row(link) for link in packet.links]
    acc = [[None] * 4 for lane in range(4)]

    # LINK PHASE
    # Lane 3 rebuilds link d + 2 meanwhile, with the entries of rebuild_row.
    for c in range(48):
        direction, k = divmod(c, 6)
        spin, col = divmod(k, 3)
        spinor = neighbours[direction]
        shift = emax - spinor.exponent
        vector = half_spinor(spinor, direction, spin, col)
        negate = time_boundary_negated(stream.slices, t, direction)
        load = direction == 0 and col == 0
        for row in range(3):
            link = packet.links[direction]
            if direction & 1:
                product = multiply(vector, matrix_entry(link, rebuilt[direction], col, row), True, negate)
            else:
                product = multiply(vector, matrix_entry(link, rebuilt[direction], row, col), False, negate)
            value = align(product, shift, scale=False)
            lower = partner_spin(direction, spin)
            acc[row][spin] = accumulate(acc[row][spin], value, PLUS_ONE, load)
            acc[row][lower] = accumulate(acc[row][lower], value, reconstruction_phase(direction, spin), load)

    # CLOVER PHASE
    own = packet.own
    shift = emax - own.exponent
    for q in range(18):
        for row in range(3):
            if q < 12:
                j, half = divmod(q, 2)
                vector = own.element(j // 3, j % 3)
                entry, conj = clover_entry(packet.clover, 0, 3 * half + row, j)
                target = half
            else:
                j = q - 12
                vector = own.element(2 + j // 3, j % 3)
                entry, conj = clover_entry(packet.clover, 1, row, j)
                target = 2
            value = align(multiply(vector, entry, conj), shift, scale=True)
            acc[row][target] = accumulate(acc[row][target], value, PLUS_ONE, False)
        j, m = divmod(q, 3)
        vector = own.element(2 + j // 3, j % 3)
        entry, conj = clover_entry(packet.clover, 1, 3 + m, j)
        value = align(multiply(vector, entry, conj), shift, scale=True)
        acc[3][m] = accumulate(acc[3][m], value, PLUS_ONE, q < 3)
    return acc, emax


def lane_sums(acc):
    """The 24 output values, mantissa order (spin * 3 + color) * 2 + part."""
    values = []
    for spin in range(4):
        for color in range(3):
            value = acc[color][spin]
            if spin == 3:
                extra = acc[3][color]
                value = (wrap(value[0] + extra[0], ACC_WIDTH), wrap(value[1] + extra[1], ACC_WIDTH))
            values.extend(value)
    return values


def normalize(values, emax):
    """Output mantissas and exponent of one site.

    The shift s keeps every magnitude within 32767, so -32768 is never sent.
    The exponent emax + s - 14 is kept in 0..255: below 0 the shift grows
    (one rounding at the larger shift), above 255 it shrinks and the
    mantissas saturate. A zero result gets exponent 0.
    """
    amax = max(abs(value) for value in values)
    if amax == 0:
        return Result([0] * len(values), 0)
    shift = max(0, amax.bit_length() - 15)
    if shift > 0 and rne(amax, shift) == 32768:
        shift += 1
    shift = min(max(shift, EXPONENT_OFFSET - emax), 255 + EXPONENT_OFFSET - emax)
    mantissas = [max(-32767, min(32767, rne(value, shift))) for value in values]
    exponent = emax + shift - EXPONENT_OFFSET
    assert 0 <= exponent <= 255
    return Result(mantissas, exponent)


def compute_site(stream, n):
    acc, emax = site_accumulators(stream, n)
    return normalize(lane_sums(acc), emax)


def result_beats(result):
    beats = [pack_values(result.mantissas[4 * beat:4 * beat + 4]) for beat in range(6)]
    beats.append(result.exponent & 0xFF)
    return beats


def compute_stream(stream):
    return [compute_site(stream, n) for n in range(len(stream.packets))]


def run_beats(beats, slices):
    """Result beats of back-to-back streams of the same slice count."""
    length = stream_length(slices)
    if len(beats) % length:
        raise ValueError('beats do not make whole streams')
    output = []
    for start in range(0, len(beats), length):
        stream = parse_beats(beats[start:start + length], slices)
        for result in compute_stream(stream):
            output.extend(result_beats(result))
    return output
