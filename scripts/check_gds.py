import re

import klayout.db as db

failures = 0


def judge(ok, text):
    global failures
    print("%-4s %s" % ("ok" if ok else "FAIL", text))
    if not ok:
        failures += 1


# LEF OUTLINE
with open(lef_file) as file:
    abstract = file.read()
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", abstract, re.S | re.M)
if macro is None:
    raise SystemExit("FAIL no macro in %s" % lef_file)
size = re.search(r"^\s*SIZE ([-0-9.]+) BY ([-0-9.]+) ;", macro.group(2), re.M)
origin = re.search(r"^\s*ORIGIN ([-0-9.]+) ([-0-9.]+) ;", macro.group(2), re.M)
left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
outline = db.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))

# GDS OUTLINE
# The die outline is the one box on the DIEAREA layer (235/0) of the top
# cell. Cell shapes may reach a few nanometres past it.
layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
judge(tops == [macro.group(1)], "top cells %s, LEF macro %s" % (" ".join(tops), macro.group(1)))
top = layout.top_cells()[0]
die_layer = layout.find_layer(235, 0)
boxes = []
if die_layer is not None:
    boxes = [shape.dbbox() for shape in top.shapes(die_layer).each()]
judge(len(boxes) == 1 and boxes[0] == outline,
      "outline %s, LEF %s" % (" ".join(str(box) for box in boxes) or "none", outline))
overhang = max(outline.left - top.dbbox().left, outline.bottom - top.dbbox().bottom,
               top.dbbox().right - outline.right, top.dbbox().top - outline.top, 0.0)
print("list shapes reach %.3f um past the outline" % overhang)

print("%d failed" % failures)
if failures:
    raise SystemExit(1)
