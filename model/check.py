import argparse
import sys
import unittest
from pathlib import Path

from model import gen_cases, schedule

ROOT = Path(__file__).resolve().parent.parent


def main(argv=None):
    parser = argparse.ArgumentParser(description='check the lane schedules, the model and the test cases')
    parser.add_argument('--write', action='store_true', help='rewrite tests/cases before the checks')
    arguments = parser.parse_args(argv)
    if arguments.write:
        gen_cases.write_cases(gen_cases.CASES_DIR)

    print('SCHEDULES')
    schedules_failed = schedule.main([])

    print('SELF-TESTS')
    suite = unittest.defaultTestLoader.discover(str(ROOT / 'model'), pattern='test_*.py', top_level_dir=str(ROOT))
    result = unittest.TextTestRunner(verbosity=1).run(suite)

    failed = schedules_failed or not result.wasSuccessful()
    print('MODEL CHECK FAIL' if failed else 'MODEL CHECK PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
