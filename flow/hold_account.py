"""Tables of the hold cells of a finished layout, from the dumps of flow/hold_account.tcl."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ["place", "cts", "groute", "route", "eco"]
MODES = ["func", "shift", "mbist"]
ESTIMATES = ["placement", "global_routing"]
MASTERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4",
           "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
MEMORY_GATES = {"u_lb_gate.u_icg", "u_cb_gate.u_icg", "u_rb_gate.u_icg", "u_hm_gate.u_icg", "u_bist_gate.u_icg"}
ROOT_GATE = re.compile(r"^u_\w+_gate\.u_icg$")
# the ECO stage's hold margin: an end under it without its cells would be padded again there
NEED_MARGIN = 0.04

CLASSES = [
    ("scan-local", "scan shift within one local gate group"),
    ("scan-branch", "scan shift across local gates, one root branch"),
    ("scan-roots", "scan shift across root branches"),
    ("scan-memory", "scan shift into or out of a memory-group branch"),
    ("scan-ports", "scan_in port, lockup latch or scan_out port"),
    ("data-local", "data within one local gate group"),
    ("data-branch", "data across local gates, one root branch"),
    ("data-roots", "data across root branches"),
    ("data-memory", "data into or out of a memory-group branch"),
    ("port-in", "port input (not scan_in)"),
    ("port-out", "port output (not scan_out)"),
    ("macro", "macro functional input pin"),
    ("macro-bist", "macro BIST input pin (A_BIST_*, B_BIST_*)"),
    ("crossing", "synchronizer or clock crossing"),
    ("untimed", "no hold check in any mode"),
]


class AccountError(Exception):
    pass


def read_table(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise AccountError(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise AccountError(f"{path} has no rows")
    return rows


def read_names(folder, stage):
    path = os.path.join(folder, f"stage_{stage}.tsv")
    if not os.path.isfile(path):
        raise AccountError(f"{path} is missing")
    with open(path) as handle:
        return {line.split("\t")[0] for line in handle if line.strip()}


def number(text):
    return None if text in ("", "-") else float(text)


def quantiles(values):
    if not values:
        return "-"
    values = sorted(values)

    def at(fraction):
        return values[min(len(values) - 1, int(round(fraction * (len(values) - 1))))]

    return "{:+.3f} {:+.3f} {:+.3f} {:+.3f} {:+.3f}".format(at(0), at(0.25), at(0.5), at(0.75), at(1))


def spread(values):
    if not values:
        return "-"
    values = sorted(values)

    def at(fraction):
        return values[min(len(values) - 1, int(round(fraction * (len(values) - 1))))]

    return "{:+.3f} {:+.3f} {:+.3f} {:+.3f} {:+.3f} {:+.3f} {:+.3f}".format(
        at(0.01), at(0.05), at(0.25), at(0.5), at(0.75), at(0.95), at(0.99))


def table(rows, header, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join(f"{{:<{w}}}" if i == 0 else f"{{:>{w}}}" for i, w in enumerate(widths))
    out.append(line.format(*header).rstrip())
    out.append(line.format(*["-" * w for w in widths]).rstrip())
    for row in rows:
        out.append(line.format(*[str(value) for value in row]).rstrip())
    out.append("")


def cell_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def pin_of(pin):
    return pin.rsplit("/", 1)[1] if "/" in pin else pin


class Branches:
    def __init__(self, rows):
        self.gates = {}
        for row in rows:
            self.gates[row["cell"]] = [gate for gate in row["gates"].split() if ":" not in gate]

    def nearest(self, cell):
        gates = self.gates.get(cell)
        if gates is None:
            return None
        return gates[0] if gates else "ungated"

    def root(self, cell):
        gates = self.gates.get(cell)
        if gates is None:
            return None
        for gate in gates:
            if ROOT_GATE.match(gate):
                return gate
        return "ungated"


def classify(endpoint, kind, path, branches):
    if path is None:
        return "untimed"
    check = path["check_pin"]
    start = path["startpoint"]
    end_cell = cell_of(check)
    start_cell = cell_of(start)
    if path["launch_clock"] != path["capture_clock"] or re.search(r"meta|sync", check):
        return "crossing"
    if end_cell is None:
        return "scan-ports" if check.startswith("scan_out") else "port-out"
    if start_cell is None:
        return "scan-ports" if start.startswith("scan_in") else "port-in"
    if "scan_lockup" in check or "scan_lockup" in start:
        return "scan-ports"
    if branches.master.get(end_cell, "").startswith("RM_IHPSG13_"):
        return "macro-bist" if "_BIST_" in pin_of(check) else "macro"
    scan = pin_of(check) == "SCD"
    family = "scan" if scan else "data"
    start_root, end_root = branches.root(start_cell), branches.root(end_cell)
    if start_root is None or end_root is None:
        raise AccountError(f"{endpoint}: no clock branch for {start_cell if start_root is None else end_cell}")
    if start_root in MEMORY_GATES or end_root in MEMORY_GATES:
        return family + "-memory"
    if branches.nearest(start_cell) == branches.nearest(end_cell):
        return family + "-local"
    if start_root == end_root:
        return family + "-branch"
    return family + "-roots"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="folder of the tables that flow/hold_account.tcl wrote")
    parser.add_argument("output", help="text file of the account")
    parser.add_argument("--title", default="", help="line that names the build")
    parser.add_argument("--command", default="", help="command that made the account, for its first line")
    parser.add_argument("--route-rc", default="rules", choices=["rules", "scaled"],
                        help="wire model of the global-route estimate")
    parser.add_argument("--stages", nargs="+", default=STAGES,
                        help="stage databases in the order that they were made, each dumped as stage_NAME.tsv")
    args = parser.parse_args()
    stages = args.stages

    folder = args.dump
    chains = read_table(folder, "chains.tsv")
    endpoint_rows = read_table(folder, "endpoints.tsv")
    branch_rows = read_table(folder, "clock_branches.tsv")
    branches = Branches(branch_rows)
    branches.master = {row["cell"]: row["master"] for row in branch_rows}
    timing = {}
    for mode in MODES:
        timing[("extracted", mode)] = {row["endpoint"]: row for row in read_table(folder, f"timing_extracted_{mode}_fast.tsv")}
        for estimate in ESTIMATES:
            timing[(estimate, mode)] = {row["endpoint"]: row for row in read_table(folder, f"timing_{estimate}_{mode}_fast.tsv")}
    slow = {row["endpoint"]: row for row in read_table(folder, "timing_extracted_func_slow.tsv")}
    stage_names = {stage: read_names(folder, stage) for stage in stages}

    # hold cells and their stage
    cells = {row["cell"]: row for row in chains}
    if len(cells) != len(chains):
        raise AccountError("chains.tsv names a hold cell twice")
    stage_of = {}
    for name in cells:
        stage_of[name] = next((stage for stage in stages if name in stage_names[stage]), None)
        if stage_of[name] is None:
            raise AccountError(f"hold cell {name} is in no stage database up to {stages[-1]}")
    for stage in stages:
        gone = stage_names[stage] - set(cells)
        if gone:
            print(f"note: {len(gone)} hold cells of {stage} are not in the final layout", file=sys.stderr)

    # endpoints served by each hold cell
    children = defaultdict(list)
    for name, row in cells.items():
        children[row["parent"]].append(name)
    endpoints_at = defaultdict(list)
    endpoints = {}
    for row in endpoint_rows:
        if row["last_cell"] not in cells:
            raise AccountError(f"endpoint {row['endpoint']} hangs on {row['last_cell']}, which is no hold cell")
        endpoints[row["endpoint"]] = row
        endpoints_at[row["last_cell"]].append(row["endpoint"])
    served = {}

    def serve(name):
        if name in served:
            return served[name]
        found = list(endpoints_at[name])
        for child in children[name]:
            found.extend(serve(child))
        served[name] = found
        return found

    sys.setrecursionlimit(100000)
    for name in cells:
        if not serve(name):
            raise AccountError(f"hold cell {name} reaches no endpoint")
    for name in endpoints:
        for estimate in ["extracted"] + ESTIMATES:
            for mode in MODES:
                if name not in timing[(estimate, mode)]:
                    raise AccountError(f"endpoint {name} is missing from the {estimate} {mode} timing")

    # endpoints: slack, chain delay, slack without the chain, class
    result = {}
    for name, row in endpoints.items():
        entry = {"modes": {}}
        worst_path, worst_without = None, None
        for mode in MODES:
            path = timing[("extracted", mode)][name]
            slack = number(path["slack"])
            if slack is None:
                continue
            root, pin = number(path["root_arrival"]), number(path["pin_arrival"])
            if root is None or pin is None:
                raise AccountError(f"{mode}: the worst path to {name} misses the chain's root {row['root']}")
            added = pin - root
            without = slack - added
            launch, capture, crpr = (number(path[key]) for key in ("launch_clock_arrival", "capture_clock_arrival", "crpr"))
            skew = capture + crpr - launch if launch is not None and capture is not None else None
            entry["modes"][mode] = {"slack": slack, "added": added, "without": without, "skew": skew, "path": path}
            if worst_without is None or without < worst_without:
                worst_path, worst_without = path, without
        entry["class"] = classify(name, row["kind"], worst_path, branches)
        entry["worst_without"] = worst_without
        entry["needed"] = {mode for mode, values in entry["modes"].items() if values["without"] < NEED_MARGIN}
        result[name] = entry

    # each hold cell goes with the endpoint that needs it most
    cell_class = {}
    cell_endpoint = {}
    mixed = Counter()
    for name in cells:
        targets = served[name]
        ranked = sorted(targets, key=lambda e: (result[e]["worst_without"] is None,
                                                result[e]["worst_without"] if result[e]["worst_without"] is not None else 0, e))
        cell_endpoint[name] = ranked[0]
        cell_class[name] = result[ranked[0]]["class"]
        if len({result[e]["class"] for e in targets}) > 1:
            mixed[cell_class[name]] += 1
    if len(cell_class) != len(cells):
        raise AccountError("a hold cell has no class")
    cell_needed = {name: set().union(*(result[e]["needed"] for e in served[name])) for name in cells}
    for entry in result.values():
        entry["cells"] = 0
    for name in cells:
        result[cell_endpoint[name]]["cells"] += 1

    out = []
    if args.command:
        out.append(f"generated by: {args.command}")
    out.append(f"Hold cells of {args.title or folder}")
    out.append("")
    total_area = sum(float(row["area"]) for row in cells.values())
    out.append(f"{len(cells)} hold cells (instances named hold<N>), {total_area:.1f} um2, in chains from "
               f"{len({r['root'] for r in cells.values()})} driver pins to {len(endpoints)} endpoint pins.")
    out.append("Endpoint pins are the first pins behind a hold cell that are no hold cell. A pin on logic "
               "is timed through, to the check it reaches.")
    out.append("Timing: fast corner (cells fast_1p32V_m40C, SRAM fast_1p32V_m55C), extracted as the ECO stage and "
               "sign-off extract it (the technology's cut resistances, 0.88 times the capacitance), each mode's own "
               "constraints and propagated clocks.")
    out.append("Chain delay: min arrival at the endpoint pin less that at the chain's driver pin on the worst "
               "hold path; the original net's wire is taken as zero, and the driver's change of load is ignored.")
    out.append(f"Slack without = slack - chain delay. A cell is needed in a mode where one of its endpoints has "
               f"slack without < {NEED_MARGIN:.3f} ns there, the ECO stage's hold margin.")
    out.append("Each cell is counted once, in the class of the endpoint it serves with the least slack without.")
    unneeded = [n for n in cells if not cell_needed[n]]
    unneeded_area = sum(float(cells[n]["area"]) for n in unneeded)
    out.append(f"Unneeded: {len(unneeded)} of {len(cells)} hold cells ({100.0 * len(unneeded) / len(cells):.1f}%), "
               f"{unneeded_area:.1f} um2.")
    out.append("")

    # by stage and master
    out.append("Hold cells by stage that inserted them and by master")
    rows = []
    for stage in stages:
        names = [n for n in cells if stage_of[n] == stage]
        count = Counter(cells[n]["master"] for n in names)
        rows.append([stage, len(names), f"{sum(float(cells[n]['area']) for n in names):.1f}"]
                    + [count.get(m, 0) for m in MASTERS])
    rows.append(["all", len(cells), f"{total_area:.1f}"] + [sum(1 for n in cells if cells[n]["master"] == m) for m in MASTERS])
    other = [n for n in cells if cells[n]["master"] not in MASTERS]
    if other:
        raise AccountError(f"{len(other)} hold cells of other masters, first {other[0]}")
    table(rows, ["stage", "cells", "area_um2"] + [m.replace("sg13g2_", "") for m in MASTERS], out)

    # main table
    out.append("Hold cells by class of the endpoint they serve")
    rows = []
    class_names = [key for key, _ in CLASSES]
    for key, label in CLASSES:
        names = [n for n in cells if cell_class[n] == key]
        ends = [e for e in result if result[e]["class"] == key]
        if not names and not ends:
            continue
        stage_count = Counter(stage_of[n] for n in names)
        master_count = Counter(cells[n]["master"] for n in names)
        rows.append([key, len(names), f"{sum(float(cells[n]['area']) for n in names):.0f}"]
                    + [stage_count.get(s, 0) for s in stages]
                    + [master_count.get(m, 0) for m in MASTERS]
                    + [len(ends)]
                    + [sum(1 for n in names if mode in cell_needed[n]) for mode in MODES]
                    + [sum(1 for n in names if not cell_needed[n])])
    if sum(row[1] for row in rows) != len(cells):
        raise AccountError("the classes do not add up to every hold cell")
    rows.append(["all", len(cells), f"{total_area:.0f}"]
                + [sum(r[3 + i] for r in rows) for i in range(len(stages))]
                + [sum(r[3 + len(stages) + i] for r in rows) for i in range(len(MASTERS))]
                + [len(result)]
                + [sum(1 for n in cells if mode in cell_needed[n]) for mode in MODES]
                + [sum(1 for n in cells if not cell_needed[n])])
    table(rows, ["class", "cells", "um2"] + stages + ["buf1", "buf2", "buf4", "dly1", "dly2", "dly3", "ends"]
          + [f"need_{m}" for m in MODES] + ["unneeded"], out)
    out.append(f"need_MODE: cells needed in that mode; unneeded: cells whose endpoints all have slack without >= "
               f"{NEED_MARGIN:.3f} ns in every mode.")
    for key, label in CLASSES:
        out.append(f"  {key:<12} {label}")
    if mixed:
        out.append("Cells whose endpoints fall in more than one class (counted in the class named): "
                   + ", ".join(f"{k} {v}" for k, v in sorted(mixed.items())))
    out.append("")

    # distributions
    out.append("Per class, over endpoints (min, quartiles, max; ns, fast corner, extracted)")
    for mode in MODES:
        rows = []
        for key in class_names:
            ends = [result[e]["modes"][mode] for e in result if result[e]["class"] == key and mode in result[e]["modes"]]
            if not ends:
                continue
            rows.append([key, len(ends), quantiles([v["slack"] for v in ends]), quantiles([v["without"] for v in ends]),
                         quantiles([v["skew"] for v in ends if v["skew"] is not None]),
                         f"{sum(v['added'] for v in ends):.2f}"])
        out.append(f"mode {mode}")
        table(rows, ["class", "ends", "slack", "slack without", "skew (capture - launch)", "sum chain ns"], out)
    out.append("skew: capture clock arrival (late, as checked) with the reconvergence credit, less the launch clock arrival "
               "(early) at the start register's clock pin; ports have none.")
    out.append("")

    # unneeded by stage
    out.append("Cells not needed at the extracted fast corner in any mode, by stage")
    rows = []
    for stage in stages:
        names = [n for n in cells if stage_of[n] == stage]
        spare = [n for n in names if not cell_needed[n]]
        rows.append([stage, len(names), len(spare), f"{sum(float(cells[n]['area']) for n in spare):.0f}"])
    table(rows, ["stage", "cells", "unneeded", "unneeded_um2"], out)

    # endpoints by the stage of their first chain cell, with the measured estimate error
    first_stage = {}
    for name in cells:
        for endpoint in served[name]:
            stage = stage_of[name]
            if endpoint not in first_stage or stages.index(stage) < stages.index(first_stage[endpoint]):
                first_stage[endpoint] = stage
    out.append("Estimate error: hold slack on estimated wires less that on the extracted ones, same endpoint, same "
               "final layout (positive: the estimate was optimistic). Percentiles 1 5 25 50 75 95 99, ns.")
    out.append("placement = estimate_parasitics -placement with the platform RC (as at the tree); "
               "global_routing = estimate on the global routes with "
               + ("the scaled layer RC of release 1.0's routing stage." if args.route_rc == "scaled"
                  else "the kit's extraction rules, as the routing stage has them."))
    rows = []
    for estimate in ESTIMATES:
        for mode in MODES:
            for stage in ["all"] + stages:
                diffs = []
                for endpoint in result:
                    if stage != "all" and first_stage.get(endpoint) != stage:
                        continue
                    a = number(timing[(estimate, mode)][endpoint]["slack"])
                    b = number(timing[("extracted", mode)][endpoint]["slack"])
                    if a is not None and b is not None:
                        diffs.append(a - b)
                if diffs:
                    rows.append([estimate, mode, stage, len(diffs), spread(diffs)])
    table(rows, ["estimate", "mode", "endpoints of", "ends", "error percentiles"], out)

    # slow corner
    rows = []
    for key in class_names:
        values = [number(slow[e]["slack"]) for e in result if result[e]["class"] == key and number(slow[e]["slack"]) is not None]
        if values:
            rows.append([key, len(values), quantiles(values)])
    out.append("Hold slack at the slow corner, mode func, same endpoints (min, quartiles, max)")
    table(rows, ["class", "ends", "slack"], out)

    # endpoints that carry the most cells
    out.append("Endpoints with the most hold cells")
    rows = []
    for endpoint in sorted(result, key=lambda e: (-result[e]["cells"], e))[:15]:
        entry = result[endpoint]
        worst = min(entry["modes"].items(), key=lambda item: item[1]["without"], default=None)
        if worst is None:
            rows.append([endpoint, entry["cells"], entry["class"], "-", "-", "-", "-"])
            continue
        mode, values = worst
        rows.append([endpoint, entry["cells"], entry["class"], mode, f"{values['slack']:+.3f}", f"{values['added']:.3f}",
                     values["path"]["startpoint"]])
    table(rows, ["endpoint", "cells", "class", "worst mode", "slack", "chain", "startpoint"], out)

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    try:
        main()
    except AccountError as error:
        print(f"hold account: {error}", file=sys.stderr)
        sys.exit(1)
