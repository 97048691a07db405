#!/usr/bin/env python3

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def rows(block):
    """(time, delay, description) of each table line, in ns."""
    for line in block:
        tokens = line.split()
        numbers = []
        while tokens and NUMBER.match(tokens[0]):
            numbers.append(float(tokens.pop(0)))
        if len(numbers) >= 2 and tokens:
            yield numbers[-1], numbers[-2], " ".join(tokens)
        elif len(numbers) == 1 and tokens:
            yield numbers[0], 0.0, " ".join(tokens)


def parse(text):
    paths = []
    for chunk in text.split("Startpoint: ")[1:]:
        lines = chunk.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
        kind = next(line.split()[-1] for line in lines if line.startswith("Path Type: "))
        arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data required time"))
        slack_line = next(line for line in lines if "slack (" in line)
        launch = list(rows(lines[:arrival_at + 1]))
        capture = list(rows(lines[arrival_at + 1:required_at + 1]))
        if not launch or not capture:
            raise ValueError(f"path {start} -> {end}: no table")

        edge = launch[0][0]
        launch_clock = 0.0
        from_port = False
        cells = 0
        pin_seen = False
        for time, delay, text in launch:
            if not pin_seen and (text.startswith(start + "/") or text.startswith("^ " + start + "/")
                                 or text.startswith("v " + start + "/") or text.endswith(start + " (in)")):
                launch_clock = time - edge
                from_port = text.endswith(" (in)")
                pin_seen = True
            elif pin_seen and "(" in text and not text.endswith("(in)"):
                cells += 1
        arrival = launch[-1][0]

        capture_edge = capture[0][0]
        capture_clock = None
        extras = {}
        for time, delay, text in capture:
            if capture_clock is None and (end + "/" in text or text.endswith(end + " (out)")):
                capture_clock = time - capture_edge
            for key in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                        "library hold time", "output external delay"):
                if text.endswith(key):
                    extras[key] = delay
        if capture_clock is None:
            capture_clock = 0.0
        slack = float(slack_line.split()[0])
        paths.append({
            "start": start, "end": end, "kind": kind, "slack": slack, "from_port": from_port,
            "launch": launch_clock, "data": arrival - edge - launch_clock, "cells": cells,
            "capture": capture_clock, "extras": extras,
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+", help="LABEL=FILE, a setup.rpt or hold.rpt")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    names = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "CRPR",
             "library setup time": "setup", "library hold time": "hold",
             "output external delay": "output delay"}
    for item in args.report:
        label, _, name = item.partition("=")
        with open(name) as file:
            try:
                paths = parse(file.read())
            except (StopIteration, ValueError, IndexError) as error:
                sys.exit(f"{name}: a path could not be read ({str(error) or 'a line is missing'})")
        if not paths:
            sys.exit(f"{name}: no path")
        print(f"{label}: {len(paths)} paths read, worst {args.count} by slack (ps)")
        for path in sorted(paths, key=lambda entry: entry["slack"])[:args.count]:
            extras = ", ".join(f"{names[key]} {1000 * value:+.1f}" for key, value in path["extras"].items())
            print(f"  {1000 * path['slack']:+7.1f}  {path['start']}")
            print(f"           -> {path['end']}")
            launch = "input at" if path["from_port"] else "launch clock"
            print(f"           {launch} {1000 * path['launch']:.1f}, data {1000 * path['data']:.1f} "
                  f"in {path['cells']} stages, capture clock {1000 * path['capture']:.1f}, {extras}")


if __name__ == "__main__":
    main()
