"""Hand-worked cases for the reference model."""

import math
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import rtu_model as model
from rtu_model import Node, Ray, CHILD_INTERIOR, CHILD_LEAF, NODE_BASE, LEAF_BASE

INF = math.inf


def unit_node(children):
    """Node at the origin with a step of 1.0 on every axis; children are (kind, low, high, reference)."""
    node = Node([0, 0, 0], [127, 127, 127])
    for index, child in enumerate(children):
        node.set_child(index, *child)
    return node


def interval(ray, node, index, axis):
    terms = model.axis_terms(ray.origin[axis], ray.inverse[axis], node.origin[axis], node.exponent[axis])
    return model.child_interval(terms, node.low[index][axis], node.high[index][axis])


class BoxTest(unittest.TestCase):
    def test_positive_direction(self):
        # diff 1, base 1, scale 1: E = 9, B = 32, S = 8192, h = 2^-13
        # planes 2 and 4 sit at t = 3 and 5, widened by 1024 h = 0.125
        node = unit_node([(CHILD_LEAF, (2, 0, 0), (4, 1, 1), LEAF_BASE)])
        ray = Ray.from_floats((-1.0, 0.5, 0.5), (1.0, INF, INF), 0.0, 100.0)
        self.assertEqual(interval(ray, node, 0, 0), (2.875, 5.125))
        result = model.box_test(ray, node)
        self.assertEqual((result.entry[0], result.exit[0]), (2.875, 5.125))
        self.assertEqual(result.leaf_hits, [0])

    def test_negative_direction(self):
        # diff -10, base 5, scale -0.5: E = 8, B = 320, S = 8192, h = 2^-14
        # near uses qhigh 6 (t = 2), far uses qlow 2 (t = 4)
        node = unit_node([(CHILD_INTERIOR, (2, 0, 0), (6, 1, 1), NODE_BASE + 64)])
        ray = Ray.from_floats((10.0, 0.5, 0.5), (-0.5, INF, INF), 0.0, 100.0)
        self.assertEqual(interval(ray, node, 0, 0), (1.9375, 4.0625))

    def test_directed_rounding(self):
        # inverse 1 + 2^-10 + 2^-13 gives S = 8201; far units 2100471 (22 bits) round up
        # to 65640 * 2^-8, near units of qlow 255 (2098423) round down to 65575 * 2^-8
        inverse = 1.0 + 2.0 ** -10 + 2.0 ** -13
        node = Node([model.bits_from_float(1.0), 0, 0], [127, 127, 127])
        node.set_child(0, CHILD_LEAF, (0, 0, 0), (255, 1, 1), LEAF_BASE)
        node.set_child(1, CHILD_LEAF, (255, 0, 0), (255, 1, 1), LEAF_BASE + 16)
        ray = Ray.from_floats((0.0, 0.5, 0.5), (inverse, INF, INF), 0.0, 1000.0)
        self.assertEqual(interval(ray, node, 0, 0), (0.875, 256.40625))
        self.assertEqual(interval(ray, node, 1, 0)[0], 256.15234375)

    def test_origin_on_plane_parallel(self):
        # 0 * inf would be NaN; the axis is unbounded instead
        node = unit_node([(CHILD_LEAF, (0, 2, 0), (3, 5, 1), LEAF_BASE)])
        ray = Ray.from_floats((0.0, 2.0, 0.5), (INF, -INF, 1.0), 0.0, 100.0)
        self.assertEqual(interval(ray, node, 0, 1), (-INF, INF))
        self.assertIsNone(model.axis_terms(ray.origin[0], model.bits_from_float(math.nan), 0, 127))
        self.assertIsNone(model.axis_terms(ray.origin[0], model.bits_from_float(2.0 ** 64), 0, 127))
        result = model.box_test(ray, node)
        self.assertEqual(result.leaf_hits, [0])
        self.assertFalse(math.isnan(result.entry[0]) or math.isnan(result.exit[0]))

    def test_interval_ends(self):
        # 1 + 2^-23 keeps 16 fraction bits: down to 1, up to 1 + 2^-16
        self.assertEqual(model.round_compare_bits(0x3F80_0001, False), 1.0)
        self.assertEqual(model.round_compare_bits(0x3F80_0001, True), 1.0 + 2.0 ** -16)
        self.assertEqual(model.round_compare_bits(0x8000_0000, False), 0.0)
        self.assertEqual(model.round_compare_bits(0x0000_0001, True), 2.0 ** -126)
        self.assertEqual(model.round_compare_bits(0x8000_0001, False), -(2.0 ** -126))
        self.assertEqual(model.round_compare_bits(0x7F7F_FFFF, True), INF)
        self.assertEqual(model.round_compare_bits(0x7FC0_0000, False), -INF)
        self.assertEqual(model.round_compare_bits(0x7FC0_0000, True), INF)

    def test_ties(self):
        # children 1 and 3 have one box, so they tie on entry and keep index order
        near_box = ((2, 0, 0), (4, 1, 1))
        node = unit_node([(CHILD_INTERIOR, (6, 0, 0), (8, 1, 1), NODE_BASE + 64),
                          (CHILD_INTERIOR, *near_box, NODE_BASE + 128),
                          (model.CHILD_EMPTY, *near_box, 0),
                          (CHILD_INTERIOR, *near_box, NODE_BASE + 192)])
        ray = Ray.from_floats((-1.0, 0.5, 0.5), (1.0, INF, INF), 0.0, 100.0)
        self.assertEqual(model.box_test(ray, node).order, [1, 3, 0])

        # entry equal to exit still hits
        result = model.box_test(ray, node, model.bits_from_float(2.875))
        self.assertEqual(result.order, [1, 3])
        self.assertEqual(result.exit[1], result.entry[1])

    def test_leaf_order(self):
        # leaf hits leave in child order, whatever their entries
        node = unit_node([(CHILD_LEAF, (6, 0, 0), (8, 1, 1), LEAF_BASE),
                          (CHILD_LEAF, (4, 0, 0), (6, 1, 1), LEAF_BASE + 16),
                          (CHILD_LEAF, (2, 0, 0), (4, 1, 1), LEAF_BASE + 32)])
        ray = Ray.from_floats((-1.0, 0.5, 0.5), (1.0, INF, INF), 0.0, 100.0)
        result = model.box_test(ray, node)
        self.assertEqual(result.entry[:3], [6.875, 4.875, 2.875])
        self.assertEqual(result.leaf_hits, [0, 1, 2])
        trace = model.traverse(ray, {NODE_BASE >> 6: node}, NODE_BASE)
        self.assertEqual([address for address, _ in trace.requests], [LEAF_BASE, LEAF_BASE + 16, LEAF_BASE + 32])

    def test_inverted_slab(self):
        # diff 8192, base 8192, scale 1: E = 14, B = 8192, S = 256, h = 2^-8
        # qlow 136 and qhigh 128, each widened by 4, meet at 8324, which still hits
        node = unit_node([(CHILD_LEAF, (136, 0, 0), (128, 1, 1), LEAF_BASE)])
        ray = Ray.from_floats((-8192.0, 0.5, 0.5), (1.0, INF, INF), 0.0, 1e4)
        self.assertEqual(interval(ray, node, 0, 0), (8324.0, 8324.0))
        self.assertEqual(model.box_test(ray, node).leaf_hits, [0])
        bits = model.bits_from_float(8324.0)
        self.assertEqual(model.box_test(Ray(ray.origin, ray.inverse, bits, bits), node).leaf_hits, [0])

        # diff -132, base -132: E = 9, B = -4224, S = 8192, h = 2^-13
        # near and far are 3.875 and -3.875, equal in magnitude only, so the child is missed
        ray = Ray.from_floats((132.0, 0.5, 0.5), (1.0, INF, INF), -10.0, 10.0)
        self.assertEqual(interval(ray, node, 0, 0), (3.875, -3.875))
        self.assertEqual(model.box_test(ray, node).leaf_hits, [])

    def test_entry_below_tmin(self):
        # near -60.125 and -80.125; both entries are tmin -50, so the index decides
        node = unit_node([(CHILD_INTERIOR, (100, 0, 0), (150, 1, 1), NODE_BASE + 64),
                          (CHILD_INTERIOR, (80, 0, 0), (120, 1, 1), NODE_BASE + 128)])
        ray = Ray.from_floats((160.0, 0.5, 0.5), (1.0, INF, INF), -50.0, 1000.0)
        self.assertEqual(model.box_test(ray, node).order, [0, 1])
        ray = Ray.from_floats((160.0, 0.5, 0.5), (1.0, INF, INF), -100.0, 1000.0)
        self.assertEqual(model.box_test(ray, node).order, [1, 0])


