import unittest

from model import dslash, gen_cases

CASES = gen_cases.CASES_DIR


def lines(name, suffix):
    return (CASES / f'{name}.{suffix}.hex').read_text().split('\n')[:-1]


def streams_of(name):
    slices = int(lines(name, 'cfg')[0], 16) or 256
    beats = gen_cases.read_beats(CASES / f'{name}.in.hex')
    length = dslash.stream_length(slices)
    return [dslash.parse_beats(beats[start:start + length], slices) for start in range(0, len(beats), length)]


class CaseFiles(unittest.TestCase):

    def test_formats(self):
        for name in gen_cases.CASES:
            with self.subTest(name=name):
                beats = lines(name, 'in')
                results = lines(name, 'out')
                last = lines(name, 'last')
                config = [int(line, 16) for line in lines(name, 'cfg')]
                self.assertTrue(all(len(line) == 35 and int(line[0], 16) < 2 for line in beats))
                self.assertTrue(all(len(line) == 16 for line in results))
                self.assertTrue(all(len(line) == 8 for line in last + lines(name, 'cfg')))
                slices, beat_count, result_count, sites, streams = config
                self.assertEqual((beat_count, result_count, sites), (len(beats), len(results), len(last)))
                self.assertEqual(beat_count, streams * dslash.stream_length(slices))
                self.assertEqual(result_count, dslash.RESULT_BEATS * sites)
                self.assertEqual(sites, streams * dslash.SITES_PER_SLICE * slices)
                tlast = [index for index, line in enumerate(beats) if int(line, 16) >> 136]
                self.assertEqual(tlast, [(stream + 1) * dslash.stream_length(slices) - 1 for stream in range(streams)])
                expected = [stream * dslash.stream_length(slices) + index for stream in range(streams)
                            for index in dslash.last_beat_indices(slices)]
                self.assertEqual([int(line, 16) for line in last], expected)

    def test_results_follow_from_inputs(self):
        for name in gen_cases.CASES:
            with self.subTest(name=name):
                slices = int(lines(name, 'cfg')[0], 16) or 256
                beats = gen_cases.read_beats(CASES / f'{name}.in.hex')
                self.assertEqual(dslash.run_beats(beats, slices), [int(line, 16) for line in lines(name, 'out')])


class CaseContents(unittest.TestCase):

    def test_fullscale_reaches_every_extreme(self):
        stream, = streams_of('fullscale')
        largest = 0
        every = set()
        for direction in range(8):
            values = set()
            for n in range(dslash.SITES_PER_SLICE):
                packet, neighbours, emax = dslash.site_operands(stream, n)
                for spin in range(2):
                    for color in range(3):
                        values.update(dslash.half_spinor(neighbours[direction], direction, spin, color))
            self.assertLessEqual(min(values), -65535, direction)
            self.assertGreaterEqual(max(values), 65534, direction)
            every |= values
        self.assertTrue({-65536, 65535} <= every)
        for n in range(dslash.SITES_PER_SLICE):
            acc, emax = dslash.site_accumulators(stream, n)
            largest = max(largest, max(abs(value) for value in dslash.lane_sums(acc)))
            self.assertEqual(stream.packets[n].clover[7::2][:15], [-32768] * 15)
        self.assertGreater(largest, 2 ** 35)
        self.assertLess(largest, 2 ** 38)

    def test_roundup_holds_ties(self):
        stream, = streams_of('roundup')
        found = []
        for n in range(dslash.SITES_PER_SLICE):
            acc, emax = dslash.site_accumulators(stream, n)
            amax = max(abs(value) for value in dslash.lane_sums(acc))
            found.append(amax)
        self.assertEqual(found.count(0xFFFF << 15), 2)
        self.assertIn((0xFFFF << 15) - 8, found)

    def test_boundary_exponents(self):
        stream, = streams_of('boundary')
        for n in range(2 * dslash.SITES_PER_SLICE):
            packet, neighbours, emax = dslash.site_operands(stream, n)
            time_neighbour = neighbours[6] if n >= dslash.SITES_PER_SLICE else neighbours[7]
            others = [spinor.exponent for spinor in neighbours if spinor is not time_neighbour]
            self.assertEqual(emax, time_neighbour.exponent)
            self.assertGreater(emax, max(others + [packet.own.exponent]))

    def test_random_spread(self):
        stream, = streams_of('random')
        spreads = []
        for n in range(2 * dslash.SITES_PER_SLICE):
            packet, neighbours, emax = dslash.site_operands(stream, n)
            spreads.append(emax - min(spinor.exponent for spinor in neighbours + [packet.own]))
        self.assertGreaterEqual(max(spreads), 35)
        ignored = [beat[1] for beat, meaning in zip(gen_cases.read_beats(CASES / 'random.in.hex'),
                                                     dslash.stream_layout(2))
                   if meaning[0] not in ('spinor', 'own') or meaning[-1] != 2]
        self.assertGreater(sum(1 for tuser in ignored if tuser), len(ignored) // 2)

    def test_alternating_own_exponents(self):
        stream, = streams_of('alternating')
        sites = 4 * dslash.SITES_PER_SLICE
        for n in range(sites):
            packet, neighbours, emax = dslash.site_operands(stream, n)
            self.assertLessEqual(emax - packet.own.exponent, 16, n)
            if n + 1 < sites:
                following = dslash.site_operands(stream, n + 1)
                self.assertGreaterEqual(abs(packet.own.exponent - following[0].own.exponent), 20, n)
                self.assertNotEqual(emax, following[2], n)

    def test_saturate_carries_clamp_by_sign(self):
        stream, = streams_of('saturate')
        carried = set()
        for n in range(dslash.SITES_PER_SLICE):
            acc, emax = dslash.site_accumulators(stream, n)
            values = dslash.lane_sums(acc)
            result = dslash.normalize(values, emax)
            if n not in gen_cases.SATURATE_SITES:
                self.assertEqual(result, dslash.Result([0] * 24, 0), n)
                continue
            self.assertEqual((emax, result.exponent), (gen_cases.SATURATE_SITES[n][0], 255), n)
            shift = 255 + dslash.EXPONENT_OFFSET - emax
            for rounded, kind, index in gen_cases.SATURATE_SITES[n][1]:
                value = values[index]
                self.assertEqual(dslash.rne(value, shift), rounded - int(kind == 'short'), (n, index))
                self.assertEqual((value >> shift) & 0xFFFF, 0x8000 if kind == 'exact' else 0x7FFF, (n, index))
                self.assertEqual(result.mantissas[index], 32767 if rounded > 0 else -32767, (n, index))
                if rounded < 0 and kind in ('carry', 'tie'):
                    carried.add((rounded, emax))
        self.assertLessEqual({(rounded, emax) for rounded in (-32768, -98304, -163840) for emax in (253, 255)}, carried)
        self.assertEqual(lines('saturate', 'out')[5 * dslash.RESULT_BEATS], '0000fff000008001')

    def test_committed_files_are_current(self):
        for name in gen_cases.CASES:
            for file_name, text in gen_cases.case_files(name).items():
                self.assertEqual((CASES / file_name).read_text(), text, file_name)


if __name__ == '__main__':
    unittest.main()
