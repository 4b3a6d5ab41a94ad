#!/usr/bin/env python3
import re
import sys

import klayout.db as db

# a copy of a GDS with one standard cell instance moved right by one site of the cell library
source, target, lef = sys.argv[1:4]
with open(lef) as handle:
    site = re.search(r'^SITE\s+\S+.*?SIZE\s+([\d.]+)\s+BY', handle.read(), re.S | re.M)
if not site:
    sys.exit(f'move_cell: no site in {lef}')
width = float(site.group(1))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith('sg13g2_') and not re.match(r'sg13g2_(fill|decap|tie)', name):
        break
else:
    sys.exit(f'move_cell: no standard cell instance in {source}')
before = instance.trans.disp
instance.transform(db.Trans(db.Vector(round(width / layout.dbu), 0)))
layout.write(target)
print(f'move_cell: {name} at ({before.x * layout.dbu:.2f} {before.y * layout.dbu:.2f}) um moved right by {width} um')
