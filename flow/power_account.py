#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LOADS = ["full", "idle", "partial"]
CLOCKS = ["clk", "ring_clk", "tap_tck"]
INSTANCE_PATTERN = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
LIB_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)\"?", re.M | re.S)
MEMORY_GATES = {"u_lb_gate": "LB", "u_cb_gate": "CB", "u_rb_gate": "RB", "u_hm_gate": "HM", "u_bist_gate": "BIST"}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dir", required=True, help="the power script's folder, run with --account")
    parser.add_argument("--signoff", nargs="*", default=[], help="LOAD=FOLDER of a sign-off power run")
    parser.add_argument("--loads", nargs="+", default=LOADS)
    parser.add_argument("--out", required=True, help="report, with a .json beside it")
    return parser.parse_args()


def directions(files):
    # output pins of every cell, from Liberty
    outputs = {}
    for file in files:
        text = Path(file).read_text(errors="replace")
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            outputs[cell] = {name for name, way in LIB_PIN.findall(text[start:end]) if way == "output"}
    return outputs


def read_netlist(path, outputs):
    cells = {}
    pins = {}
    driver = {}
    loads = defaultdict(list)
    for cell, name, connections in INSTANCE_PATTERN.findall(Path(path).read_text()):
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        name = name.lstrip("\\")
        if cell not in outputs:
            raise SystemExit(f"cell {cell} of {name} is in no Liberty file")
        cells[name] = cell
        connected = {}
        for pin, expression in PIN_PATTERN.findall(connections):
            nets = [net.strip() for net in expression.strip("{}").split(",")]
            for index, net in enumerate(nets):
                if not net or net.startswith("1'b"):
                    continue
                key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                connected[key] = net
                if pin in outputs[cell]:
                    driver[net] = (name, key)
                else:
                    loads[net].append((name, key))
        pins[name] = connected
    return cells, pins, driver, loads


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if "lgcp" in cell:
        return "gate"
    if re.match(r"sg13g2_s?dfr", cell):
        return "flop"
    if re.match(r"sg13g2_dl[lh]", cell):
        return "latch"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "buffer"
    return "logic"


def is_root(name):
    return re.fullmatch(r"u_\w+_gate\.u_icg", name) is not None


def trace_clocks(cells, pins, loads):
    # every instance on a clock net, with its clock, root gate (or trunk) and local gate
    network = {}
    sinks = {}
    for clock in CLOCKS:
        stack = [(clock, "trunk", None)]
        seen = set()
        while stack:
            net, branch, local = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                what = kind(cells[name])
                if what == "buffer" and pin == "A":
                    network[name] = (clock, branch, local)
                    stack.append((pins[name].get("X", pins[name].get("Y")), branch, local))
                elif what == "gate" and pin == "CLK":
                    network[name] = (clock, branch, local)
                    if clock == "clk" and is_root(name):
                        stack.append((pins[name]["GCLK"], name.split(".")[0], None))
                    else:
                        stack.append((pins[name]["GCLK"], branch, name))
                elif what != "buffer":
                    sinks[(name, pin)] = (clock, branch, local)
    return network, sinks


def attribute_units(cells, pins, driver):
    # registers and macros carry their unit's name; other cells take the unit of the nearest
    # named cell that they feed
    units = {name: name.split(".")[0] for name in cells if name.startswith("u_") and "." in name}
    queue = list(units)
    while queue:
        following = []
        for name in queue:
            for pin, net in pins[name].items():
                source = driver.get(net)
                if source and source[0] not in units:
                    units[source[0]] = units[name]
                    following.append(source[0])
        queue = following
    return units


def read_power(path):
    data = json.loads(Path(path).read_text())
    entries = data if isinstance(data, list) else data.get("instances", [])
    return {entry["name"].replace("\\", ""): float(entry["total"]) * 1e3 for entry in entries}


