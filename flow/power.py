#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# load, bench run, limit against full load and what the limit covers
LOADS = [
    ("full", "workload", None, "total"),
    ("idle", "idle", 0.15, "cells"),
    ("partial", "partial", 0.55, "total"),
]
SELECT_PINS = {"A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN"}
MACRO_PATTERN = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
# root clock gates, and those that the specification keeps open at idle (none)
ROOT_GATE_PATTERN = re.compile(r"^\s*sg13g2_slgcp_\w+\s+\\?(u_\w+_gate\.u_icg)\s*\((.*?)\);", re.M | re.S)
OPEN_AT_IDLE = set()
INSTANCE_PATTERN = re.compile(r"^\s*(?:sg13g2|RM_IHPSG13)_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command and its flags")
    parser.add_argument("--sources", required=True, help="models, netlist and bench sources")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl script for power")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, default=8.333)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--loads", nargs="+", default=[load for load, *_ in LOADS], help="loads to measure")
    parser.add_argument("--account", action="store_true",
                        help="keep each load's activity dump and write each instance's power")
    return parser.parse_args()


def run(command, log, env=None):
    start = time.time()
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=env)
    return result.returncode, time.time() - start


def bench_window(test, log, code):
    text = Path(log).read_text(errors="replace")
    passed = code == 0 and re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text
    if test == "workload":
        start = re.search(r"^FIGURE power_start_ns (\d+)", text, re.M)
        end = re.search(r"^FIGURE power_end_ns (\d+)", text, re.M)
        window = (int(start.group(1)), int(end.group(1))) if start and end else None
    else:
        found = re.search(r"^POWER window (\d+) (\d+)", text, re.M)
        window = (int(found.group(1)), int(found.group(2))) if found else None
    if window and window[1] <= window[0]:
        window = None
    return passed, window


def pin_scopes(netlist, raw, vcd):
    # the dump holds the top's nets alone, because the cell models' own wires made up most of a
    # full dump; each cell pin is given its net's code in a scope of its own
    codes = {}
    header = []
    with open(raw, "rb") as file:
        while line := file.readline().decode(errors="replace"):
            header.append(line)
            fields = line.split()
            if line.startswith("$var") and fields[2] == "1":
                codes[fields[4]] = fields[3]
            if line.startswith("$enddefinitions"):
                break
        body = file.tell()

    scopes = []
    pins = linked = 0
    for name, connections in INSTANCE_PATTERN.findall(Path(netlist).read_text()):
        lines = []
        for pin, expression in PIN_PATTERN.findall(connections):
            nets = [net.strip() for net in expression.strip("{}").split(",")]
            for index, net in enumerate(nets):
                pins += 1
                if net not in codes:
                    continue
                bit = f" [{len(nets) - 1 - index}]" if expression.startswith("{") else ""
                lines.append(f"$var wire 1 {codes[net]} {pin}{bit} $end\n")
                linked += 1
        scopes.append(f"$scope module {name.lstrip(chr(92))} $end\n" + "".join(lines) + "$upscope $end\n")

    first_upscope = next(i for i, line in enumerate(header) if line.startswith("$upscope"))
    with open(vcd, "wb") as out:
        out.write("".join(header[:first_upscope] + scopes + header[first_upscope:]).encode())
        with open(raw, "rb") as file:
            file.seek(body)
            shutil.copyfileobj(file, out, 1 << 24)
    return pins, linked


def macro_selects(netlist, vcd):
    selects = {}
    text = Path(netlist).read_text()
    for kind, name, connections in MACRO_PATTERN.findall(text):
        for pin, net in PIN_PATTERN.findall(connections):
            if pin in SELECT_PINS:
                selects[f"{name.lstrip(chr(92))}/{pin}"] = net.strip()
    return watch_high(selects, vcd)


def root_gates(netlist, vcd):
    enables = {}
    for name, connections in ROOT_GATE_PATTERN.findall(Path(netlist).read_text()):
        for pin, net in PIN_PATTERN.findall(connections):
            if pin == "GATE" and name not in OPEN_AT_IDLE:
                enables[f"{name}/GATE"] = net.strip()
    return open_at_edges(enables, vcd)


