"""Write the dropped_reread case in tests/cases/ from the model: two lines of one place under a root, beside a deep subtree."""

import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtu_model as model
import scenes
from gen_cases import case_entries

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "dropped_reread"

# Line addresses, not counted from the node base. A and B share place 0x00, and no
# other line has bits [7:0] equal to 0x00.
ROOT_LINE = 0x2F011
LINE_S = 0x40020
LINE_A = 0x30000
LINE_B = 0x31000
INNER = {0x40021: range(0x40022, 0x40026), 0x40026: range(0x40027, 0x4002B),
         0x4002B: range(0x4002C, 0x40030), 0x40030: range(0x40031, 0x40034)}


def box(x_low, x_high, y_low, y_high, z_low, z_high):
    return ([Fraction(x_low), Fraction(y_low), Fraction(z_low)], [Fraction(x_high), Fraction(y_high), Fraction(z_high)])


BOX_ROOT = box(0, 8, 0, 1, 0, 1)
BOX_S = box(0, 1, 0, Fraction(2, 5), 0, 1)
BOX_A = box(0, 1, Fraction(1, 2), 1, 0, 1)
BOX_B = box(2, 3, 0, 1, 0, 1)
BOX_LEAF = box(6, 7, 0, 1, 0, 1)
HALVES_B = [box(2, 3, 0, 1, 0, Fraction(1, 2)), box(2, 3, 0, 1, Fraction(1, 2), 1)]

# Q, a filler, R and a burst ray, all along +y
RAYS = [("Q", 0.5, 0.5), ("filler", 6.5, 0.5), ("R", 2.5, 0.25), ("burst", 10.0, 0.5)]
INVERSE = (1000.0, 1.0, 1000.0)


def write_hex(path, title, words, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"// made by model/reread_case.py: {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def make_node(children, frame=None):
    """Node over (kind, box, reference) children, quantized against their union or a given frame."""
    boxes = [child_box for _, child_box, _ in children]
    origin, exponent, quantized, _ = model.quantize(boxes + ([frame] if frame else []))
    node = model.Node(origin, exponent)
    for slot, (kind, _, reference) in enumerate(children):
        node.set_child(slot, kind, *quantized[slot], reference)
    return node


def build_tree():
    by_line = {}
    leaves = []

    def leaf(child_box):
        address = model.LEAF_BASE + 16 * len(leaves)
        leaves.append(address)
        return (model.CHILD_LEAF, child_box, address)

    # S and the two levels below it, every box S's own
    inner = []
    for line, lower in INNER.items():
        for bottom in lower:
            by_line[bottom] = make_node([leaf(BOX_S) for _ in range(4)])
        by_line[line] = make_node([(model.CHILD_INTERIOR, BOX_S, bottom << 6) for bottom in lower])
        inner.append((model.CHILD_INTERIOR, BOX_S, line << 6))
    by_line[LINE_S] = make_node(inner)
    below_s = list(leaves)

    by_line[LINE_A] = make_node([leaf(BOX_A) for _ in range(4)])
    by_line[LINE_B] = make_node([leaf(half) for half in HALVES_B])
    root_leaf = leaf(BOX_LEAF)
    by_line[ROOT_LINE] = make_node([(model.CHILD_INTERIOR, BOX_S, LINE_S << 6),
                                    (model.CHILD_INTERIOR, BOX_A, LINE_A << 6),
                                    (model.CHILD_INTERIOR, BOX_B, LINE_B << 6), root_leaf], BOX_ROOT)

    tree = scenes.Tree()
    tree.by_line = by_line
    tree.nodes = [by_line[line] for line in sorted(by_line)]
    tree.node_count = len(tree.nodes)
    tree.root_address = ROOT_LINE << 6
    tree.leaf_addresses = leaves
    return tree, below_s, leaves[len(below_s):len(below_s) + 4], leaves[len(below_s) + 4], root_leaf[2]


def main():
    tree, below_s, leaves_a, first_b, root_leaf = build_tree()
    rays = [model.Ray.from_floats([x, -1.0, z], INVERSE, 0.0, 100.0) for _, x, z in RAYS]
    scene = scenes.Scene(NAME, None, tree, rays)
    analysis = scenes.analyze(scene)
    problems = analysis.problems()

    # Q takes every leaf below S and then those of A, the others one leaf or none
    expected = {"Q": None, "filler": [root_leaf], "R": [first_b], "burst": []}
    for (name, _, _), record in zip(RAYS, analysis.records):
        requests = [address for address, _ in record.open_trace.requests]
        if name == "Q":
            if sorted(requests[:len(below_s)]) != below_s or requests[len(below_s):] != leaves_a:
                problems.append(f"ray Q requests {len(requests)} leaves, not the {len(below_s)} below S and then A's four")
        elif requests != expected[name]:
            problems.append(f"ray {name} requests {[hex(address) for address in requests]}, "
                            f"expected {[hex(address) for address in expected[name]]}")
    lines_read = {name: {line for line, _ in record.open_trace.path} for (name, _, _), record in zip(RAYS, analysis.records)}
    if LINE_B in lines_read["Q"] or LINE_A not in lines_read["Q"] or lines_read["R"] != {ROOT_LINE, LINE_B}:
        problems.append("rays Q and R do not read A and B as the case needs")
    if sorted(line for line in tree.by_line if line % 256 == 0) != [LINE_A, LINE_B]:
        problems.append("lines other than A and B in place 0x00")
    if problems:
        for problem in problems:
            print(f"{NAME}: {problem}", file=sys.stderr)
        raise SystemExit(f"{NAME}: the model check fails, no case written")

    entries, index_words = case_entries(analysis)
    visits = [record.open_trace.visits for record in analysis.records]
    lines = sorted(tree.by_line)
    folder = os.path.join(ROOT, "tests", "cases", NAME)
    os.makedirs(folder, exist_ok=True)
    places = len({line % 256 for line in lines})
    # A node base of 0 tells the bench that lines.hex gives each node's line address.
    meta = [tree.root_address, tree.node_count, len(rays), len(entries), 0, places]
    write_hex(os.path.join(folder, "meta.hex"),
              f"{NAME} case, root, nodes, rays, leaf entries, node base (0: lines listed), places", meta, 8)
    write_hex(os.path.join(folder, "lines.hex"), f"{NAME} case, line address of each node in nodes.hex", lines, 8)
    write_hex(os.path.join(folder, "nodes.hex"), f"{NAME} case, nodes in the order of lines.hex",
              [tree.by_line[line].encode() for line in lines], 128)
    write_hex(os.path.join(folder, "rays.hex"), f"{NAME} case, ray words (Q, filler, R, burst)",
              [ray.encode() for ray in rays], 64)
    write_hex(os.path.join(folder, "rayleaf.hex"), f"{NAME} case, first leaf entry and count per ray",
              index_words, 8)
    write_hex(os.path.join(folder, "leaves.hex"),
              f"{NAME} case, ray, leaf address, flags, hit distance, in request order", entries, 32)
    write_hex(os.path.join(folder, "visits.hex"), f"{NAME} case, node visits per ray", visits, 8)
    print(f"{NAME}: {tree.node_count} nodes in {places} places, {len(tree.leaf_addresses)} leaves, {len(rays)} rays, "
          f"{sum(visits)} visits ({', '.join(str(count) for count in visits)}), {len(entries)} entries")


if __name__ == "__main__":
    main()
