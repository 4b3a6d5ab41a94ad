#!/usr/bin/env python3
"""Write the patched design.json with every source path under the patched copy.

usage: eco2_design.py SOURCE_JSON PREFIX TARGET_JSON
"""
import json
import sys


def main():
    source, prefix, target = sys.argv[1:]
    design = json.load(open(source))
    prefix = prefix.rstrip('/') + '/'

    def moved(paths):
        return [prefix + path for path in paths]

    design['files'] = moved(design['files'])
    design['inc'] = moved(design.get('inc', []))
    bench = design['bench']
    for key in ('files', 'inc', 'data'):
        if key in bench:
            bench[key] = moved(bench[key])
    if 'model' in design:
        design['model'] = prefix + design['model']
    with open(target, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')


if __name__ == '__main__':
    main()
