#!/usr/bin/env python3
"""Compare the base and the patched synthesis netlists and write ECO 2's plan.

usage: eco2_diff.py --old OLD.v --new NEW.v --database FINAL.v --liberty LIB ... --out DIR
       eco2_diff.py --table-fails --liberty LIB ...

Registers, named clock gates and macros keep their names between the netlists and the
database; inferred gates and nets do not. Both netlists are simulated on the same random
leaves, and every register next state, clock-gate enable, macro input and output port that
differs is rebuilt in DIR/plan.txt from the patched netlist in spare cell types. A cone stops
at a net of the database that a solver proves to carry the same function. DIR/cones.txt
lists each cone and DIR/changes.txt what changed.
"""
import argparse
import collections
import os
import random
import re
import subprocess
import sys
import tempfile

WORDS = 192
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
SCAN_TWIN = {'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1'}
GATE_CELL = 'sg13g2_slgcp_1'


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = {'dir': {}, 'function': {}, 'sequential': False}
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                cells[cell]['sequential'] = True
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and pin:
                cells[cell]['dir'][pin] = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cells[cell]['function'][pin] = match.group(1)
    return cells


def evaluator(function):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    expr = function.replace('*', '&').replace('+', '|').replace('!', '~')
    if expr.strip() in ('0', '1'):
        return None
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expr)))
    return names, compile(expr, function, 'eval')


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def db_name(name):
    """The name as the database holds it: brackets inside an escaped name are escaped."""
    name = name.strip()
    if name.startswith('\\'):
        return re.sub(r'([\[\]])', r'\\\1', name[1:])
    return name


def safe(name):
    return re.sub(r'[^\w.$]', '_', unescape(name)).strip('_')


def base(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', unescape(name))


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        header_end = text.index(');')
        body = text[header_end + 2:]
        self.library = library
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
            for name in names.split(','):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    bits = [f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == 'input' else self.outputs).extend(bits)
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for statement in body.split(';'):
            match = re.match(r'\s*(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$', statement, re.S)
            if not match or match.group(1) not in library:
                continue
            master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
            connections = {}
            for pin, value in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)', pins):
                if value.startswith('{'):
                    bits = [bit.strip() for bit in value[1:-1].split(',')]
                    for index, bit in enumerate(bits):
                        connections[f'{pin}[{len(bits) - 1 - index}]'] = self.net(bit)
                elif value:
                    connections[pin] = self.net(value)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = library[master]['dir'].get(pin.split('[')[0])
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def net(text):
        text = text.strip()
        return text[:-1].strip() if text.endswith(' ') else text

    def master(self, cell):
        return self.cells[cell][0]

    def pin(self, cell, pin):
        return self.cells[cell][1].get(pin)

    def is_register(self, cell):
        master = self.master(cell)
        return master in SCAN_TWIN or master in SCAN_TWIN.values()

    def registers(self):
        return {base(name): name for name in self.cells if self.is_register(name)}

    def gate_chain(self, net):
        """Clock gates from a clock pin up to the port, nearest first."""
        chain = []
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return chain, net
            cell, _pin = driver
            master = self.master(cell)
            if master == GATE_CELL:
                chain.append(cell)
                net = self.pin(cell, 'CLK')
            elif master.startswith(('sg13g2_buf_', 'sg13g2_inv_')):
                net = self.pin(cell, 'A')
            else:
                sys.exit(f'eco2_diff: clock path through {cell} ({master})')
        sys.exit('eco2_diff: clock path too deep')


