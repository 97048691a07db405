import random
import unittest

from model import dslash, reference


class Formats(unittest.TestCase):

    def test_rne_ties_to_even(self):
        self.assertEqual([dslash.rne(value, 1) for value in (1, 3, 5, -1, -3, -5)], [0, 2, 2, 0, -2, -2])
        self.assertEqual([dslash.rne(value, 2) for value in (6, 7, -6, -7, 9)], [2, 2, -2, -2, 2])
        self.assertEqual(dslash.rne(-12345, 0), -12345)

    def test_sat16_and_wrap(self):
        self.assertEqual([dslash.sat16(value) for value in (40000, -40000, 5)], [32767, -32768, 5])
        self.assertEqual(dslash.wrap(1 << 47, 48), -(1 << 47))
        self.assertEqual(dslash.wrap(-1, 48), -1)

    def test_phases_are_exact(self):
        value = (3, -7)
        self.assertEqual(dslash.apply_phase(dslash.PLUS_I, value), (7, 3))
        self.assertEqual(dslash.apply_phase(dslash.MINUS_I, value), (-7, -3))
        self.assertEqual(dslash.apply_phase(dslash.MINUS_ONE, value), (-3, 7))

    def test_shift_clamp_changes_nothing(self):
        largest = (1 << 37) - 1
        for product in ((largest, -largest), (-5, 5)):
            self.assertEqual(dslash.align(product, 217, True), (product[0] << 3 >> 217, product[1] << 3 >> 217))

    def test_result_beats(self):
        result = dslash.Result(list(range(-12, 12)), 131)
        beats = dslash.result_beats(result)
        self.assertEqual(len(beats), 7)
        self.assertEqual(beats[0] & 0xFFFF, (-12) & 0xFFFF)
        self.assertEqual((beats[5] >> 48) & 0xFFFF, 11)
        self.assertEqual(beats[6], 131)


class CornerCases(unittest.TestCase):

    def test_full_scale_half_spinor(self):
        spinor = dslash.Spinor([-32768] * 24, 127)
        self.assertEqual(dslash.projection_phase(2, 0), dslash.PLUS_ONE)
        self.assertEqual(dslash.half_spinor(spinor, 2, 0, 1), (-65536, -65536))
        spinor.mantissas[2 * (2 * 3 + 1)] = -32768
        spinor.mantissas[2 * (1 * 3 + 1)] = 32767
        self.assertEqual(dslash.projection_phase(2, 1), dslash.MINUS_ONE)
        self.assertEqual(dslash.half_spinor(spinor, 2, 1, 1)[0], 65535)

    def test_conjugate_of_minus_32768(self):
        vector = (-65536, 65535)
        matrix = (-32768, -32768)
        for conj in (False, True):
            for negate in (False, True):
                exact = complex(*vector) * (complex(*matrix).conjugate() if conj else complex(*matrix))
                exact = -exact if negate else exact
                self.assertEqual(dslash.multiply(vector, matrix, conj, negate), (exact.real, exact.imag))

    def test_round_up_raises_exponent(self):
        tie = 0xFFFF << 15
        for sign in (1, -1):
            result = dslash.normalize([sign * tie] + [1000] * 23, 120)
            self.assertEqual(result.mantissas[0], sign * 16384)
            self.assertEqual(result.exponent, 120 + 17 - 14)
        result = dslash.normalize([tie - 1] + [0] * 23, 120)
        self.assertEqual(result.mantissas[0], 32767)
        self.assertEqual(result.exponent, 120 + 16 - 14)

    def test_small_results_keep_exponent(self):
        result = dslash.normalize([32767, -32768] + [0] * 22, 100)
        self.assertEqual(result.mantissas[:2], [16384, -16384])
        result = dslash.normalize([32767, -32767] + [0] * 22, 100)
        self.assertEqual((result.mantissas[:2], result.exponent), ([32767, -32767], 86))

    def test_zero_result_takes_the_smallest_exponent(self):
        for emax in (0, 13, 14, 200, 255):
            self.assertEqual(dslash.normalize([0] * 24, emax), dslash.Result([0] * 24, 0))
        result = dslash.normalize([-1] + [0] * 23, 20)
        self.assertEqual((result.mantissas[0], result.exponent), (-1, 6))

    def test_exponent_below_zero_shifts_further(self):
        # emax 5 gives shift 9 and exponent 0; one rounding at that shift
        result = dslash.normalize([1000, 768, 256, -768, -1280, 255] + [0] * 18, 5)
        self.assertEqual(result.exponent, 0)
        self.assertEqual(result.mantissas[:6], [2, 2, 0, -2, -2, 0])
        result = dslash.normalize([40000] + [0] * 23, 12)
        self.assertEqual((result.mantissas[0], result.exponent), (10000, 0))
        result = dslash.normalize([40000] + [0] * 23, 13)
        self.assertEqual((result.mantissas[0], result.exponent), (20000, 0))

    def test_exponent_above_255_saturates(self):
        result = dslash.normalize([2 ** 37, -2 ** 37, 2 ** 20, -(2 ** 18) - 3] + [0] * 20, 250)
        self.assertEqual(result.exponent, 255)
        self.assertEqual(result.mantissas[:4], [32767, -32767, 2, -1])
        tie = 0xFFFF << 15
        for sign in (1, -1):
            result = dslash.normalize([sign * tie] + [0] * 23, 253)
            self.assertEqual((result.mantissas[0], result.exponent), (sign * 32767, 255))
            result = dslash.normalize([sign * tie] + [0] * 23, 252)
            self.assertEqual((result.mantissas[0], result.exponent), (sign * 16384, 255))

    def test_shift_comes_before_phase(self):
        value = dslash.align((-3, 5), 1, False)
        self.assertEqual(dslash.accumulate(None, value, dslash.MINUS_ONE, True), (2, -2))
        self.assertEqual(dslash.accumulate(None, value, dslash.PLUS_I, True), (-2, -2))

    def test_rebuilt_entries_clamp(self):
        row0 = [32767, 0] * 3
        row1 = [32767, 0, -32768, 0, 32767, 0]
        link = row0 + row1
        self.assertEqual(dslash.rebuild_row(link), [(32767, 0), (0, 0), (-32768, 0)])
        link = [0, 32767] * 3 + [0, 32767, 0, -32768, 0, 32767]
        self.assertEqual(dslash.rebuild_row(link)[0], (-32768, 0))

    def test_rebuild_of_su3(self):
        rng = random.Random(11)
        for trial in range(50):
            rows = reference.random_su3(rng)
            link = reference.quantize_link(rows)
            rebuilt = dslash.rebuild_row(link)
            exact = reference.link_matrix(link)[2]
            a, b = rows
            truth = [(a[(j + 1) % 3] * b[(j + 2) % 3] - a[(j + 2) % 3] * b[(j + 1) % 3]).conjugate()
                     for j in range(3)]
            for j in range(3):
                entry = complex(*rebuilt[j]) / 16384
                self.assertLessEqual(abs(entry.real - exact[j].real), 2 ** -15)
                self.assertLessEqual(abs(entry.imag - exact[j].imag), 2 ** -15)
                self.assertLess(abs(entry - truth[j]), 2 ** -12)