def vcd_header(path):
    # per-instance scopes written by the power script: instance -> pin -> code
    codes = defaultdict(dict)
    top = {}
    scope = []
    with open(path, "rb") as file:
        while line := file.readline():
            text = line.decode(errors="replace")
            if text.startswith("$scope"):
                scope.append(text.split()[2])
            elif text.startswith("$upscope"):
                scope.pop()
            elif text.startswith("$var"):
                fields = text.split()
                if len(scope) == 3:
                    codes[scope[2]][fields[4]] = fields[3]
                elif len(scope) == 2:
                    top[fields[4]] = fields[3]
            elif text.startswith("$enddefinitions"):
                return codes, top, file.tell()
    raise SystemExit(f"no end of definitions in {path}")


class Activity:
    # counts at each rising edge of clk, from the values before the edge's own time step:
    # enables that are high, groups of which any pin is high, registers clocked through their
    # root and local gates, and registers whose output changes at the edge
    def __init__(self, clock, levels, any_groups, clocked_sets, outputs):
        self.clock = clock
        self.levels = levels
        self.any_groups = any_groups
        self.clocked_sets = clocked_sets
        self.outputs = outputs
        self.watched = {clock} | set(levels) | set(outputs)
        for codes in any_groups.values():
            self.watched |= set(codes)
        for root, local, _, _ in clocked_sets:
            self.watched |= {code for code in (root, local) if code}
        self.value = {}
        self.edges = 0
        self.high = Counter()
        self.any_high = Counter()
        self.clocked = Counter()
        self.changed = Counter()
        self.changed_cycles = Counter()
        self.changed_now = set()

    def step(self, changes):
        rises = any(code == self.clock and bit == "1" and self.value.get(code) == "0" for code, bit in changes)
        value = self.value
        if rises:
            self.edges += 1
            for code in self.levels:
                if value.get(code) == "1":
                    self.high[code] += 1
            for group, codes in self.any_groups.items():
                if any(value.get(code) == "1" for code in codes):
                    self.any_high[group] += 1
            for root, local, count, label in self.clocked_sets:
                if (root is None or value.get(root) == "1") and (local is None or value.get(local) == "1"):
                    self.clocked[label] += count
            for group in self.changed_now:
                self.changed_cycles[group] += 1
            self.changed_now = set()
        for code, bit in changes:
            if code in self.outputs and value.get(code, bit) != bit:
                for group in self.outputs[code]:
                    self.changed[group] += 1
                    self.changed_now.add(group)
            value[code] = bit

    def run(self, path, body):
        changes = []
        with open(path, "rb") as file:
            file.seek(body)
            for raw in file:
                first = raw[0]
                if first == 35:
                    self.step(changes)
                    changes = []
                elif first in (48, 49, 120, 88, 122, 90):
                    code = raw[1:-1].decode()
                    if code in self.watched:
                        changes.append((code, chr(first).lower()))
        self.step(changes)
        for group in self.changed_now:
            self.changed_cycles[group] += 1


