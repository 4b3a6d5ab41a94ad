#!/usr/bin/env python3
"""Put the routed wiring of the touched nets into the edited DEF.

usage: eco2_splice.py EDIT.def ROUTED.def TOUCHED.txt OUT.def
"""
import sys


def net_entries(path):
    """Each net of the NETS section by name, as its lines."""
    entries = {}
    order = []
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('NETS '):
                inside = True
                continue
            if inside and stripped.startswith('END NETS'):
                break
            if not inside:
                continue
            if stripped.startswith('- '):
                current = stripped.split()[1]
                entries[current] = [line]
                order.append(current)
            elif current is not None:
                entries[current].append(line)
            if current is not None and stripped.endswith(';'):
                current = None
    return entries, order


def main():
    edit_path, routed_path, touched_path, out_path = sys.argv[1:5]
    touched = [name for name in open(touched_path).read().split('\n') if name.strip()]
    routed, _ = net_entries(routed_path)
    missing = [name for name in touched if name not in routed]
    if missing:
        sys.exit(f'eco2 splice: {len(missing)} touched nets not in the routed DEF, first {missing[0]}')
    unrouted = [name for name in touched if not any('ROUTED' in line for line in routed[name])]
    replaced = 0
    with open(edit_path) as source, open(out_path, 'w') as target:
        target.write(f'# ECO 2 in metal only: {len(set(touched))} touched nets routed again\n')
        inside = False
        skipping = False
        for line in source:
            stripped = line.strip()
            if stripped.startswith('NETS '):
                inside = True
            elif inside and stripped.startswith('END NETS'):
                inside = False
            if inside and stripped.startswith('- ') and stripped.split()[1] in touched:
                name = stripped.split()[1]
                target.writelines(routed[name])
                replaced += 1
                skipping = not stripped.endswith(';')
                continue
            if skipping:
                skipping = not stripped.endswith(';')
                continue
            target.write(line)
    if replaced != len(set(touched)):
        sys.exit(f'eco2 splice: {replaced} nets replaced, {len(set(touched))} touched')
    print(f'eco2 splice: {replaced} touched nets with new wiring, {len(unrouted)} of them without wires')


if __name__ == '__main__':
    main()
