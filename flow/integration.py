#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
SLEW_NS = 0.1
LOAD_PF = 0.020

# interface, clock, period, budget, inputs, outputs
INTERFACES = [
    ("video", "clk", 8.333, 3.3, ["vid_tdata*", "vid_tvalid", "vid_tlast", "vid_tuser"], ["vid_tready"]),
    ("reference", "clk", 8.333, 4.2, ["rin_*", "rout_tready"], ["rout_tdata*", "rout_tvalid", "rout_tlast",
                                                                 "rout_tuser", "rin_tready"]),
    ("bitstream", "clk", 8.333, 3.75, ["bs_tready"], ["bs_tdata*", "bs_tkeep*", "bs_tvalid", "bs_tlast"]),
    ("core reset", "clk", 8.333, 3.3, ["rst_n"], []),
    ("scan", "clk", 8.333, 3.3, ["scan_*"], []),
    ("ring", "ring_clk", 40.0, 16.0, ["ring_sdi", "ring_upd", "ring_rst_n"], ["ring_sdo"]),
    ("TAP", "tap_tck", 100.0, 40.0, ["tap_sel", "tap_capture", "tap_shift", "tap_update", "tap_tdi",
                                     "tap_trst_n"], ["tap_tdo"]),
]
SUPPLY_V = 1.2
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05
SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder of one run")
    parser.add_argument("--run", required=True, help="name of that run, for the tables")
    return parser.parse_args()


def table_rule(head, rows):
    widths = [max(len(str(row[column])) for row in rows + [head]) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def matches(name, patterns):
    base = name.split("[")[0]
    return any(re.fullmatch(pattern.replace("*", ".*"), base) or re.fullmatch(pattern.replace("*", ".*"), name)
               for pattern in patterns)


# liberty

def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_liberty(path):
    text = Path(path).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indexes = dict(re.findall(r"(index_\d)\(\"([^\"]*)\"\)", body))
        templates[name] = [numbers(indexes[key]) for key in sorted(indexes)]
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        arcs = []
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", match.group(2), re.S):
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+)", timing)
            tables = []
            for group, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", timing, re.S):
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
                tables.append((group, templates.get(template, []), rows))
            arcs.append((related.group(1) if related else "", kind.group(1) if kind else "combinational", tables))
        pins[match.group(1)] = arcs
    return pins


def nearest(index, value):
    return min(range(len(index)), key=lambda position: abs(index[position] - value)) if index else 0


def pick(template, rows, first, second):
    # a one-axis table is a single row along its index
    if len(template) < 2:
        return rows[0][nearest(template[0], first)] if template else rows[0][0]
    return rows[nearest(template[0], first)][nearest(template[1], second)]


def arc_value(arcs, clock, kinds, groups, first, second):
    found = [pick(template, rows, first, second) for related, kind, tables in arcs if related == clock
             and kind in kinds for group, template, rows in tables if group in groups]
    return max(found) if found else None


def tree_path(arcs, kind):
    found = [pick(template, rows, SLEW_NS, 0) for related, arc_kind, tables in arcs if arc_kind == kind
             for group, template, rows in tables]
    return max(found) if found else None


# layout

