#!/usr/bin/env python3
"""Whether an ECO plan fits the free spare cells within reach of its pins.

usage: eco_reach.py --plan PLAN.txt --def FINAL.def --reach UM --out REPORT.txt

Each plan cell is anchored where the edit stage anchors it: at the placed cells whose pins it
reads or drives, or, with none, at every anchor of the plan. A spare of the cell's type is in
reach when its centre lies within the reach (Manhattan) of the nearest anchor. The report
gives, by type, the cells needed, the free spares in reach of any of them and the most cells
that one spare each can serve (a maximum matching), and every cell left over with its nearest
spare of that type. It exits with 1 when some cell is left over, as the edit stage would.
"""
import argparse
import collections
import re
import sys


def read_def(path):
    units = 1000
    places = {}
    masters = {}
    text = open(path).read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if match:
        units = int(match.group(1))
    for name, master, x, y in re.findall(
            r'^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
            text, re.M):
        name = name.replace('\\', '')
        places[name] = (int(x) / units, int(y) / units)
        masters[name] = master
    return places, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--plan', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    places, masters = read_def(args.def_path)
    spares = collections.defaultdict(list)
    for name, master in masters.items():
        if re.match(r'spare_\d+_', name):
            spares[master].append(name)

    cells = []
    drivers = collections.defaultdict(list)
    for line in open(args.plan):
        words = line.split()
        if not words:
            continue
        if words[0] == 'cell':
            cells.append((words[1], words[2], dict(zip(words[3::2], words[4::2]))))
        elif words[0] == 'register':
            # a new register sits by the clock mate whose leaf it takes
            cells.append((words[1], words[2], {'mate': f'pin:{words[4]}/Q'}))
        elif words[0] == 'connect':
            drivers[words[3]].append(words[1].replace('\\', ''))
    if not cells:
        open(args.out, 'w').write(f'reach {args.reach:.0f} um, 0 plan cells\nleft over 0\n')
        print('no plan cells')
        return

    def anchors(pins):
        points = []
        for spec in pins.values():
            if spec.startswith('pin:'):
                instance = spec[4:].rsplit('/', 1)[0].replace('\\', '')
                if instance not in places:
                    sys.exit(f'eco_reach: {instance} is not placed in the DEF')
                points.append(places[instance])
            points.extend(places[instance] for instance in drivers.get(spec, []) if instance in places)
        return points

    all_points = [point for _name, _master, pins in cells for point in anchors(pins)]
    needs = []
    for name, master, pins in cells:
        points = anchors(pins) or all_points
        reach = []
        nearest = None
        for spare in spares.get(master, []):
            x, y = places[spare]
            distance = min(abs(x - px) + abs(y - py) for px, py in points)
            if distance <= args.reach:
                reach.append(spare)
            if nearest is None or distance < nearest[1]:
                nearest = (spare, distance)
        needs.append((name, master, reach, nearest))

    # maximum matching of cells to spares, one spare each
    owner = {}

    def augment(index, seen):
        for spare in needs[index][2]:
            if spare in seen:
                continue
            seen.add(spare)
            if spare not in owner or augment(owner[spare], seen):
                owner[spare] = index
                return True
        return False

    for index in range(len(needs)):
        augment(index, set())
    served = set(owner.values())

    lines = [f'reach {args.reach:.0f} um, {len(cells)} plan cells']
    lines.append(f'{"type":<18} {"needed":>6} {"in reach":>8} {"served":>6}')
    by_type = collections.defaultdict(lambda: [0, set(), 0])
    for index, (_name, master, reach, _nearest) in enumerate(needs):
        entry = by_type[master]
        entry[0] += 1
        entry[1].update(reach)
        entry[2] += index in served
    for master in sorted(by_type):
        needed, reach, count = by_type[master]
        lines.append(f'{master:<18} {needed:>6} {len(reach):>8} {count:>6}')
    groups = collections.Counter(re.match(r'spare_(\d+)_', spare).group(1) for spare in owner)
    lines.append('groups used ' + ' '.join(f'{group}:{count}' for group, count in sorted(groups.items())))
    left = [needs[index] for index in range(len(needs)) if index not in served]
    lines.append(f'left over {len(left)}')
    for name, master, reach, nearest in left:
        where = f'nearest {nearest[0]} at {nearest[1]:.0f} um' if nearest else 'no such spare'
        lines.append(f'  {name} {master}: {len(reach)} in reach, all taken; {where}')
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:len(by_type) + 4]))
    sys.exit(1 if left else 0)


if __name__ == '__main__':
    main()
