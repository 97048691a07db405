#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW = 10.0


# The die is cut into equal windows of at most 10 um a side. A clip holds
# its window's shapes and some that reach past it. Each layer whose shapes
# stay within about one window votes for the window under its centre, by
# its area, so that a small cell cut at the edge does not move the answer.
def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = {}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= 1.3 * width and box.height() <= 1.3 * height:
            window = (math.floor(box.center().x / width), math.floor(box.center().y / height))
            votes[window] = votes.get(window, 0.0) + box.area()
    if not votes:
        raise ValueError(f"{path}: no layer lies within one window")
    return max(votes, key=votes.get)


# What stands in each window, from the components' origins in the DEF.
def contents(def_file, width, height):
    kinds = {}
    inside = False
    with open(def_file) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- \S+ (\S+) .*\( (-?\d+) (-?\d+) \)", line) if inside else None
            if not match:
                continue
            master = match.group(1)
            kind = "fill" if re.match(r"(FILLER|DECAP|TAPCELL)", master) else "logic"
            window = (math.floor(int(match.group(2)) / 1000 / width), math.floor(int(match.group(3)) / 1000 / height))
            if kind == "logic" or window not in kinds:
                kinds[window] = kind
    return kinds


# Windows that hold the origin of a component whose name matches one of
# the patterns (shell style), such as the spare groups or an ECO's cells.
def marked(def_file, width, height, patterns):
    windows = set()
    inside = False
    with open(def_file) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line) if inside else None
            if match and any(fnmatch.fnmatchcase(match.group(1).replace("\\", ""), pattern) for pattern in patterns):
                windows.add((math.floor(int(match.group(2)) / 1000 / width), math.floor(int(match.group(3)) / 1000 / height)))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER, the --out folder of a drc run")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--def", dest="def_file", help="the routed DEF, to say what stands in windows not judged")
    parser.add_argument("--mark", action="append", default=[], metavar="LABEL=PATTERNS",
                        help="count the windows that hold cells whose names match the patterns (with --def)")
    args = parser.parse_args()

    columns = math.ceil(args.width / WINDOW)
    rows = math.ceil(args.height / WINDOW)
    judged = set()
    failed = False
    for item in args.runs:
        label, _, folder = item.partition("=")
        report = json.load(open(os.path.join(folder, "report.json")))
        check = report["checks"].get("drc")
        if check is None:
            sys.exit(f"{label}: the run has no drc check")
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            sys.exit(f"{label}: no window clips in {folder}/drc")
        windows = {window_of(clip, args.width / columns, args.height / rows) for clip in clips}
        if len(windows) != len(clips):
            sys.exit(f"{label}: {len(clips)} clips map to {len(windows)} windows")
        new = windows - judged
        judged |= windows
        figures = check.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        print(f"{label}: drc {check['status']}, {len(windows)} windows, {len(new)} not judged before, "
              f"{violations} violations, {stock} markers in stock rules")
        failed |= check["status"] != "pass"

    total = columns * rows
    print(f"windows judged: {len(judged)} of {total} ({columns} x {rows})")
    missing = sorted(set((column, row) for column in range(columns) for row in range(rows)) - judged)
    if missing and args.def_file:
        kinds = contents(args.def_file, args.width / columns, args.height / rows)
        for kind, text in (("logic", "with logic cells"), ("fill", "with fill, decaps and taps only"),
                           (None, "with no cell origin (over the macros)")):
            windows = [window for window in missing if kinds.get(window) == kind]
            print(f"not judged, {text}: {len(windows)} " + " ".join(f"({column},{row})" for column, row in windows))
    elif missing:
        print("not judged: " + " ".join(f"({column},{row})" for column, row in missing))
    for item in args.mark:
        if not args.def_file:
            sys.exit("--mark needs --def")
        label, _, patterns = item.partition("=")
        windows = marked(args.def_file, args.width / columns, args.height / rows, patterns.split())
        if not windows:
            sys.exit(f"{label}: no cell matches {patterns}")
        left = sorted(windows - judged)
        print(f"windows with {label}: {len(windows & judged)} of {len(windows)} judged; not judged: "
              + " ".join(f"({column},{row})" for column, row in left))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
