"""Write the testbench cases in tests/cases/ from the model's scenes."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtu_model as model
import scenes

CASES = ("workload", "misses", "deep", "parallel", "grazing", "boxes")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def write_hex(path, title, words, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"// made by model/gen_cases.py: {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def case_entries(analysis):
    """Allowed-leaf entries grouped by ray, each ray's in the order that the reference traversal
    requests them when tmax is never lowered, and the per-ray index words."""
    entries = []
    index_words = []
    for number, (ray, record) in enumerate(zip(analysis.scene.rays, analysis.records)):
        first = len(entries)
        # the model check has made sure that every must leaf is among these
        for address, _ in record.open_trace.requests:
            distance = record.distance[address]
            hit = distance != float("inf")
            flags = (1 if hit else 0) | (2 if address in record.must else 0)
            value = model.bits_from_float(distance) if hit else 0
            entries.append(number << 96 | address << 64 | flags << 32 | value)
        count = len(entries) - first
        if first >= 1 << 16 or count >= 1 << 16:
            raise ValueError("leaf entries exceed the 16-bit index")
        index_words.append(first << 16 | count)
    return entries, index_words


def write_case(name):
    scene = scenes.build_case(name)
    analysis = scenes.analyze(scene)
    problems = analysis.problems()
    if problems:
        for line in problems:
            print(f"{name}: {line}", file=sys.stderr)
        raise SystemExit(f"{name}: the model check fails, no case written")

    # leaves below the depth limit are never requested, so they are not marked must
    entries, index_words = case_entries(analysis)
    tree = scene.tree
    folder = os.path.join(ROOT, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    meta = [tree.root_address, tree.node_count, len(scene.rays), len(entries), model.NODE_BASE]
    write_hex(os.path.join(folder, "meta.hex"), f"{name} case, root, nodes, rays, leaf entries, node base",
              meta, 8)
    write_hex(os.path.join(folder, "nodes.hex"), f"{name} case, nodes from the node base",
              [node.encode() for node in tree.nodes], 128)
    write_hex(os.path.join(folder, "rays.hex"), f"{name} case, ray words",
              [ray.encode() for ray in scene.rays], 64)
    write_hex(os.path.join(folder, "rayleaf.hex"), f"{name} case, first leaf entry and count per ray",
              index_words, 8)
    write_hex(os.path.join(folder, "leaves.hex"),
              f"{name} case, ray, leaf address, flags, hit distance, in request order", entries, 32)
    write_hex(os.path.join(folder, "visits.hex"), f"{name} case, node visits per ray when tmax is never lowered",
              [record.open_trace.visits for record in analysis.records], 8)
    print(f"{name}: {analysis.summary()}, {len(entries)} entries")


def main():
    for name in sys.argv[1:] or CASES:
        write_case(name)


if __name__ == "__main__":
    main()