def read_pins(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [value / units for value in map(float, re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())]
    pins = []
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        for layer, box, x, y in re.findall(r"LAYER (\S+) \( (-?\d+ -?\d+) \) \( -?\d+ -?\d+ \)\s*\+ (?:FIXED|PLACED) "
                                           r"\( (-?\d+) (-?\d+) \)", block):
            bottom = float(box.split()[1])
            pins.append((name, layer, float(x) / units, float(y) / units, (float(y) + bottom) / units,
                         (float(y) - bottom) / units))
    return die, pins


def edge(die, x, y):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def main():
    args = parse_args()
    build = Path(args.build)
    views = build / "pnr" / "views"
    print(f"figures of run {args.run} from {build}\n")

    # pins by edge and layer
    die, pins = read_pins(build / "pnr" / "final.def")
    groups = {}
    for name, layer, x, y, *_ in pins:
        if name in ("VDD", "VSS"):
            continue
        group = re.sub(r"\[\d+\]$", "", name)
        group = group.split("_")[0] + "_*" if "_" in group and group not in ("rst_n",) else group
        groups.setdefault((edge(die, x, y), layer, group), []).append((x, y))
    rows = []
    for (side, layer, group), places in sorted(groups.items()):
        along = [x if side in ("north", "south") else y for x, y in places]
        rows.append((side, f"``{group}``", len(places), layer, f"{min(along):.1f} to {max(along):.1f}"))
    print(f"Pins, run {args.run}, die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um")
    print(table_rule(["edge", "pins", "count", "layer", "along the edge (um)"], rows) + "\n")

    # supply feed points: the centre of each strap, a whole micron inside each end
    rows = []
    sources = {}
    for name, layer, x, y, low, high in pins:
        if name not in ("VDD", "VSS"):
            continue
        for end in (float(int(low) + 1), float(int(high))):
            sources.setdefault(name, []).append([layer, x, end])
    for net in ("VDD", "VSS"):
        points = sorted(sources.get(net, []), key=lambda point: (point[2], point[1]))
        xs = ", ".join(f"{x:g}" for x in sorted({point[1] for point in points}))
        ys = ", ".join(f"{y:g}" for y in sorted({point[2] for point in points}))
        rows.append((net, points[0][0] if points else "-", xs, ys))
    print(f"Supply feed points, run {args.run}")
    print(table_rule(["net", "layer", "x (um)", "y (um)"], rows) + "\n")
    for net in ("VDD", "VSS"):
        points = sorted(sources.get(net, []), key=lambda point: (point[2], point[1]))
        print(f"sources.{net} = [" + ", ".join(f'["{layer}", {x:.1f}, {y:.1f}]' for layer, x, y in points) + "]")
    print()

    # clock at the port registers and the model's tree paths
    liberty = {corner: read_liberty(views / f"xse_top_{corner}.lib") for corner in CORNERS}
    latency = {}
    rows = []
    for corner in CORNERS:
        found = re.search(r"earliest (\S+) mean (\S+) latest (\S+)", (views / f"xse_top_{corner}_clock.txt").read_text())
        earliest, mean, latest = map(float, found.groups())
        latency[corner] = mean
        clock = liberty[corner]["clk"]
        rows.append((corner, f"{earliest:.3f}", f"{mean:.3f}", f"{latest:.3f}",
                     f"{tree_path(clock, 'min_clock_tree_path'):.3f}", f"{tree_path(clock, 'max_clock_tree_path'):.3f}"))
    print(f"Clock at the port registers, run {args.run} (ns)")
    print(table_rule(["corner", "earliest", "mean", "latest", "model tree min", "model tree max"], rows) + "\n")

    # port arcs of the timing models against the budgets
    rows = []
    for name, clock, period, budget, inputs, outputs in INTERFACES:
        for corner in CORNERS:
            pins = liberty[corner]
            offset = latency[corner] if clock == "clk" else 0.0
            setup = [value for pin, arcs in pins.items() if matches(pin, inputs)
                     for value in [arc_value(arcs, clock, SETUP_TYPES, {"rise_constraint", "fall_constraint"},
                                             SLEW_NS, SLEW_NS)] if value is not None]
            hold = [value for pin, arcs in pins.items() if matches(pin, inputs)
                    for value in [arc_value(arcs, clock, HOLD_TYPES, {"rise_constraint", "fall_constraint"},
                                            SLEW_NS, SLEW_NS)] if value is not None]
            output = [value for pin, arcs in pins.items() if matches(pin, outputs)
                      for value in [arc_value(arcs, clock, {"rising_edge"}, {"cell_rise", "cell_fall"},
                                              SLEW_NS, LOAD_PF)] if value is not None]
            allowed = period - budget - SETUP_UNCERTAINTY

            def show(values, margin):
                if not values:
                    return "-", "-"
                return f"{max(values):.3f}", f"{margin(max(values)):+.3f}"

            setup_text = show(setup, lambda value: allowed - (value + offset))
            hold_text = show(hold, lambda value: offset - HOLD_UNCERTAINTY - value)
            output_text = show(output, lambda value: allowed - (value - offset))
            rows.append((name, corner, f"{budget:g}", *setup_text, *hold_text, *output_text))
    print(f"Port arcs of the timing models, run {args.run} (ns, worst pin of each interface, "
          f"{SLEW_NS:g} ns edges, {LOAD_PF * 1000:g} fF)")
    print(table_rule(["interface", "corner", "budget", "setup", "margin", "hold", "margin", "clock to out",
                      "margin"], rows) + "\n")

    # static drop from the sign-off command's run
    report = json.loads((build / "signoff" / "xse_top" / "report.json").read_text())
    rows = []
    for item in report["checks"]["ir"]["items"]:
        found = re.search(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", item["text"])
        if found:
            percent = float(found.group(1))
            millivolts = percent / 100 * SUPPLY_V * 1000
            rows.append((item["name"].split("/")[-1], f"{millivolts:.2f}", f"{percent:.3f}%",
                         f"{1.25 * millivolts:.2f}", f"{1.25 * percent:.3f}%", f"{2.0 - 1.25 * percent:.2f}%"))
    power = report["figures"]["power_mw"]
    print(f"Static drop, run {args.run}, sign-off power {power:.2f} mW")
    print(table_rule(["net", "full load mV", "of supply", "1.25 x full mV", "of supply", "left of 2%"], rows) + "\n")

    # scan chains
    chains = {}
    for line in (build / "pnr" / "scan_chains.txt").read_text().splitlines():
        chain, clock, _ = line.split(maxsplit=2)
        chains.setdefault(int(chain), []).append(clock)
    rows = []
    for chain, clocks in sorted(chains.items()):
        registers = sum(clock != "lockup" for clock in clocks)
        domains = []
        for clock in clocks:
            if clock != "lockup" and (not domains or domains[-1] != clock):
                domains.append(clock)
        row = (registers, clocks.count("lockup"), ", ".join(domains))
        if rows and rows[-1][1:] == row:
            rows[-1] = (f"{rows[-1][0].split(' ')[0]} to {chain}",) + row
        else:
            rows.append((str(chain),) + row)
    print(f"Scan chains, run {args.run}")
    print(table_rule(["chains", "registers", "lockup latches", "clocks in shift order"], rows) + "\n")

    # spare groups, by the middle of their cells
    rows = []
    for line in (build / "pnr" / "spare_groups.txt").read_text().splitlines():
        label, x, y, region = line.split(maxsplit=3)
        rows.append((f"spare_{label}", f"{float(x):.1f}", f"{float(y):.1f}", region))
    print(f"Spare groups, run {args.run} (um, middle of a group)")
    print(table_rule(["group", "x", "y", "region"], rows) + "\n")

    # power at the three loads
    table = build / "gatesim" / "power" / "power.rst"
    if table.exists():
        print(f"Power at the three loads, run {args.run} (mW, typical corner)")
        print(table.read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
