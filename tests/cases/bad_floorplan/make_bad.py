#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
turned = moved = None
with open(source) as reader, open(target, 'w') as writer:
    die_width = None
    pin = None
    for line in reader:
        # the die 80 um taller, which breaks the 3:2 outline
        if line.startswith('DIEAREA'):
            numbers = [int(value) for value in re.findall(r'-?\d+', line)]
            die_width = numbers[2]
            line = f'DIEAREA ( {numbers[0]} {numbers[1]} ) ( {numbers[2]} {numbers[3] + 80000} ) ;\n'

        # the first macro turned by 90 degrees (R90 is W in DEF)
        match = re.match(r'(\s*- (\S+) RM_IHPSG13_\S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)( ;.*)', line)
        if match and turned is None:
            turned = match.group(2)
            line = f'{match.group(1)}W{match.group(4)}\n'

        # the first video input pin moved to the east edge
        if re.match(r'\s*- vid_tdata\[0\] ', line):
            pin = 'vid_tdata[0]'
        if pin and moved is None:
            placed = re.match(r'(\s*\+ (?:PLACED|FIXED) \( )-?\d+( -?\d+ \) )\w+( ;.*)', line)
            if placed:
                line = f'{placed.group(1)}{die_width}{placed.group(2)}W{placed.group(3)}\n'
                moved = pin
        writer.write(line)

if turned is None or moved is None:
    sys.exit(f'make_bad: nothing to break in {source}')
print(f'make_bad: die 80 um taller, {turned} turned to R90, {moved} moved to the east edge')
