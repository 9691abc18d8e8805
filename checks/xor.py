# XOR of two GDS files of one block, layer by layer, flattened
#
# python3 checks/xor.py --layers KIT.lyp [--threads N] [--tile UM] FIRST.gds SECOND.gds

import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
parser.add_argument("first")
parser.add_argument("second")
args = parser.parse_args()

# Layer names

# An entry's name reads "19 / 0 M1 drawing". Metal and via layers from M1 up,
# and Pad, are the metal-only change's own; every other layer lies below M1,
# V0 and the implants included, and so does a layer that the map lacks.
names = {}
for entry in tree.parse(args.layers).getroot().iter("properties"):
    source = entry.findtext("source") or ""
    label = entry.findtext("name") or ""
    match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
    if match:
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", label).strip()
        if name:
            names[(int(match[1]), int(match[2]))] = name


def above_m1(name):
    return re.match(r"(M[1-9]|V[1-9]|Pad)\b", name) is not None


# Layouts

layouts = []
for path in (args.first, args.second):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
first, second = layouts
if first.dbu != second.dbu:
    print(f"xor: database units differ ({first.dbu} and {second.dbu} um)")
    sys.exit(2)

keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

# Fill is part of each layout, as filler cells.
for path, layout in zip((args.first, args.second), layouts):
    fill = sum(1 for inst in layout.top_cell().each_inst() if inst.cell.name.startswith("FILLER"))
    print(f"xor: {path}: {fill} filler cells")

# XOR by tiles

# Each tile clips the XOR of its shapes to itself, so that no area is counted
# twice.
class Area(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


processor = db.TilingProcessor()
processor.tile_size(args.tile, args.tile)
processor.threads = args.threads
processor.dbu = first.dbu
areas = {}
script = []
for index, (layer, datatype) in enumerate(keys):
    processor.input(f"a{index}", first.top_cell().begin_shapes_rec(first.layer(layer, datatype)))
    processor.input(f"b{index}", second.top_cell().begin_shapes_rec(second.layer(layer, datatype)))
    areas[(layer, datatype)] = Area()
    processor.output(f"o{index}", areas[(layer, datatype)])
    script.append(f"_output(o{index}, ((a{index} ^ b{index}) & _tile).area)")
processor.queue("; ".join(script))
processor.execute("xor")

# Results

base_differs = []
print(f"{'layer':<24} {'GDS':>8} {'group':<10} {'XOR (um2)':>12}")
for key in keys:
    name = names.get(key, "not in the layer map")
    group = "M1 and up" if above_m1(name) else "below M1"
    area = areas[key].total * first.dbu * first.dbu
    print(f"{name:<24} {key[0]:>4}/{key[1]:<3} {group:<10} {area:>12.6f}")
    if area > 0 and group == "below M1":
        base_differs.append(name)

changed = [names.get(key, f"{key[0]}/{key[1]}") for key in keys
           if above_m1(names.get(key, "")) and areas[key].total]
print(f"xor: M1 and up, {len(changed)} layers differ: {' '.join(changed) if changed else 'none'}")
if base_differs:
    print(f"xor: FAIL, {len(base_differs)} layers below M1 differ: {' '.join(base_differs)}")
    sys.exit(1)
print("xor: PASS, every layer below M1 is equal")
