#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes.

usage: stamp.py STAMP FILE...
"""
import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sorted(sys.argv[2:]):
        path = pathlib.Path(name)
        digest.update(name.encode())
        digest.update(path.read_bytes())
    value = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
