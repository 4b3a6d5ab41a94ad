#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument('--base', required=True)
parser.add_argument('--eco', required=True)
parser.add_argument('--properties', required=True, help="the kit's layer properties (.lyp)")
parser.add_argument('--tile-um', type=float, default=250.0)
parser.add_argument('--threads', type=int, default=4)
parser.add_argument('--report')
args = parser.parse_args()

# The layers below Metal1 are those that the kit's layer properties list ahead of it, each
# with all its purposes, including those listed further on (the P-well's drawing layer).
entries = []
with open(args.properties) as handle:
    for block in re.findall(r'<properties>(.*?)</properties>', handle.read(), re.S):
        name = re.search(r'<name>(\w+)\.(\w+)</name>', block)
        source = re.search(r'<source>(\d+)/(\d+)', block)
        if name and source:
            entries.append((name.group(1), name.group(2), int(source.group(1)), int(source.group(2))))
stack = [entry[0] for entry in entries]
if 'Metal1' not in stack:
    sys.exit(f'gds xor: no Metal1 in {args.properties}')
front = set(stack[:stack.index('Metal1')])
layers = sorted({(layer, datatype, f'{name}.{purpose}') for name, purpose, layer, datatype in entries if name in front})

base, eco = db.Layout(), db.Layout()
base.read(args.base)
eco.read(args.eco)
if abs(base.dbu - eco.dbu) > 1e-9 or base.top_cell().name != eco.top_cell().name:
    sys.exit(f'gds xor: the two GDS differ in units or top cell ({base.top_cell().name}, {eco.top_cell().name})')

processor = db.TilingProcessor()
processor.tile_size(args.tile_um, args.tile_um)
processor.threads = args.threads
processor.dbu = base.dbu
results = {}
script = []
for index, (layer, datatype, name) in enumerate(layers):
    for label, layout in (('a', base), ('b', eco)):
        processor.input(f'{label}{index}', layout.top_cell().begin_shapes_rec(layout.layer(layer, datatype)))
    results[name] = db.Region()
    processor.output(f'x{index}', results[name])
    script.append(f'_output(x{index}, a{index} ^ b{index})')
processor.queue('; '.join(script))
processor.execute('xor of the layers below Metal1')

lines = []
differing = 0
drawn = [name for layer, datatype, name in layers
         if not base.top_cell().begin_shapes_rec(base.layer(layer, datatype)).at_end()]
for layer, datatype, name in layers:
    difference = results[name]
    if difference.is_empty():
        continue
    differing += 1
    box = difference.bbox()
    lines.append(f'gds xor: {name} {layer}/{datatype} differs in {difference.count()} shapes, '
                 f'{difference.area() * base.dbu ** 2:.3f} um2, within ({box.left * base.dbu:.2f} {box.bottom * base.dbu:.2f})'
                 f' to ({box.right * base.dbu:.2f} {box.top * base.dbu:.2f}) um')
lines.append(f'gds xor: {len(layers)} layers below Metal1 ({", ".join(sorted(front))}), '
             f'{len(drawn)} drawn in the base ({", ".join(drawn)}); {differing} differ')
if not drawn:
    lines.append('gds xor: FAIL, the base has no shapes below Metal1')
elif differing:
    lines.append(f'gds xor: FAIL, {differing} layers below Metal1 differ between {args.base} and {args.eco}')
else:
    lines.append('gds xor: PASS, the layers below Metal1 are equal')
print('\n'.join(lines))
if args.report:
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
sys.exit(0 if drawn and not differing else 1)
