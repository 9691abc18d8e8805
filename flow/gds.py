# GDS of the final layout: the routed DEF through the platform's layer map,
# with each standard cell's own layout merged in
#
# klayout -zz -r flow/gds.py -rd tech=LYT -rd def=DEF -rd out=GDS
#   -rd lefs="LEF ..." -rd cells="GDS ..." -rd black_boxes="REGEX"

import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Standard cells

# The DEF reader gives each cell its LEF outline and pins only. Each is
# replaced by the kit's drawn cell of the same name.
drawn = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        name = source.name
        if name in drawn or not layout.has_cell(name):
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        drawn.add(name)

# Cells without a drawing

# The SRAM macros have no GDS in the kit, so their cells stay empty black
# boxes. Any other cell of the LEFs without a drawing stops the merge.
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
allowed = re.compile(black_boxes)
missing = []
for index in top.called_cells():
    name = layout.cell(index).name
    if name not in macros or name in drawn:
        continue
    if allowed.fullmatch(name):
        print(f"gds: {name} kept as a black box")
    else:
        missing.append(name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

layout.write(out_file)
print(f"gds: {out_file}, {len(drawn)} cells drawn")
