#!/usr/bin/env python3
import re
import sys

source_def, source_chains, target_def, target_chains = sys.argv[1:5]
spare = 'spare_00_dff0'

# the spare flip-flop goes after the first register of chain 0
with open(source_chains) as handle:
    lines = handle.readlines()
first = lines[0].split()
register = first[2]
with open(target_chains, 'w') as handle:
    handle.write(lines[0])
    handle.write(f'0 {first[1]} {spare}\n')
    handle.writelines(lines[1:])

# its scan input moves from the group's tie net to that register's output
with open(source_def) as handle:
    text = handle.read()
start = text.index('\nNETS ')
end = text.index('\nEND NETS', start)
statements = text[start:end].split(';')
moved = taken = False
escaped = re.escape(register)
for index, statement in enumerate(statements):
    if f'( {spare} SCD )' in statement:
        statements[index] = statement.replace(f' ( {spare} SCD )', '')
        taken = True
    elif re.search(rf'\( {escaped} Q \)', statement):
        statements[index] = re.sub(rf'(\( {escaped} Q \))', rf'\1 ( {spare} SCD )', statement)
        moved = True
if not (moved and taken):
    sys.exit(f'make_bad: {spare} or the output of {register} not found in {source_def}')
with open(target_def, 'w') as handle:
    handle.write(text[:start] + ';'.join(statements) + text[end:])
print(f'make_bad: {spare} put on chain 0 after {register}')
