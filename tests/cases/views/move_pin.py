"""Writes a copy of a LEF with the first RECT of the first PIN moved by
0.001 um in x, for the views-match check's fault run.

usage: move_pin.py IN.lef OUT.lef
"""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().splitlines(keepends=True)
    in_pin = False
    for index, line in enumerate(lines):
        if re.match(r"\s*PIN\s", line):
            in_pin = True
        match = re.match(r"(\s*RECT\s+)(-?[\d.]+)(\s+)(-?[\d.]+)(\s+)(-?[\d.]+)(.*)", line, re.S)
        if in_pin and match:
            x_low = float(match.group(2)) + 0.001
            x_high = float(match.group(6)) + 0.001
            lines[index] = (match.group(1) + f"{x_low:.4f}" + match.group(3) + match.group(4)
                            + match.group(5) + f"{x_high:.4f}" + match.group(7))
            open(target, "w").write("".join(lines))
            print(f"moved: line {index + 1}: {line.strip()} -> {lines[index].strip()}")
            return 0
    sys.exit(f"move_pin: no RECT inside a PIN in {source}")


if __name__ == "__main__":
    sys.exit(main())
