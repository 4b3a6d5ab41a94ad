#!/usr/bin/env python3
import re
import sys


def netlist_name(name):
    return name.replace("\\", "")


def main():
    netlist, chains, chain, out = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
    members = []
    with open(chains) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 3 and fields[0] == chain and fields[1] != "lockup":
                members.append(netlist_name(fields[2]))
    if len(members) < 3:
        sys.exit(f"scan break: chain {chain} has {len(members)} registers")

    text = open(netlist).read()

    def instance(name):
        pattern = r"(\n\s*sg13g2_\w+\s+\\?" + re.escape(name) + r"\s*\()(.*?)(\);)"
        match = re.search(pattern, text, re.S)
        if not match:
            sys.exit(f"scan break: no instance {name}")
        return match

    # the middle register takes the scan input of the one before it, so the chain is one stage short
    middle = len(members) // 2
    before = instance(members[middle - 1])
    scan_input = re.search(r"\.SCD\(([^()]*)\)", before.group(2)).group(1)
    target = instance(members[middle])
    pins = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({scan_input})", target.group(2), count=1)
    text = text[:target.start(2)] + pins + text[target.end(2):]

    with open(out, "w") as file:
        file.write(text)
    print(f"scan break: chain {chain} bypasses {members[middle]} "
          f"({len(members) - 1} registers left of {len(members)})")


if __name__ == "__main__":
    main()
