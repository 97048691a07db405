"""Picture of a layout's cells with some of them marked, from its DEF.

    klayout -zz -r scripts/marked_image.py -rd def_file=DEF -rd lef_files="LEF ..."
        -rd image_file=PNG -rd width=PIXELS -rd mark="PATTERN ..." [-rd nets=FILE]

Macros are drawn in green, other cells in grey, fill left out, and the
cells whose names match a mark pattern (shell style) in red, each grown by
1 um so that a single cell shows at the README's width. With nets, the
wiring of the nets named in that file (one a line) is drawn in blue, each
segment 1 um wide.
"""
import fnmatch
import re

import pya

SCALE = 1000
GROW = 1.0


def lef_sizes(paths):
    sizes = {}
    for path in paths.split():
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    found = []
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            found.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, found


def wiring(path, names):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    segments = []
    found = set()
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        for piece in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            segments.extend(zip(points, points[1:]))
    missing = names - found
    if missing:
        raise SystemExit(f"nets not in the DEF: {sorted(missing)[:5]}")
    return segments


def main():
    sizes = lef_sizes(lef_files)
    die, cells = components(def_file)
    patterns = mark.split()
    layout = pya.Layout()
    layout.dbu = 1.0 / SCALE
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "cell", "mark"], 1)}

    def box(x0, y0, x1, y1):
        return pya.Box(round(x0 * SCALE), round(y0 * SCALE), round(x1 * SCALE), round(y1 * SCALE))

    top.shapes(layers["die"]).insert(box(*die))
    marked = 0
    for name, master, x, y, orient in cells:
        if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            top.shapes(layers["mark"]).insert(box(x - GROW, y - GROW, x + width + GROW, y + height + GROW))
            marked += 1
        else:
            kind = "macro" if master.startswith("fakeram") else "cell"
            top.shapes(layers[kind]).insert(box(x, y, x + width, y + height))

    wires = 0
    if net_file:
        names = {line.strip().replace("\\", "") for line in open(net_file) if line.strip()}
        layers["wire"] = layout.layer(5, 0)
        half = 0.5
        for (x0, y0), (x1, y1) in wiring(def_file, names):
            top.shapes(layers["wire"]).insert(box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            wires += 1

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for kind, colour, pattern in [("die", 0x000000, 1), ("macro", 0x7fbf7f, 0), ("cell", 0xa0a0a0, 0), ("mark", 0xd00000, 0),
                                  ("wire", 0x0030e0, 0)][:len(layers)]:
        props = pya.LayerPropertiesNode()
        props.source = f"{list(layers).index(kind) + 1}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    pixels = int(width_px)
    height_px = round(pixels * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(image_file, pixels, height_px)
    print(f"{image_file}: {len(cells)} components, {marked} marked ({' '.join(patterns)}), {wires} wire segments")


width_px = width
net_file = globals().get("nets", "")
main()
