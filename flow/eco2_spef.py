#!/usr/bin/env python3
"""Replace the listed nets of an extracted SPEF file with their estimated parasitics.

usage: eco2_spef.py EXTRACTED ESTIMATED NETS OUT
"""
import re
import sys

INDEX = re.compile(r"\*(\d+)")


def read_spef(path):
    header, names, nets = [], {}, []
    section = "header"
    with open(path) as file:
        for line in file:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                else:
                    header.append(line)
                continue
            if section == "names":
                match = re.match(r"\*(\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                section = "nets"
            nets.append(line)
    return header, names, nets


# net name without escapes, as the database lists it
def plain(name):
    return name.replace("\\", "")


def split_nets(lines, names):
    blocks = []
    block = None
    for line in lines:
        if line.startswith("*D_NET"):
            key = line.split()[1]
            name = names.get(key[1:], key) if key.startswith("*") else key
            block = [plain(name), []]
            blocks.append(block)
        if block is not None:
            block[1].append(line)
            if line.startswith("*END"):
                block = None
        elif line.strip():
            blocks.append([None, [line]])
    return blocks


def main():
    extracted, estimated, listed, target = sys.argv[1:5]
    with open(listed) as file:
        wanted = {plain(line.strip()) for line in file if line.strip()}

    header, names, lines = read_spef(extracted)
    _, estimate_names, estimate_lines = read_spef(estimated)
    index_of = {name: index for index, name in names.items()}
    next_index = max(map(int, names), default=0) + 1

    # the estimate's indices renamed into the extracted file's name map
    def renumber(match):
        nonlocal next_index
        name = estimate_names[match.group(1)]
        if name not in index_of:
            index_of[name] = str(next_index)
            names[str(next_index)] = name
            next_index += 1
        return "*" + index_of[name]

    kept = [block for block in split_nets(lines, names) if block[0] not in wanted]
    added = []
    for name, block in split_nets(estimate_lines, estimate_names):
        if name in wanted:
            added.append("".join(INDEX.sub(renumber, line) for line in block))
    if len(added) != len(wanted):
        sys.exit(f"eco2 spef: {len(added)} of {len(wanted)} listed nets have an estimate in {estimated}")

    with open(target, "w") as file:
        file.writelines(header)
        file.write("*NAME_MAP\n")
        for index in sorted(names, key=int):
            file.write(f"*{index} {names[index]}\n")
        file.write("\n")
        for _, block in kept:
            file.writelines(block)
        for block in added:
            file.write(block)
            file.write("\n")


if __name__ == "__main__":
    main()
