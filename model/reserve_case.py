"""Write the bank_reserve cases in tests/cases/ from the model: three grids whose lines fill banks 0 to 2, beside a chain of two lines in bank 3."""

import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtu_model as model
import scenes
from gen_cases import case_entries

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "bank_reserve"

# Line addresses, not counted from the node base. N1 and N2 are alone in places
# 0x03 and 0x13, and both lie in bank 3 with either bank function.
ROOT_LINE = 0x30001
LINE_N1 = 0x30003
LINE_N2 = 0x30013
FIRST_TAG = 0x400

# Places of the grid lines, in the order that nodes take them: every byte from 0x20
# up whose bits [3:0] give bank 0, 1 or 2 with either bank function.
GRID_BYTES = [byte for byte in range(0x20, 0x100)
              if byte & 3 != 3 and (byte & 3) ^ (byte >> 2 & 3) != 3]

# case folder: places used by the grids
LAYOUTS = {"sixteen_places": 16, "eight_places": 8, "thirty_two_places": 32}

GRIDS = 3
GRID_LEVELS = 4
GRID_WIDTH = 64
BOX_ROOT_X = (0, 256)
BOX_N_X = (200, 201)
RAY_X = [k + 0.5 for k in range(GRIDS * GRID_WIDTH)] + [200.5]
INVERSE = (1000.0, 1.0, 1000.0)


