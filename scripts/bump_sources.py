#!/usr/bin/env python3
"""Print the [power] section of the top's sign-off settings: the M9 bumps.

Supplies enter through M9 bumps, each rail on a 50 um pitch (plan, Power and
IR drop). The top's grid (flow/scripts/pdn_top.tcl) runs full-height M9
straps 2 um wide on a 25 um pitch, VDD centred at x = 14.08 um and VSS at
x = 11.08 um plus multiples of 25 um. A VDD bump sits every 50 um along
every other VDD strap from y = 25 um and a VSS bump every 50 um along every
other VSS strap from y = 50 um, so that the rails stagger. A bump's 16 um
pad lands on its strap at five points 4 um apart.

Usage: python3 scripts/bump_sources.py, and paste its output at the end of
signoff/rtu_top.toml in place of the section it printed before.
"""

STRAPS = 12          # per rail across the die's 594 um
ROWS = 7             # per strap over the die's 371 um
PITCH = 50.0
RAILS = {"VDD": (14.08, 25.0), "VSS": (11.08, 50.0)}
PAD_POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)


def points(x0, y0):
    return [(x0 + PITCH * k, y0 + PITCH * j + d)
            for k in range(STRAPS) for j in range(ROWS) for d in PAD_POINTS]


def main():
    print("# M9 bumps, each rail on a 50 um pitch, five feed points under each")
    print("# 16 um pad; written by scripts/bump_sources.py, which says how")
    print("[power]")
    for rail, (x0, y0) in RAILS.items():
        items = ['["M9", %.2f, %.1f]' % point for point in points(x0, y0)]
        print("sources.%s = [" % rail)
        for i in range(0, len(items), 5):
            print("  " + ", ".join(items[i:i + 5]) + ",")
        print("]")


if __name__ == "__main__":
    main()