def measure(load, folder, design):
    cells, pins, network, sinks, units = design
    vcd = folder / f"{load}.vcd"
    instance_file = folder / f"{load}_instances.json"
    if not vcd.exists() or not instance_file.exists():
        raise SystemExit(f"missing {vcd} or {instance_file}: run the power script with --account")
    power = read_power(instance_file)
    missing = [name for name in cells if name not in power]
    if missing:
        raise SystemExit(f"{len(missing)} instances without power in {instance_file}, such as {missing[0]}")
    codes, top, body = vcd_header(vcd)

    def code(instance, pin):
        found = codes.get(instance, {}).get(pin)
        if found is None:
            raise SystemExit(f"{instance}/{pin} is not in {vcd}")
        return found

    # branch of each register and macro, and the gates that it is clocked through
    # a macro goes with its functional clock pins, not with the BIST ones
    registers = {}
    for (name, pin), (clock, branch, local) in sorted(sinks.items(), key=lambda item: "BIST" in item[0][1]):
        if kind(cells[name]) in ("flop", "latch", "macro"):
            registers.setdefault(name, (clock if clock != "clk" else branch, local))
    roots = sorted(name for name in network if network[name][0] == "clk" and is_root(name))
    root_of = {name.split(".")[0]: name for name in roots}

    levels = {code(gate, "GATE"): gate for gate in roots}
    behind = Counter()
    for name, (branch, local) in registers.items():
        if kind(cells[name]) != "macro":
            behind[(branch, local)] += 1
    clocked_sets = []
    for (branch, local), count in behind.items():
        if branch in CLOCKS[1:]:
            continue
        root = code(root_of[branch], "GATE") if branch in root_of else None
        clocked_sets.append((root, code(local, "GATE") if local else None, count, branch))
    outputs = defaultdict(list)
    for name, (branch, local) in registers.items():
        if kind(cells[name]) != "macro" and "Q" in codes.get(name, {}):
            outputs[codes[name]["Q"]].append(branch)
    any_groups = defaultdict(list)
    for name, (branch, local) in registers.items():
        if kind(cells[name]) == "macro":
            group = MEMORY_GATES.get(branch, branch)
            for port in ("A", "B"):
                if f"{port}_MEN" in codes[name]:
                    any_groups[f"{group} select"].append(code(name, f"{port}_MEN"))
                if f"{port}_BIST_MEN" in codes[name]:
                    any_groups[f"{group} select"].append(code(name, f"{port}_BIST_MEN"))
    activity = Activity(top["clk"], levels, dict(any_groups), clocked_sets, dict(outputs))
    activity.run(vcd, body)
    edges = activity.edges
    if edges == 0:
        raise SystemExit(f"no clock edge in {vcd}")

    # power by branch: its tree, its registers and its macros
    branches = defaultdict(lambda: Counter())
    for name in cells:
        if name in network:
            clock, branch, _ = network[name]
            branches[clock if clock != "clk" else branch]["tree_mw"] += power[name]
        elif name in registers:
            branch = registers[name][0]
            slot = "macro_mw" if kind(cells[name]) == "macro" else "register_mw"
            branches[branch][slot] += power[name]
            if slot == "register_mw":
                branches[branch]["registers"] += 1
    result = {"cycles": edges, "total_mw": sum(power.values()), "branches": {}, "units": {}, "memories": {}}
    for branch, entry in branches.items():
        row = dict(entry)
        if branch in root_of:
            row["open"] = activity.high[code(root_of[branch], "GATE")] / edges
        elif branch == "trunk":
            row["open"] = 1.0
        row["work"] = activity.changed_cycles[branch] / edges
        clocked = activity.clocked[branch]
        row["clocked_per_cycle"] = clocked / edges
        row["changes_per_cycle"] = activity.changed[branch] / edges
        result["branches"][branch] = row

    # power by unit, with clock trees under their branch
    by_unit = defaultdict(Counter)
    for name, cell in cells.items():
        if name in network:
            continue
        unit = units.get(name, "top level")
        what = kind(cell)
        slot = {"flop": "register_mw", "latch": "register_mw", "macro": "macro_mw"}.get(what, "logic_mw")
        by_unit[unit][slot] += power[name]
    result["units"] = {unit: dict(entry) for unit, entry in by_unit.items()}

    for group in sorted({MEMORY_GATES.get(registers[name][0], registers[name][0])
                         for name in registers if kind(cells[name]) == "macro"}):
        gate = next((root_of[branch] for branch, label in MEMORY_GATES.items() if label == group), None)
        result["memories"][group] = {
            "open": activity.high[code(gate, "GATE")] / edges if gate else None,
            "select": activity.any_high[f"{group} select"] / edges}
    return result