class SpinBasis(unittest.TestCase):

    def test_clifford_algebra(self):
        for mu in range(4):
            g = reference.gamma(mu)
            for i in range(4):
                for j in range(4):
                    self.assertEqual(g[i][j], g[j][i].conjugate())
            for nu in range(4):
                h = reference.gamma(nu)
                anti = [[a + b for a, b in zip(row_a, row_b)] for row_a, row_b in
                        zip(reference.matrix_product(g, h), reference.matrix_product(h, g))]
                for i in range(4):
                    for j in range(4):
                        self.assertEqual(anti[i][j], 2 * (mu == nu) * (i == j))

    def test_chiral_blocks(self):
        gamma5 = reference.chirality()
        diagonal = [gamma5[i][i] for i in range(4)]
        for i in range(4):
            for j in range(4):
                if i != j:
                    self.assertEqual(gamma5[i][j], 0)
        self.assertEqual(diagonal[0], diagonal[1])
        self.assertEqual(diagonal[2], diagonal[3])
        self.assertEqual(diagonal[0], -diagonal[2])

    def test_table_matches_projectors(self):
        phases = {dslash.PLUS_ONE: 1, dslash.PLUS_I: 1j, dslash.MINUS_ONE: -1, dslash.MINUS_I: -1j}
        for direction in range(8):
            mu = direction >> 1
            projector = reference.spin_projector(mu, 1 if direction & 1 else -1)
            for spin in range(2):
                partner = dslash.partner_spin(direction, spin)
                row = projector[spin]
                expected = [0] * 4
                expected[spin] = 1
                expected[partner] = phases[dslash.projection_phase(direction, spin)]
                self.assertEqual(row, expected)
                rec = phases[dslash.reconstruction_phase(direction, spin)]
                self.assertEqual(projector[partner], [rec * value for value in row])


