#!/usr/bin/env python3
import re
import sys

# copy of a netlist with one clock gate's enable tied high
netlist, instance, target = sys.argv[1:4]
text = open(netlist).read()
pattern = re.compile(r"(\\?" + re.escape(instance) + r"\s*\((?:(?!\);).)*?\.GATE\()[^()]*\)", re.S)
changed, count = pattern.subn(lambda match: match.group(1) + "1'b1)", text, count=1)
if count != 1:
    sys.exit(f"open_gate: no enable of {instance} in {netlist}")
open(target, "w").write(changed)
print(f"open_gate: {instance} held open in {target}")
