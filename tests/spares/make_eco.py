#!/usr/bin/env python3
import argparse
import re

# A metal-only change made by hand on a copy of a layout: the group's first spare flip-flop
# takes a clock, reset and scan enable from the chain register nearest to it and joins its
# chain right after that register, and its D comes from the group's first NAND2, which takes
# one input from that register's output and keeps the other on the tie net.
parser = argparse.ArgumentParser()
parser.add_argument('source_def')
parser.add_argument('source_chains')
parser.add_argument('target_def')
parser.add_argument('target_chains')
parser.add_argument('--group', help='the first group whose flip-flop and NAND2 are free, by default')
parser.add_argument('--unlisted', action='store_true', help='leave the chain file as it was')
args = parser.parse_args()

text = open(args.source_def).read()
start = text.index('\nNETS ')
end = text.index('\nEND NETS', start)
statements = text[start:end].split(';')
tail = statements.pop()

tied = {}
for statement in statements:
    net = re.match(r'\s*- spare_(\d+)_(low|high) ', statement)
    if net:
        for instance, pin in re.findall(r'\( (spare_\S+) (\S+) \)', statement):
            tied[(instance, pin)] = net.group(1)
labels = sorted({label for label in tied.values()})
free = [label for label in labels
        if all(tied.get((f'spare_{label}_dff0', pin)) == label for pin in ('D', 'SCD', 'SCE', 'CLK', 'RESET_B'))
        and tied.get((f'spare_{label}_nand0', 'A')) == label]
group = args.group or (free[0] if free else None)
if group not in free:
    raise SystemExit(f'make_eco: no group with a free flip-flop and NAND2' + (f' ({group} is not)' if group else ''))
flop, nand = f'spare_{group}_dff0', f'spare_{group}_nand0'


def net_of(instance, pin):
    for index, statement in enumerate(statements):
        if f'( {instance} {pin} )' in statement:
            return index
    raise SystemExit(f'make_eco: {instance}/{pin} is on no net')


def move(instance, pin, target):
    source = net_of(instance, pin)
    statements[source] = statements[source].replace(f' ( {instance} {pin} )', '', 1)
    statements[target] = re.sub(r'^(\s*- \S+)', rf'\1 ( {instance} {pin} )', statements[target], count=1)


# the chain register nearest to the flip-flop, followed on its chain by a register of its domain
places = dict(re.findall(r'^\s*- (\S+) \S+ .*?\( (-?\d+ -?\d+) \)', text, re.M))
fx, fy = map(int, places[flop].split())
chains = [line.split() for line in open(args.source_chains) if len(line.split()) == 3]
best = None
for index, (chain, domain, name) in enumerate(chains[:-1]):
    after = chains[index + 1]
    if domain == 'lockup' or 'meta' in name or after[0] != chain or after[1] != domain or name not in places:
        continue
    x, y = map(int, places[name].split())
    gap = abs(x - fx) + abs(y - fy)
    if best is None or gap < best[0]:
        best = (gap, index)
if best is None:
    raise SystemExit('make_eco: no chain register found')
position = best[1]
register, following = chains[position][2], chains[position + 1][2]

output = net_of(register, 'Q')
move(flop, 'CLK', net_of(register, 'CLK'))
move(flop, 'RESET_B', net_of(register, 'RESET_B'))
move(flop, 'SCE', net_of(register, 'SCE'))
move(flop, 'SCD', output)
statements.append(f'\n    - {flop}_q ( {flop} Q ) + USE SIGNAL ')
move(following, 'SCD', len(statements) - 1)
statements.append(f'\n    - {nand}_y ( {nand} Y ) + USE SIGNAL ')
move(flop, 'D', len(statements) - 1)
move(nand, 'A', output)

statements[0] = re.sub(r'\d+', str(sum(1 for s in statements if re.match(r'\s*- ', s))), statements[0], count=1)
with open(args.target_def, 'w') as handle:
    handle.write(text[:start] + ';'.join(statements + [tail]) + text[end:])
if not args.unlisted:
    chains.insert(position + 1, [chains[position][0], chains[position][1], flop])
with open(args.target_chains, 'w') as handle:
    handle.writelines(' '.join(entry) + '\n' for entry in chains)
print(f'make_eco: {flop} after {register} on chain {chains[position][0]}, D from {nand}'
      + (', chain file unchanged' if args.unlisted else ''))
