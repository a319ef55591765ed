"""Write the box-plane case in tests/cases/planes/ from the model."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtu_model as model

NAME = "planes"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BANKS = 4
AXES = 3
CHILDREN = 4

# (qlo, qhi) of every child box on every axis. Each bit of a box byte is 1 in one
# pattern and 0 in another, so a bit stuck either way moves a plane in some node.
PATTERNS = ((0x00, 0xFF), (0xFF, 0xFF), (0x00, 0x00))

# Rays start 16 steps below the node on their own axis and leave the other two
# unbounded, so t is the plane position plus 16.
RAY_ORIGIN = -16.0
RAY_END = 1000.0
MARGIN = 0.5


def write_hex(path, title, words, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"// made by model/plane_case.py: {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def leaf_address(node, child):
    """Distinct addresses whose bits take both values across the case."""
    return (0x9E37_79B9 * (CHILDREN * node + child + 1)) & 0xFFFF_FFFF


def plane_node(number, low, high):
    node = model.Node([0, 0, 0], [127, 127, 127])
    for child in range(CHILDREN):
        node.set_child(child, model.CHILD_LEAF, (low,) * AXES, (high,) * AXES, leaf_address(number, child))
    return node


def plane_rays(low, high):
    """Per axis: tmax half a step below and above qlo, tmin half a step below and above qhi."""
    rays = []
    for axis in range(AXES):
        origin = [0.0] * AXES
        origin[axis] = RAY_ORIGIN
        inverse = [math.inf] * AXES
        inverse[axis] = 1.0
        low_t = low - RAY_ORIGIN
        high_t = high - RAY_ORIGIN
        for tmin, tmax in ((0.0, low_t - MARGIN), (0.0, low_t + MARGIN), (high_t - MARGIN, RAY_END),
                           (high_t + MARGIN, RAY_END)):
            rays.append(model.Ray.from_floats(origin, inverse, tmin, tmax))
    return rays


def requests(ray, node, line):
    trace = model.traverse(ray, {line: node}, line << 6)
    return [address for address, _ in trace.requests], trace.visits


def changed_byte(node, child, axis, side, value):
    word = model.Node.decode(node.encode())
    box = list(word.low[child] if side == 0 else word.high[child])
    box[axis] = value
    if side == 0:
        word.set_child(child, word.kind[child], box, word.high[child], word.reference[child])
    else:
        word.set_child(child, word.kind[child], word.low[child], box, word.reference[child])
    return word


def unseen_faults(bank_nodes):
    """Box bits of one bank that, stuck at 0 or at 1, change no ray's requests in any of its nodes."""
    cases = []
    for number, node in bank_nodes:
        line = (model.NODE_BASE >> 6) + number
        rays = plane_rays(node.low[0][0], node.high[0][0])
        cases.append((node, line, rays, [requests(ray, node, line)[0] for ray in rays]))
    missed = []
    for child in range(CHILDREN):
        for axis in range(AXES):
            for side in range(2):
                for bit in range(8):
                    for stuck in range(2):
                        seen = False
                        for node, line, rays, expected in cases:
                            byte = (node.low[child] if side == 0 else node.high[child])[axis]
                            if (byte >> bit) & 1 == stuck:
                                continue
                            other = changed_byte(node, child, axis, side, byte ^ (1 << bit))
                            if any(requests(ray, other, line)[0] != before for ray, before in zip(rays, expected)):
                                seen = True
                                break
                        if not seen:
                            missed.append(f"child {child} axis {axis} {'qlo' if side == 0 else 'qhi'} bit {bit} "
                                          f"stuck at {stuck}")
    return missed


def main():
    nodes = []
    rays = []
    entries = []
    index_words = []
    visits = []
    problems = []

    # node n sits at line n from the node base, so it is in bank n % 4
    for number in range(len(PATTERNS) * BANKS):
        low, high = PATTERNS[number // BANKS]
        node = plane_node(number, low, high)
        line = (model.NODE_BASE >> 6) + number
        group = plane_rays(low, high)
        for ray in group:
            addresses, count = requests(ray, node, line)
            if len(set(addresses)) != len(addresses):
                problems.append(f"node {number}: a leaf requested twice")
            first = len(entries)
            # must leaves, with no triangle to hit
            for address in addresses:
                entries.append(len(rays) << 96 | address << 64 | 2 << 32)
            index_words.append(first << 16 | (len(entries) - first))
            visits.append(count)
            rays.append(ray)
        nodes.append(node)

    for bank in range(BANKS):
        for missed in unseen_faults([(number, nodes[number]) for number in range(bank, len(nodes), BANKS)]):
            problems.append(f"bank {bank}: {missed} changes no request")

    if problems:
        for problem in problems:
            print(f"{NAME}: {problem}", file=sys.stderr)
        raise SystemExit(f"{NAME}: the model check fails, no case written")

    folder = os.path.join(ROOT, "tests", "cases", NAME)
    os.makedirs(folder, exist_ok=True)
    meta = [model.NODE_BASE, len(nodes), len(rays), len(entries), model.NODE_BASE, len(nodes)]
    write_hex(os.path.join(folder, "meta.hex"),
              f"{NAME} case, first root, nodes, rays, leaf entries, node base, roots", meta, 8)
    write_hex(os.path.join(folder, "nodes.hex"), f"{NAME} case, nodes from the node base, each a root",
              [node.encode() for node in nodes], 128)
    write_hex(os.path.join(folder, "rays.hex"), f"{NAME} case, ray words, an equal share for each root in turn",
              [ray.encode() for ray in rays], 64)
    write_hex(os.path.join(folder, "rayleaf.hex"), f"{NAME} case, first leaf entry and count per ray",
              index_words, 8)
    write_hex(os.path.join(folder, "leaves.hex"), f"{NAME} case, ray, leaf address, flags, hit distance",
              entries, 32)
    write_hex(os.path.join(folder, "visits.hex"), f"{NAME} case, node visits per ray", visits, 8)
    print(f"{NAME}: {len(nodes)} roots, {len(rays)} rays, {sum(visits)} visits, {len(entries)} entries, "
          f"every box bit stuck either way seen in every bank")


if __name__ == "__main__":
    main()
