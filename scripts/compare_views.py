#!/usr/bin/env python3

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")


# LEF
# Pins (name, direction, use, shapes), size and site must be equal. The
# obstructions follow the routing under them and are only counted.
def lef_parts(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        pins[match.group(1)] = re.sub(r"\s+", " ", match.group(2)).strip()
    size = re.search(r"^\s*SIZE .*;$", text, re.M).group(0).strip()
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    shapes = obstruction.group(1).count("RECT") if obstruction else 0
    return pins, size, shapes


# LIBERTY
# Each timing table of each arc, keyed by pin, related pin, timing type and
# sense, reduced to its first entry and its largest one.
def liberty_arcs(path):
    text = open(path).read()
    arcs = {}
    for pin_match in re.finditer(r"\n\s*pin\(\"?([^\")]+)\"?\) \{(.*?)\n    \}", text, re.S):
        pin = pin_match.group(1)
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", pin_match.group(2), re.S):
            body = timing.group(1)
            related = re.search(r"related_pin : \"?([^\";]+)\"?;", body)
            kind = re.search(r"timing_type : (\w+);", body)
            sense = re.search(r"timing_sense : (\w+);", body)
            key = (pin, related.group(1) if related else "",
                   kind.group(1) if kind else "combinational", sense.group(1) if sense else "")
            for table in re.finditer(r"(\w+)\(\w+\) \{.*?values\((.*?)\);", body, re.S):
                if table.group(1) not in TABLES:
                    continue
                numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table.group(2))]
                arcs[key + (table.group(1),)] = (numbers[0], max(numbers))
    return arcs


def main():
    parser = argparse.ArgumentParser(description="compare two releases' LEF and Liberty views")
    parser.add_argument("--lef", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--new-arcs", nargs="*", default=[], metavar="PIN",
                        help="pins that may gain arcs, as a port that gets a register does")
    args = parser.parse_args()
    failed = 0

    before_pins, before_size, before_shapes = lef_parts(args.lef[0])
    after_pins, after_size, after_shapes = lef_parts(args.lef[1])
    changed = sorted(pin for pin in set(before_pins) | set(after_pins) if before_pins.get(pin) != after_pins.get(pin))
    if not before_pins:
        print(f"FAIL lef: no pins read from {args.lef[0]}")
        failed += 1
    elif changed or before_size != after_size:
        print(f"FAIL lef: {len(changed)} pins differ ({', '.join(changed[:5])}), size {before_size} against {after_size}")
        failed += 1
    else:
        print(f"ok   lef: {len(before_pins)} pins equal in name, direction and shapes, {after_size}")
    print(f"list lef: obstruction rectangles {before_shapes} before, {after_shapes} after")

    for before_file, after_file in args.lib:
        before = liberty_arcs(before_file)
        after = liberty_arcs(after_file)
        name = after_file.rsplit("/", 1)[-1]
        if not before:
            print(f"FAIL {name}: no arcs read from {before_file}")
            failed += 1
            continue
        gained = sorted(key for key in set(after) - set(before) if key[0] in args.new_arcs)
        only = sorted((set(before) ^ set(after)) - set(gained))
        if only:
            print(f"FAIL {name}: {len(only)} tables in one view only, first {only[0]}")
            failed += 1
        if args.new_arcs:
            pins = sorted({key[0] for key in gained})
            state = "ok  " if pins == sorted(args.new_arcs) else "FAIL"
            failed += state == "FAIL"
            print(f"{state} {name}: {len(gained)} new tables on {', '.join(pins) or 'no pin'}, "
                  f"expected on {', '.join(args.new_arcs)}")
        moved = []
        for key in sorted(set(before) & set(after)):
            first = after[key][0] - before[key][0]
            largest = after[key][1] - before[key][1]
            step = max(first, largest, key=abs)
            if abs(step) > args.tolerance:
                moved.append((abs(step), step, key))
        moved.sort(reverse=True)
        print(f"{'ok  ' if not only else 'FAIL'} {name}: {len(before)} tables, {len(moved)} moved by more than "
              f"{args.tolerance} ps")
        for _, step, key in moved[:8]:
            pin, related, kind, sense, table = key
            print(f"list {name}: {pin} from {related} {kind} {table} {step:+.1f} ps")
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