class Simulator:
    """Bit-parallel values of nets, on leaves shared between the two netlists."""

    def __init__(self, netlist, leaves):
        self.netlist = netlist
        self.leaves = leaves
        self.values = {}
        self.compiled = {}
        self.supports = {}
        # nets of this netlist that take the value of other nets, as (combine, operands) with
        # operands (simulator, net, inverted) joined by 'or', 'and' or None for one
        self.redirect = {}

    def support(self, net):
        """The leaves that a net reads, as bits of the leaves' order of first use."""
        order = self.leaves.order
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.supports:
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                self.supports[top] = 1 << order.setdefault(key, len(order))
                stack.pop()
                continue
            cell, _pin = self.netlist.driver[top]
            master, connections = self.netlist.cells[cell]
            inputs = [net for pin, net in connections.items() if self.netlist.library[master]['dir'].get(pin) == 'input']
            missing = [net for net in inputs if net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            bits = 0
            for input_net in inputs:
                bits |= self.supports[input_net]
            self.supports[top] = bits
            stack.pop()
        return self.supports[net]

    def leaf_key(self, net):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            return ('port', net)
        cell, pin = driver
        master = netlist.master(cell)
        if netlist.is_register(cell):
            return ('register', base(cell), pin)
        if master == 'sg13g2_tielo':
            return ('constant', 0)
        if master == 'sg13g2_tiehi':
            return ('constant', 1)
        if master == GATE_CELL or netlist.library[master]['sequential'] or master.startswith('RM_'):
            return ('macro', unescape(cell), pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in self.redirect:
                combine, operands = self.redirect[top]
                values = [other.value(other_net) ^ (MASK if inverted else 0) for other, other_net, inverted in operands]
                value = values[0]
                for other_value in values[1:]:
                    value = value | other_value if combine == 'or' else value & other_value
                self.values[top] = value
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                self.values[top] = self.leaves[key]
                stack.pop()
                continue
            cell, pin = self.netlist.driver[top]
            master, connections = self.netlist.cells[cell]
            function = self.netlist.library[master]['function'][pin]
            if function in ('0', '1'):
                self.values[top] = MASK if function == '1' else 0
                stack.pop()
                continue
            names, code = self.compiled.setdefault((master, pin), evaluator(function))
            missing = [connections[name] for name in names if connections[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[connections[name]] for name in names}
            self.values[top] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]


class Prover:
    """Equality of nets in two netlists, from shared leaves, by a SAT solver on a miter."""

    def __init__(self, command, library, held):
        self.command = command
        self.library = library
        self.held = held
        self.tables = {}
        self.proofs = 0

    def table(self, master, pin):
        key = (master, pin)
        if key not in self.tables:
            function = self.library[master]['function'][pin]
            names, code = evaluator(function) or ([], None)
            rows = []
            for index in range(1 << len(names)):
                scope = {name: (index >> bit) & 1 for bit, name in enumerate(names)}
                value = (eval(code, {}, scope) & 1) if code else int(function == '1')
                rows.append((index, value))
            self.tables[key] = (names, rows)
        return self.tables[key]

    def encode(self, sim, net, state):
        clauses, variables, leaves = state['clauses'], state['variables'], state['leaves']
        stack = [net]
        while stack:
            top = stack[-1]
            if (id(sim), top) in variables:
                stack.pop()
                continue
            if top in sim.redirect:
                combine, operands = sim.redirect[top]
                inputs = []
                for other, other_net, inverted in operands:
                    variable = self.encode(other, other_net, state)
                    inputs.append(-variable if inverted else variable)
                variables[(id(sim), top)] = self.join(inputs, combine, state)
                stack.pop()
                continue
            key = sim.leaf_key(top)
            if key is not None:
                if key not in leaves:
                    state['count'] += 1
                    leaves[key] = state['count']
                    if key[0] == 'constant' or (key[0] == 'port' and key[1] in self.held):
                        value = key[1] if key[0] == 'constant' else self.held[key[1]]
                        clauses.append([leaves[key] if value else -leaves[key]])
                variables[(id(sim), top)] = leaves[key]
                stack.pop()
                continue
            cell, pin = sim.netlist.driver[top]
            master, connections = sim.netlist.cells[cell]
            names, rows = self.table(master, pin)
            missing = [connections[name] for name in names if (id(sim), connections[name]) not in variables]
            if missing:
                stack.extend(missing)
                continue
            inputs = [variables[(id(sim), connections[name])] for name in names]
            state['count'] += 1
            output = state['count']
            for index, value in rows:
                clause = [-var if (index >> bit) & 1 else var for bit, var in enumerate(inputs)]
                clause.append(output if value else -output)
                clauses.append(clause)
            variables[(id(sim), top)] = output
            stack.pop()
        return variables[(id(sim), net)]

    @staticmethod
    def join(inputs, combine, state):
        if combine is None:
            return inputs[0]
        state['count'] += 1
        output = state['count']
        clauses = state['clauses']
        if combine == 'or':
            clauses.append([-output] + inputs)
            clauses.extend([[output, -var] for var in inputs])
        else:
            clauses.append([output] + [-var for var in inputs])
            clauses.extend([[-output, var] for var in inputs])
        return output

    def equal(self, target, parts, combine=None):
        """target = (sim, net); parts = [(sim, net, inverted), ...] combined by combine
        ('or', 'and' or None for one part): True when no input tells them apart."""
        state = {'clauses': [], 'variables': {}, 'leaves': {}, 'count': 0}
        left = self.encode(target[0], target[1], state)
        inputs = []
        for sim, net, inverted in parts:
            var = self.encode(sim, net, state)
            inputs.append(-var if inverted else var)
        right = self.join(inputs, combine, state)
        return self.solve(state, left, right)

    def equal_next(self, first, second, q):
        """Next states of one register: first and second = (enable, d), enable = (sim, net)
        or None for a clock without a gate of its own, d = (sim, net); q = the leaf key of its
        output. True when no input tells the two next states apart."""
        state = {'clauses': [], 'variables': {}, 'leaves': {}, 'count': 0}

        def next_state(side):
            enable, d = side
            d_var = self.encode(d[0], d[1], state)
            if enable is None:
                return d_var
            enable_var = self.encode(enable[0], enable[1], state)
            if len(enable) > 2 and enable[2]:
                enable_var = -enable_var
            if q not in state['leaves']:
                state['count'] += 1
                state['leaves'][q] = state['count']
            q_var = state['leaves'][q]
            state['count'] += 1
            out = state['count']
            state['clauses'].extend([[-enable_var, -d_var, out], [-enable_var, d_var, -out],
                                     [enable_var, -q_var, out], [enable_var, q_var, -out]])
            return out

        left = next_state(first)
        right = next_state(second)
        return self.solve(state, left, right)

    def solve(self, state, left, right):
        state['clauses'].extend([[left, right], [-left, -right]])
        with tempfile.NamedTemporaryFile('w', suffix='.cnf', delete=False) as handle:
            handle.write(f"p cnf {state['count']} {len(state['clauses'])}\n")
            for clause in state['clauses']:
                handle.write(' '.join(map(str, clause)) + ' 0\n')
            path = handle.name
        try:
            result = subprocess.run(self.command.split() + [path], capture_output=True, text=True)
        finally:
            os.remove(path)
        self.proofs += 1
        answer = re.search(r'^s (SATISFIABLE|UNSATISFIABLE)', result.stdout, re.M)
        if not answer:
            sys.exit(f'eco2_diff: the solver gave no answer: {result.stdout[-200:]} {result.stderr[-200:]}')
        return answer.group(1) == 'UNSATISFIABLE'


class Leaves(dict):
    """Random values for every leaf, drawn once a key is first asked for."""

    def __init__(self, held):
        super().__init__()
        self.random = random.Random(1)
        self.held = held
        self.order = {}

    def __missing__(self, key):
        if key[0] == 'constant':
            value = MASK if key[1] else 0
        elif key[0] == 'port' and key[1] in self.held:
            value = MASK if self.held[key[1]] else 0
        else:
            # Words of different densities, each leaf leaning to 0 or to 1 on its own, so
            # that wide compares and terms that need many leaves at set values are reached.
            value = 0
            for word in range(WORDS):
                density = (1, 2, 3, 4, 6, 8)[word % 6]
                bits = self.random.getrandbits(64)
                for _ in range(density - 1):
                    bits &= self.random.getrandbits(64)
                if self.random.getrandbits(1):
                    bits ^= (1 << 64) - 1
                value |= bits << (64 * word)
        self[key] = value
        return value


# spare cells of release 2.0's groups
SPARES = ('sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_inv_1', 'sg13g2_mux2_1', 'sg13g2_xor2_1',
          'sg13g2_a21oi_1', 'sg13g2_o21ai_1', 'sg13g2_buf_4')
SPARE_REGISTER = 'sg13g2_sdfrbpq_1'
WIRE = 'wire'


def cell(master, **pins):
    return master, pins


def and2(a, b, out):
    return cell('sg13g2_mux2_1', S=a, A0=a, A1=b, X=out)


def or2(a, b, out):
    return cell('sg13g2_mux2_1', S=a, A0=b, A1=a, X=out)


# Each cell type of a cone as spare cells. Nodes are the type's own pins and inner nets n1,
# n2 in the order they are made. A multiplexer that selects on one of its data inputs gives
# AND or OR in one cell.
DECOMPOSITION = {
    'sg13g2_buf_1': [cell(WIRE, A='A', X='X')],
    'sg13g2_buf_2': [cell(WIRE, A='A', X='X')],
    'sg13g2_buf_4': [cell(WIRE, A='A', X='X')],
    'sg13g2_buf_8': [cell(WIRE, A='A', X='X')],
    'sg13g2_inv_1': [cell('sg13g2_inv_1', A='A', Y='Y')],
    'sg13g2_inv_2': [cell('sg13g2_inv_1', A='A', Y='Y')],
    'sg13g2_inv_4': [cell('sg13g2_inv_1', A='A', Y='Y')],
    'sg13g2_nand2_1': [cell('sg13g2_nand2_1', A='A', B='B', Y='Y')],
    'sg13g2_nand2_2': [cell('sg13g2_nand2_1', A='A', B='B', Y='Y')],
    'sg13g2_nor2_1': [cell('sg13g2_nor2_1', A='A', B='B', Y='Y')],
    'sg13g2_nor2_2': [cell('sg13g2_nor2_1', A='A', B='B', Y='Y')],
    'sg13g2_mux2_1': [cell('sg13g2_mux2_1', A0='A0', A1='A1', S='S', X='X')],
    'sg13g2_mux2_2': [cell('sg13g2_mux2_1', A0='A0', A1='A1', S='S', X='X')],
    'sg13g2_xor2_1': [cell('sg13g2_xor2_1', A='A', B='B', X='X')],
    'sg13g2_a21oi_1': [cell('sg13g2_a21oi_1', A1='A1', A2='A2', B1='B1', Y='Y')],
    'sg13g2_a21oi_2': [cell('sg13g2_a21oi_1', A1='A1', A2='A2', B1='B1', Y='Y')],
    'sg13g2_o21ai_1': [cell('sg13g2_o21ai_1', A1='A1', A2='A2', B1='B1', Y='Y')],
    'sg13g2_and2_1': [and2('A', 'B', 'X')],
    'sg13g2_and2_2': [and2('A', 'B', 'X')],
    'sg13g2_or2_1': [or2('A', 'B', 'X')],
    'sg13g2_or2_2': [or2('A', 'B', 'X')],
    'sg13g2_and3_1': [and2('A', 'B', 'n1'), and2('n1', 'C', 'X')],
    'sg13g2_and3_2': [and2('A', 'B', 'n1'), and2('n1', 'C', 'X')],
    'sg13g2_or3_1': [or2('A', 'B', 'n1'), or2('n1', 'C', 'X')],
    'sg13g2_or3_2': [or2('A', 'B', 'n1'), or2('n1', 'C', 'X')],
    'sg13g2_and4_1': [cell('sg13g2_nand2_1', A='A', B='B', Y='n1'), cell('sg13g2_nand2_1', A='C', B='D', Y='n2'),
                      cell('sg13g2_nor2_1', A='n1', B='n2', Y='X')],
    'sg13g2_or4_1': [cell('sg13g2_nor2_1', A='A', B='B', Y='n1'), cell('sg13g2_nor2_1', A='C', B='D', Y='n2'),
                     cell('sg13g2_nand2_1', A='n1', B='n2', Y='X')],
    'sg13g2_nand3_1': [and2('A', 'B', 'n1'), cell('sg13g2_nand2_1', A='n1', B='C', Y='Y')],
    'sg13g2_nor3_1': [or2('A', 'B', 'n1'), cell('sg13g2_nor2_1', A='n1', B='C', Y='Y')],
    'sg13g2_nand4_1': [cell('sg13g2_nand2_1', A='A', B='B', Y='n1'), cell('sg13g2_nand2_1', A='C', B='D', Y='n2'),
                       or2('n1', 'n2', 'Y')],
    'sg13g2_nor4_1': [cell('sg13g2_nor2_1', A='A', B='B', Y='n1'), cell('sg13g2_nor2_1', A='C', B='D', Y='n2'),
                      and2('n1', 'n2', 'Y')],
    'sg13g2_nand2b_1': [cell('sg13g2_inv_1', A='A_N', Y='n1'), cell('sg13g2_nand2_1', A='n1', B='B', Y='Y')],
    'sg13g2_nand3b_1': [cell('sg13g2_nand2_1', A='B', B='C', Y='n1'), or2('A_N', 'n1', 'Y')],
    'sg13g2_nor2b_1': [cell('sg13g2_inv_1', A='B_N', Y='n1'), cell('sg13g2_nor2_1', A='A', B='n1', Y='Y')],
    'sg13g2_nor2b_2': [cell('sg13g2_inv_1', A='B_N', Y='n1'), cell('sg13g2_nor2_1', A='A', B='n1', Y='Y')],
    'sg13g2_xnor2_1': [cell('sg13g2_xor2_1', A='A', B='B', X='n1'), cell('sg13g2_inv_1', A='n1', Y='Y')],
    'sg13g2_a21o_1': [cell('sg13g2_a21oi_1', A1='A1', A2='A2', B1='B1', Y='n1'), cell('sg13g2_inv_1', A='n1', Y='X')],
    'sg13g2_a22oi_1': [and2('B1', 'B2', 'n1'), cell('sg13g2_a21oi_1', A1='A1', A2='A2', B1='n1', Y='Y')],
    'sg13g2_a221oi_1': [cell('sg13g2_a21oi_1', A1='B1', A2='B2', B1='C1', Y='n1'), cell('sg13g2_inv_1', A='n1', Y='n2'),
                        cell('sg13g2_a21oi_1', A1='A1', A2='A2', B1='n2', Y='Y')],
}


def pins_of(library, master):
    directions = library[master]['dir']
    inputs = sorted(pin for pin, direction in directions.items() if direction == 'input')
    outputs = [pin for pin, direction in directions.items() if direction == 'output']
    return inputs, outputs


def disproof(library, master, entry, inverted=False):
    """None when the entry gives the cell's function on every row of its truth table, else
    what tells them apart. inverted compares with the complement, which must never pass."""
    if master not in library:
        return f'{master} is not in the library'
    inputs, outputs = pins_of(library, master)
    if len(outputs) != 1:
        return f'{master} has {len(outputs)} outputs'
    output = outputs[0]
    names, code = evaluator(library[master]['function'][output])
    if any(spare == WIRE for spare, _pins in entry) and len(entry) != 1:
        return 'a wire stands only alone'
    for row in range(1 << len(inputs)):
        nodes = {pin: (row >> bit) & 1 for bit, pin in enumerate(inputs)}
        expected = (eval(code, {}, {name: nodes[name] for name in names}) & 1) ^ int(inverted)
        for spare, pins in entry:
            if spare == WIRE:
                nodes[pins['X']] = nodes[pins['A']]
                continue
            if spare not in SPARES:
                return f'{spare} is not a spare cell'
            spare_inputs, spare_outputs = pins_of(library, spare)
            if sorted(pins) != sorted(spare_inputs + spare_outputs):
                return f'{spare} needs pins {" ".join(spare_inputs + spare_outputs)}'
            if any(pins[pin] not in nodes for pin in spare_inputs):
                return f'{spare} reads a node before it is made'
            spare_names, spare_code = evaluator(library[spare]['function'][spare_outputs[0]])
            nodes[pins[spare_outputs[0]]] = eval(spare_code, {}, {name: nodes[pins[name]] for name in spare_names}) & 1
        if nodes.get(output) != expected:
            row_text = ' '.join(f'{pin}={(row >> bit) & 1}' for bit, pin in enumerate(inputs))
            return f'{row_text} gives {output}={nodes.get(output)}, the cell gives {expected}'
    return None


def prove_table(library, table):
    return {master: reason for master, entry in table.items()
            if (reason := disproof(library, master, entry)) is not None}


def table_fails(library):
    """The proof must pass the table, and reject every entry against its complement and an
    AND made with the multiplexer's data inputs swapped, which gives OR."""
    failed = prove_table(library, DECOMPOSITION)
    for master, reason in sorted(failed.items()):
        print(f'eco2 table: {master} is wrong: {reason}')
    passed_inverted = [master for master, entry in DECOMPOSITION.items()
                       if disproof(library, master, entry, inverted=True) is None]
    for master in passed_inverted:
        print(f'eco2 table: {master} passed against its complement')
    wrong = dict(DECOMPOSITION, sg13g2_and2_1=[cell('sg13g2_mux2_1', S='A', A0='B', A1='A', X='X')])
    rejected = prove_table(library, wrong)
    print(f"eco2 table: the wrong sg13g2_and2_1 entry: {rejected.get('sg13g2_and2_1', 'passed')}")
    if failed or passed_inverted or set(rejected) != {'sg13g2_and2_1'}:
        print('eco2 table: the proof does not tell the entries apart')
        return 1
    print(f'eco2 table: {len(DECOMPOSITION)} entries proved, each rejected against its complement, '
          'the wrong entry rejected')
    return 0


def spare_count(master):
    entry = DECOMPOSITION.get(master)
    if entry is None:
        return 99
    return sum(1 for spare, _pins in entry if spare != WIRE)


def clock_driver_gate(netlist, register):
    """The first clock gate above a register, through buffers and inverters, or None."""
    net = netlist.pin(register, 'CLK')
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        cell, _pin = driver
        master = netlist.master(cell)
        if master == GATE_CELL:
            return cell
        if not master.startswith(('sg13g2_buf_', 'sg13g2_inv_')):
            return None
        net = netlist.pin(cell, 'A')
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old')
    parser.add_argument('--new')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in both')
    parser.add_argument('--take', action='append', default=[], help='a register rebuilt whatever the simulation says')
    parser.add_argument('--database', help="the base layout's netlist: its nets serve where they carry a cone's function")
    parser.add_argument('--sat', default='z3 -dimacs', help='a SAT solver that reads DIMACS and answers with an s line')
    parser.add_argument('--out')
    parser.add_argument('--table-fails', action='store_true', help='show that the table proof rejects wrong entries')
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    if args.table_fails:
        sys.exit(table_fails(library))
    wrong = prove_table(library, DECOMPOSITION)
    if wrong:
        sys.exit('eco2_diff: decomposition table wrong: ' + '; '.join(f'{m}: {r}' for m, r in sorted(wrong.items())))
    if not (args.old and args.new and args.database and args.out):
        sys.exit('eco2_diff: --old, --new, --database and --out are needed')

    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    database = Netlist(args.database, library)
    held = {pair.split('=')[0]: int(pair.split('=')[1]) for pair in args.hold}
    leaves = Leaves(held)
    old_sim = Simulator(old, leaves)
    new_sim = Simulator(new, leaves)
    database_sim = Simulator(database, leaves)
    prover = Prover(args.sat, library, held)

    # Nets that simulate alike are proved alike, even where they read the same leaves, since
    # a change that adds a term seldom true can hide from the simulation (a one-term change
    # of the video input's word hand-over left the write strobe's next state equal on every
    # random row).
    def alike(first, first_net, second, second_net):
        if first.value(first_net) != second.value(second_net):
            return False
        return prover.equal((first, first_net), [(second, second_net, False)])

    old_registers = old.registers()
    new_registers = new.registers()
    # A register that the patch drops stays in the database, read by nothing that changed.
    gone = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    for register in added:
        if new.master(new_registers[register]) != 'sg13g2_dfrbpq_1':
            sys.exit(f'eco2_diff: new register {register} is a {new.master(new_registers[register])}, '
                     f'which no spare flip-flop ({SPARE_REGISTER}) stands for')

    def q_value(register):
        return leaves[('register', register, 'Q')]

    def enable(netlist, sim, gate):
        return sim.value(netlist.pin(gate, 'GATE'))

    def named(gate):
        return not unescape(gate).startswith('clockgate$')

    def split_chain(netlist, register):
        chain, source = netlist.gate_chain(netlist.pin(register, 'CLK'))
        local = chain[0] if chain and not named(chain[0]) else None
        roots = [gate for gate in chain if named(gate)]
        if len([gate for gate in chain if not named(gate)]) > 1:
            sys.exit(f'eco2_diff: {register} sits behind two inferred gates')
        return local, roots, source

    # inferred gates and their registers on both sides
    old_local = {}
    old_members = collections.defaultdict(set)
    for register, cell in old_registers.items():
        local, roots, source = split_chain(old, cell)
        old_local[register] = (local, roots, source)
        if local:
            old_members[local].add(register)
    old_local_roots = {}
    for register, (local, roots, _source) in old_local.items():
        if local:
            old_local_roots[local] = roots
    new_local = {}
    new_members = collections.defaultdict(set)
    for register, cell in new_registers.items():
        local, roots, source = split_chain(new, cell)
        new_local[register] = (local, roots, source)
        if local:
            new_members[local].add(register)

    def nearest_gate(register):
        local, roots, _source = old_local[register]
        return local or (roots[0] if roots else None)

    notes = []
    roots_to_take = []  # (new net, database instance, pin)

    # named gates: same name, compare their enables
    named_gates = sorted(cell for cell in old.cells if old.master(cell) == GATE_CELL and named(cell))
    for gate in named_gates:
        if gate not in new.cells:
            sys.exit(f'eco2_diff: named clock gate {gate} is missing from the patched netlist')
        if (enable(old, old_sim, gate) != enable(new, new_sim, gate)
                or not prover.equal((new_sim, new.pin(gate, 'GATE')), [(old_sim, old.pin(gate, 'GATE'), False)])):
            roots_to_take.append((new.pin(gate, 'GATE'), db_name(gate), 'GATE'))
            notes.append(f'gate {db_name(gate)}: enable changed (named gate)')

    # Inferred gates: a base gate whose registers all have one enable in the patched netlist
    # takes that enable, however synthesis has grouped them there.
    after_eco = {}
    after_eco_net = {}
    for gate, members in sorted(old_members.items()):
        kept = [register for register in members if register in new_local]
        values = {enable(new, new_sim, new_local[register][0]) if new_local[register][0] else MASK
                  for register in kept}
        old_value = enable(old, old_sim, gate)
        after_eco[gate] = old_value
        if len(values) != 1 or MASK in values:
            continue
        source = new_local[sorted(kept)[0]][0]
        if alike(old_sim, old.pin(gate, 'GATE'), new_sim, new.pin(source, 'GATE')):
            continue
        after_eco[gate] = values.pop()
        after_eco_net[gate] = (new_sim, new.pin(source, 'GATE'))
        roots_to_take.append((new.pin(source, 'GATE'), db_name(gate), 'GATE'))
        notes.append(f'gate {db_name(gate)}: enable changed, {len(members)} registers')
    gates_by_enable = collections.defaultdict(list)
    for gate, value in after_eco.items():
        gates_by_enable[value].append(gate)

    # Layout copies of a clock gate, made for the spare leaves, clock some of the gate's
    # registers and share its enable net, so they take the gate's new enable with it. The
    # gate a copy stands for is the one its registers sit below in the base synthesis.
    copies = collections.defaultdict(list)
    copy_members = collections.defaultdict(set)
    for cell, (master, _connections) in database.cells.items():
        if not database.is_register(cell):
            continue
        gate = clock_driver_gate(database, cell)
        if gate is not None and re.match(r'clk_spare_\w+_gate$', unescape(gate)):
            copy_members[gate].add(base(cell))
    database_cells = {db_name(cell): cell for cell in database.cells}
    for copy, members in sorted(copy_members.items()):
        parents = {nearest_gate(register) for register in members if register in old_local}
        if len(parents) != 1 or None in parents:
            sys.exit(f'eco2_diff: the registers below {unescape(copy)} sit below {len(parents)} gates of the base synthesis')
        parent = db_name(parents.pop())
        if parent not in database_cells:
            sys.exit(f'eco2_diff: {unescape(copy)} copies {parent}, which the database lacks')
        if not alike(database_sim, database.pin(copy, 'GATE'), database_sim, database.pin(database_cells[parent], 'GATE')):
            sys.exit(f'eco2_diff: {unescape(copy)} and {parent} have different enables in the database')
        copies[parent].append(unescape(copy))
    copies_taken = []
    for net, inst, pin in list(roots_to_take):
        if pin == 'GATE':
            for copy in sorted(copies.get(inst, [])):
                roots_to_take.append((net, copy, 'GATE'))
                copies_taken.append((copy, inst))
                notes.append(f'gate {copy}: layout copy of {inst}, takes its new enable')

    def kept_enable(gate):
        return after_eco[gate] if gate else MASK

    def old_value_of(gate):
        return enable(old, old_sim, gate)

    # every register: the base gate and D if they give the new next state, else the gate
    # that does, and D under it
    moves = []
    new_cells = []
    holds = []
    resets = []
    for register in sorted(new_registers):
        cell = new_registers[register]
        local, roots, source = new_local[register]
        new_enable = enable(new, new_sim, local) if local else MASK
        new_d = new_sim.value(new.pin(cell, 'D'))
        q = q_value(register)
        new_state = (new_enable & new_d) | (~new_enable & q & MASK)
        is_new = register in added

        old_target = None
        old_d = None
        target = None
        gate_enable = new_enable
        settled = False
        if not is_new:
            old_gate, old_roots, _ = old_local[register]
            if old_roots != roots:
                sys.exit(f'eco2_diff: {register} moves between named gates, which is not handled')
            old_target = old_gate or (old_roots[0] if old_roots else None)
            old_d = old_sim.value(old.pin(old_registers[register], 'D'))
            enable_kept = kept_enable(old_gate)
            if enable_kept == new_enable and old_gate and local and old_value_of(old_gate) == enable_kept:
                if not alike(old_sim, old.pin(old_gate, 'GATE'), new_sim, new.pin(local, 'GATE')):
                    enable_kept = None
            if enable_kept is None:
                pass
            elif enable_kept == new_enable or ((enable_kept & old_d) | (~enable_kept & q & MASK)) == new_state:
                target = old_target
                gate_enable = enable_kept
                settled = True

        hold_mux = False
        if not settled:
            peers = [gate for gate in gates_by_enable.get(new_enable, []) if old_local_roots[gate] == roots]
            if local is None:
                target = roots[0] if roots else None
            elif peers:
                # the gate that already clocks most of the register's mates in the patched netlist
                target = max(peers, key=lambda gate: (len(old_members[gate] & new_members[local]), gate))
            else:
                # No gate has this enable and the ECO can't add one, so the register is held
                # by a multiplexer on an ungated leaf of its root gate.
                target = roots[0] if roots else None
                hold_mux = True

        if hold_mux or is_new:
            take_d = True
        else:
            take_d = ((gate_enable & old_d) | (~gate_enable & q & MASK)) != new_state or register in args.take
            old_pin = old.pin(old_registers[register], 'D')
            if not take_d and old_d == new_d and gate_enable == new_enable:
                take_d = not alike(old_sim, old_pin, new_sim, new.pin(cell, 'D'))
            elif not take_d:
                # Equal on every row, but under another gate or with other values where the
                # gate is off: the next states are proved equal, as the D pins need not be.
                old_gate = old_local[register][0]
                new_net = (new_sim, new.pin(local, 'GATE')) if local else None
                if not settled:
                    kept_net = new_net
                elif old_gate:
                    kept_net = after_eco_net.get(old_gate) or (old_sim, old.pin(old_gate, 'GATE'))
                else:
                    kept_net = None
                take_d = not prover.equal_next((kept_net, (old_sim, old_pin)), (new_net, (new_sim, new.pin(cell, 'D'))),
                                               ('register', register, 'Q'))

        reset_changed = not is_new and (old_sim.value(old.pin(old_registers[register], 'RESET_B'))
                                         != new_sim.value(new.pin(cell, 'RESET_B')))
        name = db_name(cell) if is_new else db_name(old_registers[register])
        clock_text = db_name(target) if target else source
        if is_new:
            new_cells.append((name, register, target, source))
            notes.append(f'register {name}: new, behind {clock_text}' + (' with a hold multiplexer' if hold_mux else ''))
        elif target != old_target:
            moves.append((name, register, target, source))
            notes.append(f'register {name}: clock moves from {db_name(old_target) if old_target else "the port"} '
                         f'to {clock_text}' + (' with a hold multiplexer' if hold_mux else ''))
        if hold_mux:
            holds.append((name, new.pin(local, 'GATE'), new.pin(cell, 'D'), register))
        elif take_d:
            roots_to_take.append((new.pin(cell, 'D'), name, 'D'))
            if not is_new:
                notes.append(f'register {name}: next state changed')
        if is_new:
            resets.append((name, register, new_sim.value(new.pin(cell, 'RESET_B')), new.pin(cell, 'RESET_B')))
        elif reset_changed:
            roots_to_take.append((new.pin(cell, 'RESET_B'), name, 'RESET_B'))
            notes.append(f'register {name}: reset changed')

    # A new or moved register is clocked like a base register below the same gate (for a
    # hold multiplexer the root gate's ungated leaves), the nearest one in the hierarchy.
    moving = {register for _name, register, _target, _source in moves}
    below = collections.defaultdict(list)
    for register, (_local, _roots, source) in old_local.items():
        if register not in moving:
            below[(nearest_gate(register), None if nearest_gate(register) else source)].append(register)

    def shared(peer, register):
        return len(os.path.commonprefix([peer, register]))

    blocked = []
    mates = {}
    for name, register, target, source in new_cells + moves:
        peers = below.get((target, None if target else source), [])
        if not peers:
            blocked.append(f'register {name}: no base register is clocked by {db_name(target) if target else source} '
                           'alone, so no leaf of that gating is known')
            mates[name] = '-'
            continue
        mates[name] = db_name(old_registers[max(peers, key=lambda peer: (shared(peer, register), peer))])

    # macro inputs and output ports
    for cell, (master, connections) in new.cells.items():
        if not master.startswith('RM_'):
            continue
        for pin, net in connections.items():
            if library[master]['dir'].get(pin.split('[')[0]) != 'input' or pin.split('[')[0].endswith('CLK'):
                continue
            if old_sim.value(old.pin(cell, pin)) != new_sim.value(net):
                roots_to_take.append((net, db_name(cell), pin))
                notes.append(f'macro {db_name(cell)}/{pin}: input changed')
    for port in new.outputs:
        if port.startswith('scan_out'):
            continue
        if old_sim.value(port) != new_sim.value(port):
            roots_to_take.append((port, 'port', port))
            notes.append(f'port {port}: changed')

    # a new register takes the reset of its clock mate where that is the same, else of the
    # nearest base register with the same reset
    reset_sources = []
    for name, register, value, net in resets:
        peers = [peer for peer in old_registers
                 if old_sim.value(old.pin(old_registers[peer], 'RESET_B')) == value]
        if not peers:
            roots_to_take.append((net, name, 'RESET_B'))
            continue
        peer = max(peers, key=lambda peer: (db_name(old_registers[peer]) == mates[name], shared(peer, register), peer))
        reset_sources.append((name, f'pin:{db_name(old_registers[peer])}/RESET_B'))

    # fan-in cones in the patched netlist, down to registers, ports, macro outputs and constants
    def leaf(net):
        driver = new.driver.get(net)
        if driver is None:
            return f'port:{net}'
        cell, pin = driver
        master = new.master(cell)
        if new.is_register(cell):
            registered = base(cell)
            owner = db_name(cell) if registered in added else db_name(old_registers[registered])
            return f'pin:{owner}/{pin}'
        if master == 'sg13g2_tielo':
            return 'tie:0'
        if master == 'sg13g2_tiehi':
            return 'tie:1'
        if master.startswith('RM_'):
            return f'pin:{db_name(cell)}/{pin}'
        if master == GATE_CELL or library[master]['sequential']:
            sys.exit(f'eco2_diff: a cone reaches {cell} ({master})')
        return None

    def eco_net(net):
        return 'net:eco2_net_' + safe(net)

    # nets of the database by their values; buffers and delay cells added for timing come last
    database_nets = {}
    ranked = []
    for net, (cell, pin) in database.driver.items():
        master = database.master(cell)
        if (database_sim.leaf_key(net) is not None or master.startswith('sg13g2_dlygate')
                or net.startswith('clknet') or library[master]['dir'].get(pin) != 'output'):
            continue
        buffered = master.startswith('sg13g2_buf_') or not cell.startswith('_')
        ranked.append((buffered, len(database.loads[net]), net, cell, pin))
    ranked.sort(reverse=True)

    def index_database(excluded):
        database_nets.clear()
        for _buffered, _count, net, cell, pin in ranked:
            value = database_sim.value(net)
            if value not in (0, MASK) and net not in excluded:
                database_nets[value] = (f'pin:{db_name(cell)}/{pin}', net)

    index_database(set())

    # what stands for a net of the patched netlist without copying its driver: a leaf, or a
    # net of the database with the same value or its inverse
    resolved = {}

    def resolve(net):
        found = leaf(net)
        if found is not None:
            return 'leaf', found
        if net in resolved:
            return resolved[net]
        value = new_sim.value(net)
        answer = None
        for kind, key, inverted in (('shared', value, False), ('inverse', ~value & MASK, True)):
            if key in database_nets:
                source, database_net = database_nets[key]
                if prover.equal((new_sim, net), [(database_sim, database_net, inverted)]):
                    answer = kind, source
                    break
        resolved[net] = answer
        return answer

    # cells to copy for a net, inputs first
    def cone(net):
        cells = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if resolve(current) is not None:
                continue
            cell, _pin = new.driver[current]
            if expanded:
                cells.append(cell)
                continue
            if cell in seen:
                continue
            seen.add(cell)
            stack.append((current, True))
            master, connections = new.cells[cell]
            for pin, input_net in connections.items():
                if library[master]['dir'].get(pin) == 'input':
                    stack.append((input_net, False))
        return cells

    def cone_nets(net):
        nets = {net}
        for cell in cone(net):
            master, connections = new.cells[cell]
            nets.update(connections.values())
        return nets

    def cone_cost(net):
        return sum(spare_count(new.master(cell)) for cell in cone(net))

    taken = set()
    order = []
    inverters = {}
    aliases = {}

    def take(net):
        for cell in cone(net):
            if cell in taken:
                continue
            taken.add(cell)
            master, connections = new.cells[cell]
            entry = DECOMPOSITION.get(master)
            if entry is None:
                sys.exit(f'eco2_diff: no spare cells stand for {master} ({cell})')
            if entry[0][0] == WIRE:
                aliases[connections[entry[0][1]['X']]] = connections[entry[0][1]['A']]
            else:
                order.append(cell)

    def spec(net):
        while net in aliases:
            net = aliases[net]
        found = resolve(net)
        if found is None:
            return eco_net(net)
        kind, source = found
        if kind == 'inverse':
            inverters[net] = source
            return 'net:eco2_net_inverse_' + safe(net)
        return source

    # A changed input that is the database's net with one term more or less gets that term
    # alone, in one cell next to the pin: new = old | term or new = old & term.
    HOLD_FORM = ('sg13g2_mux2_1', 'A0', 'S', 'X', False, None)
    forms = (
        ('sg13g2_or2_1', 'A', 'B', 'X', False, lambda old, term: old | term),
        ('sg13g2_and2_1', 'A', 'B', 'X', False, lambda old, term: old & term),
        ('sg13g2_nand2b_1', 'A_N', 'B', 'Y', True, lambda old, term: old | (~term & MASK)),
        ('sg13g2_nor2b_1', 'B_N', 'A', 'Y', True, lambda old, term: old & (~term & MASK)),
    )

    # nets of the patched netlist that keep their source name, tried as hold selects
    hold_terms = {net for net in new.driver if not re.match(r'\\?(_\d+_|net\d+|.*\$)', net) and leaf(net) is None}

    def patch(net, inst, pin):
        cell = database_cells.get(inst)
        if cell is None or database.pin(cell, pin) is None:
            return None
        old_net = database.pin(cell, pin)
        source = f'pin:{inst}/{pin}'
        old_value = database_sim.value(old_net)
        new_value = new_sim.value(net)
        full = cone_cost(net)
        candidates = []
        for term in cone_nets(net):
            value = new_sim.value(term)
            for form in forms:
                if form[5](old_value, value) & MASK == new_value:
                    candidates.append((cone_cost(term) + spare_count(form[0]), form, term))
        # A register that holds its value where a term is set takes a multiplexer on its D:
        # new = term ? Q : old.
        register = database_cells.get(inst)
        if pin == 'D' and register is not None and database.is_register(register):
            q_key = ('register', base(register), 'Q')
            q = leaves[q_key]
            for term in sorted(hold_terms):
                value = new_sim.value(term)
                if ((value & q) | (~value & old_value)) & MASK == new_value:
                    candidates.append((cone_cost(term) + spare_count(HOLD_FORM[0]), HOLD_FORM, term))
        for cost, form, term in sorted(candidates, key=lambda item: (item[0], item[2], item[1][0])):
            if cost >= full:
                break
            if form is HOLD_FORM:
                if prover.equal_next((None, (new_sim, net)), ((new_sim, term, True), (database_sim, old_net)),
                                     ('register', base(register), 'Q')):
                    return form, term, source
                continue
            combine = 'or' if form[0] in ('sg13g2_or2_1', 'sg13g2_nand2b_1') else 'and'
            if prover.equal((new_sim, net), [(database_sim, old_net, False), (new_sim, term, form[4])], combine):
                return form, term, source
        return None

    # each cone with what it reads at its edge
    def boundary(net):
        edges = set()
        for cell in cone(net) or [None]:
            inputs = [net] if cell is None else [
                input_net for pin, input_net in new.cells[cell][1].items()
                if library[new.master(cell)]['dir'].get(pin) == 'input']
            for input_net in inputs:
                while input_net in aliases:
                    input_net = aliases[input_net]
                found = resolve(input_net)
                if found is not None:
                    edges.add(('!' if found[0] == 'inverse' else '') + found[1])
        return edges

    # Rewiring: a database net whose loads, moved to a net of the patched netlist, give each
    # changed target it reaches its new function and leave every other pin as it was. A change
    # inside logic shared by many targets then costs the cells of that one net.
    # A register held by a multiplexer costs one cell and its select, less than any rewire
    # or cone, so these come first and stay out of the rewiring, which must then leave their
    # D pins as they are.
    early = {}
    for net, inst, pin in roots_to_take:
        if pin == 'D' and inst in database_cells and database.is_register(database_cells[inst]):
            found = patch(net, inst, pin)
            if found and found[0] is HOLD_FORM:
                early[(inst, pin)] = found
    wanted = {}
    for net, inst, pin in roots_to_take:
        if (inst, pin) in early:
            continue
        if inst == 'port':
            wanted[('port', pin)] = net
        elif inst in database_cells and database.pin(database_cells[inst], pin) is not None:
            wanted[(inst, pin)] = net
    output_ports = set(database.outputs)

    def is_sink(cell):
        master = database.master(cell)
        return (database.is_register(cell) or master == GATE_CELL or library[master]['sequential']
                or master.startswith('RM_'))

    def sink_net(sink):
        inst, pin = sink
        return pin if inst == 'port' else database.pin(database_cells[inst], pin)

    fanouts = {}

    def fanout(start):
        """Nets that a database net drives through logic, and the pins and ports it reaches."""
        if start not in fanouts:
            nets, sinks, queue = {start}, set(), [start]
            while queue and len(nets) <= 4000:
                net = queue.pop()
                if net in output_ports:
                    sinks.add(('port', net))
                for cell, pin in database.loads.get(net, []):
                    if is_sink(cell):
                        sinks.add((db_name(cell), pin))
                        continue
                    master, connections = database.cells[cell]
                    for output, output_net in connections.items():
                        if library[master]['dir'].get(output) == 'output' and output_net not in nets:
                            nets.add(output_net)
                            queue.append(output_net)
            fanouts[start] = (nets, sinks) if not queue else None
        return fanouts[start]

    database_sub = Simulator(database, leaves)

    def substitute(rewired):
        """The sinks that the rewired nets reach, or None when one of them goes wrong."""
        database_sub.redirect = {net: operation(net, source) for net, source in rewired.items()}
        dirty = set()
        reached = set()
        for net in rewired:
            dirty |= fanout(net)[0]
            reached |= fanout(net)[1]
        database_sub.values = {net: value for net, value in database_sim.values.items() if net not in dirty}
        for sink in reached:
            want = new_sim.value(wanted[sink]) if sink in wanted else database_sim.value(sink_net(sink))
            if database_sub.value(sink_net(sink)) != want:
                return None
        return reached

    # A rewired net takes a net of the patched netlist (or its inverse), or its own old
    # value with one term more or less in one cell.
    rewire_forms = {
        'net': (None, False, None),
        'inverse': (None, True, 'sg13g2_inv_1'),
        'or': ('or', False, 'sg13g2_or2_1'),
        'and': ('and', False, 'sg13g2_and2_1'),
        'or_not': ('or', True, 'sg13g2_nand2b_1'),
        'and_not': ('and', True, 'sg13g2_nor2b_1'),
    }

    def operation(net, source):
        kind, term = source
        combine, inverted, _master = rewire_forms[kind]
        operands = [(new_sim, term, inverted)]
        if combine:
            operands.insert(0, (database_sim, net, False))
        return combine, operands

    def source_cost(source):
        kind, term = source
        master = rewire_forms[kind][2]
        return cone_cost(term) + (spare_count(master) if master else 0)

    # Candidates: database nets in the fan-in of the changed pins, each with the rows on which
    # a changed pin that it reaches must change. A rewired net has to change on all of those
    # rows, since nothing else changes.
    fanin = set()
    stack = [sink_net(sink) for sink in wanted]
    while stack and len(fanin) < 20000:
        net = stack.pop()
        driver = database.driver.get(net)
        if net in fanin or driver is None or is_sink(driver[0]) or net.startswith('clknet'):
            continue
        fanin.add(net)
        master, connections = database.cells[driver[0]]
        stack.extend(input_net for pin, input_net in connections.items() if library[master]['dir'].get(pin) == 'input')
    # terms: nets of the patched netlist in the fan-in of the changed pins, register outputs
    # and ports included
    terms = set()
    stack = [net for net, _inst, _pin in roots_to_take]
    while stack and len(terms) < 5000:
        net = stack.pop()
        if net in terms:
            continue
        terms.add(net)
        driver = new.driver.get(net)
        if driver is None or leaf(net) is not None:
            continue
        master, connections = new.cells[driver[0]]
        stack.extend(input_net for pin, input_net in connections.items() if library[master]['dir'].get(pin) == 'input')
    # a net of the patched netlist that flips a database net on exactly its rows, at any cost
    exact = {}
    for term in sorted(terms):
        exact.setdefault(new_sim.value(term), term)
    # the cheapest, the new nets of the changed pins themselves, which a shared strobe that
    # changed as a whole needs, and the nets that keep their source name, which synthesis was
    # told to keep so that a change lands on them
    named_terms = {net for net in terms if not re.match(r'\\?(_\d+_|net\d+|.*\$)', net) and leaf(net) is None}
    terms = sorted(set(sorted(terms, key=lambda net: (cone_cost(net), net))[:600]) | named_terms
                   | {net for net, _inst, _pin in roots_to_take}, key=lambda net: (cone_cost(net), net))
    # Rounds: each looks for rewires on the database as the earlier rounds left it, so that a
    # change that reaches a pin through two nets (a strobe, then a pop built from its terms)
    # is found one net at a time.
    rewired = {}
    for _round in range(4):
        substitute(rewired)
        before = dict(rewired)
        errors = {}
        for net in sorted(fanin):
            if fanout(net) is None:
                continue
            rows = 0
            for sink in fanout(net)[1] & wanted.keys():
                rows |= new_sim.value(wanted[sink]) ^ database_sub.value(sink_net(sink))
            if rows:
                errors[net] = rows
        candidates = []
        for net, rows in errors.items():
            old_value = database_sub.value(net)
            for term in terms:
                term_value = new_sim.value(term)
                for kind, (combine, inverted, _master) in rewire_forms.items():
                    value = term_value ^ (MASK if inverted else 0)
                    if combine == 'or':
                        value |= old_value
                    elif combine == 'and':
                        value &= old_value
                    flips = value ^ old_value
                    if flips & rows == rows:
                        candidates.append(((flips ^ rows).bit_count(), source_cost((kind, term)), net, (kind, term)))
            for kind, value in (('net', old_value ^ rows), ('inverse', ~(old_value ^ rows) & MASK)):
                term = exact.get(value)
                if term is not None:
                    candidates.append((0, source_cost((kind, term)), net, (kind, term)))
        candidates = sorted(set(candidates))
        # Fewest rows changed beyond the needed ones first, as most of the others are wrong, and
        # the cheapest ones as well.
        cheapest = sorted(candidates, key=lambda item: (item[1], item[0]))[:200]
        candidates = sorted(set(sorted(candidates)[:600] + cheapest))

        valid = []
        for _extra, cost, net, source in candidates:
            reached = substitute({**rewired, net: source})
            if reached is None:
                continue
            covered = reached & wanted.keys()
            saved = sum(cone_cost(wanted[sink]) for sink in covered)
            if cost < saved:
                valid.append((saved - cost, -cost, {net: source}, covered))
        # Two database nets that carry one change into the same sinks (a strobe and a pop that
        # both take the new term) are only right together: pairs of the candidates of one source.
        by_source = collections.defaultdict(list)
        for extra, _cost, net, source in candidates:
            by_source[source].append((extra, net))
        for source, nets in sorted(by_source.items()):
            nets = [net for _extra, net in sorted(nets)[:12]]
            cell_cost = spare_count(rewire_forms[source[0]][2]) if rewire_forms[source[0]][2] else 0
            for index, first in enumerate(nets):
                for second in nets[index + 1:]:
                    if first in fanout(second)[0] or second in fanout(first)[0]:
                        continue
                    pair = {first: source, second: source}
                    reached = substitute({**rewired, **pair})
                    if reached is None:
                        continue
                    covered = reached & wanted.keys()
                    cost = source_cost(source) + cell_cost
                    saved = sum(cone_cost(wanted[sink]) for sink in covered)
                    if cost < saved:
                        valid.append((saved - cost, -cost, pair, covered))
        covered_all = set()
        for _gain, _cost, rewires, covered in sorted(valid, key=lambda item: (item[0], item[1], sorted(item[2])), reverse=True):
            if not covered - covered_all or any(net in rewired for net in rewires):
                continue
            if any(net in fanout(other)[0] or other in fanout(net)[0] for other in rewired for net in rewires):
                continue
            trial = dict(rewired)
            trial.update(rewires)
            if substitute(trial) is None:
                continue
            rewired = trial
            covered_all |= covered

        if rewired == before:
            break

    # every pin that a rewired net reaches is proved, or that net is left as it was
    while rewired:
        reached = substitute(rewired)
        wrong = None
        for sink in sorted(reached):
            net = sink_net(sink)
            reference = (new_sim, wanted[sink], False) if sink in wanted else (database_sim, net, False)
            if not prover.equal((database_sub, net), [reference]):
                wrong = next(rewired_net for rewired_net in rewired if sink in fanout(rewired_net)[1])
                break
        if wrong is None:
            break
        del rewired[wrong]
    covered_all = set()
    dirty = set()
    for net in rewired:
        covered_all |= fanout(net)[1] & wanted.keys()
        dirty |= fanout(net)[0] - {net}
    database_sub.redirect = {}
    roots_to_take = [(net, inst, pin) for net, inst, pin in roots_to_take
                     if ('port', pin) not in covered_all and (inst, pin) not in covered_all]
    # Nets below a rewired one change their function, so cones no longer stop at them.
    index_database(dirty)
    resolved.clear()
    for net, (kind, term) in rewired.items():
        notes.append(f'net {net}: rewired ({kind}), {len(database.loads[net])} loads, reaching '
                     f'{len(fanout(net)[1] & wanted.keys())} changed pins')

    cone_lines = []
    patches = {}
    for net, inst, pin in roots_to_take:
        target = 'port ' + pin if inst == 'port' else f'{inst}/{pin}'
        copy_of = dict(copies_taken).get(inst)
        if copy_of is not None:
            cone_lines.append(f'{target} cells 0 copy of {copy_of}/GATE, same cone')
            continue
        found = early.get((inst, pin)) or (patch(net, inst, pin) if inst != 'port' else None)
        before = len(order)
        if found:
            form, term, source = found
            patches[(inst, pin)] = found
            take(term)
            notes.append(f'input {inst}/{pin}: ' + ('held by a multiplexer where its select is set' if form is HOLD_FORM
                         else f'the database net with one term, {form[0]}'))
            edges = boundary(term) | {source}
            count = cone_cost(term) + spare_count(form[0])
        else:
            take(net)
            edges = boundary(net)
            count = cone_cost(net)
        shared_cells = count - sum(spare_count(new.master(cell)) for cell in order[before:])
        if found:
            shared_cells -= spare_count(found[0][0])
        cone_lines.append(f'{target} cells {count}' + (f' shared {shared_cells}' if shared_cells else '')
                          + ' boundary ' + ' '.join(sorted(edges)))
    for net, (kind, term) in sorted(rewired.items()):
        take(term)
        driver = database.driver[net]
        reached = sorted(f'{inst}/{pin}' if inst != 'port' else f'port {pin}' for inst, pin in fanout(net)[1] & wanted.keys())
        own = {f'pin:{db_name(driver[0])}/{driver[1]}'} if rewire_forms[kind][0] else set()
        cone_lines.append(f'rewire pin:{db_name(driver[0])}/{driver[1]} ({kind}) loads {len(database.loads[net])} '
                          f'cells {source_cost((kind, term))} boundary ' + ' '.join(sorted(boundary(term) | own)))
        cone_lines.extend(f'{target} cells 0 by the rewire above' for target in reached)
    for name, enable_net, d_net, _register in holds:
        take(enable_net)
        take(d_net)
        edges = boundary(enable_net) | boundary(d_net) | {f'pin:{name}/Q'}
        cone_lines.append(f'{name}/D cells {cone_cost(enable_net) + cone_cost(d_net) + 1} hold multiplexer '
                          'boundary ' + ' '.join(sorted(edges)))

    # cells as spare cells: each type by its entry, inner nets named after the cell
    lines = []
    spares_used = collections.Counter()

    def emit(name, master, pins):
        entry = DECOMPOSITION[master]
        for index, (spare, spare_pins) in enumerate(entry):
            label = name if len(entry) == 1 else f'{name}_{index + 1}'
            inner = 'net:' + name.replace('eco2_', 'eco2_net_', 1) + '_'
            if any(node not in pins and node in library[master]['dir'] for node in spare_pins.values()):
                sys.exit(f'eco2_diff: {name} ({master}) has a pin left open')
            words = ' '.join(f'{pin} {pins.get(node) or inner + node}' for pin, node in sorted(spare_pins.items()))
            lines.append(f'cell {label} {spare} {words}')
            spares_used[spare] += 1

    for name, register, _target, _source in new_cells:
        lines.append(f'register {name} {SPARE_REGISTER} CLOCK-OF {mates[name]}')
        spares_used[SPARE_REGISTER] += 1
    for cell in order:
        master, connections = new.cells[cell]
        emit(f'eco2_{safe(cell)}', master, {pin: spec(net) for pin, net in connections.items()})
    for (inst, pin), (form, term, source) in patches.items():
        master, old_pin, term_pin, output, _inverted, _function = form
        name = f'eco2_patch_{safe(inst)}_{pin}'
        pins = {old_pin: source, term_pin: spec(term), output: f'net:eco2_net_{name[5:]}'}
        if form is HOLD_FORM:
            pins['A1'] = f'pin:{inst}/Q'
        emit(name, master, pins)
    for name, enable_net, d_net, register in holds:
        hold = 'eco2_hold_' + safe(register)
        emit(hold, 'sg13g2_mux2_1', {'A0': f'pin:{name}/Q', 'A1': spec(d_net), 'S': spec(enable_net),
                                     'X': f'net:eco2_net_{hold[5:]}'})
        lines.append(f'connect {name} D net:eco2_net_{hold[5:]}')
    for net, source in sorted(inverters.items()):
        emit(f'eco2_inverse_{safe(net)}', 'sg13g2_inv_1', {'A': source, 'Y': f'net:eco2_net_inverse_{safe(net)}'})
    for name, source in reset_sources:
        lines.append(f'connect {name} RESET_B {source}')
    for net, (kind, term) in sorted(rewired.items()):
        rewire = spec(term)
        master = rewire_forms[kind][2]
        driver = database.driver[net]
        if master == 'sg13g2_inv_1':
            rewire = f'net:eco2_net_rewire_{safe(net)}'
            emit(f'eco2_rewire_{safe(net)}', master, {'A': spec(term), 'Y': rewire})
        elif master:
            form = next(form for form in forms if form[0] == master)
            rewire = f'net:eco2_net_rewire_{safe(net)}'
            emit(f'eco2_rewire_{safe(net)}', master, {form[1]: f'pin:{db_name(driver[0])}/{driver[1]}',
                                                      form[2]: spec(term), form[3]: rewire})
        for cell, pin in sorted(database.loads[net]):
            lines.append(f'connect {db_name(cell)} {pin} {rewire}')
    for net, inst, pin in roots_to_take:
        if inst == 'port':
            lines.append(f'port {pin} {spec(net)}')
        elif (inst, pin) in patches:
            lines.append(f'connect {inst} {pin} net:eco2_net_patch_{safe(inst)}_{pin}')
        else:
            lines.append(f'connect {inst} {pin} {spec(net)}')
    for name, _register, target, source in moves:
        lines.append(f'clock {name} {db_name(target) if target else "clock:" + source} CLOCK-OF {mates[name]}')

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'plan.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(os.path.join(args.out, 'cones.txt'), 'w') as handle:
        handle.write('\n'.join(cone_lines) + '\n')
    notes += [f'register {db_name(old_registers[register])}: dropped by the patch, kept' for register in gone]
    summary = [f'proofs {prover.proofs}', f'cones {len(cone_lines)}', f'rewired_nets {len(rewired)}',
               f'gate_copies {len(copies_taken)} of {sum(len(names) for names in copies.values())} in the layout',
               f'cells {sum(count for spare, count in spares_used.items() if spare != SPARE_REGISTER)}',
               'by_type ' + ' '.join(f'{spare} {spares_used[spare]}' for spare in SPARES + (SPARE_REGISTER,)
                                     if spares_used[spare]),
               f'registers_added {len(new_cells)}', f'hold_multiplexers {len(holds)}', f'clock_moves {len(moves)}']
    with open(os.path.join(args.out, 'changes.txt'), 'w') as handle:
        handle.write('\n'.join(notes + blocked + summary) + '\n')
    print('\n'.join(notes + blocked + summary))
    if blocked:
        sys.exit('eco2_diff: a register has no leaf of its gating, so the ECO is blocked')


if __name__ == '__main__':
    main()
