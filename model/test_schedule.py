import random
import unittest
from dataclasses import replace

from model import dslash, gen_cases, schedule
from model.dslash import MINUS_ONE, PLUS_ONE


def mutated(original, **lists):
    fields = dict(original.__dict__)
    fields.update(lists)
    return schedule.Schedule(**fields)


class FourLaneTables(unittest.TestCase):
    """The four-lane schedule against the positions that the specification tabulates."""

    @classmethod
    def setUpClass(cls):
        cls.schedule = schedule.generate(4, [5])
        cls.errors, cls.latencies = schedule.check(cls.schedule)

    def table(self, n):
        return schedule.position_table(self.schedule, 0, n)

    def test_checks_pass(self):
        self.assertEqual(self.errors, [])
        self.assertEqual(set(self.latencies.values()), {67})
        self.assertEqual(len(self.latencies), 160)

    def test_site_period(self):
        links = list(range(21, 25)) + list(range(27, 31)) + list(range(33, 37))
        table = self.table(5)
        self.assertEqual(table[('slot', 'clover')], list(range(9)))
        self.assertEqual(table[('slot', 'fill')], list(range(9, 18)))
        self.assertEqual(table[('slot', 'own')], [18, 19, 20])
        self.assertEqual(table[('slot', 'link')], links)
        self.assertEqual(table[('bank t+2', 'write')], [11, 12, 14, 15, 17, 18])
        self.assertEqual(table[('bank t', 'read')], [2, 3, 8, 9, 14, 15, 20, 21, 26, 27] + list(range(40, 46)) +
                         [62, 63])
        self.assertEqual(table[('bank t+1', 'read')], [32, 33, 46])
        self.assertEqual(table[('bank t-1', 'read')], [38, 39, 47])
        self.assertEqual(table[('u_link_stage', 'write')], [position + 1 for position in links])
        self.assertEqual(table[('u_link_stage', 'read')], [2, 3, 8, 9, 14, 15, 20, 21, 26, 27, 32, 33, 38, 39,
                                                          62, 63])
        self.assertEqual(table[('u_site_stage', 'write')], list(range(1, 10)) + [19, 20, 21])
        self.assertEqual(table[('u_site_stage', 'read')], list(range(10, 19)) + [22, 23, 24])
        self.assertEqual(table[('normalizer', 'snapshot')], [3])
        self.assertEqual(table[('normalizer', 'beat')], list(range(9, 16)))
        self.assertEqual(self.table(6)[('bank t+2', 'write')], [11, 12, 14, 15])
        self.assertEqual(self.table(6)[('slot', 'fill')], list(range(9, 15)))

    def test_slice_change(self):
        table = self.table(31)
        self.assertEqual(table[('bank t-1', 'write')], [11, 12, 14, 15, 17, 18])
        self.assertEqual(table[('bank t-1', 'read')], [38, 39])
        self.assertEqual(table[('bank t', 'read')], [2, 3, 8, 9, 14, 15, 20, 21, 26, 27, 47])
        self.assertEqual(table[('bank t+1', 'read')], [32, 33] + list(range(40, 46)) + [62, 63])
        self.assertEqual(table[('bank t+2', 'read')], [46])

    def test_stream_ends(self):
        lead_in = self.table(-1)
        self.assertNotIn(('slot', 'clover'), lead_in)
        self.assertEqual(lead_in[('slot', 'fill')], list(range(9, 18)))
        self.assertEqual(lead_in[('u_link_stage', 'read')], [32, 33, 38, 39, 62, 63])
        self.assertEqual(lead_in[('bank t', 'read')], list(range(40, 46)) + [62, 63])
        last = self.table(159)
        self.assertEqual([key for key in last if key[0] == 'slot'], [('slot', 'clover')])
        self.assertNotIn(('u_link_stage', 'write'), last)
        self.assertEqual(last[('u_link_stage', 'read')], [2, 3, 8, 9, 14, 15, 20, 21, 26, 27])
        drain = self.table(160)
        self.assertEqual(sorted(drain), [('normalizer', 'beat'), ('normalizer', 'snapshot')])
        self.assertEqual(self.schedule.starts[(0, -1)], dslash.PREAMBLE_BEATS)

    def test_lane_issue(self):
        n = 40
        start = self.schedule.starts[(0, n)]
        issues = {(issue.cycle - start, issue.lane): issue for issue in self.schedule.issues
                  if start <= issue.cycle < start + 66}
        takes = {take.cycle - start for take in self.schedule.takes if start <= take.cycle < start + 66}
        self.assertEqual(len(issues), 264)
        for c in range(48):
            direction, k = divmod(c, 6)
            spin, col = divmod(k, 3)
            load = direction == 0 and col == 0
            for row in range(3):
                issue = issues[(c, row)]
                self.assertEqual(issue.vector, ('half', 0, n, direction, spin, col))
                if direction & 1:
                    self.assertEqual((issue.matrix, issue.conj), (('U', 0, n, direction, col, row), True))
                else:
                    self.assertEqual((issue.matrix, issue.conj), (('U', 0, n, direction, row, col), False))
                self.assertEqual(issue.targets, ((spin, PLUS_ONE, load),
                                                 (dslash.partner_spin(direction, spin),
                                                  dslash.reconstruction_phase(direction, spin), load)))
            j, term = divmod(k, 2)
            link = (n, direction + 2) if direction < 6 else (n + 1, direction - 6)
            issue = issues[(c, 3)]
            first, second = ((j + 1) % 3, (j + 2) % 3) if term == 0 else ((j + 2) % 3, (j + 1) % 3)
            self.assertEqual((issue.bus, issue.vector, issue.matrix), ('R', ('a', 0) + link + (first,),
                                                                       ('b', 0) + link + (second,)))
            self.assertEqual(issue.targets, ((3, PLUS_ONE, True),) if term == 0 else ((3, MINUS_ONE, False),))
            if term == 1:
                self.assertIn(c + 4, takes)
        for c in range(48, 66):
            q = c - 48
            for row in range(3):
                issue = issues[(c, row)]
                if q < 12:
                    j, half = divmod(q, 2)
                    expected = (('psi', 0, n, j // 3, j % 3), ('C', 0, n, 0, 3 * half + row, j), half)
                else:
                    j = q - 12
                    expected = (('psi', 0, n, 2 + j // 3, j % 3), ('C', 0, n, 1, row, j), 2)
                self.assertEqual((issue.vector, issue.matrix, issue.targets[0][0]), expected)
            j, m = divmod(q, 3)
            issue = issues[(c, 3)]
            self.assertEqual((issue.bus, issue.vector, issue.matrix, issue.targets),
                             ('R', ('psi', 0, n, 2 + j // 3, j % 3), ('C', 0, n, 1, 3 + m, j),
                              ((m, PLUS_ONE, q < 3),)))


class OtherLaneCounts(unittest.TestCase):

    def test_three_and_five_lanes(self):
        for lanes, period, latency in ((3, 88, 89), (5, 52.8, 61)):
            for streams in ([1], [2], [1, 1]):
                generated = schedule.generate(lanes, streams)
                errors, latencies = schedule.check(generated)
                self.assertEqual(errors, [], (lanes, streams))
                report = schedule.summary(generated, latencies)
                self.assertEqual(report['latency'], [latency])
                self.assertLessEqual(latency, report['bound'])
                if streams == [2]:
                    self.assertAlmostEqual(report['site_period_lane_cycles_per_site'], 264, delta=0.5)
                    self.assertAlmostEqual(report['period'], period, delta=0.05)

    def test_schedules_compute_the_model(self):
        rng = random.Random(31)
        content = gen_cases.random_stream(rng, 1, gen_cases.exponent_range(rng, 40))
        model = dslash.compute_stream(content)
        for lanes in (3, 4, 5):
            results = schedule.evaluate(schedule.generate(lanes, [1]), [content])
            self.assertEqual([results[(0, n)] for n in range(len(model))], model, lanes)


class StreamFigure(unittest.TestCase):
    """The throughput figure counts the preamble, lead-in and drain of each stream."""

    def test_stream_overhead(self):
        expected = {4: {1: 370.50, 2: 317.25, 3: 299.50, 5: 285.30},
                    5: {1: 392.97, 2: 328.52, 3: 306.98, 5: 289.78}}
        for lanes, figures in expected.items():
            for slices, figure in figures.items():
                report = schedule.summary(schedule.generate(lanes, [slices]), {})
                self.assertAlmostEqual(report['lane_cycles_per_site'], figure, delta=0.005, msg=(lanes, slices))

    def test_back_to_back_streams(self):
        for lanes, figure in ((4, 283.36), (5, 287.44)):
            report = schedule.summary(schedule.generate(lanes, [3, 8]), {})
            self.assertAlmostEqual(report['lane_cycles_per_site'], figure, delta=0.005, msg=lanes)


class ShortPeriodLast(schedule.FiveLanes):
    """The five-lane schedule with the 52-cycle period last in each group."""

    def period(self, n):
        return 52 if n % 5 == 4 else 53

    def clover_slot(self, n, beat):
        return beat - 1 if n % 5 == 4 else beat

    def lane4_start(self, n):
        return self.lane4_lead - n % 5


class SharedOwnExponent(schedule.FiveLanes):
    """The five-lane schedule with lane 4 reading the shared own exponent."""

    def lane4_exponents(self, bank):
        return ('lane4_emax', (bank,)), ('e_own', ())


class FiveLaneRules(unittest.TestCase):

    def test_group_positions(self):
        generated = schedule.generate(5, [1])
        starts = [generated.starts[(0, n)] for n in range(11)]
        self.assertEqual([b - a for a, b in zip(starts, starts[1:])], [52, 53, 53, 53, 53] * 2)
        for n in range(10):
            first = min(issue.cycle for issue in generated.issues
                        if issue.lane == 4 and issue.vector[2] == n)
            self.assertEqual(first - starts[n], (3, 7, 6, 5, 4)[n % 5])

    def test_workload_figures(self):
        for slices in range(1, 5):
            generated = schedule.generate(5, [slices])
            errors, latencies = schedule.check(generated)
            self.assertEqual(errors, [], slices)
            report = schedule.summary(generated, latencies)
            self.assertEqual(report['latency'], [61])
            self.assertEqual(report['bound'], 66)
            self.assertGreaterEqual(report['site_period_lane_cycles_per_site'], 263.9)
            self.assertLessEqual(report['site_period_lane_cycles_per_site'], 264)

    def test_short_period_last_fails(self):
        errors, latencies = schedule.check(schedule.Generator(ShortPeriodLast(), [1]).run())
        self.assertIn('stream 0 has site periods of 264.0625 lane-cycles a site, over 264', errors)

    def test_shared_own_exponent_fails(self):
        errors, latencies = schedule.check(schedule.Generator(SharedOwnExponent(), [1]).run())
        self.assertTrue(any('lane 4 issue' in error and "lacks ('e_own'" in error for error in errors), errors[:3])


class BrokenSchedules(unittest.TestCase):
    """Each schedule here breaks one rule, and the checker must say so."""

    @classmethod
    def setUpClass(cls):
        cls.short = schedule.generate(4, [1])
        cls.long = schedule.generate(4, [3])

    def failures(self, broken):
        errors, latencies = schedule.check(broken)
        self.assertNotEqual(errors, [])
        return '\n'.join(errors)

    def test_bank_write_on_read_at_slice_change(self):
        start = self.long.starts[(0, 31)]
        write = next(access for access in self.long.accesses if access.write and access.cycle == start + 11)
        read = next(access for access in self.long.accesses if access.cycle == start + 38)
        self.assertEqual(write.macro, read.macro)
        accesses = [replace(access, cycle=start + 38) if access is write else access for access in self.long.accesses]
        self.assertIn(f'{read.macro} has 2 accesses in cycle {start + 38}', self.failures(mutated(self.long,
                                                                                                accesses=accesses)))

    def test_prefetch_before_forward_neighbour_arrives(self):
        prefetch = self.long.starts[(0, 31)] + 46
        early = self.long.starts[(0, 18)] + 5
        access = next(access for access in self.long.accesses if access.cycle == prefetch)
        load = next(load for load in self.long.loads if load.cycle == prefetch + 1 and load.register == 'exponent')
        accesses = [replace(item, cycle=early) if item is access else item for item in self.long.accesses]
        loads = [replace(item, cycle=early + 1) if item is load else item for item in self.long.loads]
        text = self.failures(mutated(self.long, accesses=accesses, loads=loads))
        self.assertIn(f'{access.macro} read in cycle {early} finds None', text)

    def test_missing_product(self):
        issues = self.short.issues[:1000] + self.short.issues[1001:]
        self.assertIn('issued 0 times', self.failures(mutated(self.short, issues=issues)))

    def test_rebuild_taken_early(self):
        take = self.short.takes[40]
        takes = [replace(item, cycle=item.cycle - 1) if item is take else item for item in self.short.takes]
        loads = [replace(item, cycle=item.cycle - 1) if item.tag == take.entry else item for item in self.short.loads]
        self.assertIn(f'take of {take.entry}', self.failures(mutated(self.short, takes=takes, loads=loads)))

    def test_link_read_late(self):
        read = next(access for access in self.short.accesses if access.macro == 'u_link_stage' and not access.write
                    and access.cycle > self.short.starts[(0, 3)])
        accesses = [replace(item, cycle=item.cycle + 2) if item is read else item for item in self.short.accesses]
        loads = [replace(item, cycle=item.cycle + 2) if item.register == 'link_register' and
                 item.cycle == read.cycle + 1 else item for item in self.short.loads]
        self.assertIn('lacks', self.failures(mutated(self.short, accesses=accesses, loads=loads)))

    def test_wrong_reconstruction_phase(self):
        issue = next(item for item in self.short.issues if item.lane == 1 and len(item.targets) == 2 and
                     item.vector[3] == 2)
        target = issue.targets[1]
        broken = replace(issue, targets=(issue.targets[0], (target[0], (target[1] + 2) % 4, target[2])))
        issues = [broken if item is issue else item for item in self.short.issues]
        self.assertIn('holds the wrong products', self.failures(mutated(self.short, issues=issues)))

    def test_two_elements_on_a_bus(self):
        issue = next(item for item in self.short.issues if item.lane == 2 and item.vector[0] == 'half')
        other = replace(issue, vector=issue.vector[:5] + ((issue.vector[5] + 1) % 3,))
        issues = [other if item is issue else item for item in self.short.issues]
        self.assertIn('bus V carries 2 elements', self.failures(mutated(self.short, issues=issues)))


if __name__ == '__main__':
    unittest.main()
