"""Placed cells of a layout by origin: synthesis, taps, clock tree, scan, hold and repair buffers."""
import argparse
import re
import sys
from collections import Counter

# Name prefixes of the cells that layout stages insert, in the order they
# are tried. A cell whose name is in the synthesized netlist is counted as
# synthesis whatever its prefix.
INSERTED = (
    ('clock tree buffers', ('clkbuf', 'clkload', 'cfg_clk_delay')),
    ('scan enable tree and lockup latch', ('scan',)),
    ('hold buffers', ('hold',)),
    ('port buffers', ('input', 'output')),
    ('repair buffers and inverters', ('rebuffer', 'load', 'split', 'wire', 'max_cap', 'max_length')),
    ('repair re-mapped gates', ('remap',)),
)
PHYSICAL = (
    ('taps and end caps', re.compile(r'^TAPCELL')),
    ('fill and decaps', re.compile(r'^(FILLER|DECAP|FILL)')),
)


def synthesized_names(path):
    names = set()
    pattern = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
                names.add(match.group(2).lstrip('\\'))
    return names


def components(path):
    text = open(path).read()
    start = text.find('\nCOMPONENTS ')
    end = text.find('END COMPONENTS', start)
    if start < 0 or end < 0:
        sys.exit(f'FAIL no COMPONENTS section in {path}')
    declared = int(text[start:].split()[1])
    found = []
    for entry in text[start:end].split(';')[1:]:
        match = re.search(r'-\s+(\S+)\s+(\S+)', entry)
        if match:
            found.append((match.group(1).replace('\\', ''), match.group(2)))
    if len(found) != declared:
        sys.exit(f'FAIL {path} declares {declared} components, {len(found)} read')
    return found


def classify(name, master, synthesized, macros):
    if master in macros:
        return 'macros'
    for label, pattern in PHYSICAL:
        if pattern.match(master):
            return label
    if name in synthesized:
        return 'from synthesis'
    if master.startswith(('TIEHI', 'TIELO')):
        return 'tie cells'
    for label, prefixes in INSERTED:
        if name.startswith(prefixes):
            return label
    return 'unclassified'


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF')
    parser.add_argument('--netlist', required=True, help='synthesized netlist')
    parser.add_argument('--macros', default='fakeram7_256x256,fakeram_256x128')
    arguments = parser.parse_args(argv)

    synthesized = synthesized_names(arguments.netlist)
    macros = set(arguments.macros.split(','))
    counts = Counter()
    for name, master in components(arguments.def_file):
        counts[classify(name, master, synthesized, macros)] += 1
    if counts['unclassified']:
        sys.exit(f'FAIL {counts["unclassified"]} placed cells of no known origin')

    placed = sum(count for label, count in counts.items()
                 if label not in ('macros', 'fill and decaps', 'taps and end caps'))
    rows = [('from synthesis', counts['from synthesis'])]
    rows += [(label, counts[label]) for label, _ in INSERTED]
    rows.append(('tie cells', counts['tie cells']))
    print(f'{"origin":<36} {"cells":>7} {"share":>7}')
    for label, count in rows:
        print(f'{label:<36} {count:>7} {100 * count / placed:>6.1f}%')
    print(f'{"placed cells":<36} {placed:>7}')
    print(f'{"taps and end caps":<36} {counts["taps and end caps"]:>7}')
    print(f'{"fill and decaps":<36} {counts["fill and decaps"]:>7}')
    print(f'{"macros":<36} {counts["macros"]:>7}')
    print(f'{"cells in the synthesized netlist":<36} {len(synthesized) - counts["macros"]:>7}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
