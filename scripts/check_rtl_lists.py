#!/usr/bin/env python3
"""Check that a level's RTL list holds its whole hierarchy.

Usage: check_rtl_lists.py TOP RTL_DIR FILE...

The flow counts only the listed files into a partition's netlist stage, so a
file that the level uses but the list lacks would leave a stale netlist
standing after an edit. Every module and package reached from TOP through
instances and package references must be defined in a listed file. Modules
that no file under RTL_DIR defines (cells of the kit, SRAM views) are not
RTL and are left out. Exit 1 with the missing files named.
"""
import os
import re
import sys


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    top, rtl_dir, listed = sys.argv[1], sys.argv[2], sys.argv[3:]
    sources = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith('.sv'))
    if not sources:
        print(f'rtl-lists: no RTL under {rtl_dir}', file=sys.stderr)
        return 1
    defined = {}
    texts = {}
    for path in sources:
        text = strip_comments(open(path).read())
        texts[path] = text
        for name in re.findall(r'^\s*(?:module|package)\s+(\w+)', text, re.M):
            defined[name] = path
    if top not in defined:
        print(f'rtl-lists: no file under {rtl_dir} defines {top}', file=sys.stderr)
        return 1
    # units that each unit's file refers to: instances and package references
    refers = {}
    for name, path in defined.items():
        text = texts[path]
        used = set(re.findall(r'\b(\w+)\s*(?:#\s*\(|\w+\s*\()', text))
        used |= set(re.findall(r'\b(\w+)::', text))
        refers[name] = {unit for unit in used if unit in defined and unit != name}
    reached = set()
    pending = [top]
    while pending:
        unit = pending.pop()
        if unit not in reached:
            reached.add(unit)
            pending.extend(refers[unit])
    listed_paths = {os.path.realpath(path) for path in listed}
    missing = sorted({defined[unit] for unit in reached} - {p for p in sources if os.path.realpath(p) in listed_paths})
    if missing:
        print(f'rtl-lists: {top} uses files its list lacks: ' + ' '.join(missing), file=sys.stderr)
        return 1
    print(f'rtl-lists: {top}: {len(reached)} units in {len(listed)} listed files')
    return 0


if __name__ == '__main__':
    sys.exit(main())