def full_box(kind, reference):
    return kind, (0, 0, 0), (255, 255, 255), reference


def build(children_of):
    """Nodes from {index: [child spec]}, where a spec is ("node", index) or ("leaf", number)."""
    nodes = {}
    for index, children in children_of.items():
        specs = []
        for kind, number in children:
            if kind == "node":
                specs.append(full_box(CHILD_INTERIOR, NODE_BASE + 64 * number))
            else:
                specs.append(full_box(CHILD_LEAF, LEAF_BASE + 16 * number))
        nodes[(NODE_BASE >> 6) + index] = unit_node(specs)
    return nodes


def visited(trace):
    return [line - (NODE_BASE >> 6) for line, _ in trace.path]


RAY = Ray.from_floats((-1.0, 1.0, 1.0), (1.0, INF, INF), 0.0, 1000.0)


class Traversal(unittest.TestCase):
    def test_overflow_and_restart(self):
        # root 0; level 1: nodes 1 to 4; level 2: nodes 5 to 20, four leaves each
        children = {0: [("node", 1 + j) for j in range(4)]}
        for j in range(4):
            children[1 + j] = [("node", 5 + 4 * j + k) for k in range(4)]
        for k in range(16):
            children[5 + k] = [("leaf", 4 * k + m) for m in range(4)]
        trace = model.traverse(RAY, build(children), NODE_BASE)

        # node 1 pushes three more than fit, dropping nodes 4 and 3 that the restart finds again
        expected = [0, 1, 5, 6, 7, 8, 2, 9, 10, 11, 12, 0, 3, 13, 14, 15, 16, 4, 17, 18, 19, 20]
        self.assertEqual(visited(trace), expected)
        self.assertEqual(trace.restarts, 1)
        self.assertEqual(trace.overflows, 2)
        addresses = [address for address, _ in trace.requests]
        self.assertEqual(sorted(addresses), [LEAF_BASE + 16 * n for n in range(64)])
        self.assertFalse(trace.depth_error)

    def tree_with_redescent(self):
        # root 0 holds node 1 and leaf 99; node 1 holds nodes 2 to 5; those hold nodes 6 to 21
        children = {0: [("node", 1), ("leaf", 99)], 1: [("node", 2 + j) for j in range(4)]}
        for j in range(4):
            children[2 + j] = [("node", 6 + 4 * j + k) for k in range(4)]
        for k in range(16):
            children[6 + k] = [("leaf", 4 * k + m) for m in range(4)]
        return build(children)

    def test_redescent(self):
        trace = model.traverse(RAY, self.tree_with_redescent(), NODE_BASE)
        expected = [0, 1, 2, 6, 7, 8, 9, 3, 10, 11, 12, 13, 0, 1, 4, 14, 15, 16, 17, 5, 18, 19, 20, 21]
        self.assertEqual(visited(trace), expected)
        self.assertEqual(trace.restarts, 1)
        addresses = [address for address, _ in trace.requests]
        self.assertEqual(addresses.count(LEAF_BASE + 16 * 99), 1)
        self.assertEqual(len(addresses), 65)

    def test_culled_on_redescent(self):
        # leaf 99 answers t = 0.5 two visits late; from then on node 1 is culled and the
        # re-descent through the root finishes the ray
        def answer(address, leaf_tmax):
            if address == LEAF_BASE + 16 * 99:
                return True, model.bits_from_float(0.5)
            return False, 0

        trace = model.traverse(RAY, self.tree_with_redescent(), NODE_BASE, answer, delay=2)
        self.assertEqual(visited(trace), [0, 1, 2, 6, 7, 8, 9, 3, 0])
        self.assertEqual(trace.restarts, 1)
        self.assertEqual([address for address, _ in trace.requests], [LEAF_BASE + 16 * 99])
        self.assertEqual(model.float_from_bits(trace.tmax), 0.5)

    def test_depth_limit(self):
        # a chain of 21 nodes, each with a leaf; levels 19 and 20 are never visited
        children = {level: [("node", level + 1), ("leaf", level)] for level in range(20)}
        children[20] = [("leaf", 20)]
        trace = model.traverse(RAY, build(children), NODE_BASE)
        self.assertEqual(visited(trace), list(range(19)))
        self.assertTrue(trace.depth_error)
        self.assertEqual(sorted(address for address, _ in trace.requests),
                         [LEAF_BASE + 16 * level for level in range(19)])