def open_at_edges(enables, vcd):
    # enables that are high at a rising edge of clk, which is when a gate passes a clock pulse;
    # the value at an edge is the one from before the edge's own time step
    codes = {}
    high = {pin for pin, net in enables.items() if net == "1'b1"}
    with open(vcd, errors="replace") as file:
        for line in file:
            if line.startswith("$var"):
                codes.setdefault(line.split()[4], line.split()[3])
            elif line.startswith("$enddefinitions"):
                break
        clock = codes.get("clk")
        watched = {}
        for pin, net in enables.items():
            if net in codes:
                watched.setdefault(codes[net], []).append(pin)
        value = {}
        step = []
        for line in file:
            if line[0] == "#":
                check_edge(step, value, clock, watched, high)
                step = []
            elif line[0] in "01xXzZ":
                step.append((line[1:].strip(), line[0]))
        check_edge(step, value, clock, watched, high)
    unseen = {pin for pin, net in enables.items() if net not in codes and net not in ("1'b0", "1'b1")}
    if clock is None:
        unseen |= set(enables)
    return len(enables), high, unseen


def check_edge(step, value, clock, watched, high):
    rises = any(code == clock and bit == "1" and value.get(clock) == "0" for code, bit in step)
    if rises:
        for code, pins in watched.items():
            if value.get(code, "x") != "0":
                high.update(pins)
    for code, bit in step:
        value[code] = bit


def watch_high(selects, vcd):
    # pins that are high at any time of the window, and pins whose net is not in the dump
    codes = {}
    high = {pin for pin, net in selects.items() if net == "1'b1"}
    with open(vcd, errors="replace") as file:
        for line in file:
            if line.startswith("$var"):
                codes.setdefault(line.split()[4], line.split()[3])
            elif line.startswith("$enddefinitions"):
                break
        watched = {}
        for pin, net in selects.items():
            if net in codes:
                watched.setdefault(codes[net], []).append(pin)
        for line in file:
            if line[0] in "1xXzZ" and line[1:].strip() in watched:
                high.update(watched[line[1:].strip()])
    unseen = {pin for pin, net in selects.items() if net not in codes and net != "1'b0"} - high
    return len(selects), high, unseen


def power_groups(report):
    data = json.loads(Path(report).read_text())
    groups = {}

    def visit(node, name=None):
        if isinstance(node, dict):
            if "total" in node and isinstance(node["total"], (int, float)):
                groups[(name or "total").lower()] = {key: float(value) for key, value in node.items()
                                                     if isinstance(value, (int, float))}
            for key, value in node.items():
                visit(value, key)
        elif isinstance(node, list):
            for item in node:
                visit(item, name)

    visit(data)
    return groups


def split(groups):
    # clock network, other logic and macros switching, and the leakage of all three
    def dynamic(name):
        group = groups.get(name, {})
        return (group.get("internal", 0.0) + group.get("switching", 0.0)) * 1e3

    leakage = sum(group.get("leakage", 0.0) for name, group in groups.items() if name != "total") * 1e3
    return {"clock_mw": dynamic("clock"),
            "logic_mw": dynamic("sequential") + dynamic("combinational") + dynamic("pad"),
            "macros_mw": dynamic("macro"),
            "leakage_mw": leakage}