def table(head, rows):
    widths = [max(len(str(row[column])) for row in rows + [head]) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_report(results, signoff, loads, source):
    lines = [f"Power account written by flow/power_account.py from {source}", ""]
    share = lambda value: f"{100 * value:.1f}%"
    rows = []
    full = results.get("full", {}).get("total_mw")
    full_signoff = signoff.get("full", {}).get("power_mw")
    for load in loads:
        own = results[load]["total_mw"]
        other = signoff.get(load, {}).get("power_mw")
        rows.append([load, results[load]["cycles"], f"{own:.2f}", share(own / full) if full else "-",
                     f"{other:.2f}" if other is not None else "not run",
                     share(other / full_signoff) if other is not None and full_signoff else "-"])
    lines += ["Loads", ""] + table(["load", "cycles", "script mW", "of full", "sign-off mW", "of full"], rows)

    for load in loads:
        result = results[load]
        lines += ["", f"Branches at {load} load", ""]
        rows = []
        for branch, row in sorted(result["branches"].items(),
                                  key=lambda item: -(item[1].get("tree_mw", 0) + item[1].get("register_mw", 0)
                                                     + item[1].get("macro_mw", 0))):
            clocked = row["clocked_per_cycle"]
            rows.append([branch, f"{row.get('tree_mw', 0):.3f}", f"{row.get('register_mw', 0):.3f}",
                         f"{row.get('macro_mw', 0):.3f}", int(row.get("registers", 0)),
                         share(row["open"]) if "open" in row else "-", share(row["work"]),
                         f"{clocked:.0f}", f"{row['changes_per_cycle']:.1f}"])
        lines += table(["branch", "tree mW", "registers mW", "macros mW", "registers", "gate open",
                        "with a change", "clocked a cycle", "changes a cycle"], rows)
        rows = [[group, share(entry["open"]) if entry["open"] is not None else "-", share(entry["select"])]
                for group, entry in result["memories"].items()]
        lines += ["", f"Memory groups at {load} load", ""] + table(["group", "gate open", "a macro selected"], rows)
        rows = []
        for unit, entry in sorted(result["units"].items(), key=lambda item: -sum(item[1].values())):
            if sum(entry.values()) < 0.005:
                continue
            rows.append([unit, f"{entry.get('register_mw', 0):.3f}", f"{entry.get('logic_mw', 0):.3f}",
                         f"{entry.get('macro_mw', 0):.3f}", f"{sum(entry.values()):.3f}"])
        lines += ["", f"Units at {load} load, clock trees left out", ""] + table(
            ["unit", "registers mW", "logic mW", "macros mW", "total mW"], rows)
        if load in signoff:
            figures = signoff[load]
            rows = [[key.replace("_power_mw", ""), f"{figures[key]:.2f}"] for key in
                    ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                     "power_mw") if key in figures]
            lines += ["", f"Sign-off reading at {load} load", ""] + table(["group", "mW"], rows)
    return "\n".join(lines) + "\n"


def main():
    args = parse_args()
    folder = Path(args.dir)
    outputs = directions(args.liberty)
    cells, pins, driver, loads = read_netlist(args.netlist, outputs)
    network, sinks = trace_clocks(cells, pins, loads)
    units = attribute_units(cells, pins, driver)
    design = (cells, pins, network, sinks, units)

    # each sign-off run must have measured the power script's window of its load
    windows = json.loads((folder / "results.json").read_text())
    signoff = {}
    for entry in args.signoff:
        load, path = entry.split("=", 1)
        report = json.loads((Path(path) / "report.json").read_text())
        figures = report.get("figures", {})
        if "power_mw" not in figures or "workload_ns" not in figures:
            raise SystemExit(f"no power or window figure in {path}/report.json")
        window = windows.get(load, {}).get("window")
        if not window or round(figures["workload_ns"]) != window[1] - window[0]:
            raise SystemExit(f"{path}: {figures['workload_ns']} ns measured, not the power script's window {window}")
        signoff[load] = figures

    results = {}
    for load in args.loads:
        results[load] = measure(load, folder, design)
        print(f"{load}: {results[load]['cycles']} cycles, {results[load]['total_mw']:.2f} mW", file=sys.stderr)
    Path(args.out).with_suffix(".json").write_text(json.dumps(results, indent=1))
    source = f"{args.netlist}, the power script's folder {args.dir}" + (
        " and the sign-off runs " + ", ".join(args.signoff) if args.signoff else "")
    Path(args.out).write_text(write_report(results, signoff, args.loads, source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
