"""Write the place-sharing cases in tests/cases/ from the model: trees whose node lines share few cache places."""

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtu_model as model
import scenes
from gen_cases import case_entries

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLACES = 256
NODE_LINES = 4096
SIZE = 64

# name: seed, places used, interior nodes per level, rays, ray length
CASES = {
    "one_place": (2814, 1, (1, 3, 12), 10, 64.0),
    "sixteen_places": (2711, 16, (1, 4, 16, 64, 171), 128, 24.0),
}


def write_hex(path, title, words, digits, addresses=None):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"// made by model/place_case.py: {title}\n")
        for number, word in enumerate(words):
            if addresses is not None:
                handle.write(f"@{addresses[number]:x}\n")
            handle.write(f"{word:0{digits}x}\n")


def leaf_box(rng, low, high):
    """A box inside a cell: a little off each side, and a random height."""
    side = high[0] - low[0]
    inset = [Fraction(rng.randrange(0, 9), 64) * side for _ in range(4)]
    bottom = Fraction(rng.randrange(0, 17))
    top = bottom + Fraction(rng.randrange(32, 49))
    return ([low[0] + inset[0], low[1] + inset[1], bottom], [high[0] - inset[2], high[1] - inset[3], top])


def quadrants(low, high):
    middle = [(low[axis] + high[axis]) / 2 for axis in range(2)]
    cells = []
    for corner in range(4):
        x = (low[0], middle[0]) if corner & 1 == 0 else (middle[0], high[0])
        y = (low[1], middle[1]) if corner & 2 == 0 else (middle[1], high[1])
        cells.append(([x[0], y[0]], [x[1], y[1]]))
    return cells


def build_tree(rng, interior):
    """A quadtree over the square, in breadth-first order: each level keeps the given count of
    interior cells, chosen at random among the children of the level above, and the other
    cells are leaves. Cells of the last level hold four leaves each."""
    cells = [([Fraction(0), Fraction(0)], [Fraction(SIZE), Fraction(SIZE)])]
    children = []
    leaves = []
    level_start = 0
    for level, count in enumerate(interior):
        level_end = len(cells)
        if level_end - level_start != count:
            raise ValueError(f"level {level}: {level_end - level_start} cells, expected {count}")
        candidates = [(node, low, high) for node in range(level_start, level_end)
                      for low, high in quadrants(*cells[node])]
        chosen = set(rng.sample(range(len(candidates)), interior[level + 1])) if level + 1 < len(interior) else set()
        for node in range(level_start, level_end):
            children.append([])
        for number, (node, low, high) in enumerate(candidates):
            if number in chosen:
                children[node].append(("interior", len(cells)))
                cells.append((low, high))
            else:
                children[node].append(("leaf", len(leaves)))
                leaves.append(leaf_box(rng, low, high))
        level_start = level_end
    return children, leaves


def place_lines(rng, node_count, places):
    """Line of each node: the root at the node base, the others spread over the places at random."""
    base = model.NODE_BASE >> 6
    slots = [tag * PLACES + place for tag in range(NODE_LINES // PLACES) for place in range(places)]
    if node_count > len(slots):
        raise ValueError("more nodes than lines in the places")
    rest = slots[1:]
    rng.shuffle(rest)
    return [base + slot for slot in ([slots[0]] + rest)[:node_count]]


def quantized_tree(children, leaves, lines):
    """Nodes quantized bottom up, so that every decoded box contains all boxes below it."""
    true_box = {("leaf", number): box for number, box in enumerate(leaves)}
    nodes = [None] * len(children)
    for index in range(len(children) - 1, -1, -1):
        entries = children[index]
        origin, exponent, quantized, decoded = model.quantize([true_box[entry] for entry in entries])
        node = model.Node(origin, exponent)
        for slot, (kind, number) in enumerate(entries):
            if kind == "interior":
                node.set_child(slot, model.CHILD_INTERIOR, *quantized[slot], lines[number] << 6)
            else:
                node.set_child(slot, model.CHILD_LEAF, *quantized[slot], model.LEAF_BASE + 16 * number)
        nodes[index] = node
        true_box[("interior", index)] = ([min(box[0][axis] for box in decoded) for axis in range(3)],
                                         [max(box[1][axis] for box in decoded) for axis in range(3)])
    tree = scenes.Tree()
    tree.nodes = nodes
    tree.node_count = len(nodes)
    tree.root_address = lines[0] << 6
    tree.by_line = dict(zip(lines, nodes))
    tree.leaf_addresses = [model.LEAF_BASE + 16 * number for number in range(len(leaves))]
    return tree


def make_rays(rng, count, length):
    """Rays from in and around the tree's box in any direction, each ending after the given length."""
    rays = []
    for _ in range(count):
        origin = [rng.uniform(-8, SIZE + 8), rng.uniform(-8, SIZE + 8), rng.uniform(0, SIZE)]
        direction = [rng.uniform(-1, 1) for _ in range(3)]
        scale = sum(value * value for value in direction) ** 0.5
        rays.append(scenes.make_ray(origin, [value / scale for value in direction], 0.0, length))
    return rays


def write_case(name):
    seed, places, interior, ray_count, length = CASES[name]
    rng = random.Random(seed)
    children, leaves = build_tree(rng, interior)
    lines = place_lines(rng, len(children), places)
    tree = quantized_tree(children, leaves, lines)
    scene = scenes.Scene(name, None, tree, make_rays(rng, ray_count, length))
    analysis = scenes.analyze(scene)
    problems = analysis.problems()
    if len({line % PLACES for line in lines}) != places:
        problems.append(f"the lines use {len({line % PLACES for line in lines})} places, expected {places}")
    if problems:
        for problem in problems:
            print(f"{name}: {problem}", file=sys.stderr)
        raise SystemExit(f"{name}: the model check fails, no case written")

    entries, index_words = case_entries(analysis)
    visits = [record.open_trace.visits for record in analysis.records]
    folder = os.path.join(ROOT, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    base = model.NODE_BASE >> 6
    order = sorted(range(len(lines)), key=lambda node: lines[node])
    meta = [tree.root_address, tree.node_count, len(scene.rays), len(entries), model.NODE_BASE, places]
    write_hex(os.path.join(folder, "meta.hex"),
              f"{name} case, root, nodes, rays, leaf entries, node base, places", meta, 8)
    write_hex(os.path.join(folder, "nodes.hex"), f"{name} case, nodes at their lines from the node base",
              [tree.nodes[node].encode() for node in order], 128, [lines[node] - base for node in order])
    write_hex(os.path.join(folder, "rays.hex"), f"{name} case, ray words", [ray.encode() for ray in scene.rays], 64)
    write_hex(os.path.join(folder, "rayleaf.hex"), f"{name} case, first leaf entry and count per ray",
              index_words, 8)
    write_hex(os.path.join(folder, "leaves.hex"), f"{name} case, ray, leaf address, flags, hit distance, in request order",
              entries, 32)
    write_hex(os.path.join(folder, "visits.hex"), f"{name} case, node visits per ray", visits, 8)
    lines_read = [len({line for line, _ in record.open_trace.path}) for record in analysis.records]
    print(f"{name}: {tree.node_count} nodes in {places} places, {len(leaves)} leaves, {len(scene.rays)} rays, "
          f"{sum(visits)} visits ({min(visits)} to {max(visits)} per ray), {min(lines_read)} to {max(lines_read)} "
          f"lines per ray, {len(entries)} entries")


def main():
    for name in sys.argv[1:] or CASES:
        write_case(name)


if __name__ == "__main__":
    main()
