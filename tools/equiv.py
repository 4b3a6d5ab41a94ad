#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def output_pins(liberty_files):
    cells = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, set())
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                    cells[cell].add(pin)
    return cells


# drop the ports from the module header and declarations, and the cells that drive them
def strip_ports(text, ports, outputs):
    body_start = text.index(';') + 1
    header, body = text[:body_start], text[body_start:]
    port_pattern = re.compile(r'(?<![\w.$\\])(' + '|'.join(re.escape(p) for p in ports) + r')\b(\s*\[\d+\])?')

    for port in ports:
        header = re.sub(r',?\s*\b' + re.escape(port) + r'\b(?=\s*[,)])', '', header, count=1)
    header = header.replace('(,', '(')

    kept = []
    dropped = 0
    for statement in re.split(r'(?<=;)', body):
        stripped = statement.strip()
        declaration = re.match(r'(output|input|inout|wire)\b[^;]*?\b(\w+)\s*;$', stripped)
        if declaration and declaration.group(2) in ports:
            continue
        if stripped.startswith('assign') and port_pattern.search(stripped.split('=')[0]):
            continue
        instance = re.match(r'(\\?\S+)\s+(\\?\S+)\s*\((.*)\)\s*;$', stripped, re.S)
        if instance and port_pattern.search(stripped):
            master = instance.group(1)
            driven = [pin for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', instance.group(3))
                      if port_pattern.search(net)]
            if master not in outputs:
                sys.exit(f'equiv: {master} drives a removed port and is not in the libraries')
            if any(pin not in outputs[master] for pin in driven):
                sys.exit(f'equiv: {instance.group(2)} reads a removed port')
            dropped += 1
            continue
        kept.append(statement)
    return header + ''.join(kept), dropped


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


def mapping(pairs):
    return '{' + ', '.join(pair.replace('=', ': ') for pair in pairs) + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', required=True)
    parser.add_argument('--golden', required=True)
    parser.add_argument('--candidate', required=True)
    parser.add_argument('--findings', help='the golden is a reference with these findings')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--reset', action='append', default=[], help='NAME=LEVEL')
    parser.add_argument('--constant', action='append', default=[], help='NAME=VALUE')
    parser.add_argument('--hints', action='append', default=[])
    parser.add_argument('--wall', type=int, required=True)
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, 'in')
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ('report.json', 'equiv.log', 'run.log'):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    outputs = output_pins(args.liberty)

    # the checker reads no link, so every input is copied below its folder
    def netlist_copy(source, target):
        with open(source) as handle:
            text = handle.read()
        if args.remove_port:
            text, dropped = strip_ports(text, args.remove_port, outputs)
            print(f'equiv: {target} without {" ".join(args.remove_port)}, {dropped} driving cells dropped')
        with open(os.path.join(inputs, target), 'w') as handle:
            handle.write(text)

    if args.findings:
        for suffix in ('', '.boxes'):
            shutil.copyfile(args.golden + suffix, os.path.join(inputs, 'golden.v' + suffix))
        golden = "['in/golden.v', 'in/golden.v.boxes']"
        candidate = "['in/net.v', 'in/golden.v.boxes']"
        with open(args.findings) as handle:
            findings = [line.split() for line in handle if line.strip() and not line.startswith('/*')]
        kinds = {finding[0] for finding in findings}
        if 'stop' in kinds:
            sys.exit('equiv: the reference was not written')
        # an x of the reference is not taken as any value that serves, so the proof shows whether it is ever seen
        for finding in findings:
            if finding[0] in ('x', 'undriven', 'full_case', 'parallel_case'):
                print(f'equiv: the reference holds {" ".join(finding)}')
    else:
        netlist_copy(args.golden, 'golden.v')
        golden = "['in/golden.v']"
        candidate = "['in/net.v']"
    netlist_copy(args.candidate, 'net.v')

    hint_folders = []
    needs = []
    for index, folder in enumerate(args.hints):
        target = os.path.join(inputs, f'hints{index}')
        shutil.copytree(os.path.realpath(folder), target)
        hint_folders.append(f'in/hints{index}')
        with open(os.path.join(target, 'hints.lec')) as handle:
            needs += re.findall(r'^# the job needs (\w+: \w+)', handle.read(), re.M)

    lines = [
        'input_paths:',
        f'  - {golden}',
        f'  - {candidate}',
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f'liberty_files: {quoted(os.path.realpath(path) for path in args.liberty)}',
        'mode: replace',
        'golden_x: free',
    ]
    if args.findings:
        lines.append('coarse_cells: true')
    lines.append(f'clock: {quoted(args.clock)}')
    if args.reset:
        # two-flop reset synchronizers, so four cycles settle every domain
        lines += [f'reset: {mapping(args.reset)}', 'reset_cycles: 4']
    if args.constant:
        lines.append(f'constants: {mapping(args.constant)}')
    if len(args.clock) > 1:
        lines.append('control_rule: off')
    if hint_folders:
        lines.append(f'hints: {quoted(hint_folders)}')
    lines += sorted(set(needs))
    lines += [
        f'budget_wall_s: {args.wall}',
        f'threads: {args.threads}',
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    with open(os.path.join(work, 'job.yaml'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
