import os
import re

import klayout.db as db

os.makedirs(damaged, exist_ok=True)


def read(name):
    with open(os.path.join(views, name)) as file:
        return file.read()


def write(name, text):
    with open(os.path.join(damaged, name), "w") as file:
        file.write(text)


def without_arcs(text, pin):
    start = text.index('pin("%s")' % pin)
    end = group_end(text, start)
    body = text[start:end]
    while "timing()" in body:
        at = body.index("timing()")
        body = body[:at] + body[group_end(body, at):]
    return text[:start] + body + text[end:]


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("unbalanced group at %d" % start)


# MOVED PIN
# res_valid leaves the east edge for the west edge.
abstract = read("dslash_tile.lef")
pin = re.search(r"^  PIN res_valid\n.*?^  END res_valid\n", abstract, re.S | re.M)
rect = re.search(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", pin.group(0))
left, bottom, right, top = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), "RECT  0 %g %g %g ;" % (bottom, right - left, top))
write("dslash_tile.lef", abstract.replace(pin.group(0), moved))

# MISSING ARC
# res_hold keeps its pin but loses its setup and hold groups.
write("dslash_tile_ss.lib", without_arcs(read("dslash_tile_ss.lib"), "res_hold"))

# MISSING SCAN ARC
write("dslash_tile_shift_ss.lib", without_arcs(read("dslash_tile_shift_ss.lib"), "scan_in[3]"))

# SCAN OUTPUT ON THE WRONG CLOCK
# The chain that ends in the cfg_clk flops hands its scan output out on clk.
library = read("dslash_tile_shift_ff.lib")
for match in re.finditer(r'pin\("(scan_out\[[0-9]+\])"\)', library):
    end = group_end(library, match.start())
    body = library[match.start():end]
    if 'related_pin : "cfg_clk";' in body:
        scan_out = match.group(1)
        library = library[:match.start()] + body.replace('related_pin : "cfg_clk";', 'related_pin : "clk";') + library[end:]
        break
else:
    raise SystemExit("no scan output on cfg_clk in dslash_tile_shift_ff.lib")
write("dslash_tile_shift_ff.lib", library)

# UNKNOWN CELL
netlist = read("dslash_tile.v")
cell = re.search(r"^ (\w+_ASAP7_75t_L) ", netlist, re.M)
write("dslash_tile.v", netlist[:cell.start(1)] + cell.group(1) + "_OLD" + netlist[cell.end(1):])

# TRUNCATED SPEF
# The file stops halfway, at a line end.
parasitics = read("dslash_tile.spef")
write("dslash_tile.spef", parasitics[:parasitics.index("\n", len(parasitics) // 2) + 1])

# PORT WITHOUT DELAY
constraints = read("dslash_tile_func.sdc")
write("dslash_tile_func.sdc", "".join(line for line in constraints.splitlines(True)
                                      if not (line.startswith("set_input_delay") and "{res_hold}" in line)))

# WRONG GDS OUTLINE
# The die outline loses 1 um on the east.
layout = db.Layout()
layout.read(os.path.join(views, "dslash_tile.gds"))
top = layout.top_cell()
die_layer = layout.find_layer(235, 0)
die = top.dbbox_per_layer(die_layer)
top.shapes(die_layer).clear()
top.shapes(die_layer).insert(db.DBox(die.left, die.bottom, die.right - 1.0, die.top))
layout.write(os.path.join(damaged, "dslash_tile.gds"))

print("damaged copies in %s: res_valid moved west, res_hold without arcs, scan_in[3] without arcs in shift mode, %s on clk, "
      "%s renamed %s_OLD, SPEF cut at %d of %d bytes, res_hold without input delay, outline 1 um narrower"
      % (damaged, scan_out, cell.group(1), cell.group(1), parasitics.index("\n", len(parasitics) // 2) + 1, len(parasitics)))