def measure(load, test, args, out):
    result = {"load": load, "test": test, "notes": []}
    sim = shlex.split(args.sim)
    sources = shlex.split(args.sources)
    common = sim + ["--top", "xse_tb", "--top", "xse_power_probe"] + sources + [
        f"+test={test}", f"+period_ns={args.period_ns}"]

    # bench run, then the dump of its window
    bench_log = out / f"{load}_bench.log"
    code, seconds = run(common, bench_log)
    result["bench_s"] = seconds
    passed, window = bench_window(test, bench_log, code)
    result["passed"] = bool(passed)
    if not passed:
        result["notes"].append(f"bench run test={test} does not pass ({bench_log})")
    if window is None:
        result["notes"].append(f"no power window in {bench_log}")
        return result
    result["window"] = window

    raw = out / f"{load}_nets.vcd"
    _, seconds = run(common + [f"+power_dump={raw}", f"+power_from_ns={window[0]}",
                                  f"+power_to_ns={window[1]}"], out / f"{load}_dump.log")
    result["dump_s"] = seconds
    if not raw.exists() or "POWER dumped" not in (out / f"{load}_dump.log").read_text(errors="replace"):
        result["notes"].append(f"no activity dump ({out / f'{load}_dump.log'})")
        return result
    vcd = out / f"{load}.vcd"
    result["pins"] = pin_scopes(args.netlist, raw, vcd)
    raw.unlink()

    if load == "idle":
        count, high, unseen = macro_selects(args.netlist, vcd)
        result["selects"] = (count, len(high), len(unseen))
        for pin in sorted(high):
            result["notes"].append(f"macro select {pin} is not low all through the window")
        for pin in sorted(unseen):
            result["notes"].append(f"macro select {pin} is not in the dump")
        count, high, unseen = root_gates(args.netlist, vcd)
        result["gates"] = (count, len(high), len(unseen))
        for pin in sorted(high):
            result["notes"].append(f"root gate enable {pin} is high at a clock edge in the window")
        for pin in sorted(unseen):
            result["notes"].append(f"root gate enable {pin} is not in the dump")

    # power at the typical corner
    report = out / f"{load}_power.json"
    hold_report = out / f"{load}_hold.json"
    env = dict(os.environ, NETLIST=args.netlist, DEF=args.def_file, SPEF=args.spef,
               VCD=str(vcd), SCOPE="xse_tb/dut", REPORT=str(report), HOLD_REPORT=str(hold_report),
               INSTANCE_REPORT=str(out / f"{load}_instances.json") if args.account else "")
    for stale in (report, hold_report):
        if stale.exists():
            stale.unlink()
    code, seconds = run(shlex.split(args.sta) + ["flow/power.tcl"], out / f"{load}_power.log", env)
    result["power_s"] = seconds
    if code != 0 or not report.exists():
        result["notes"].append(f"power analysis failed ({out / f'{load}_power.log'})")
        return result
    log = (out / f"{load}_power.log").read_text(errors="replace")
    parasitics = re.search(r"^power parasitics: (.*)$", log, re.M)
    result["parasitics"] = parasitics.group(1) if parasitics else "unknown"
    annotated = re.search(r"^Annotated (\d+) pin activities", log, re.M)
    result["annotated"] = annotated.group(1) if annotated else "no"
    if not args.account:
        vcd.unlink()
    groups = power_groups(report)
    if "total" not in groups:
        result["notes"].append(f"no total in {report}")
        return result
    result["total_mw"] = groups["total"]["total"] * 1e3
    result["macro_mw"] = groups.get("macro", {}).get("total", 0.0) * 1e3
    result["cells_mw"] = result["total_mw"] - result["macro_mw"]
    result.update(split(groups))
    counted = re.search(r"^hold cells: (\d+)$", log, re.M)
    if not counted:
        result["notes"].append(f"no hold-cell count in {out / f'{load}_power.log'}")
        return result
    result["hold_cells"] = int(counted.group(1))
    result["hold_mw"] = hold_power(hold_report) * 1e3 if result["hold_cells"] else 0.0
    if result["hold_mw"] is None:
        result["notes"].append(f"unreadable hold-cell report {hold_report}")
    return result


def hold_power(report):
    # total of the per-instance report; None where an instance has no total
    if not report.exists():
        return None
    data = json.loads(report.read_text())
    entries = data if isinstance(data, list) else data.get("instances", data.get("Instances", []))
    total = 0.0
    for entry in entries:
        value = entry.get("total", entry.get("Total")) if isinstance(entry, dict) else None
        if value is None:
            return None
        total += float(value)
    return total


def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(measure, load, test, args, out) for load, test, _, _ in LOADS if load in args.loads]
        results = {job.result()["load"]: job.result() for job in jobs}
    for load, test, _, _ in LOADS:
        results.setdefault(load, {"load": load, "test": test, "passed": False, "notes": ["not measured"]})
    (out / "results.json").write_text(json.dumps(results, indent=1))
    code = report(results)
    (out / "power.rst").write_text(table(results))
    return code


