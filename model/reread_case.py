"""Write the dropped_reread case in tests/cases/ from the model: four pairs of lines, each pair in a place of its own, under two group nodes."""

import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtu_model as model
import scenes
from gen_cases import case_entries

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "dropped_reread"

# Line addresses, not counted from the node base. Pair k (lines A and B) sits in
# place 0x04 + k, and no other line has those bits [7:0]. The places differ in bits
# [1:0], so the pairs take the four banks before the late change, and since bits
# [3:2] are 01 they take four banks after it too (1, 0, 3 and 2).
PAIRS = 4
ROOT_LINE = 0x2F011
GROUP_A = 0x2F012
GROUP_B = 0x2F013
LINES_A = [0x30004 + pair for pair in range(PAIRS)]
LINES_B = [0x31004 + pair for pair in range(PAIRS)]


def box(x_low, x_high, y_low, y_high, z_low, z_high):
    return ([Fraction(x_low), Fraction(y_low), Fraction(z_low)], [Fraction(x_high), Fraction(y_high), Fraction(z_high)])


# Pair k takes the quarter k / 4 to (k + 1) / 4 in z, and the two halves of B in
# that quarter split it again.
QUARTER = Fraction(1, PAIRS)
BOX_ROOT = box(0, 8, 0, 1, 0, 1)
BOX_GROUP_A = box(0, 1, Fraction(1, 2), 1, 0, 1)
BOX_GROUP_B = box(2, 3, 0, 1, 0, 1)
BOX_LEAF = box(6, 7, 0, 1, 0, 1)
BOXES_A = [box(0, 1, Fraction(1, 2), 1, pair * QUARTER, (pair + 1) * QUARTER) for pair in range(PAIRS)]
BOXES_B = [box(2, 3, 0, 1, pair * QUARTER, (pair + 1) * QUARTER) for pair in range(PAIRS)]
HALVES_B = [[box(2, 3, 0, 1, pair * QUARTER, (pair + Fraction(1, 2)) * QUARTER),
             box(2, 3, 0, 1, (pair + Fraction(1, 2)) * QUARTER, (pair + 1) * QUARTER)] for pair in range(PAIRS)]

# Q0 to Q3, a filler, R0 to R3 and a burst ray, all along +y. Qk and Rk pass the
# middle of quarter k, and Rk the middle of the first half of Bk.
RAYS = ([(f"Q{pair}", 0.5, float((pair + Fraction(1, 2)) * QUARTER)) for pair in range(PAIRS)]
        + [("filler", 6.5, 0.5)]
        + [(f"R{pair}", 2.5, float((pair + Fraction(1, 4)) * QUARTER)) for pair in range(PAIRS)]
        + [("burst", 10.0, 0.5)])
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

    # the pairs, A below one group node and B below the other
    leaves_a = []
    first_b = []
    for pair in range(PAIRS):
        leaves_a.append(model.LEAF_BASE + 16 * len(leaves))
        by_line[LINES_A[pair]] = make_node([leaf(BOXES_A[pair])])
    for pair in range(PAIRS):
        first_b.append(model.LEAF_BASE + 16 * len(leaves))
        by_line[LINES_B[pair]] = make_node([leaf(half) for half in HALVES_B[pair]])
    by_line[GROUP_A] = make_node([(model.CHILD_INTERIOR, BOXES_A[pair], LINES_A[pair] << 6) for pair in range(PAIRS)])
    by_line[GROUP_B] = make_node([(model.CHILD_INTERIOR, BOXES_B[pair], LINES_B[pair] << 6) for pair in range(PAIRS)])
    root_leaf = leaf(BOX_LEAF)
    by_line[ROOT_LINE] = make_node([(model.CHILD_INTERIOR, BOX_GROUP_A, GROUP_A << 6),
                                    (model.CHILD_INTERIOR, BOX_GROUP_B, GROUP_B << 6), root_leaf], BOX_ROOT)

    tree = scenes.Tree()
    tree.by_line = by_line
    tree.nodes = [by_line[line] for line in sorted(by_line)]
    tree.node_count = len(tree.nodes)
    tree.root_address = ROOT_LINE << 6
    tree.leaf_addresses = leaves
    return tree, leaves_a, first_b, root_leaf[2]


def main():
    tree, leaves_a, first_b, root_leaf = build_tree()
    rays = [model.Ray.from_floats([x, -1.0, z], INVERSE, 0.0, 100.0) for _, x, z in RAYS]
    scene = scenes.Scene(NAME, None, tree, rays)
    analysis = scenes.analyze(scene)
    problems = analysis.problems()

    # one leaf each, or none for the burst ray
    expected = {"filler": [root_leaf], "burst": []}
    expected.update({f"Q{pair}": [leaves_a[pair]] for pair in range(PAIRS)})
    expected.update({f"R{pair}": [first_b[pair]] for pair in range(PAIRS)})
    lines_expected = {f"Q{pair}": {ROOT_LINE, GROUP_A, LINES_A[pair]} for pair in range(PAIRS)}
    lines_expected.update({f"R{pair}": {ROOT_LINE, GROUP_B, LINES_B[pair]} for pair in range(PAIRS)})
    for (name, _, _), record in zip(RAYS, analysis.records):
        requests = [address for address, _ in record.open_trace.requests]
        lines_read = {line for line, _ in record.open_trace.path}
        if requests != expected[name]:
            problems.append(f"ray {name} requests {[hex(address) for address in requests]}, "
                            f"expected {[hex(address) for address in expected[name]]}")
        if name in lines_expected and lines_read != lines_expected[name]:
            problems.append(f"ray {name} reads {sorted(hex(line) for line in lines_read)}, "
                            f"not {sorted(hex(line) for line in lines_expected[name])}")
    for pair in range(PAIRS):
        place = LINES_A[pair] % 256
        if LINES_B[pair] % 256 != place or sorted(line for line in tree.by_line if line % 256 == place) != [
                LINES_A[pair], LINES_B[pair]]:
            problems.append(f"place 0x{place:02x} does not hold A{pair} and B{pair} alone")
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
    write_hex(os.path.join(folder, "rays.hex"), f"{NAME} case, ray words ({', '.join(name for name, _, _ in RAYS)})",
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