class Encoding(unittest.TestCase):
    def test_node_round_trip(self):
        node = Node([model.bits_from_float(-1.5), model.bits_from_float(2.25), 0x3F80_0001], [120, 127, 254])
        node.set_child(0, CHILD_INTERIOR, (1, 2, 3), (4, 5, 6), 0x4000_0040)
        node.set_child(2, CHILD_LEAF, (0, 17, 200), (255, 18, 201), 0x8000_0010)
        node.set_child(3, 3, (9, 9, 9), (10, 10, 10), 0x1234_5678)
        word = node.encode()
        self.assertLess(word, 1 << 456)
        self.assertEqual((word >> 448) & 0xFF, 0b11_10_00_01)
        self.assertEqual((word >> 96) & 0xFF_FFFF, 0xFE_7F_78)
        self.assertEqual((word >> 128) & 0xFFFF_FFFF_FFFF, 0x06_05_04_03_02_01)
        self.assertEqual(Node.decode(word), node)
        self.assertEqual(Node.decode(word).encode(), word)

    def test_ray_round_trip(self):
        ray = Ray.from_floats((1.0, -2.0, 3.5), (INF, -0.25, 4.0), 0.0, 1000.0)
        word = ray.encode()
        self.assertEqual(word & 0xFFFF_FFFF, 0x3F80_0000)
        self.assertEqual((word >> 96) & 0xFFFF_FFFF, 0x7F80_0000)
        self.assertEqual(word >> 224, 0x447A_0000)
        self.assertEqual(Ray.decode(word), ray)


if __name__ == "__main__":
    unittest.main()