class Indexing(unittest.TestCase):

    def test_neighbours_are_adjacent_odd_sites(self):
        for t in range(-1, 3):
            for k in range(dslash.SITES_PER_SLICE):
                x, y, z = dslash.even_site(k, t)
                self.assertEqual((x + y + z + t) % 2, 0)
                for direction in range(8):
                    slice_, index = dslash.neighbour(k, t, direction)
                    position = list(dslash.window_position(slice_, index))
                    self.assertEqual((sum(position) + slice_) % 2, 1)
                    step = -1 if direction & 1 else 1
                    expected = [x, y, z]
                    if direction < 6:
                        expected[direction >> 1] += step
                        self.assertEqual(slice_, t)
                    else:
                        self.assertEqual(slice_, t + step)
                    self.assertEqual(position, expected)

    def test_halo_spinors_used_once(self):
        for t in range(2):
            uses = [0] * dslash.SPINORS_PER_SLICE
            for k in range(dslash.SITES_PER_SLICE):
                for direction in range(6):
                    uses[dslash.neighbour(k, t, direction)[1]] += 1
            self.assertEqual(uses[:dslash.HALO_SPINORS], [1] * dslash.HALO_SPINORS)
            self.assertEqual(sum(uses), 6 * dslash.SITES_PER_SLICE)

    def test_fill_covers_each_slice_once(self):
        for slices in (1, 2, 5):
            filled = [spinor for n in range(dslash.SITES_PER_SLICE * slices)
                      for spinor in dslash.fill_spinors(slices, n)]
            expected = [(s, i) for s in range(2, slices + 1) for i in range(dslash.SPINORS_PER_SLICE)]
            self.assertEqual(filled, expected)


class StreamFormat(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(5)
        lattice = reference.Lattice(2, 3, list(range(100, 110)))
        stream = lattice.stream()
        beats = dslash.build_beats(stream, rng)
        self.assertEqual(len(beats), dslash.stream_length(2))
        self.assertEqual([beat[2] for beat in beats], [0] * (len(beats) - 1) + [1])
        parsed = dslash.parse_beats(beats, 2)
        self.assertEqual(parsed, stream)
        layout = dslash.stream_layout(2)
        for index in dslash.last_beat_indices(2):
            self.assertEqual(layout[index][0::2], ('clover', 8))
            self.assertTrue(index + 1 == len(layout) or layout[index + 1][0] in ('spinor', 'own'))

    def test_exponent_only_on_third_beat(self):
        lattice = reference.Lattice(2, 4, [130])
        stream = lattice.stream()
        quiet = dslash.build_beats(stream)
        noisy = dslash.build_beats(stream, random.Random(1))
        self.assertEqual(dslash.run_beats(quiet, 2), dslash.run_beats(noisy, 2))


class FloatingPointReference(unittest.TestCase):
    """The fixed-point model against a standard Wilson-clover operator.

    With the model's rebuilt third rows, the float sum differs from the
    accumulator only by the floor of each shifted product, less than one
    accumulator unit each, and an output element takes 30 products. With
    the float rebuild, each of the 16 products on a rebuilt entry adds at
    most (|re| + |im|) / 2 <= 2**16 units, and the output rounding at most
    half an output unit.
    """

    def compare(self, seed, exponents):
        lattice = reference.Lattice(2, seed, exponents)
        stream = lattice.stream()
        for n in range(2 * dslash.SITES_PER_SLICE):
            t, k = divmod(n, dslash.SITES_PER_SLICE)
            site = dslash.even_site(k, t) + (t,)
            acc, emax = dslash.site_accumulators(stream, n)
            values = dslash.lane_sums(acc)
            unit = 2.0 ** (emax - 141)
            rows = {(site, d): [complex(*entry) / 16384 for entry in dslash.rebuild_row(stream.packets[n].links[d])]
                    for d in range(8)}
            exact = reference.operator(lattice, site, rows)
            floating = reference.operator(lattice, site)
            result = dslash.compute_site(stream, n)
            output_unit = 2.0 ** (result.exponent - 127)
            for spin in range(4):
                for color in range(3):
                    for part in range(2):
                        index = (spin * 3 + color) * 2 + part
                        value = (exact[spin][color].real, exact[spin][color].imag)[part]
                        self.assertLess(abs(value / unit - values[index]), 30, (n, index))
                        value = (floating[spin][color].real, floating[spin][color].imag)[part]
                        error = abs(value - result.mantissas[index] * output_unit)
                        self.assertLessEqual(error, output_unit / 2 + (30 + 16 * 2 ** 16) * unit, (n, index))

    def test_narrow_exponents(self):
        self.compare(21, list(range(120, 124)))

    def test_wide_exponents(self):
        self.compare(22, list(range(100, 141)))

    def test_lowest_exponents(self):
        self.compare(23, list(range(0, 4)))

    def test_sums_stay_below_2_to_38(self):
        rng = random.Random(8)
        stream = reference.Lattice(2, 9, [127]).stream()
        for packet in stream.packets:
            packet.links = [[rng.choice((-32768, 32767)) for value in range(12)] for link in range(8)]
            packet.clover = [rng.choice((-32768, 32767)) for value in range(72)]
            packet.own.mantissas = [rng.choice((-32768, 32767)) for value in range(24)]
        for spinors in stream.window.values():
            for spinor in spinors:
                spinor.mantissas = [rng.choice((-32768, 32767)) for value in range(24)]
        largest = 0
        for n in range(8):
            acc, emax = dslash.site_accumulators(stream, n)
            largest = max(largest, max(abs(value) for value in dslash.lane_sums(acc)))
        self.assertLess(largest, 2 ** 38)
        self.assertGreater(largest, 2 ** 34)


if __name__ == '__main__':
    unittest.main()
