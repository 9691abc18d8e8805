# The A-step GDS with one flop moved east by one site, a bad input for the XOR
#
# python3 tests/cases/xor/move_cell.py IN.gds OUT.gds

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
site = round(0.054 / layout.dbu)
for inst in layout.top_cell().each_inst():
    if inst.cell.name.startswith("SDFH"):
        where = inst.dcplx_trans.disp
        inst.transform(db.Trans(site, 0))
        print(f"move_cell: {inst.cell.name} at ({where.x:.3f}, {where.y:.3f}) um moved east by {site * layout.dbu:.3f} um")
        break
layout.write(target)
