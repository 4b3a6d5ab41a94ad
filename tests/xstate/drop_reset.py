#!/usr/bin/env python3
import re
import sys


def main():
    source, register, out = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()

    # the first assignment to the register inside a reset branch is removed
    branch = re.compile(r"if \(!rst_n\) begin\n(.*?)\n\s*end", re.S)
    line = re.compile(r"^\s*" + re.escape(register) + r"\s*<=[^;]*;\n", re.M)
    for match in branch.finditer(text):
        body = match.group(1) + "\n"
        found = line.search(body)
        if found:
            start = match.start(1) + found.start()
            end = match.start(1) + found.end()
            with open(out, "w") as file:
                file.write(text[:start] + text[end:])
            print(f"drop reset: {register} in {source} keeps no reset value")
            return
    sys.exit(f"drop reset: no reset of {register} in {source}")


if __name__ == "__main__":
    main()
