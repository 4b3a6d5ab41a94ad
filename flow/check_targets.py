#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
LEFS = [
    f'{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef',
    f'{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef',
    f'{KIT}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef',
]

PIN_EDGES = [
    ('west', ['vid_*']),
    ('east', ['bs_*']),
    ('north', ['rin_*', 'rout_*']),
    ('south', ['clk', 'rst_n', 'ring_*', 'tap_*', 'scan_*']),
]
SIGNAL_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
LOWEST_SIGNAL, HIGHEST_SIGNAL = 'Metal2', 'Metal5'
LOCKUP_MASTERS = ('sg13g2_dllrq_1',)

# spare groups for fixes in metal only: their cells, and the farthest a standard cell may lie
SPARE_PATTERN = re.compile(r'spare_(\d+)_\w+$')
SPARE_GROUP = {
    'sg13g2_sdfrbpq_1': 2, 'sg13g2_nand2_1': 2, 'sg13g2_nor2_1': 2, 'sg13g2_inv_1': 2, 'sg13g2_mux2_1': 2,
    'sg13g2_xor2_1': 1, 'sg13g2_a21oi_1': 1, 'sg13g2_o21ai_1': 1, 'sg13g2_buf_4': 1,
    'sg13g2_tielo': 1, 'sg13g2_tiehi': 1,
}
SPARE_INPUTS = {
    'sg13g2_sdfrbpq_1': 5, 'sg13g2_nand2_1': 2, 'sg13g2_nor2_1': 2, 'sg13g2_inv_1': 1, 'sg13g2_mux2_1': 3,
    'sg13g2_xor2_1': 2, 'sg13g2_a21oi_1': 3, 'sg13g2_o21ai_1': 3, 'sg13g2_buf_4': 1,
}
SPARE_OUTPUTS = ('Q', 'X', 'Y')
SPARE_TIES = {'sg13g2_tielo': 'L_LO', 'sg13g2_tiehi': 'L_HI'}
SPARE_GROUPS = 30
SPARE_REACH = 300.0

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f'{"PASS" if passed else "FAIL"} {name}: {detail}')


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    masters[name] = {'class': None, 'size': (0.0, 0.0)}
                elif name and words[0] == 'CLASS':
                    masters[name]['class'] = words[1].rstrip(';')
                elif name and words[0] == 'SIZE':
                    masters[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {'rows': [], 'components': {}, 'pins': {}, 'nets': {}, 'fixed': set()}
    section = None
    statement = ''
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith('UNITS DISTANCE MICRONS'):
                    design['dbu'] = int(stripped.split()[3])
                elif stripped.startswith('DIEAREA'):
                    numbers = [int(value) for value in re.findall(r'-?\d+', stripped)]
                    design['die'] = numbers[:4]
                elif stripped.startswith('ROW '):
                    words = stripped.split()
                    design['rows'].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif re.match(r'(COMPONENTS|PINS|NETS) ', stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f'END {section}':
                section = None
                continue
            statement += ' ' + stripped
            if not stripped.endswith(';'):
                continue
            text, statement = statement.strip(), ''
            if section == 'COMPONENTS':
                match = re.match(r'- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design['components'][name] = (master, int(x), int(y), orient)
                    if status == 'FIXED':
                        design['fixed'].add(name)
                else:
                    name, master = text.split()[1:3]
                    design['components'][name] = (master, None, None, None)
            elif section == 'PINS':
                name = text.split()[1]
                special = '+ SPECIAL' in text or re.search(r'\+ USE (POWER|GROUND)', text)
                placed = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', text)
                location = (int(placed.group(2)), int(placed.group(3))) if placed else None
                design['pins'][name] = (location, bool(special))
            elif section == 'NETS':
                name = text.split()[1]
                design['nets'][name] = re.findall(r'\( (\S+) (\S+) \)', text)
    return design


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set\s+(\S+)\s+(.+?)\s*$', line)
            if match:
                values[match.group(1)] = match.group(2).strip('{}"')
    return values


def matches(name, patterns):
    for pattern in patterns:
        regex = '^' + re.escape(pattern).replace(r'\*', '.*') + r'(\[\d+\])?$'
        if re.match(regex, name):
            return True
    return False


def check_outline(design, settings):
    x0, y0, x1, y1 = design['die']
    dbu = design['dbu']
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    ratio = width / height
    detail = f'{width:.2f} x {height:.2f} um, {ratio:.4f}:1'
    passed = abs(ratio - 1.5) < 0.001
    if 'die_width' in settings and 'die_height' in settings:
        planned = (float(settings['die_width']), float(settings['die_height']))
        if abs(planned[0] - width) > 0.01 or abs(planned[1] - height) > 0.01:
            passed = False
            detail += f', settings give {planned[0]} x {planned[1]}'
    report('outline 3:2', passed, detail)


def core_box(design):
    left = min(row[0] for row in design['rows'])
    bottom = min(row[1] for row in design['rows'])
    right = max(row[0] + row[2] * row[3] for row in design['rows'])
    top = max(row[1] for row in design['rows'])
    return left, bottom, right, top


# standard cells without fill and the macros over the core; the tree, hold and repair buffers
# add about two points after placement, so the placed figure has a band of its own
UTILIZATION = {'final': (52.5, 53.5), 'placed': (50.0, 53.5)}
FILL_MASTERS = ('sg13g2_fill_', 'sg13g2_decap_')


def check_utilization(design, masters, site_height, stage):
    dbu = design['dbu']
    left, bottom, right, top = core_box(design)
    core = (right - left) / dbu * ((top + site_height - bottom) / dbu)
    cells = macros = 0.0
    unknown = set()
    for master, *_ in design['components'].values():
        if master.startswith(FILL_MASTERS):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]['size']
        if masters[master]['class'] == 'BLOCK':
            macros += width * height
        else:
            cells += width * height
    utilization = 100.0 * (cells + macros) / core
    low, high = UTILIZATION[stage]
    detail = (f'{utilization:.2f}% of {core / 1e6:.4f} mm2 (cells {cells / 1e6:.4f} mm2, '
              f'macros {macros / 1e6:.4f} mm2), {stage} {low} to {high}')
    if unknown:
        detail += f', no size for {len(unknown)} masters such as {sorted(unknown)[0]}'
    report('utilization', not unknown and low <= utilization <= high, detail)


def placed_box(design, masters, name):
    master, x, y, orient = design['components'][name]
    if x is None or master not in masters:
        return None
    width, height = (round(value * design['dbu']) for value in masters[master]['size'])
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x, y, x + width, y + height


def placed_boxes(design, masters, block):
    boxes = {}
    for name, (master, x, y, orient) in design['components'].items():
        if master not in masters or (masters[master]['class'] == 'BLOCK') != block:
            continue
        width, height = (round(value * design['dbu']) for value in masters[master]['size'])
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        boxes[name] = (x, y, x + width if x is not None else None, y + height if y is not None else None, orient)
    return boxes


def check_macros(design, masters, site_height):
    macros = placed_boxes(design, masters, True)
    left, bottom, right, top = core_box(design)
    top += site_height
    rotated = [f'{name} {box[4]}' for name, box in macros.items() if box[4] not in ('N', 'FS')]
    outside = [name for name, box in macros.items()
               if box[0] is None or box[0] < left or box[1] < bottom or box[2] > right or box[3] > top]
    report('macro orientation', bool(macros) and not rotated,
           f'{len(macros)} macros, {len(rotated)} not N or FS' + (f' ({", ".join(rotated[:4])})' if rotated else ''))
    report('macros in core', bool(macros) and not outside,
           f'{len(macros) - len(outside)} of {len(macros)} inside' + (f', outside: {", ".join(outside[:4])}' if outside else ''))
    return macros


def check_keepout(design, masters, macros, site_height, halo):
    rows = defaultdict(list)
    for x, y, count, step in design['rows']:
        rows[y].append((x, x + count * step))
    cells = placed_boxes(design, masters, False)
    dbu = design['dbu']
    margin = round(halo * dbu)
    off_row, overlapping = [], []
    nearest = None
    for name, (x0, y0, x1, y1, _) in cells.items():
        if x0 is None:
            off_row.append(name)
            continue
        if y1 - y0 == site_height and not any(a <= x0 and x1 <= b for a, b in rows.get(y0, [])):
            off_row.append(name)
        for mx0, my0, mx1, my1, _ in macros.values():
            gap = max(mx0 - x1, x0 - mx1, my0 - y1, y0 - my1)
            if nearest is None or gap < nearest:
                nearest = gap
            if gap < margin:
                overlapping.append(name)
    for y, segments in rows.items():
        for a, b in segments:
            for mx0, my0, mx1, my1, _ in macros.values():
                if a < mx1 + margin and b > mx0 - margin and y < my1 + margin and y + site_height > my0 - margin:
                    overlapping.append(f'row at {y / dbu:.2f}')
    detail = (f'{len(cells)} cells, {len(off_row)} off the cut rows, {len(overlapping)} within {halo} um of a macro'
              + (f', nearest {nearest / dbu:.2f} um' if nearest is not None else ''))
    if off_row or overlapping:
        detail += f' (such as {(off_row + overlapping)[0]})'
    report('macro keep-out', not off_row and not overlapping, detail)


def check_pins(design):
    x0, y0, x1, y1 = design['die']
    slack = design['dbu']
    wrong, unplaced, unknown = [], [], []
    count = 0
    for name, (location, special) in sorted(design['pins'].items()):
        if special:
            continue
        count += 1
        edges = [edge for edge, patterns in PIN_EDGES if matches(name, patterns)]
        if not edges:
            unknown.append(name)
            continue
        if location is None:
            unplaced.append(name)
            continue
        x, y = location
        found = {'west': x - x0 <= slack, 'east': x1 - x <= slack, 'south': y - y0 <= slack, 'north': y1 - y <= slack}
        if not found[edges[0]]:
            sides = [side for side, hit in found.items() if hit] or ['inside']
            wrong.append(f'{name} on {sides[0]}, not {edges[0]}')
    failures = wrong + [f'{name} unplaced' for name in unplaced] + [f'{name} has no edge' for name in unknown]
    report('pin edges', count > 0 and not failures,
           f'{count} signal pins, {len(failures)} misplaced' + (f' ({"; ".join(failures[:4])})' if failures else ''))


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3:
                chains[int(words[0])].append((words[1], words[2]))
    return chains


# sinks of a net through buffers and inverter pairs, as repair leaves them
def buffer_reach(design, net, pin_of, repeaters):
    reached = set()
    seen = set()
    queue = [(net, False)]
    while queue:
        current, inverted = queue.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        for instance, pin in design['nets'].get(current, []):
            if not inverted:
                reached.add((instance, pin))
            if instance in repeaters and pin == 'A':
                output, inverting = repeaters[instance]
                following = pin_of.get((instance, output))
                if following:
                    queue.append((following, inverted != inverting))
    return reached


def check_chains(design, chain_path, expected, usage):
    chains = read_chains(chain_path)
    components = design['components']
    lengths = {index: sum(1 for domain, _ in entries if domain != 'lockup') for index, entries in chains.items()}
    counted = sorted(lengths.values())
    if len(chains) != expected or not counted or counted[0] == 0:
        report('scan chains', False, f'{len(chains)} chains, {expected} wanted')
        return chains
    spread = (counted[-1] - counted[0]) / counted[-1]
    report('scan chains', spread <= 0.10,
           f'{len(chains)} chains of {counted[0]} to {counted[-1]} registers, spread {100 * spread:.1f}% (at most 10%)')

    # every scan register is on a chain, and each link is wired as listed
    scan_registers = {name for name, (master, *_) in components.items()
                      if master.startswith('sg13g2_sdf') and (not SPARE_PATTERN.match(name) or usage[name]['used'])}
    listed = [name for entries in chains.values() for domain, name in entries if domain != 'lockup']
    pin_of = {}
    for net, connections in design['nets'].items():
        for connection in connections:
            pin_of[connection] = net
    repeaters = {}
    for name, (master, *_) in components.items():
        if re.match(r'sg13g2_(buf_\d+|dlygate\w+)$', master):
            repeaters[name] = ('X', False)
        elif re.match(r'sg13g2_inv_\d+$', master):
            repeaters[name] = ('Y', True)
    broken = []
    for index, entries in sorted(chains.items()):
        net = f'scan_in[{index}]'
        for domain, name in entries:
            pin = 'D' if domain == 'lockup' else 'SCD'
            if (name, pin) not in buffer_reach(design, net, pin_of, repeaters):
                broken.append(f'chain {index} at {name}')
                break
            net = pin_of.get((name, 'Q'))
        else:
            if ('PIN', f'scan_out[{index}]') not in buffer_reach(design, net, pin_of, repeaters):
                broken.append(f'chain {index} at scan_out[{index}]')
    missing = scan_registers - set(listed)
    stray = set(listed) - scan_registers
    detail = (f'{len(listed)} of {len(scan_registers)} scan registers listed, {len(stray)} unknown, '
              f'{len(broken)} chains broken')
    if broken or missing or stray:
        detail += f' (such as {(broken + sorted(missing) + sorted(stray))[0]})'
    report('scan wiring', not broken and not missing and not stray and len(listed) == len(set(listed)), detail)

    # a synchronizer's first stage may neither end a chain nor feed a lockup latch
    tails = []
    for index, entries in sorted(chains.items()):
        for position, (domain, name) in enumerate(entries):
            last = position == len(entries) - 1
            if 'meta' in name and (last or entries[position + 1][0] == 'lockup'):
                tails.append(f'{index} {name}')
    report('chain tails', not tails,
           f'{len(tails)} synchronizer first stages end a chain or feed a lockup latch'
           + (f' ({", ".join(tails[:3])})' if tails else ''))

    changes = latches = 0
    missing_latch = []
    for index, entries in sorted(chains.items()):
        previous = None
        latch_between = False
        for domain, name in entries:
            if domain == 'lockup':
                latch_between = components.get(name, ('',))[0] in LOCKUP_MASTERS
                latches += latch_between
                continue
            if previous is not None and domain != previous:
                changes += 1
                if not latch_between:
                    missing_latch.append(f'chain {index} before {name}')
            previous = domain
            latch_between = False
    report('lockup latches', not missing_latch,
           f'{changes} domain changes, {latches} lockup latches'
           + (f', none at {", ".join(missing_latch[:3])}' if missing_latch else ''))
    return chains


# how each spare is wired: a spare is in use when an input is off its own group's tie nets or
# its output drives a load, and a tie cell when its net holds more than its group's spare inputs
def spare_usage(design):
    components = design['components']
    pins = defaultdict(dict)
    loads = {}
    for net, connections in design['nets'].items():
        # the routed DEF's wire points look like connections too
        connections = [(instance, pin) for instance, pin in connections if instance in components or instance == 'PIN']
        for instance, pin in connections:
            if SPARE_PATTERN.match(instance):
                pins[instance][pin] = net
                loads[(instance, pin)] = [other for other in connections if other != (instance, pin)]
    tie_nets = defaultdict(set)
    for name, (master, *_) in components.items():
        if SPARE_PATTERN.match(name) and master in SPARE_TIES and SPARE_TIES[master] in pins[name]:
            tie_nets[SPARE_PATTERN.match(name).group(1)].add(pins[name][SPARE_TIES[master]])
    usage = {}
    for name, (master, *_) in components.items():
        match = SPARE_PATTERN.match(name)
        if not match:
            continue
        label = match.group(1)
        own = tie_nets[label]
        if master in SPARE_TIES:
            pin = SPARE_TIES[master]
            foreign = [other for other in loads.get((name, pin), [])
                       if not (SPARE_PATTERN.match(other[0]) and SPARE_PATTERN.match(other[0]).group(1) == label
                               and other[1] not in SPARE_OUTPUTS)]
            usage[name] = {'label': label, 'master': master, 'used': bool(foreign), 'open_inputs': 0,
                           'output_net': pin in pins[name], 'loaded': bool(foreign), 'stitched': False}
            continue
        inputs = {pin: net for pin, net in pins[name].items() if pin not in SPARE_OUTPUTS}
        output = [pin for pin in pins[name] if pin in SPARE_OUTPUTS]
        loaded = any(loads[(name, pin)] for pin in output)
        off_tie = [pin for pin, net in inputs.items() if net not in own]
        usage[name] = {'label': label, 'master': master, 'used': bool(off_tie) or loaded,
                       'open_inputs': SPARE_INPUTS.get(master, 0) - len(inputs), 'output_net': bool(output),
                       'loaded': loaded,
                       'stitched': master.startswith('sg13g2_sdf') and 'SCD' in off_tie and 'CLK' in off_tie}
    joined = sorted(net for nets in tie_nets.values() for net in nets
                    if sum(1 for instance, pin in design['nets'][net]
                           if instance in components and SPARE_TIES.get(components[instance][0]) == pin) > 1)
    return usage, joined


def check_spares(design, masters, chains, usage, joined, eco):
    components = design['components']
    groups = defaultdict(dict)
    for name, (master, *_) in components.items():
        match = SPARE_PATTERN.match(name)
        if match:
            groups[match.group(1)][name] = master

    # every group complete and fixed in place
    short = []
    for label, members in sorted(groups.items()):
        counts = defaultdict(int)
        for master in members.values():
            counts[master] += 1
        if dict(counts) != SPARE_GROUP:
            short.append(f'group {label}')
    loose = sorted(name for members in groups.values() for name in members if name not in design['fixed'])
    flops = sum(1 for members in groups.values() for master in members.values() if master.startswith('sg13g2_sdf'))
    cells = sum(len(members) for members in groups.values())
    detail = (f'{len(groups)} groups of {sum(SPARE_GROUP.values())} cells ({cells} cells, {flops} flip-flops), '
              f'at least {SPARE_GROUPS}')
    if short or loose:
        detail += f', {len(short)} incomplete, {len(loose)} not fixed (such as {(short + loose)[0]})'
    report('spare groups', len(groups) >= SPARE_GROUPS and not short and not loose, detail)

    # spares in use and free ones, by group
    print('spares by group: free, in use')
    for label, members in sorted(groups.items()):
        used = sorted(name for name in members if usage[name]['used'])
        print(f'  group {label}: {len(members) - len(used)} free, {len(used)} in use'
              + (f' ({", ".join(used)})' if used else ''))
    used = sorted(name for name, entry in usage.items() if entry['used'])
    print(f'spares in total: {len(usage) - len(used)} free, {len(used)} in use')

    # A free spare keeps every input on its own group's tie nets and its output open. Spares
    # in use are allowed only in an ECO's layout, where each drives a load and a flip-flop
    # among them is stitched into a chain.
    on_chain = {name for entries in chains.values() for _, name in entries if SPARE_PATTERN.match(name)}
    wrong = []
    wrong += [f'{name} has an open input' for name, entry in sorted(usage.items()) if entry['open_inputs']]
    wrong += [f'tie net {net} has two tie cells' for net in joined]
    wrong += [f'{name} is free with its output on a net' for name, entry in sorted(usage.items())
              if not entry['used'] and entry['output_net'] and entry['master'] not in SPARE_TIES]
    if eco:
        wrong += [f'{name} is in use and drives nothing' for name in used if not usage[name]['loaded']]
        wrong += [f'{name} is in use and on no chain' for name in used
                  if usage[name]['master'].startswith('sg13g2_sdf') and name not in on_chain]
        wrong += [f'{name} is on a chain but not stitched in' for name in sorted(on_chain)
                  if name not in usage or not usage[name]['stitched']]
    else:
        wrong += [f'{name} is in use' for name in used]
        wrong += [f'{name} is on a chain' for name in sorted(on_chain)]
    detail = (f'{len(usage) - len(used)} free and {len(used)} in use of {len(usage)} spares, '
              f'{len(on_chain)} on a chain, {len(wrong)} wrongly wired'
              + ('' if eco else ', none in use before an ECO'))
    if wrong:
        detail += f' (such as {wrong[0]})'
    report('spare isolation', bool(usage) and not wrong, detail)

    # every standard cell within reach of a group, by Manhattan distance between centres
    dbu = design['dbu']
    centres = []
    for members in groups.values():
        boxes = [placed for placed in (placed_box(design, masters, name) for name in members) if placed]
        if boxes:
            centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    farthest, far_cell = 0.0, None
    for name, (master, x, y, orient) in components.items():
        if x is None or SPARE_PATTERN.match(name) or master.startswith(FILL_MASTERS):
            continue
        if master not in masters or masters[master]['class'] != 'CORE':
            continue
        box = placed_box(design, masters, name)
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((abs(cx - gx) + abs(cy - gy) for gx, gy in centres), default=float('inf'))
        if nearest > farthest:
            farthest, far_cell = nearest, name
    farthest /= dbu
    report('spare reach', bool(centres) and farthest <= SPARE_REACH,
           f'farthest standard cell {farthest:.1f} um from a group ({far_cell}), at most {SPARE_REACH:.0f} um')


def layer_span(text):
    names = re.findall(r'(?:Top)?Metal\d', text)
    if not names or any(name not in SIGNAL_LAYERS for name in names):
        return None
    return [SIGNAL_LAYERS.index(name) for name in names]


def check_layers(settings, settings_path):
    lowest, highest = SIGNAL_LAYERS.index(LOWEST_SIGNAL), SIGNAL_LAYERS.index(HIGHEST_SIGNAL)
    found = {name: value for name, value in settings.items()
             if re.search(r'layer', name, re.I) and re.search(r'signal|routing|clock', name, re.I)}
    problems = []
    for name, value in found.items():
        span = layer_span(value)
        if span is None or min(span) < lowest or max(span) > highest:
            problems.append(f'{name} = {value}')
    flow_folder = os.path.dirname(settings_path)
    for file_name in sorted(os.listdir(flow_folder)):
        if not file_name.endswith('.tcl'):
            continue
        with open(os.path.join(flow_folder, file_name)) as handle:
            for line in handle:
                if not line.strip().startswith('set_routing_layers'):
                    continue
                literal = re.sub(r'\$\{?(\w+)\}?', lambda m: settings.get(m.group(1), '?'), line)
                span = layer_span(literal.split('set_routing_layers', 1)[1])
                if '?' in literal or span is None or min(span) < lowest or max(span) > highest:
                    problems.append(f'{file_name}: {line.strip()}')
    if not found:
        problems.insert(0, f'no signal routing layers in {os.path.basename(settings_path)}')
    report('routing layers', not problems,
           f'{LOWEST_SIGNAL} to {HIGHEST_SIGNAL} for signals; '
           + ('; '.join(problems) if problems else ', '.join(f'{n} = {v}' for n, v in found.items())))


# the keep-out that the floorplan cuts the rows with, from the settings or the cut_rows call
def keep_out(settings, flow_folder):
    if 'macro_halo' in settings:
        return float(settings['macro_halo'])
    for file_name in sorted(os.listdir(flow_folder)):
        if file_name.endswith('.tcl'):
            with open(os.path.join(flow_folder, file_name)) as handle:
                for line in handle:
                    match = re.match(r'\s*cut_rows\b.*-halo_width_x\s+(\S+).*-halo_width_y\s+(\S+)', line)
                    if match:
                        values = [settings.get(v.lstrip('$'), v) for v in match.groups()]
                        return min(float(value) for value in values)
    return 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', default='build/pnr/place.def')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--chains', default='build/pnr/scan_chains.txt')
    parser.add_argument('--lef', action='append', default=None)
    parser.add_argument('--chain-count', type=int, default=16)
    parser.add_argument('--stage', choices=sorted(UTILIZATION), default='placed')
    parser.add_argument('--eco', action='store_true', help='spares may be in use, as in a metal-only fix')
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.chains):
        if not os.path.exists(path):
            print(f'FAIL inputs: {path} is missing')
            return 1
    masters = read_lef(args.lef or LEFS)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    site_height = min(round(m['size'][1] * design['dbu']) for m in masters.values() if m['class'] == 'CORE')
    halo = keep_out(settings, os.path.dirname(args.settings))

    check_outline(design, settings)
    check_utilization(design, masters, site_height, args.stage)
    macros = check_macros(design, masters, site_height)
    check_keepout(design, masters, macros, site_height, halo)
    check_pins(design)
    usage, joined = spare_usage(design)
    chains = check_chains(design, args.chains, args.chain_count, usage)
    check_spares(design, masters, chains, usage, joined, args.eco)
    check_layers(settings, args.settings)

    failed = results.count(False)
    print(f'{len(results) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
