import argparse
import random
import sys
from pathlib import Path

from model import dslash, reference

CASES_DIR = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
FULL_SCALE = (-32768, 32767)

# Products of these make a largest output of exactly 0x7FFF.8 before rounding.
TIE_DIAGONAL = 16320
TIE_MANTISSA = 16448

# Products of these make -0x3FFF.8 beside a largest output of 0x7DD2.F that
# does not round up, and a diagonal of 8.0 on -16384 makes -2^31.
HALF_TIE_DIAGONAL = 13888
HALF_TIE_MANTISSA = 9664
BELOW_TIE_MANTISSA = 19000
POWER_DIAGONAL = 16384
POWER_MANTISSA = -16384
HALF_DIAGONAL = 8192

# Rebuilt entries near a rounding tie (row 1 over 1.0) and near the clamp
# (row 1 over 1.00006), where only non-unitary links go.
FRACTION_VALUES = (0x2020, -0x5FE0, 0x6020, 0x1FE0, -0x2020, 0x2000, -0x2000, 0x6000, 0x1FFF, 0x2001)
CLAMP_VALUES = (-32500, -32300, -32258, -32256, 32300, 32500, 32766, -32767, 32767, -32768)


# CONTENT

def exponent_range(rng, spread, low=14, high=231):
    base = rng.randint(max(low, 100 - spread // 2), min(high - spread, 120))
    return list(range(base, base + spread + 1))


def random_stream(rng, slices, exponents, spinor=None, links=None, clover=None):
    spinor = spinor or (lambda: reference.random_spinor(rng, exponents))
    links = links or (lambda n: [reference.quantize_link(reference.random_su3(rng)) for direction in range(8)])
    clover = clover or (lambda n: reference.random_clover(rng))
    window = {}
    for slice_ in range(-1, slices + 1):
        window[slice_] = [spinor() for index in range(dslash.SPINORS_PER_SLICE)]
    packets = [dslash.Packet(spinor(), links(n), clover(n)) for n in range(dslash.SITES_PER_SLICE * slices)]
    return dslash.Stream(slices, window, packets)


def site_neighbours(stream, n):
    t, k = divmod(n, dslash.SITES_PER_SLICE)
    return [stream.window[s][i] for s, i in (dslash.neighbour(k, t, d) for d in range(8))]


# CASES

def workload():
    rng = random.Random(1)
    return 5, [random_stream(rng, 5, exponent_range(rng, 4))], None


def random_spread():
    rng = random.Random(2)
    return 2, [random_stream(rng, 2, exponent_range(rng, 40))], random.Random(12)


def fullscale():
    rng = random.Random(3)
    exponents = [127, 128]

    def spinor():
        return dslash.Spinor([rng.choice(FULL_SCALE) for value in range(24)], rng.choice(exponents))

    def links(n):
        if n % 2 == 0:
            return [reference.quantize_link(reference.random_su3(rng)) for direction in range(8)]
        return [[rng.choice(FULL_SCALE + (rng.randint(-32768, 32767),)) for value in range(12)]
                for direction in range(8)]

    def clover(n):
        values = []
        for block in range(2):
            values.extend(rng.choice(FULL_SCALE) for diagonal in range(6))
            for upper in range(15):
                values.extend((rng.randint(-32768, 32767), -32768))
        return values

    return 1, [random_stream(rng, 1, exponents, spinor, links, clover)], None


def boundary():
    rng = random.Random(4)
    exponents = exponent_range(rng, 2)
    stream = random_stream(rng, 2, exponents)
    top = exponents[-1]
    for index in range(dslash.HALO_SPINORS, dslash.SPINORS_PER_SLICE):
        stream.window[2][index].exponent = top + 3 + index % 5
        stream.window[-1][index].exponent = top + 2
    return 2, [stream], None


def roundup():
    rng = random.Random(5)
    exponents = exponent_range(rng, 4)
    stream = random_stream(rng, 1, exponents)
    own_exponent = exponents[-1] + 1
    sites = {5: TIE_MANTISSA, 12: TIE_MANTISSA, 20: -TIE_MANTISSA}
    for n in sites:
        for spinor in site_neighbours(stream, n):
            spinor.mantissas = [0] * 24
    for n, mantissa in sites.items():
        packet = stream.packets[n]
        low_spins = [0] * 12
        high_spins = [rng.randint(-1000, 1000) for value in range(12)]
        low_spins[0] = mantissa
        clover = [0] * 36 + reference.random_clover(rng)[36:]
        clover[0] = TIE_DIAGONAL
        if n == 12:
            low_spins[2] = 1
            clover[6] = -1
        packet.own = dslash.Spinor(low_spins + high_spins, own_exponent)
        packet.clover = clover
    return 1, [stream], None


def place_on_diagonal(stream, n, own_exponent, rng, entries, halves=False):
    """Site n with zero neighbours and a clover that is diagonal where the own spinor has the given entries.

    With halves, every other output is +-2^16, exactly half a unit after a shift of 17.
    """
    for spinor in site_neighbours(stream, n):
        spinor.mantissas = [0] * 24
    if halves:
        mantissas = [rng.choice((-1, 1)) for value in range(24)]
        clover = ([HALF_DIAGONAL] * 6 + [0] * 30) * 2
    else:
        mantissas = [rng.randint(-1000, 1000) for value in range(24)]
        clover = reference.random_clover(rng)
    for index, (diagonal, mantissa) in entries.items():
        spin, color = divmod(index // 2, 3)
        block, row = divmod(spin * 3 + color, 6)
        mantissas[index] = mantissa
        clover[36 * block + row] = diagonal
        for other in range(6):
            if other != row:
                low, high = min(row, other), max(row, other)
                upper = 36 * block + 6 + 2 * (low * (11 - low) // 2 + high - low - 1)
                clover[upper:upper + 2] = [0, 0]
    packet = stream.packets[n]
    packet.own = dslash.Spinor(mantissas, own_exponent)
    packet.clover = clover


def ties():
    rng = random.Random(8)
    exponents = exponent_range(rng, 4)
    stream = random_stream(rng, 3, exponents)
    own_exponent = exponents[-1] + 1
    for t in range(3):
        for k in range(dslash.SITES_PER_SLICE):
            n = t * dslash.SITES_PER_SLICE + k
            if k >= 24:
                entries = {8 * t + k - 24: (POWER_DIAGONAL, POWER_MANTISSA)}
            elif t == 0:
                entries = {k: (TIE_DIAGONAL, -TIE_MANTISSA)}
            elif t == 1:
                entries = {k: (TIE_DIAGONAL, TIE_MANTISSA)}
            else:
                entries = {k: (HALF_TIE_DIAGONAL, -HALF_TIE_MANTISSA), k ^ 1: (HALF_TIE_DIAGONAL, BELOW_TIE_MANTISSA)}
            place_on_diagonal(stream, n, own_exponent, rng, entries, halves=(t < 2 or k >= 24))
    return 3, [stream], None


# Largest outputs at the shift ceiling s = 269 - emax, by site: the emax and
# one entry a clover block, each the rounded value, how it is reached and the
# output's mantissa index. The sum before rounding is 8 * (rounded *
# 2^(s - 3) + offset). A 'carry' offset of -1 leaves 0x7FFF in the low 16
# bits of the truncated value and rounds up, a 'tie' of -2^(s - 4) rounds up
# to even, 'short' one below the tie keeps 0x7FFF, and 'exact' (+1) has the
# rounded value as its truncated value.
SATURATE_OFFSETS = {
    'carry': lambda shift: -1,
    'tie': lambda shift: -(1 << (shift - 4)),
    'short': lambda shift: -(1 << (shift - 4)) - 1,
    'exact': lambda shift: 1,
}

SATURATE_SITES = {
    1: (253, [(-32768, 'carry', 7), (-98304, 'carry', 14)]),
    3: (255, [(-98304, 'carry', 3), (-163840, 'carry', 21)]),
    5: (255, [(-32768, 'carry', 0)]),
    7: (253, [(-163840, 'carry', 10), (-32768, 'carry', 19)]),
    9: (255, [(-163840, 'tie', 5), (-32768, 'carry', 23)]),
    11: (253, [(-98304, 'tie', 8), (-163840, 'carry', 16)]),
    13: (255, [(-98304, 'short', 1), (-32768, 'exact', 12)]),
    15: (253, [(-163840, 'short', 11), (-98304, 'exact', 18)]),
    17: (255, [(32768, 'carry', 2), (-98304, 'carry', 13)]),
    19: (253, [(98304, 'carry', 9), (-32768, 'tie', 22)]),
    21: (255, [(163840, 'exact', 6), (-163840, 'carry', 15)]),
    23: (253, [(-32768, 'carry', 4), (163840, 'carry', 17)]),
    24: (254, [(-98304, 'carry', 0), (-32768, 'carry', 20)]),
    26: (255, [(-32768, 'short', 9), (98304, 'short', 12)]),
    28: (253, [(-163840, 'exact', 3), (-98304, 'short', 23)]),
    30: (255, [(-98304, 'exact', 10), (-163840, 'tie', 19)]),
}


def place_at_ceiling(packet, emax, placements):
    """Own spinor and clover of a site, with one placement's sum in each clover block.

    The output's row takes -32768 on its diagonal entry, split with the entry two rows on where the weight would
    pass 32767, and the entry one row on, of weight 1, takes the offset as its mantissa.
    """
    shift = 255 + dslash.EXPONENT_OFFSET - emax
    mantissas = [0] * 24
    clover = [0] * 72

    def set_entry(block, row, column, value):
        low, high = min(row, column), max(row, column)
        clover[36 * block + 6 + 2 * (low * (11 - low) // 2 + high - low - 1)] = value

    for rounded, kind, index in placements:
        block, row = divmod(index // 2, 6)
        part = index % 2
        weight = rounded * (1 << (shift - 3)) // -32768
        diagonal = weight if abs(weight) <= 32767 else weight // abs(weight) * 16384
        mantissas[12 * block + 2 * row + part] = -32768
        clover[36 * block + row] = diagonal
        if weight != diagonal:
            following = (row + 2) % 6
            set_entry(block, row, following, weight - diagonal)
            mantissas[12 * block + 2 * following + part] = -32768
        following = (row + 1) % 6
        set_entry(block, row, following, 1)
        mantissas[12 * block + 2 * following + part] = SATURATE_OFFSETS[kind](shift)
    packet.own = dslash.Spinor(mantissas, emax)
    packet.clover = clover


def saturate():
    """Negative sums at the shift ceiling that round to -32768, -98304 or -163840 through a carry, and neighbours."""
    rng = random.Random(16)
    stream = random_stream(rng, 1, list(range(200, 253)))
    for slice_ in stream.window.values():
        for spinor in slice_:
            spinor.mantissas = [0] * 24
    for n, packet in enumerate(stream.packets):
        packet.links = [[0] * 12 for direction in range(8)]
        if n in SATURATE_SITES:
            place_at_ceiling(packet, *SATURATE_SITES[n])
        else:
            packet.own.mantissas = [0] * 24
            packet.clover = [0] * 72
    return 1, [stream], None


def rebuild():
    rng = random.Random(9)
    exponents = exponent_range(rng, 0)

    # Every odd spinor has colour 2 only, and each link has entries U[0][0] and U[1][1] only, so rows 0 and 1 meet
    # zero operands and rebuilt entry U[2][2] alone reaches the outputs.
    def spinor():
        mantissas = [rng.randint(-32768, 32767) if index // 2 % 3 == 2 else 0 for index in range(24)]
        return dslash.Spinor(mantissas, exponents[0])

    def links(n):
        if n % 2 == 0:
            scale = 1
            values = FRACTION_VALUES
        else:
            scale = 16385
            values = CLAMP_VALUES
        result = []
        for direction in range(8):
            link = [0] * 12
            link[0] = scale
            link[8] = rng.choice(values)
            link[9] = rng.choice(values)
            result.append(link)
        return result

    def clover(n):
        return [0] * 72

    return 1, [random_stream(rng, 1, exponents, spinor, links, clover)], None


def twostreams():
    rng = random.Random(6)
    streams = [random_stream(rng, 1, exponent_range(rng, 4)) for stream in range(2)]
    return 1, streams, None


def small():
    rng = random.Random(7)
    return 1, [random_stream(rng, 1, exponent_range(rng, 4))], None


def scaled_spinor(rng, exponents, most_bits=15):
    """Random mantissas of a random bit length, so that the output shift takes many values."""
    bits = rng.randint(0, most_bits)
    return dslash.Spinor([rng.randint(-(1 << bits), (1 << bits) - 1) for value in range(24)], rng.choice(exponents))


def extremes():
    """Output exponents at both ends of 0..255, and zero results."""
    rng = random.Random(10)
    low = list(range(0, 10))
    every = list(range(0, 256))
    high = list(range(240, 256))

    # Stream 1: slices -1..1 are zero, with any exponent in slice -1, so
    # slice 0's even sites have nine zero spinors. Elsewhere exponents lie
    # in 0..9 and mantissas are short, so the exponent would fall below 0
    # without the clamp.
    low_stream = random_stream(rng, 3, low, spinor=lambda: scaled_spinor(rng, low, 8))
    for slice_ in (-1, 0, 1):
        for spinor in low_stream.window[slice_]:
            spinor.mantissas = [0] * 24
            if slice_ < 0:
                spinor.exponent = rng.choice(every)
    for k in range(0, dslash.SITES_PER_SLICE, 2):
        low_stream.packets[k].own = dslash.Spinor([0] * 24, rng.choice(low))

    # Stream 2: exponents in 240..255 with full-scale mantissas, so the
    # exponent would pass 255 and the mantissas saturate. Eight sites of
    # slice 2 carry a largest output of +-0x7FFF.8 before rounding, with
    # the largest exponent set so that the raised shift just passes 255
    # (saturation) or just reaches it (the round-up stands).
    high_stream = random_stream(rng, 3, high)
    for index in range(8):
        n = 2 * dslash.SITES_PER_SLICE + 3 * index + 1
        sign = 1 if index % 2 == 0 else -1
        place_on_diagonal(high_stream, n, 255, rng, {index: (TIE_DIAGONAL, sign * TIE_MANTISSA)}, halves=True)
        values = dslash.lane_sums(dslash.site_accumulators(high_stream, n)[0])
        shift = max(abs(value) for value in values).bit_length() - 15
        own_exponent = 255 + dslash.EXPONENT_OFFSET - shift - (index // 4)
        high_stream.packets[n].own.exponent = own_exponent
        for spinor in site_neighbours(high_stream, n):
            spinor.exponent = min(spinor.exponent, own_exponent)

    # Stream 3: the neighbours of slice 0 are zero at exponent 100 and each
    # own spinor, at exponent 40, has one component of -1 (sites 0..23, in
    # output order) or +1 (sites 24..31) on a diagonal clover. Shifted by
    # 60, the product leaves one output of -1 among zeros, or none at all.
    sign_stream = random_stream(rng, 3, exponent_range(rng, 4))
    for slice_ in (-1, 0, 1):
        for spinor in sign_stream.window[slice_]:
            spinor.mantissas = [0] * 24
            spinor.exponent = 100
    for k in range(dslash.SITES_PER_SLICE):
        component = k % 24
        mantissas = [0] * 24
        mantissas[component] = -1 if k < 24 else 1
        block, row = divmod(component // 2, 6)
        clover = [0] * 72
        clover[36 * block + row] = 2048
        sign_stream.packets[k].own = dslash.Spinor(mantissas, 40)
        sign_stream.packets[k].clover = clover
    return 3, [low_stream, high_stream, sign_stream], None


def alternating():
    """Own exponents that alternate by site, far above and below the neighbours'."""
    rng = random.Random(13)
    exponents = exponent_range(rng, 4)
    stream = random_stream(rng, 4, exponents)
    for n, packet in enumerate(stream.packets):
        if n % 2 == 0:
            packet.own.exponent = exponents[-1] + 12 + rng.randint(0, 3)
        else:
            packet.own.exponent = exponents[0] - 8 - rng.randint(0, 3)
    return 4, [stream], None


def long_stream():
    rng = random.Random(11)
    return 256, [random_stream(rng, 256, exponent_range(rng, 4))], None


CASES = {
    'workload': workload,
    'random': random_spread,
    'fullscale': fullscale,
    'boundary': boundary,
    'roundup': roundup,
    'twostreams': twostreams,
    'small': small,
    'ties': ties,
    'rebuild': rebuild,
    'extremes': extremes,
    'alternating': alternating,
    'saturate': saturate,
}

# Written at test time only and never committed, because its files take about 10 MB.
LONG_CASES = {
    'long': long_stream,
}


# FILES

def case_files(name):
    """File name and text of every file of a case."""
    slices, streams, noise = {**CASES, **LONG_CASES}[name]()
    beats = []
    last = []
    for stream in streams:
        last.extend(len(beats) + index for index in dslash.last_beat_indices(slices))
        beats.extend(dslash.build_beats(stream, noise))
    results = dslash.run_beats(beats, slices)
    sites = len(last)
    config = [slices % 256, len(beats), len(results), sites, len(streams)]
    return {
        f'{name}.in.hex': ''.join(f'{(tlast << 136) | (tuser << 128) | tdata:035x}\n' for tdata, tuser, tlast in beats),
        f'{name}.out.hex': ''.join(f'{beat:016x}\n' for beat in results),
        f'{name}.last.hex': ''.join(f'{index:08x}\n' for index in last),
        f'{name}.cfg.hex': ''.join(f'{value:08x}\n' for value in config),
    }


def write_cases(directory, names=CASES):
    directory.mkdir(parents=True, exist_ok=True)
    for name in names:
        for file_name, text in case_files(name).items():
            (directory / file_name).write_text(text)


def read_beats(path):
    beats = []
    for line in Path(path).read_text().split():
        word = int(line, 16)
        beats.append((word & ((1 << 128) - 1), (word >> 128) & 0xFF, (word >> 136) & 1))
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(description='write the test cases')
    parser.add_argument('--out', type=Path)
    parser.add_argument('--long', action='store_true', help='write only the case of 256 slices, to --out')
    arguments = parser.parse_args(argv)
    if arguments.long:
        if arguments.out is None:
            parser.error('--long needs --out, since its case is not committed')
        names = LONG_CASES
    else:
        names = CASES
    directory = arguments.out or CASES_DIR
    write_cases(directory, names)
    print(f'wrote {len(names)} case{"s" if len(names) > 1 else ""} to {directory}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
