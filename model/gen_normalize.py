import argparse
import random
import sys
from pathlib import Path

from model import dslash

VALUE_BITS = 40
LARGEST_BITS = 38


def random_values(rng):
    top = rng.randint(0, LARGEST_BITS)
    values = []
    for index in range(24):
        bits = rng.randint(0, top)
        values.append(rng.randint(-(1 << bits), (1 << bits) - 1))
    return values


def vector(rng):
    """Lane sums and emax, weighted toward the exponent limits and the rounding corners."""
    emax = rng.choice((rng.randint(0, 255), rng.randint(0, 20), rng.randint(240, 255)))
    values = random_values(rng)
    kind = rng.random()
    if kind < 0.05:
        values = [0] * 24
    elif kind < 0.08:
        values = [rng.choice((0, -1)) for index in range(24)]
    elif kind < 0.2:
        # powers of two and all-ones patterns at every length
        length = rng.randint(0, LARGEST_BITS - 1)
        ones = ((1 << 16) - 1) << max(0, length - 16)
        values[rng.randrange(24)] = rng.choice((1 << length, -(1 << length), ones, -ones))
    elif kind < 0.3:
        # a largest value of exactly 32767.5 units at shift s
        shift = rng.randint(1, 23)
        values = [rng.randint(-(1 << (14 + shift)), 1 << (14 + shift)) for index in range(24)]
        values[rng.randrange(24)] = rng.choice((1, -1)) * (0xFFFF << (shift - 1))
    return emax, values


def main(argv=None):
    parser = argparse.ArgumentParser(description='write normalizer vectors from the model')
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--count', type=int, default=20000)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args(argv)
    rng = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)
    inputs = []
    outputs = []
    for number in range(arguments.count):
        emax, values = vector(rng)
        mask = (1 << VALUE_BITS) - 1
        inputs.append(f'{emax:02x}' + ''.join(f'{value & mask:010x}' for value in reversed(values)))
        outputs.extend(f'{beat:016x}' for beat in dslash.result_beats(dslash.normalize(values, emax)))
    (arguments.out / 'normalize.in.hex').write_text('\n'.join(inputs) + '\n')
    (arguments.out / 'normalize.out.hex').write_text('\n'.join(outputs) + '\n')
    (arguments.out / 'normalize.cfg.hex').write_text(f'{arguments.count:08x}\n')
    print(f'wrote {arguments.count} normalizer vectors to {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
