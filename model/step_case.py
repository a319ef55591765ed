"""Write the dropped_step case in tests/cases/ from the model: lines A and B in one cache place under a root beside a deep subtree."""

import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtu_model as model
import scenes
from gen_cases import case_entries

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "dropped_step"

# Line addresses, not counted from the node base. A and B sit in place 0x00, and no
# other line has those bits [7:0], so both lie in bank 0 before and after the late change.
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

# Q passes S and then A along y, the filler the root's leaf, an S ray the nodes below S
# along z, and R crosses B alone. T runs along x through S and B, so it asks for B with
# the 61 leaf requests of the root's leaf and S already made. P passes A alone along z.
ALONG_X = (1.0, 1000.0, 1000.0)
ALONG_Y = (1000.0, 1.0, 1000.0)
ALONG_Z = (1000.0, 1000.0, 1.0)
RAYS = [("Q", (0.5, -1.0, 0.5), ALONG_Y),
        ("filler", (6.5, -1.0, 0.5), ALONG_Y),
        ("S", (0.5, 0.2, -1.0), ALONG_Z),
        ("R", (2.5, -1.0, 0.25), ALONG_Y),
        ("T", (-1.0, 0.2, 0.5), ALONG_X),
        ("P", (0.5, 0.75, -1.0), ALONG_Z)]


def write_hex(path, title, words, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"// made by model/step_case.py: {title}\n")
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

    # A and B, four leaves of their own box each
    by_line[LINE_A] = make_node([leaf(BOX_A) for _ in range(4)])
    leaves_a = leaves[len(below_s):]
    by_line[LINE_B] = make_node([leaf(BOX_B) for _ in range(4)])
    leaves_b = leaves[len(below_s) + 4:]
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
    return tree, below_s, leaves_a, leaves_b, root_leaf[2]


def main():
    tree, below_s, leaves_a, leaves_b, root_leaf = build_tree()
    rays = [model.Ray.from_floats(list(origin), inverse, 0.0, 100.0) for _, origin, inverse in RAYS]
    scene = scenes.Scene(NAME, None, tree, rays)
    analysis = scenes.analyze(scene)
    problems = analysis.problems()

    # leaves requested by each ray, the part below S in any order, and the lines of A and B that it reads
    expected = {"Q": ([], below_s, leaves_a, {LINE_A}),
                "filler": ([root_leaf], [], [], set()),
                "S": ([], below_s, [], set()),
                "R": ([], [], leaves_b, {LINE_B}),
                "T": ([root_leaf], below_s, leaves_b, {LINE_B}),
                "P": ([], [], leaves_a, {LINE_A})}
    for (name, _, _), record in zip(RAYS, analysis.records):
        before, below, after, pair_lines = expected[name]
        requests = [address for address, _ in record.open_trace.requests]
        lines_read = {line for line, _ in record.open_trace.path}
        middle = requests[len(before):len(requests) - len(after)]
        if (len(requests) != len(before) + len(below) + len(after) or requests[:len(before)] != before
                or sorted(middle) != below or requests[len(requests) - len(after):] != after):
            problems.append(f"ray {name} requests {len(requests)} leaves, not {len(before)}, then the {len(below)} "
                            f"below S and then {len(after)} of A or B")
        if lines_read & {LINE_A, LINE_B} != pair_lines:
            problems.append(f"ray {name} reads {sorted(hex(line) for line in lines_read & {LINE_A, LINE_B})} of A and B")
    place = LINE_A % 256
    if LINE_B % 256 != place or sorted(line for line in tree.by_line if line % 256 == place) != [LINE_A, LINE_B]:
        problems.append(f"place 0x{place:02x} does not hold A and B alone")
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
