"""Write the held_place case in tests/cases/ from the model: three nodes in one cache place under a root."""

import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtu_model as model
import scenes
from gen_cases import case_entries

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "held_place"

# Lines from the node base. A, B and C share place 0x00 and the root is alone at place 0x10.
# Bits [3:0] are zero in every line, so all four sit in bank 0 with either bank function.
LINES = {"root": 0x010, "A": 0x100, "B": 0x200, "C": 0x300}

# x range of each child of the root, whose boxes span [0, 1] in y and z
SPANS = {"A": (0, 1), "B": (2, 3), "C": (4, 5)}

# ray 0 needs B, and the others take A and C in turn
RAYS = [("B", 2.5, 0.25), ("A", 0.5, 0.25), ("C", 4.5, 0.25), ("A", 0.5, 0.75), ("C", 4.5, 0.75)]
INVERSE = (1000.0, 1.0, 1000.0)


def write_hex(path, title, words, digits, addresses=None):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"// made by model/held_case.py: {title}\n")
        for number, word in enumerate(words):
            if addresses is not None:
                handle.write(f"@{addresses[number]:x}\n")
            handle.write(f"{word:0{digits}x}\n")


def box(x_low, x_high, z_low, z_high):
    return ([Fraction(x_low), Fraction(0), Fraction(z_low)], [Fraction(x_high), Fraction(1), Fraction(z_high)])


def build_tree():
    """Root over A, B and C, each of them over two leaves split at z = 0.5."""
    base = model.NODE_BASE >> 6
    by_name = {}
    leaf_addresses = []
    for name in ("A", "B", "C"):
        low, high = SPANS[name]
        halves = [box(low, high, 0, Fraction(1, 2)), box(low, high, Fraction(1, 2), 1)]
        origin, exponent, quantized, _ = model.quantize(halves)
        node = model.Node(origin, exponent)
        for slot in range(2):
            address = model.LEAF_BASE + 16 * len(leaf_addresses)
            node.set_child(slot, model.CHILD_LEAF, *quantized[slot], address)
            leaf_addresses.append(address)
        by_name[name] = node

    origin, exponent, quantized, _ = model.quantize([box(*SPANS[name], 0, 1) for name in ("A", "B", "C")])
    root = model.Node(origin, exponent)
    for slot, name in enumerate(("A", "B", "C")):
        root.set_child(slot, model.CHILD_INTERIOR, *quantized[slot], (base + LINES[name]) << 6)
    by_name["root"] = root

    tree = scenes.Tree()
    tree.nodes = [by_name[name] for name in LINES]
    tree.node_count = len(tree.nodes)
    tree.root_address = (base + LINES["root"]) << 6
    tree.by_line = {base + LINES[name]: by_name[name] for name in LINES}
    tree.leaf_addresses = leaf_addresses
    return tree


def expected_path(name, z):
    """Lines that the ray reads and the one leaf that it requests."""
    base = model.NODE_BASE >> 6
    leaf = 2 * ("A", "B", "C").index(name) + (0 if z < 0.5 else 1)
    return [base + LINES["root"], base + LINES[name]], [model.LEAF_BASE + 16 * leaf]


def main():
    tree = build_tree()
    rays = [model.Ray.from_floats([x, -1.0, z], INVERSE, 0.0, 100.0) for _, x, z in RAYS]
    scene = scenes.Scene(NAME, None, tree, rays)
    analysis = scenes.analyze(scene)
    problems = analysis.problems()
    for number, ((name, _, z), record) in enumerate(zip(RAYS, analysis.records)):
        lines, leaves = expected_path(name, z)
        path = [line for line, _ in record.open_trace.path]
        requests = [address for address, _ in record.open_trace.requests]
        if path != lines or requests != leaves:
            problems.append(f"ray {number} reads {[hex(line) for line in path]} and requests "
                            f"{[hex(address) for address in requests]}, expected {[hex(line) for line in lines]} "
                            f"and {[hex(address) for address in leaves]}")
    if problems:
        for problem in problems:
            print(f"{NAME}: {problem}", file=sys.stderr)
        raise SystemExit(f"{NAME}: the model check fails, no case written")

    entries, index_words = case_entries(analysis)
    visits = [record.open_trace.visits for record in analysis.records]
    folder = os.path.join(ROOT, "tests", "cases", NAME)
    os.makedirs(folder, exist_ok=True)
    order = sorted(LINES, key=LINES.get)
    places = len({line % 256 for line in LINES.values()})
    meta = [tree.root_address, tree.node_count, len(rays), len(entries), model.NODE_BASE, places]
    write_hex(os.path.join(folder, "meta.hex"),
              f"{NAME} case, root, nodes, rays, leaf entries, node base, places", meta, 8)
    write_hex(os.path.join(folder, "nodes.hex"), f"{NAME} case, nodes at their lines from the node base",
              [tree.by_line[(model.NODE_BASE >> 6) + LINES[name]].encode() for name in order], 128,
              [LINES[name] for name in order])
    write_hex(os.path.join(folder, "rays.hex"), f"{NAME} case, ray words (B first, then A and C in turn)",
              [ray.encode() for ray in rays], 64)
    write_hex(os.path.join(folder, "rayleaf.hex"), f"{NAME} case, first leaf entry and count per ray",
              index_words, 8)
    write_hex(os.path.join(folder, "leaves.hex"),
              f"{NAME} case, ray, leaf address, flags, hit distance, in request order", entries, 32)
    write_hex(os.path.join(folder, "visits.hex"), f"{NAME} case, node visits per ray", visits, 8)
    print(f"{NAME}: {tree.node_count} nodes in {places} places, {len(tree.leaf_addresses)} leaves, {len(rays)} rays, "
          f"{sum(visits)} visits, {len(entries)} entries")


if __name__ == "__main__":
    main()
