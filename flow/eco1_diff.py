#!/usr/bin/env python3
"""Compare the frozen and the patched synthesis netlists and write the ECO's plan.

usage: eco1_diff.py --old OLD.v --new NEW.v --database FINAL.v --liberty LIB ... --out DIR

Registers, named clock gates and macros keep their names between the netlists and the
database; inferred gates and nets do not. Both netlists are simulated on the same random
leaves, and every register next state, clock-gate enable, macro input and output port that
differs is rebuilt in DIR/plan.txt from the patched netlist, cell by cell. A cone stops at a
net of the database that a solver proves to carry the same function.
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
                sys.exit(f'eco1_diff: clock path through {cell} ({master})')
        sys.exit('eco1_diff: clock path too deep')


class Simulator:
    """Bit-parallel values of nets, on leaves shared between the two netlists."""

    def __init__(self, netlist, leaves):
        self.netlist = netlist
        self.leaves = leaves
        self.values = {}
        self.compiled = {}
        self.supports = {}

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

    def equal(self, target, parts, combine=None):
        """target = (sim, net); parts = [(sim, net, inverted), ...] combined by combine
        ('or', 'and' or None for one part): True when no input tells them apart."""
        state = {'clauses': [], 'variables': {}, 'leaves': {}, 'count': 0}
        left = self.encode(target[0], target[1], state)
        inputs = []
        for sim, net, inverted in parts:
            var = self.encode(sim, net, state)
            inputs.append(-var if inverted else var)
        if combine is None:
            right = inputs[0]
        else:
            state['count'] += 1
            right = state['count']
            clauses = state['clauses']
            if combine == 'or':
                clauses.append([-right] + inputs)
                clauses.extend([[right, -var] for var in inputs])
            else:
                clauses.append([right] + [-var for var in inputs])
                clauses.extend([[-right, var] for var in inputs])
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
            sys.exit(f'eco1_diff: the solver gave no answer: {result.stdout[-200:]} {result.stderr[-200:]}')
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in both')
    parser.add_argument('--take', action='append', default=[], help='a register rebuilt whatever the simulation says')
    parser.add_argument('--database', help="the frozen layout's netlist: its nets serve where they carry a cone's function")
    parser.add_argument('--sat', default='z3 -dimacs', help='a SAT solver that reads DIMACS and answers with an s line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    held = {pair.split('=')[0]: int(pair.split('=')[1]) for pair in args.hold}
    leaves = Leaves(held)
    old_sim = Simulator(old, leaves)
    new_sim = Simulator(new, leaves)
    prover = Prover(args.sat, library, held)

    # Nets that simulate alike but read other leaves are proved alike, since a change that
    # adds a term seldom true can hide from the simulation.
    def alike(first, first_net, second, second_net):
        if first.value(first_net) != second.value(second_net):
            return False
        if first.support(first_net) == second.support(second_net):
            return True
        return prover.equal((first, first_net), [(second, second_net, False)])

    old_registers = old.registers()
    new_registers = new.registers()
    # A register that the patch drops stays in the database, read by nothing that changed.
    gone = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))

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
            sys.exit(f'eco1_diff: {register} sits behind two inferred gates')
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

    notes = []
    roots_to_take = []  # (new net, database instance, pin)

    # named gates: same name, compare their enables
    named_gates = sorted(cell for cell in old.cells if old.master(cell) == GATE_CELL and named(cell))
    for gate in named_gates:
        if gate not in new.cells:
            sys.exit(f'eco1_diff: named clock gate {gate} is missing from the patched netlist')
        if (enable(old, old_sim, gate) != enable(new, new_sim, gate)
                or not prover.equal((new_sim, new.pin(gate, 'GATE')), [(old_sim, old.pin(gate, 'GATE'), False)])):
            roots_to_take.append((new.pin(gate, 'GATE'), db_name(gate), 'GATE'))
            notes.append(f'gate {db_name(gate)}: enable changed (named gate)')

    # Inferred gates: a frozen gate whose registers all have one enable in the patched
    # netlist takes that enable, however synthesis has grouped them there.
    after_eco = {}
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
        roots_to_take.append((new.pin(source, 'GATE'), db_name(gate), 'GATE'))
        notes.append(f'gate {db_name(gate)}: enable changed, {len(members)} registers')
    gates_by_enable = collections.defaultdict(list)
    for gate, value in after_eco.items():
        gates_by_enable[value].append(gate)

    def kept_enable(gate):
        return after_eco[gate] if gate else MASK

    def old_value_of(gate):
        return enable(old, old_sim, gate)

    # every register: the frozen gate and D if they give the new next state, else the gate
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
                sys.exit(f'eco1_diff: {register} moves between named gates, which is not handled')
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
                # no gate has this enable, so the register is held by a multiplexer on its root clock
                target = roots[0] if roots else None
                hold_mux = True

        if hold_mux or is_new:
            take_d = True
        else:
            take_d = ((gate_enable & old_d) | (~gate_enable & q & MASK)) != new_state or register in args.take
            if not take_d and old_d == new_d:
                take_d = not alike(old_sim, old.pin(old_registers[register], 'D'), new_sim, new.pin(cell, 'D'))

        reset_changed = not is_new and (old_sim.value(old.pin(old_registers[register], 'RESET_B'))
                                         != new_sim.value(new.pin(cell, 'RESET_B')))
        name = db_name(cell) if is_new else db_name(old_registers[register])
        if is_new:
            new_cells.append((name, SCAN_TWIN[new.master(cell)], target or 'clock:' + source))
            notes.append(f'register {name}: new, behind {db_name(target) if target else source}'
                         + (' with a hold multiplexer' if hold_mux else ''))
        elif target != old_target:
            moves.append((name, target))
            notes.append(f'register {name}: clock moves from {db_name(old_target) if old_target else "the port"} '
                         f'to {db_name(target) if target else source}' + (' with a hold multiplexer' if hold_mux else ''))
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

    # a new register takes the reset net of a frozen one with the same reset, nearest in the hierarchy
    reset_sources = []
    for name, register, value, net in resets:
        peers = [peer for peer in old_registers
                 if old_sim.value(old.pin(old_registers[peer], 'RESET_B')) == value]
        if not peers:
            roots_to_take.append((net, name, 'RESET_B'))
            continue
        def shared(peer):
            return len(os.path.commonprefix([peer, register]))
        peer = max(peers, key=lambda peer: (shared(peer), peer))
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
            sys.exit(f'eco1_diff: a cone reaches {cell} ({master})')
        return None

    def eco_net(net):
        return 'net:eco1_net_' + safe(net)

    # nets of the database by their values; buffers and delay cells added for timing come last
    database_nets = {}
    database_cells = {}
    if args.database:
        database = Netlist(args.database, library)
        database_sim = Simulator(database, leaves)
        database_cells = {db_name(cell): cell for cell in database.cells}
        ranked = []
        for net, (cell, pin) in database.driver.items():
            master = database.master(cell)
            if (database_sim.leaf_key(net) is not None or master.startswith('sg13g2_dlygate')
                    or net.startswith('clknet') or library[master]['dir'].get(pin) != 'output'):
                continue
            buffered = master.startswith('sg13g2_buf_') or not cell.startswith('_')
            ranked.append((buffered, len(database.loads[net]), net, cell, pin))
        for buffered, _count, net, cell, pin in sorted(ranked, reverse=True):
            value = database_sim.value(net)
            if value not in (0, MASK):
                database_nets[value] = (f'pin:{db_name(cell)}/{pin}', net)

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

    taken = set()
    order = []
    inverters = {}

    def take(net):
        for cell in cone(net):
            if cell not in taken:
                taken.add(cell)
                order.append(cell)

    def spec(net):
        found = resolve(net)
        if found is None:
            return eco_net(net)
        kind, source = found
        if kind == 'inverse':
            inverters[net] = source
            return 'net:eco1_net_inverse_' + safe(net)
        return source

    # A changed input that is the database's net with one term more or less gets that term
    # alone, in one cell next to the pin: new = old | term or new = old & term.
    forms = (
        ('sg13g2_or2_1', 'A', 'B', 'X', False, lambda old, term: old | term),
        ('sg13g2_and2_1', 'A', 'B', 'X', False, lambda old, term: old & term),
        ('sg13g2_nand2b_1', 'A_N', 'B', 'Y', True, lambda old, term: old | (~term & MASK)),
        ('sg13g2_nor2b_1', 'B_N', 'A', 'Y', True, lambda old, term: old & (~term & MASK)),
    )

    def patch(net, inst, pin):
        cell = database_cells.get(inst)
        if cell is None or database.pin(cell, pin) is None:
            return None
        old_net = database.pin(cell, pin)
        source = f'pin:{inst}/{pin}'
        old_value = database_sim.value(old_net)
        new_value = new_sim.value(net)
        full = len(cone(net))
        candidates = []
        for term in cone_nets(net):
            value = new_sim.value(term)
            for form in forms:
                if form[5](old_value, value) & MASK == new_value:
                    candidates.append((len(cone(term)), form, term))
        for cost, form, term in sorted(candidates, key=lambda item: (item[0], item[2], item[1][0])):
            if cost + 1 >= full:
                break
            combine = 'or' if form[0] in ('sg13g2_or2_1', 'sg13g2_nand2b_1') else 'and'
            if prover.equal((new_sim, net), [(database_sim, old_net, False), (new_sim, term, form[4])], combine):
                return form, term, source
        return None

    cones = 0
    patches = {}
    for net, inst, pin in roots_to_take:
        found = patch(net, inst, pin) if inst != 'port' and database_cells else None
        if found:
            patches[(inst, pin)] = found
            take(found[1])
            notes.append(f'input {inst}/{pin}: the database net with one term, {found[0][0]}')
        else:
            take(net)
        cones += 1
    for _name, enable_net, d_net, _register in holds:
        take(enable_net)
        take(d_net)
        cones += 2

    lines = []
    for name, master, target in new_cells:
        lines.append(f'register {name} {master}')
    for cell in order:
        master, connections = new.cells[cell]
        pins = ' '.join(f'{pin} {spec(net)}' for pin, net in sorted(connections.items()))
        lines.append(f'cell eco1_{safe(cell)} {master} {pins}')
    for (inst, pin), ((master, old_pin, term_pin, output, _inverted, _function), term, source) in patches.items():
        name = f'eco1_patch_{safe(inst)}_{pin}'
        lines.append(f'cell {name} {master} {old_pin} {source} {term_pin} {spec(term)} {output} net:eco1_net_{name[5:]}')
    for name, enable_net, d_net, register in holds:
        hold = 'eco1_hold_' + safe(register)
        lines.append(f'cell {hold} sg13g2_mux2_1 A0 pin:{name}/Q A1 {spec(d_net)} S {spec(enable_net)} X net:eco1_net_{hold[5:]}')
        lines.append(f'connect {name} D net:eco1_net_{hold[5:]}')
    for net, source in sorted(inverters.items()):
        lines.append(f'cell eco1_inverse_{safe(net)} sg13g2_inv_1 A {source} Y net:eco1_net_inverse_{safe(net)}')
    for name, source in reset_sources:
        lines.append(f'connect {name} RESET_B {source}')
    for net, inst, pin in roots_to_take:
        if inst == 'port':
            lines.append(f'port {pin} {spec(net)}')
        elif (inst, pin) in patches:
            lines.append(f'connect {inst} {pin} net:eco1_net_patch_{safe(inst)}_{pin}')
        else:
            lines.append(f'connect {inst} {pin} {spec(net)}')
    for name, master, target in new_cells:
        lines.append(f'clock {name} {db_name(target) if not target.startswith("clock:") else target}')
    for name, target in moves:
        lines.append(f'clock {name} {db_name(target) if target else "clock:"}')

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'plan.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    notes += [f'register {db_name(old_registers[register])}: dropped by the patch, kept' for register in gone]
    summary = [f'proofs {prover.proofs}', f'cones {cones}', f'cells {len(order) + len(patches) + len(holds) + len(inverters)}', f'registers_added {len(new_cells)}',
               f'clock_moves {len(moves)}']
    with open(os.path.join(args.out, 'changes.txt'), 'w') as handle:
        handle.write('\n'.join(notes + summary) + '\n')
    print('\n'.join(notes + summary))


if __name__ == '__main__':
    main()