def write_hex(path, title, words, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"// made by model/reserve_case.py: {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def box(x_low, x_high):
    return ([Fraction(x_low), Fraction(0), Fraction(0)], [Fraction(x_high), Fraction(1), Fraction(1)])


def bank(line, folded):
    low = line & 3
    return low ^ (line >> 2 & 3) if folded else low


def make_node(children, frame=None):
    """Node over (kind, box, reference) children, quantized against their union or a given frame."""
    boxes = [child_box for _, child_box, _ in children]
    origin, exponent, quantized, _ = model.quantize(boxes + ([frame] if frame else []))
    node = model.Node(origin, exponent)
    for slot, (kind, _, reference) in enumerate(children):
        node.set_child(slot, kind, *quantized[slot], reference)
    return node


def build_tree(places):
    by_line = {}
    leaves = []
    grid_lines = []

    def next_line():
        number = len(grid_lines)
        line = (FIRST_TAG + number // places) << 8 | GRID_BYTES[number % places]
        grid_lines.append(line)
        return line

    def leaf(child_box):
        address = model.LEAF_BASE + 16 * len(leaves)
        leaves.append(address)
        return (model.CHILD_LEAF, child_box, address)

    # A node takes its line before its children, so lines follow the grids depth first.
    def grid(x_low, level):
        line = next_line()
        width = 4 ** (level - 1)
        children = []
        for child in range(4):
            child_box = box(x_low + child * width, x_low + (child + 1) * width)
            if level > 1:
                children.append((model.CHILD_INTERIOR, child_box, grid(x_low + child * width, level - 1) << 6))
            else:
                children.append(leaf(child_box))
        by_line[line] = make_node(children)
        return line

    # Each grid spans four times its box in the root, so rays reach only its first quarter.
    grid_roots = [grid(GRID_WIDTH * k, GRID_LEVELS) for k in range(GRIDS)]
    n2_leaf = leaf(box(*BOX_N_X))
    by_line[LINE_N2] = make_node([n2_leaf])
    by_line[LINE_N1] = make_node([(model.CHILD_INTERIOR, box(*BOX_N_X), LINE_N2 << 6)])
    root_children = [(model.CHILD_INTERIOR, box(GRID_WIDTH * k, GRID_WIDTH * (k + 1)), grid_roots[k] << 6)
                     for k in range(GRIDS)]
    root_children.append((model.CHILD_INTERIOR, box(*BOX_N_X), LINE_N1 << 6))
    by_line[ROOT_LINE] = make_node(root_children, box(*BOX_ROOT_X))

    tree = scenes.Tree()
    tree.by_line = by_line
    tree.nodes = [by_line[line] for line in sorted(by_line)]
    tree.node_count = len(tree.nodes)
    tree.root_address = ROOT_LINE << 6
    tree.leaf_addresses = leaves
    return tree, grid_lines, n2_leaf[2]


def expected_lines(tree, x):
    """Lines from the root down a grid to the leaf that holds x, and that leaf."""
    lines = [ROOT_LINE]
    line = tree.by_line[ROOT_LINE].reference[int(x // GRID_WIDTH)] >> 6
    while True:
        lines.append(line)
        node = tree.by_line[line]
        slot = next(slot for slot in range(4) if node.child_box(slot)[0][0] <= x < node.child_box(slot)[1][0])
        if node.kind[slot] == model.CHILD_LEAF:
            return lines, node.reference[slot]
        line = node.reference[slot] >> 6


def write_case(name, places):
    tree, grid_lines, n2_leaf = build_tree(places)
    rays = [model.Ray.from_floats([x, -1.0, 0.5], INVERSE, 0.0, 100.0) for x in RAY_X]
    scene = scenes.Scene(name, None, tree, rays)
    analysis = scenes.analyze(scene)
    problems = analysis.problems()

    # every ray down one path to one leaf, R through N1 and N2
    for x, record in zip(RAY_X, analysis.records):
        lines, leaf = ([ROOT_LINE, LINE_N1, LINE_N2], n2_leaf) if x > BOX_N_X[0] else expected_lines(tree, x)
        path = [line for line, _ in record.open_trace.path]
        requests = [address for address, _ in record.open_trace.requests]
        if path != lines or requests != [leaf]:
            problems.append(f"ray at x = {x} reads {[hex(line) for line in path]} and requests "
                            f"{[hex(address) for address in requests]}, expected {[hex(line) for line in lines]} "
                            f"and {hex(leaf)}")

    # banks and places
    for folded in (False, True):
        if any(bank(line, folded) == 3 for line in grid_lines):
            problems.append(f"a grid line in bank 3 with the {'folded' if folded else 'plain'} bank function")
        if bank(LINE_N1, folded) != 3 or bank(LINE_N2, folded) != 3:
            problems.append(f"N1 or N2 outside bank 3 with the {'folded' if folded else 'plain'} bank function")
    for line in (LINE_N1, LINE_N2):
        if sum(1 for other in tree.by_line if other % 256 == line % 256) != 1:
            problems.append(f"line 0x{line:05x} shares its place")
    if len({line % 256 for line in grid_lines}) != places:
        problems.append(f"the grid lines use {len({line % 256 for line in grid_lines})} places, expected {places}")
    if problems:
        for problem in problems:
            print(f"{name}: {problem}", file=sys.stderr)
        raise SystemExit(f"{name}: the model check fails, no case written")

    entries, index_words = case_entries(analysis)
    visits = [record.open_trace.visits for record in analysis.records]
    lines = sorted(tree.by_line)
    folder = os.path.join(ROOT, "tests", "cases", NAME, name)
    os.makedirs(folder, exist_ok=True)
    place_count = len({line % 256 for line in lines})
    # A node base of 0 tells the bench that lines.hex gives each node's line address.
    meta = [tree.root_address, tree.node_count, len(rays), len(entries), 0, place_count]
    write_hex(os.path.join(folder, "meta.hex"),
              f"{name} case, root, nodes, rays, leaf entries, node base (0: lines listed), places", meta, 8)
    write_hex(os.path.join(folder, "lines.hex"), f"{name} case, line address of each node in nodes.hex", lines, 8)
    write_hex(os.path.join(folder, "nodes.hex"), f"{name} case, nodes in the order of lines.hex",
              [tree.by_line[line].encode() for line in lines], 128)
    write_hex(os.path.join(folder, "rays.hex"), f"{name} case, ray words (x = 0.5 to 191.5, then R at 200.5)",
              [ray.encode() for ray in rays], 64)
    write_hex(os.path.join(folder, "rayleaf.hex"), f"{name} case, first leaf entry and count per ray",
              index_words, 8)
    write_hex(os.path.join(folder, "leaves.hex"),
              f"{name} case, ray, leaf address, flags, hit distance, in request order", entries, 32)
    write_hex(os.path.join(folder, "visits.hex"), f"{name} case, node visits per ray", visits, 8)
    reached = len({line for record in analysis.records for line, _ in record.open_trace.path} & set(grid_lines))
    print(f"{NAME}/{name}: {tree.node_count} nodes in {place_count} places, grids in {places} of them "
          f"({reached} grid lines reached), {len(tree.leaf_addresses)} leaves, {len(rays)} rays, "
          f"{sum(visits)} visits, {len(entries)} entries")


def main():
    for name in sys.argv[1:] or LAYOUTS:
        write_case(name, LAYOUTS[name])


if __name__ == "__main__":
    main()
