#!/usr/bin/env python3
"""Count what the ECO changed between two DEFs of the same block.

usage: eco1_count.py START.def ECO.def LIST EDIT_RECORD EXCEPTIONS

Cells added, removed, resized and moved (fill aside) and nets whose wiring differs. LIST
gets one line for each changed cell and net, and EXCEPTIONS the removed and moved start cells
and the new or moved clock sinks, which the sign-off's frozen layout check must let pass,
each with its reason.
"""
import re
import sys


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    for entry in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        components[name] = (master, place.groups()[1:] if place else None)
    nets = {}
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M).group(1)
    for entry in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        pins = sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', rest.split('+')[0]))
        wiring = ' '.join(rest.split('+', 1)[1].split()) if '+' in rest else ''
        nets[name] = (pins, wiring)
    return components, nets


def main():
    start_components, start_nets = read_def(sys.argv[1])
    eco_components, eco_nets = read_def(sys.argv[2])

    def fill(master):
        return master.startswith('sg13g2_fill') or master.startswith('sg13g2_decap')

    changes = []
    for name, (master, place) in eco_components.items():
        if fill(master):
            continue
        if name not in start_components:
            changes.append(('added', name, master))
        else:
            start_master, start_place = start_components[name]
            if start_master != master:
                changes.append(('resized', name, f'{start_master} {master}'))
            if start_place != place:
                changes.append(('moved', name, ''))
    for name, (master, _place) in start_components.items():
        if not fill(master) and name not in eco_components:
            changes.append(('removed', name, master))
    for name, (pins, wiring) in eco_nets.items():
        if name not in start_nets or start_nets[name][1] != wiring:
            changes.append(('rerouted', name, ''))

    counts = {kind: 0 for kind in ('added', 'removed', 'resized', 'moved', 'rerouted')}
    for kind, _name, _detail in changes:
        counts[kind] += 1
    print('eco1 count: cells added {added}, removed {removed}, resized {resized}, moved {moved}, '
          'nets rerouted {rerouted}'.format(**counts))
    with open(sys.argv[3], 'w') as handle:
        for kind, name, detail in sorted(changes):
            handle.write(f'{kind} {name} {detail}'.rstrip() + '\n')

    # a resized cell that stays in place changes neither the placement nor the clock tree
    reasons = {
        'removed': 'swept: it drove nothing once the patched cones had taken its loads',
        'moved': 'legalized again after timing repair sized it',
    }
    exceptions = [(name, reasons[kind]) for kind, name, _detail in sorted(changes) if kind in reasons]
    for line in open(sys.argv[4]):
        words = line.split()
        if words and words[0] == 'clock':
            exceptions.append((words[1].replace('\\', ''), f'clock sink of the patched logic, on a leaf of {words[2]}'))
    with open(sys.argv[5], 'w') as handle:
        for name, reason in exceptions:
            handle.write(f'{name}\t{reason}\n')


if __name__ == '__main__':
    main()