def table(results):
    # the three loads as the documents give them
    full = results["full"].get("total_mw")
    head = ["load", "clock network", "other logic", "macros", "leakage", "total", "limited figure", "limit"]
    rows = []
    for load, test, limit, covered in LOADS:
        result = results[load]
        if "total_mw" not in result:
            rows.append([load] + ["-"] * 7)
            continue
        figure = result["total_mw" if covered == "total" else "cells_mw"]
        share = f"{100 * figure / full:.1f}% of full" if limit and full else "(reference)"
        kind = "cells" if covered == "cells" else "total"
        rows.append([load, f"{result['clock_mw']:.2f}", f"{result['logic_mw']:.2f}", f"{result['macros_mw']:.2f}",
                     f"{result['leakage_mw']:.3f}", f"{result['total_mw']:.2f}",
                     f"{kind} {figure:.2f}, {share}" if limit else share,
                     f"{100 * limit:.0f}%" if limit else "-"])
    widths = [max(len(row[column]) for row in rows + [head]) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def report(results):
    full = results["full"].get("total_mw")
    rows = []
    for load, test, limit, covered in LOADS:
        result = results[load]
        figure = result.get("total_mw" if covered == "total" else "cells_mw")
        share = figure / full if figure is not None and full else None
        selects = result.get("selects", (0, 0, 0))
        gates = result.get("gates", (0, 0, 0))
        if figure is None or (limit is not None and share is None):
            verdict = "not computed"
        elif not result["passed"]:
            verdict = "bench fails"
        elif load == "idle" and (selects[0] == 0 or selects[1] or selects[2]):
            verdict = "macro selected" if selects[1] else "selects unseen"
        elif load == "idle" and (gates[0] == 0 or gates[1] or gates[2]):
            verdict = "gate open" if gates[1] else "gates unseen"
        elif limit is None:
            verdict = "reference"
        elif share > limit:
            verdict = "over limit"
        else:
            verdict = "pass"
        rows.append((load, test, result, share, limit, covered, verdict))
    failed = any(row[-1] not in ("pass", "reference") for row in rows)

    def number(value, scale=1.0, digits=2, unit=""):
        return "-" if value is None else f"{value * scale:.{digits}f}{unit}"

    print(f"{'load':8} {'run':9} {'window ns':>17} {'cells mW':>9} {'macros mW':>10} "
          f"{'total mW':>9} {'limit on':>8} {'of full':>8} {'limit':>6}  result")
    for load, test, result, share, limit, covered, verdict in rows:
        window = result.get("window")
        span = f"{window[0]}-{window[1]}" if window else "-"
        print(f"{load:8} {test:9} {span:>17} {number(result.get('cells_mw')):>9} "
              f"{number(result.get('macro_mw')):>10} {number(result.get('total_mw')):>9} "
              f"{covered if limit else '-':>8} {number(share, 100, 1, '%'):>8} "
              f"{number(limit, 100, 0, '%'):>6}  {verdict}")
    print()
    for load, test, result, *_ in rows:
        times = ", ".join(f"{key[:-2]} {result[key]:.0f} s" for key in ("bench_s", "dump_s", "power_s")
                          if key in result)
        extra = ""
        if "parasitics" in result:
            extra = (f", parasitics: {result['parasitics']}, {result['pins'][1]} of {result['pins'][0]} "
                     f"cell pins in the dump, {result['annotated']} pins annotated")
        print(f"{load}: {times}{extra}")
        for note in result["notes"]:
            print(f"{load}: {note}")
    if "selects" in results["idle"]:
        count, high, unseen = results["idle"]["selects"]
        print(f"idle: {count} macro select pins watched, {high} not low, {unseen} not in the dump")
    if "gates" in results["idle"]:
        count, high, unseen = results["idle"]["gates"]
        print(f"idle: {count} root gate enables watched, {high} open at a clock edge, {unseen} not in the dump")

    print()
    print(f"{'load':8} {'clock mW':>9} {'logic mW':>9} {'macros mW':>10} {'leakage mW':>11} {'total mW':>9}")
    for load, test, result, *_ in rows:
        print(f"{load:8} {number(result.get('clock_mw')):>9} {number(result.get('logic_mw')):>9} "
              f"{number(result.get('macros_mw')):>10} {number(result.get('leakage_mw'), 1, 3):>11} "
              f"{number(result.get('total_mw')):>9}")
    print()
    for load, test, result, *_ in rows:
        if "hold_cells" in result:
            print(f"{load}: {result['hold_cells']} hold cells, {number(result.get('hold_mw'), 1, 3)} mW")
    print("POWER " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
