#!/usr/bin/env python3

import argparse
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
MAX_JOBS = 8


class CheckError(Exception):
    pass


# LEF
def read_lef(paths, dbu):
    widths = {}
    routing = set()
    vias = {}
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path}: no such LEF")
        kind = None
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if kind is None:
                    if words[0] in ("LAYER", "VIA", "MACRO") and len(words) > 1:
                        kind, name = words[0], words[1]
                        if kind == "VIA":
                            vias[name] = {"layers": [], "box": None}
                    elif words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        kind, name = "skip", words[1] if words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE") else words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = None
                    continue
                if kind == "LAYER":
                    if words[0] == "TYPE" and words[1] == "ROUTING":
                        routing.add(name)
                    if words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";":
                        widths.setdefault(name, round(float(words[1]) * dbu))
                elif kind == "VIA":
                    if words[0] == "LAYER":
                        vias[name]["layers"].append(words[1])
                    elif words[0] == "RECT":
                        box = db.Box(*(round(float(value) * dbu) for value in words[1:5]))
                        vias[name]["box"] = box if vias[name]["box"] is None else vias[name]["box"] + box
                elif kind == "MACRO" and words[0] == "SIZE":
                    sizes[name] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    return widths, routing, vias, sizes


# DEF
def statements(file, end):
    words = []
    for line in file:
        if line.startswith(end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


# A via that the DEF generates from a via rule keeps no box, so a changed
# net that uses one fails the check rather than being placed wrongly.
def def_via(words):
    layers = []
    box = None
    for index, word in enumerate(words):
        if word == "RECT":
            layers.append(words[index + 1])
            values = [int(value) for value in words[index + 2:index + 10] if value not in ("(", ")")]
            rect = db.Box(*values)
            box = rect if box is None else box + rect
        elif word == "LAYERS":
            layers = words[index + 1:index + 4]
        elif word == "VIARULE":
            return {"layers": layers, "box": None}
    return {"layers": layers, "box": box}


def read_def(path, nets, cells):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such DEF")
    design = {"dbu": None, "die": None, "vias": {}, "cells": {}, "wiring": {}}
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = db.Box(min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("VIAS "):
                for words in statements(file, "END VIAS"):
                    design["vias"][words[1]] = def_via(words)
            elif line.startswith("COMPONENTS "):
                for words in statements(file, "END COMPONENTS"):
                    if words[1] in cells:
                        place = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
                        design["cells"][words[1]] = (words[2], int(words[place + 2]), int(words[place + 3]),
                                                     words[place + 5])
            elif line.startswith("NETS "):
                for words in statements(file, "END NETS"):
                    if words[1] in nets:
                        design["wiring"][words[1]] = words
    if design["dbu"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return design


# WIRING OF ONE NET
# Items are tuples that compare equal exactly when the wiring is the same:
# a segment with its two ends and extension, a patch, or a via.
def wire_items(words, vias, routing):
    items = []
    starts = [index for index in range(len(words) - 1) if words[index] == "+" and words[index + 1] in WIRE_STARTS]
    index = starts[0] if starts else len(words)
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in WIRE_STARTS:
            layer = words[index + 2]
            point = None
            index += 3
        elif word == "NEW":
            layer = words[index + 1]
            point = None
            index += 2
        elif word == "+":
            index += 1
            while index < len(words) and words[index] not in ("+", ";"):
                index += 1
        elif word in (";", "TAPER"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word in ("(", "VIRTUAL"):
            virtual = word == "VIRTUAL"
            start = index + 1 if virtual else index
            close = words.index(")", start)
            values = words[start + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None and not virtual:
                items.append(("wire", layer, point[0], point[1], x, y, point[2], extension))
            point = (x, y, extension)
            index = close + 1
        elif word == "RECT":
            values = tuple(int(value) for value in words[index + 2:index + 6])
            items.append(("rect", layer, point[0], point[1]) + values)
            index += 7
        elif word in vias:
            if point is None:
                raise CheckError(f"via {word} without a point")
            items.append(("via", word, point[0], point[1]))
            others = [name for name in vias[word]["layers"] if name in routing and name != layer]
            layer = others[0] if others else layer
            index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTS else 1
        else:
            raise CheckError(f"unexpected word {word!r} in the wiring of {words[1]}")
    return items


def item_box(item, widths, vias):
    if item[0] == "wire":
        kind, layer, x1, y1, x2, y2, extension1, extension2 = item
        if layer not in widths:
            raise CheckError(f"no width for layer {layer}")
        half = widths[layer] // 2
        box = db.Box(x1, y1, x2, y2)
        grow = max(half, extension1 or 0, extension2 or 0)
        return box.enlarged(grow, grow)
    if item[0] == "rect":
        kind, layer, x, y, left, bottom, right, top = item
        return db.Box(x + left, y + bottom, x + right, y + top)
    kind, name, x, y = item
    if vias[name]["box"] is None:
        raise CheckError(f"via {name}: shape not known")
    return vias[name]["box"].moved(x, y)


# Boxes of the wiring that differs between the two DEFs, net by net.
def changed_boxes(start, eco, nets, widths, routing, lef_vias):
    changes = {}
    for net in nets:
        if net not in eco["wiring"]:
            raise CheckError(f"net {net} is not in the ECO DEF")
        sides = []
        for design in (start, eco):
            vias = dict(lef_vias)
            vias.update(design["vias"])
            words = design["wiring"].get(net, [])
            items = collections.Counter(wire_items(words, vias, routing))
            sides.append((items, vias))
        (start_items, start_vias), (eco_items, eco_vias) = sides
        boxes = [("added", item_box(item, widths, eco_vias), item) for item in (eco_items - start_items).elements()]
        boxes += [("removed", item_box(item, widths, start_vias), item) for item in (start_items - eco_items).elements()]
        changes[net] = boxes
    return changes


def cell_box(place, sizes):
    master, x, y, orient = place
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# WINDOWS
class Grid:
    def __init__(self, die, size):
        self.die = die
        self.size = size
        self.columns = math.ceil(die.width() / size)
        self.rows = math.ceil(die.height() / size)

    def box(self, column, row):
        left = self.die.left + column * self.size
        bottom = self.die.bottom + row * self.size
        return db.Box(left, bottom, min(left + self.size, self.die.right), min(bottom + self.size, self.die.top))

    # A box on a window edge counts for both windows.
    def windows(self, box):
        first_column = max(0, (box.left - self.die.left) // self.size)
        last_column = min(self.columns - 1, (box.right - self.die.left) // self.size)
        first_row = max(0, (box.bottom - self.die.bottom) // self.size)
        last_row = min(self.rows - 1, (box.top - self.die.bottom) // self.size)
        return {(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)}


def eco_windows(args):
    nets = [line.strip() for line in open(args.nets) if line.strip()]
    spares = [line.split("\t")[0].strip() for line in open(args.spares) if line.strip()]
    if not nets:
        raise CheckError(f"{args.nets}: no nets")
    start = read_def(args.start_def, set(nets), set())
    eco = read_def(args.eco_def, set(nets), set(spares))
    if start["dbu"] != eco["dbu"] or start["die"] != eco["die"]:
        raise CheckError("the two DEFs differ in units or die area")
    widths, routing, lef_vias, sizes = read_lef(args.lef, eco["dbu"])
    grid = Grid(eco["die"], round(args.window * eco["dbu"]))

    reasons = collections.defaultdict(set)
    changes = changed_boxes(start, eco, nets, widths, routing, lef_vias)
    for net, boxes in changes.items():
        if not boxes:
            print(f"note: net {net} is listed but its wiring is unchanged")
        for side, box, item in boxes:
            for window in grid.windows(box):
                reasons[window].add(f"net {net}")
    for spare in spares:
        if spare not in eco["cells"]:
            raise CheckError(f"taken spare {spare} is not in the ECO DEF")
        for window in grid.windows(cell_box(eco["cells"][spare], sizes)):
            reasons[window].add(f"cell {spare}")
    return eco["dbu"], grid, changes, reasons


# CLIPS
def write_clips(gds_file, side, windows, grid, dbu, halo, folder):
    if not os.path.isfile(gds_file):
        raise CheckError(f"{gds_file}: no such GDS")
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cells()
    if len(top) != 1:
        raise CheckError(f"{gds_file}: {len(top)} top cells")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    clips = {}
    for column, row in windows:
        box = grid.box(column, row).to_dtype(1.0 / dbu).enlarged(halo, halo)
        clip = layout.clip(top[0].cell_index(), box)
        if layout.cell(clip).bbox().empty():
            raise CheckError(f"{side} clip of window {column},{row} is empty")
        path = os.path.join(folder, f"{column}_{row}", f"{side}.gds")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        options.clear_cells()
        options.select_cell(clip)
        layout.write(path, options)
        if not os.path.getsize(path):
            raise CheckError(f"{path}: not written")
        clips[(column, row)] = path
    return clips


# DRC RUNS
# Paths go to klayout absolute, because the deck takes a relative report
# path from the GDS's folder, and klayout still exits with 0 when it can't
# write the report.
def run_deck(deck, clip):
    clip = os.path.abspath(clip)
    report = clip.replace(".gds", ".lyrdb")
    log = clip.replace(".gds", ".log")
    if os.path.exists(report):
        os.remove(report)
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"in_gds={clip}",
                                     "-rd", f"report_file={report}"],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    if status != 0:
        raise CheckError(f"klayout on {clip} ended with {status}, see {log}")
    if not os.path.isfile(report):
        raise CheckError(f"klayout on {clip} wrote no report, see {log}")
    return report, time.time() - started


# A marker's box spans every point of its values, so edge pairs, edges,
# boxes and polygons all give one box. Some of the deck's rules have a
# blank name (M1.S.2), so those are named from their description.
def read_markers(report, dbu):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"{report}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise CheckError(f"{report}: not a report database")
    names = {}
    for category in root.find("categories"):
        name = category.findtext("name") or ""
        description = (category.findtext("description") or "").split()
        names[name] = name.strip() or (description[0] if description else "(unnamed)")
    markers = collections.Counter()
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        rule = names.get(category, category.strip() or "(unnamed)")
        points = []
        for value in item.iter("value"):
            text = value.text or ""
            if re.match(r"(edge-pair|edge|box|polygon|path):", text):
                points += re.findall(r"(-?[\d.]+(?:e-?\d+)?),(-?[\d.]+(?:e-?\d+)?)", text)
        if not points:
            raise CheckError(f"{report}: a {rule} marker without a shape")
        xs = [round(float(x) * dbu) for x, y in points]
        ys = [round(float(y) * dbu) for x, y in points]
        count = int(item.findtext("multiplicity") or 1)
        markers[(rule, min(xs), min(ys), max(xs), max(ys))] += count
    return markers


def inside(markers, window):
    return collections.Counter({marker: count for marker, count in markers.items()
                                if marker[1] <= window.right and marker[3] >= window.left
                                and marker[2] <= window.top and marker[4] >= window.bottom})


def um(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(box, dbu):
    return f"({um(box.left, dbu)},{um(box.bottom, dbu)};{um(box.right, dbu)},{um(box.top, dbu)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--nets", required=True, help="route_nets.txt of the ECO")
    parser.add_argument("--spares", required=True, help="taken_spares.txt of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="the tech LEF and the cell LEFs")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="eco_drc")
    parser.add_argument("--window", type=float, default=10.0, help="window side, um")
    parser.add_argument("--halo", type=float, default=1.0, help="um")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error(f"--jobs must be 1 to {MAX_JOBS}")
    os.makedirs(args.out, exist_ok=True)
    report_file = os.path.join(args.out, "windows.txt")
    if os.path.exists(report_file):
        os.remove(report_file)
    started = time.time()

    try:
        if not os.path.isfile(args.deck):
            raise CheckError(f"{args.deck}: no such deck")
        dbu, grid, changes, reasons = eco_windows(args)
        windows = sorted(reasons)
        if not windows:
            raise CheckError("no window holds the ECO's wires or a taken spare")
        changed = sum(len(boxes) for boxes in changes.values())
        print(f"{len(windows)} windows hold the ECO's wires ({changed} changed shapes in {len(changes)} nets) "
              f"or its taken spares, of {grid.columns} x {grid.rows}:")
        for window in windows:
            nets = sum(1 for reason in reasons[window] if reason.startswith("net "))
            cells = len(reasons[window]) - nets
            print(f"  {window[0]},{window[1]} {box_text(grid.box(*window), dbu)} {nets} nets, {cells} taken spares")

        # CLIP BOTH LAYOUTS
        # Markers of shapes cut at the clip edge fall in the halo and are
        # dropped. The halo is wider than the deck's longest check (641 nm).
        folder = os.path.join(args.out, "windows")
        clips = {}
        for side, gds_file in (("start", args.start_gds), ("eco", args.eco_gds)):
            clips[side] = write_clips(gds_file, side, windows, grid, dbu, args.halo, folder)
        print(f"clipped {2 * len(windows)} windows with a {args.halo} um halo in {time.time() - started:.0f} s")

        # RUN THE DECK
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for window in windows:
                for side in ("start", "eco"):
                    jobs[(window, side)] = pool.submit(run_deck, args.deck, clips[side][window])
            done, waiting = concurrent.futures.wait(jobs.values(), return_when=concurrent.futures.FIRST_EXCEPTION)
            for job in waiting:
                job.cancel()
        errors = [job.exception() for job in done if job.exception()]
        if errors:
            raise errors[0]
        results = {}
        for key, job in jobs.items():
            results[key] = job.result()
        deck_time = sum(seconds for report, seconds in results.values())
        print(f"ran the deck {len(results)} times, {deck_time:.0f} s in all, with {args.jobs} jobs")

        # COMPARE MARKERS
        # A new marker of a rule that the signed-off start already breaks in
        # these windows is listed but passes, as sign-off does not judge the
        # rules that stock blocks break. A new marker of any other rule
        # fails its window.
        found = {}
        totals = {"start": collections.Counter(), "eco": collections.Counter()}
        for window in windows:
            for side in ("start", "eco"):
                found[(window, side)] = inside(read_markers(results[(window, side)][0], dbu), grid.box(*window))
                for marker, count in found[(window, side)].items():
                    totals[side][marker[0]] += count
        start_rules = set(totals["start"])
        lines = [f"{'window':8} {'box (um)':40} {'start':>6} {'eco':>6} {'new':>4} {'other':>5}  verdict"]
        new_lines = []
        new_count = 0
        other_count = 0
        for window in windows:
            box = grid.box(*window)
            new = found[(window, "eco")] - found[(window, "start")]
            other = sum(count for marker, count in new.items() if marker[0] not in start_rules)
            new_count += sum(new.values())
            other_count += other
            for (rule, left, bottom, right, top), count in sorted(new.items()):
                new_lines.append(f"new {rule} {box_text(db.Box(left, bottom, right, top), dbu)} "
                                 f"in window {window[0]},{window[1]}" + (f" ({count} times)" if count > 1 else "")
                                 + ("" if rule in start_rules else ", a rule that the start does not break"))
            index = f"{window[0]},{window[1]}"
            lines.append(f"{index:8} {box_text(box, dbu):40} {sum(found[(window, 'start')].values()):6} "
                         f"{sum(found[(window, 'eco')].values()):6} {sum(new.values()):4} {other:5}  "
                         f"{'fail' if other else 'pass'}")
    except CheckError as error:
        print(f"FAIL {error}")
        with open(report_file, "w") as file:
            file.write(f"FAIL {error}\nFAIL\n")
        sys.exit(1)

    # REPORT
    lines.append("")
    lines.append(f"{'rule':24} {'start':>6} {'eco':>6}")
    for rule in sorted(set(totals["start"]) | set(totals["eco"])):
        lines.append(f"{rule:24} {totals['start'][rule]:6} {totals['eco'][rule]:6}")
    lines.append(f"{'all':24} {sum(totals['start'].values()):6} {sum(totals['eco'].values()):6}")
    lines.append("")
    lines += new_lines
    lines.append(f"{args.label}: {len(windows)} windows with the ECO's wires judged, {new_count} new markers, "
                 f"{other_count} of them in rules that the start does not break "
                 f"({time.time() - started:.0f} s, {args.jobs} jobs)")
    lines.append("FAIL" if other_count else "PASS")
    with open(report_file, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if other_count else 0)


if __name__ == "__main__":
    main()
