import klayout.db as db

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Each standard cell that the DEF placed is filled from the kit's GDS.
# The SRAMs have no GDS in the kit and keep the LEF's pins and outline.
filled = set()
for path in cell_gds.split():
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

missing = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name not in filled and "_ASAP7_" in name:
        missing.add(name)
if missing:
    raise SystemExit("no layout for %s" % " ".join(sorted(missing)))

layout.write(gds_file)
print("wrote %s: top %s, %d cells filled from the kit" % (gds_file, top.name, len(filled)))
