import math
import random

from model import dslash

# GAMMA MATRICES
# Non-zero entries gamma[row][col] of the chiral basis, mu = x, y, z, t.
GAMMA_ENTRIES = (
    {(0, 3): 1j, (1, 2): 1j, (2, 1): -1j, (3, 0): -1j},
    {(0, 3): -1, (1, 2): 1, (2, 1): 1, (3, 0): -1},
    {(0, 2): 1j, (1, 3): -1j, (2, 0): -1j, (3, 1): 1j},
    {(0, 2): 1, (1, 3): 1, (2, 0): 1, (3, 1): 1},
)


def gamma(mu):
    matrix = [[0j] * 4 for row in range(4)]
    for (row, col), value in GAMMA_ENTRIES[mu].items():
        matrix[row][col] = complex(value)
    return matrix


def matrix_product(a, b):
    size = len(a)
    return [[sum(a[i][k] * b[k][j] for k in range(size)) for j in range(size)] for i in range(size)]


def identity(size):
    return [[complex(i == j) for j in range(size)] for i in range(size)]


def spin_projector(mu, sign):
    """1 + sign * gamma_mu."""
    g = gamma(mu)
    return [[identity(4)[i][j] + sign * g[i][j] for j in range(4)] for i in range(4)]


# RANDOM FIELDS

def random_su3(rng):
    """Rows 0 and 1 of a random SU(3) matrix, whose row 2 is their conjugate cross product."""
    rows = []
    for row in range(2):
        vector = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for col in range(3)]
        for previous in rows:
            overlap = sum(p.conjugate() * v for p, v in zip(previous, vector))
            vector = [v - overlap * p for v, p in zip(vector, previous)]
        norm = math.sqrt(sum(abs(v) ** 2 for v in vector))
        rows.append([v / norm for v in vector])
    return rows


def quantize_link(rows):
    values = []
    for row in rows:
        for entry in row:
            values.append(dslash.sat16(round(entry.real * 16384)))
            values.append(dslash.sat16(round(entry.imag * 16384)))
    return values


def random_clover(rng, limit=4096):
    values = [rng.randint(-limit, limit) for value in range(72)]
    return values


def random_spinor(rng, exponents):
    return dslash.Spinor([rng.randint(-32768, 32767) for value in range(24)], rng.choice(exponents))


# LATTICE

class Lattice:
    """Spinors on every site, links on every site and direction, clover on even sites."""

    def __init__(self, slices, seed, exponents):
        if slices % 2:
            raise ValueError('a periodic lattice with an even-odd split needs an even number of slices')
        rng = random.Random(seed)
        self.slices = slices
        self.spinors = {}
        self.links = {}
        self.clover = {}
        for site in self.sites():
            self.spinors[site] = random_spinor(rng, exponents)
            for mu in range(4):
                self.links[site + (mu,)] = quantize_link(random_su3(rng))
            if sum(site) % 2 == 0:
                self.clover[site] = random_clover(rng)

    def sites(self):
        return [(x, y, z, t) for t in range(self.slices) for z in range(4) for y in range(4) for x in range(4)]

    def wrap(self, position):
        x, y, z, t = position
        return (x % 4, y % 4, z % 4, t % self.slices)

    def stream(self):
        """The stream that a host sends for this lattice, slices -1 and T wrapped."""
        window = {}
        for slice_ in range(-1, self.slices + 1):
            spinors = []
            for index in range(dslash.SPINORS_PER_SLICE):
                x, y, z = dslash.window_position(slice_, index)
                spinors.append(self.spinors[self.wrap((x, y, z, slice_))])
            window[slice_] = spinors
        packets = []
        for n in range(dslash.SITES_PER_SLICE * self.slices):
            t, k = divmod(n, dslash.SITES_PER_SLICE)
            site = dslash.even_site(k, t) + (t,)
            links = []
            for direction in range(8):
                mu = direction >> 1
                if direction & 1:
                    start = list(site)
                    start[mu] -= 1
                    links.append(self.links[self.wrap(tuple(start)) + (mu,)])
                else:
                    links.append(self.links[site + (mu,)])
            packets.append(dslash.Packet(self.spinors[site], links, self.clover[site]))
        return dslash.Stream(self.slices, window, packets)


# OPERATOR

def spinor_values(spinor):
    scale = 2.0 ** (spinor.exponent - 127)
    return [[complex(*spinor.element(spin, color)) * scale for color in range(3)] for spin in range(4)]


def link_matrix(values, third_row=None):
    rows = [[complex(values[(row * 3 + col) * 2], values[(row * 3 + col) * 2 + 1]) / 16384 for col in range(3)]
            for row in range(2)]
    if third_row is None:
        a, b = rows
        third_row = [(a[(j + 1) % 3] * b[(j + 2) % 3] - a[(j + 2) % 3] * b[(j + 1) % 3]).conjugate()
                     for j in range(3)]
    return rows + [third_row]


def clover_block(values, block):
    base = 36 * block
    matrix = [[0j] * 6 for row in range(6)]
    for i in range(6):
        matrix[i][i] = complex(values[base + i])
    upper = 0
    for i in range(6):
        for j in range(i + 1, 6):
            entry = complex(values[base + 6 + 2 * upper], values[base + 7 + 2 * upper])
            matrix[i][j] = entry
            matrix[j][i] = entry.conjugate()
            upper += 1
    return [[entry / 2048 for entry in row] for row in matrix]


def apply_term(result, link, projector, spinor, sign):
    """result += sign * link (x) projector applied to spinor."""
    projected = [[sum(projector[s][s2] * spinor[s2][c] for s2 in range(4)) for c in range(3)] for s in range(4)]
    for s in range(4):
        for r in range(3):
            result[s][r] += sign * sum(link[r][c] * projected[s][c] for c in range(3))


def operator(lattice, site, third_rows=None):
    """out(x) at even site x in real units, indexed [spin][color].

    third_rows, if given, replaces the float rebuild of each link's row 2.
    """
    result = [[0j] * 3 for spin in range(4)]
    x, y, z, t = site
    for mu in range(4):
        forward = list(site)
        forward[mu] += 1
        backward = list(site)
        backward[mu] -= 1
        forward_sign = -1 if mu == 3 and forward[3] == lattice.slices else 1
        backward_sign = -1 if mu == 3 and backward[3] < 0 else 1
        rows = third_rows[(site, 2 * mu)] if third_rows else None
        link = link_matrix(lattice.links[site + (mu,)], rows)
        apply_term(result, link, spin_projector(mu, -1), spinor_values(lattice.spinors[lattice.wrap(forward)]),
                   forward_sign)
        start = lattice.wrap(tuple(backward))
        rows = third_rows[(site, 2 * mu + 1)] if third_rows else None
        link = link_matrix(lattice.links[start + (mu,)], rows)
        adjoint = [[link[c][r].conjugate() for c in range(3)] for r in range(3)]
        apply_term(result, adjoint, spin_projector(mu, 1), spinor_values(lattice.spinors[lattice.wrap(backward)]),
                   backward_sign)
    own = spinor_values(lattice.spinors[site])
    for block in range(2):
        matrix = clover_block(lattice.clover[site], block)
        vector = [own[2 * block + i // 3][i % 3] for i in range(6)]
        for i in range(6):
            result[2 * block + i // 3][i % 3] += sum(matrix[i][j] * vector[j] for j in range(6))
    return result


def chirality():
    """gamma_5 = gamma_x gamma_y gamma_z gamma_t."""
    product = identity(4)
    for mu in range(4):
        product = matrix_product(product, gamma(mu))
    return product
