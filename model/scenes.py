"""Generated triangle scenes, their quantized four-wide trees, rays and leaf answers."""

import math
import os
import random
from fractions import Fraction

# one numerical thread, set before numpy loads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

import rtu_model as model
from rtu_model import Ray, Node, round_binary32

MUST_MARGIN = 1e-9
LATE_ANSWER = 5
SLICE_COPIES = 4


# triangle generation

def height_field(rng, size, bumps):
    shapes = []
    for _ in range(bumps):
        shapes.append((rng.uniform(0, size), rng.uniform(0, size),
                       rng.uniform(0.1, 0.3) * size, rng.uniform(-0.15, 0.3) * size))

    def height(x, y):
        total = 0.0
        for centre_x, centre_y, radius, amplitude in shapes:
            distance = ((x - centre_x) * (x - centre_x) + (y - centre_y) * (y - centre_y)) / (radius * radius)
            if distance < 1.0:
                total += amplitude * (1.0 - distance) * (1.0 - distance)
        return total

    return height


def terrain(rng, cells, size, bumps):
    height = height_field(rng, size, bumps)
    spacing = size / cells
    grid = [[(i * spacing, j * spacing, round_binary32(height(i * spacing, j * spacing)))
             for j in range(cells + 1)] for i in range(cells + 1)]
    triangles = []
    for i in range(cells):
        for j in range(cells):
            a, b, c, d = grid[i][j], grid[i + 1][j], grid[i + 1][j + 1], grid[i][j + 1]
            triangles.append((a, b, c))
            triangles.append((a, c, d))
    return triangles, grid, spacing


def box_triangles(low, high):
    x0, y0, z0 = low
    x1, y1, z1 = high
    corner = [(x, y, z) for x in (x0, x1) for y in (y0, y1) for z in (z0, z1)]
    faces = [(0, 1, 3, 2), (4, 6, 7, 5), (0, 4, 5, 1), (2, 3, 7, 6), (0, 2, 6, 4), (1, 5, 7, 3)]
    triangles = []
    for a, b, c, d in faces:
        triangles.append((corner[a], corner[b], corner[c]))
        triangles.append((corner[a], corner[c], corner[d]))
    return triangles


def surface_height(grid, spacing, x, y):
    """Highest corner of the terrain cell under (x, y)."""
    cells = len(grid) - 1
    i = min(max(int(x / spacing), 0), cells - 1)
    j = min(max(int(y / spacing), 0), cells - 1)
    return max(grid[i][j][2], grid[i + 1][j][2], grid[i][j + 1][2], grid[i + 1][j + 1][2])


def objects(rng, grid, spacing, size, box_count, debris_count):
    triangles = []
    for _ in range(box_count):
        x = rng.uniform(0.05, 0.95) * size
        y = rng.uniform(0.05, 0.95) * size
        half = rng.uniform(0.01, 0.04) * size
        ground = surface_height(grid, spacing, x, y) - 0.2 * half
        top = ground + rng.uniform(0.5, 3.0) * half * 2
        triangles += box_triangles((x - half, y - half, ground), (x + half, y + half, top))
    for _ in range(debris_count):
        x = rng.uniform(0.0, 1.0) * size
        y = rng.uniform(0.0, 1.0) * size
        z = surface_height(grid, spacing, x, y) + rng.uniform(0.0, 0.2) * size
        reach = rng.uniform(0.005, 0.03) * size
        triangles.append(tuple((x + rng.uniform(-reach, reach), y + rng.uniform(-reach, reach),
                                z + rng.uniform(-reach, reach)) for _ in range(3)))
    return triangles


def as_array(triangles):
    array = numpy.array(triangles, dtype=numpy.float64)
    return array.astype(numpy.float32).astype(numpy.float64)


# rays

def inverse_of(direction):
    inverse = []
    for component in direction:
        if component == 0.0:
            inverse.append(math.copysign(math.inf, component))
        else:
            inverse.append(1.0 / component)
    return inverse


def make_ray(origin, direction, tmin, tmax):
    return Ray.from_floats([round_binary32(value) for value in origin],
                           [round_binary32(value) for value in inverse_of(direction)],
                           tmin, tmax)


def camera_rays(eye, corner, across, down, columns, rows, tmax):
    rays = []
    for row in range(rows):
        for column in range(columns):
            point = [corner[axis] + across[axis] * (column + 0.5) / columns
                     + down[axis] * (row + 0.5) / rows for axis in range(3)]
            direction = [point[axis] - eye[axis] for axis in range(3)]
            rays.append(make_ray(eye, direction, 0.0, tmax))
    return rays


def bounce_rays(rng, grid, spacing, size, count, tmax):
    rays = []
    for _ in range(count):
        x = rng.uniform(0.02, 0.98) * size
        y = rng.uniform(0.02, 0.98) * size
        z = surface_height(grid, spacing, x, y) + 0.01 * size
        direction = (rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(0.05, 1))
        rays.append(make_ray((x, y, z), direction, 0.0, tmax))
    return rays


# tree building

class Binary:
    __slots__ = ("triangles", "left", "right", "low", "high")

    def __init__(self, low, high, triangles=None, left=None, right=None):
        self.low = low
        self.high = high
        self.triangles = triangles
        self.left = left
        self.right = right

    def area(self):
        extent = self.high - self.low
        return 2.0 * (extent[0] * extent[1] + extent[1] * extent[2] + extent[2] * extent[0])


def surface_areas(low, high):
    extent = high - low
    return 2.0 * (extent[:, 0] * extent[:, 1] + extent[:, 1] * extent[:, 2]
                  + extent[:, 2] * extent[:, 0])


def sah_split(low, high, centroid, indices, parent_area):
    count = len(indices)
    best = None
    for axis in range(3):
        order = indices[numpy.argsort(centroid[indices, axis], kind="stable")]
        ordered_low = low[order]
        ordered_high = high[order]
        left_area = surface_areas(numpy.minimum.accumulate(ordered_low, axis=0),
                                  numpy.maximum.accumulate(ordered_high, axis=0))[:-1]
        right_area = surface_areas(numpy.minimum.accumulate(ordered_low[::-1], axis=0)[::-1],
                                   numpy.maximum.accumulate(ordered_high[::-1], axis=0)[::-1])[1:]
        left_count = numpy.arange(1, count)
        cost = left_area * left_count + right_area * (count - left_count)
        position = int(numpy.argmin(cost))
        if best is None or cost[position] < best[0]:
            best = (cost[position], order[:position + 1], order[position + 1:])
    return 1.0 + best[0] / parent_area, best[1], best[2]


def middle_split(centroid, indices):
    spread = centroid[indices].max(axis=0) - centroid[indices].min(axis=0)
    axis = int(numpy.argmax(spread))
    values = centroid[indices, axis]
    middle = (values.min() + values.max()) / 2
    left = indices[values < middle]
    right = indices[values >= middle]
    if len(left) == 0 or len(right) == 0:
        order = indices[numpy.argsort(values, kind="stable")]
        left, right = order[:len(order) // 2], order[len(order) // 2:]
    return left, right


def build_binary(low, high, centroid, indices, method, leaf_size):
    node_low = low[indices].min(axis=0)
    node_high = high[indices].max(axis=0)
    count = len(indices)
    if count <= 1:
        return Binary(node_low, node_high, triangles=indices)
    if method == "middle":
        if count <= leaf_size:
            return Binary(node_low, node_high, triangles=indices)
        left, right = middle_split(centroid, indices)
    else:
        extent = node_high - node_low
        area = 2.0 * (extent[0] * extent[1] + extent[1] * extent[2] + extent[2] * extent[0])
        if area <= 0.0:
            order = indices[numpy.argsort(centroid[indices, 0], kind="stable")]
            left, right = order[:count // 2], order[count // 2:]
        else:
            cost, left, right = sah_split(low, high, centroid, indices, area)
            if count <= leaf_size and count <= cost:
                return Binary(node_low, node_high, triangles=indices)
    return Binary(node_low, node_high,
                  left=build_binary(low, high, centroid, left, method, leaf_size),
                  right=build_binary(low, high, centroid, right, method, leaf_size))


def widen(binary):
    """Children of a four-wide node: open the largest interior child until there are four."""
    if binary.triangles is not None:
        return [binary]
    children = [binary.left, binary.right]
    while len(children) < 4:
        interior = [index for index, child in enumerate(children) if child.triangles is None]
        if not interior:
            break
        pick = max(interior, key=lambda index: (children[index].area(), -index))
        opened = children[pick]
        children[pick:pick + 1] = [opened.left, opened.right]
    return children


class Tree:
    pass


def build_tree(triangles, method, leaf_size):
    low = triangles.min(axis=1)
    high = triangles.max(axis=1)
    centroid = (low + high) / 2
    root = build_binary(low, high, centroid, numpy.arange(len(triangles)), method, leaf_size)

    # breadth-first layout
    wide = [root]
    levels = [0]
    children = []
    leaf_triangles = []
    leaf_level = []
    position = 0
    while position < len(wide):
        entries = []
        for child in widen(wide[position]):
            if child.triangles is None:
                entries.append(("interior", len(wide)))
                wide.append(child)
                levels.append(levels[position] + 1)
            else:
                entries.append(("leaf", len(leaf_triangles)))
                leaf_triangles.append([int(index) for index in child.triangles])
                leaf_level.append(levels[position])
        children.append(entries)
        position += 1
    if len(wide) > 4096:
        raise ValueError("tree larger than the testbench node memory")

    # quantize bottom up, so every decoded box contains all boxes below it
    true_box = {}
    for leaf, members in enumerate(leaf_triangles):
        true_box[("leaf", leaf)] = ([Fraction(float(low[members, axis].min())) for axis in range(3)],
                                    [Fraction(float(high[members, axis].max())) for axis in range(3)])
    nodes = [None] * len(wide)
    leaf_boxes = [None] * len(leaf_triangles)
    for index in range(len(wide) - 1, -1, -1):
        entries = children[index]
        origin, exponent, quantized, decoded = model.quantize([true_box[entry] for entry in entries])
        node = Node(origin, exponent)
        for slot, entry in enumerate(entries):
            kind, number = entry
            if kind == "interior":
                node.set_child(slot, model.CHILD_INTERIOR, *quantized[slot],
                               model.NODE_BASE + 64 * number)
            else:
                node.set_child(slot, model.CHILD_LEAF, *quantized[slot], model.LEAF_BASE + 16 * number)
                leaf_boxes[number] = decoded[slot]
        nodes[index] = node
        box_low = [min(box[0][axis] for box in decoded) for axis in range(3)]
        box_high = [max(box[1][axis] for box in decoded) for axis in range(3)]
        true_box[("interior", index)] = (box_low, box_high)

    tree = Tree()
    tree.nodes = nodes
    tree.node_count = len(nodes)
    tree.root_address = model.NODE_BASE
    tree.by_line = {(model.NODE_BASE >> 6) + index: node for index, node in enumerate(nodes)}
    tree.levels = levels
    tree.depth = max(levels)
    tree.leaf_triangles = leaf_triangles
    tree.leaf_level = leaf_level
    tree.leaf_boxes = leaf_boxes
    tree.leaf_addresses = [model.LEAF_BASE + 16 * leaf for leaf in range(len(leaf_triangles))]
    tree.leaf_low = numpy.array([[float(value) for value in box[0]] for box in leaf_boxes])
    tree.leaf_high = numpy.array([[float(value) for value in box[1]] for box in leaf_boxes])
    return tree


# scenes

class Scene:
    def __init__(self, name, triangles, tree, rays):
        self.name = name
        self.triangles = triangles
        self.tree = tree
        self.rays = rays


def workload_geometry():
    rng = random.Random(1201)
    size = 16.0
    ground, grid, spacing = terrain(rng, 14, size, 8)
    triangles = as_array(ground + objects(rng, grid, spacing, size, 8, 96))
    return rng, size, grid, spacing, triangles


def workload_scene():
    rng, size, grid, spacing, triangles = workload_geometry()
    tree = build_tree(triangles, "sah", 4)
    rays = camera_rays((-4.0, -4.0, 8.0), (1.0, 15.0, 0.0), (14.0, 0.0, 0.0), (0.0, -14.0, 0.0),
                       16, 16, 1000.0)
    rays += bounce_rays(rng, grid, spacing, size, 128, 30.0)
    return Scene("workload", triangles, tree, rays)


def misses_scene():
    rng = random.Random(2207)
    size = 64.0
    ground, grid, spacing = terrain(rng, 56, size, 24)
    triangles = as_array(ground + objects(rng, grid, spacing, size, 120, 1500))
    tree = build_tree(triangles, "sah", 4)
    rays = camera_rays((-10.0, -10.0, 30.0), (-4.0, 68.0, 0.0), (72.0, 0.0, 0.0), (0.0, -72.0, 0.0),
                       12, 12, 1000.0)
    rays += bounce_rays(rng, grid, spacing, size, 48, 60.0)
    return Scene("misses", triangles, tree, rays)


def deep_scene():
    """Clusters of four triangles at scales shrinking by 0.4 toward the origin."""
    rng = random.Random(3301)
    triangles = []
    scale = 1.0
    for _ in range(24):
        for offset in (0.95, 0.983, 1.017, 1.05):
            x = offset * scale
            triangles.append(((x, -0.5 * scale, -0.5 * scale), (x, 1.5 * scale, -0.5 * scale),
                              (x, -0.5 * scale, 1.5 * scale)))
        scale *= 0.4
    triangles = as_array(triangles)
    tree = build_tree(triangles, "middle", 1)
    rays = []
    for index in range(16):
        slope_y = 0.0 if index < 4 else rng.uniform(-0.3, 0.3)
        slope_z = 0.0 if index < 2 else rng.uniform(-0.3, 0.3)
        rays.append(make_ray((-1.0, -slope_y, -slope_z), (1.0, slope_y, slope_z), 0.0, 100.0))
    for index in range(8):
        slope_y = 0.0 if index < 2 else rng.uniform(-0.3, 0.3)
        slope_z = rng.uniform(-0.3, 0.3)
        rays.append(make_ray((2.0, 2.0 * slope_y, 2.0 * slope_z), (-1.0, -slope_y, -slope_z), 0.0, 100.0))

    # the same rays three times more, each time one place later, so that every ray meets
    # every slice when the unit hands rays to the slices in turn
    first = list(rays)
    for shift in range(1, SLICE_COPIES):
        rays += first[-shift:] + first[:-shift]
    return Scene("deep", triangles, tree, rays)


def parallel_scene():
    rng, size, grid, spacing, triangles = workload_geometry()
    tree = build_tree(triangles, "sah", 4)
    rays = []

    # straight down, both zero signs
    for index in range(8):
        x = rng.uniform(0, size)
        y = rng.uniform(0, size)
        signs = (1.0 if index & 1 else -1.0, 1.0 if index & 2 else -1.0)
        rays.append(make_ray((x, y, 12.0), (math.copysign(0.0, signs[0]), math.copysign(0.0, signs[1]), -1.0),
                             0.0, 1000.0))

    # level in one axis
    for index in range(16):
        z = rng.uniform(0.0, 3.0)
        if index & 1:
            origin = (-1.0, rng.uniform(0, size), z)
            direction = (1.0, rng.uniform(-0.5, 0.5), math.copysign(0.0, -1.0 if index & 2 else 1.0))
        else:
            origin = (rng.uniform(0, size), size + 1.0, rng.uniform(1.0, 4.0))
            direction = (0.0, -1.0, rng.uniform(-0.3, -0.02))
        rays.append(make_ray(origin, direction, 0.0, 1000.0))

    # along one axis
    for index in range(8):
        z = rng.uniform(0.0, 3.0)
        across = rng.uniform(0, size)
        forward = 1.0 if index & 1 else -1.0
        start = -1.0 if forward > 0 else size + 1.0
        if index & 2:
            rays.append(make_ray((start, across, z), (forward, 0.0, 0.0), 0.0, 1000.0))
        else:
            rays.append(make_ray((across, start, z), (0.0, forward, 0.0), 0.0, 1000.0))

    # origin on a quantized plane of the parallel axes
    candidates = []
    for node in tree.nodes:
        for slot in range(4):
            if node.kind[slot] == model.CHILD_EMPTY:
                continue
            low, high = node.child_box(slot)
            for plane in (low, high):
                if all(Fraction(round_binary32(float(value))) == value for value in plane):
                    candidates.append([float(value) for value in plane])
    for index in range(8):
        plane = candidates[rng.randrange(len(candidates))]
        if index & 1:
            rays.append(make_ray((plane[0], plane[1], 12.0), (0.0, -0.0, -1.0), 0.0, 1000.0))
        else:
            rays.append(make_ray((-1.0, plane[1], plane[2]), (1.0, 0.0, 0.0), 0.0, 1000.0))
    return Scene("parallel", triangles, tree, rays)


# rays on the box test's own hit boundary

GRAZING_BASE_RAYS = 600
GRAZING_PER_BUCKET = 7
GRAZING_MOVES = 4


def plane_units(terms, low, high):
    """Widened near and far of one axis in fine units, before the compare rounding."""
    coarse_units, scale_units, _, negative = terms
    base_units = coarse_units << model.FINE_BITS
    if negative:
        return base_units - high * scale_units - model.WIDEN, base_units - low * scale_units + model.WIDEN
    return base_units + low * scale_units - model.WIDEN, base_units + high * scale_units + model.WIDEN


def next_binary32(value, steps):
    bits = model.bits_from_float(value)
    if value == 0.0:
        return value
    return model.float_from_bits(bits + steps)


def coarse_moves(origin_bits, inverse_bits, plane_bits, exponent):
    """Whether the coarse term B of an axis moves when the difference or the product is one
    binary32 step off, the size of error that the axis unit's rounding could make."""
    terms = model.axis_terms(origin_bits, inverse_bits, plane_bits, exponent)
    inverse = model.float_from_bits(inverse_bits)
    difference = model.round_flush(model.float_from_bits(plane_bits) - model.float_from_bits(origin_bits))
    coarse, power = terms[2], terms[2] - model.COARSE_BITS
    for steps in (-1, 1):
        for base in (model.round_flush(next_binary32(difference, steps) * inverse),
                     next_binary32(model.round_flush(difference * inverse), steps)):
            if base != 0.0 and math.isfinite(base) and abs(base) < math.ldexp(1.0, coarse):
                if math.floor(base / math.ldexp(1.0, power)) != terms[0]:
                    return True
    return False


def boundary_candidates(tree, rays):
    """Leaf children whose entry or exit is set by one plane, keyed by (lane, axis, plane, side).

    Each candidate is (fine-unit magnitude, ray, node line, child, bound value, coarse moves).
    """
    found = {}
    for ray in rays:
        trace = model.traverse(ray, tree.by_line, tree.root_address)
        for line in sorted(set(line for line, _ in trace.path)):
            node = tree.by_line[line]
            result = model.box_test(ray, node)
            terms = [model.axis_terms(ray.origin[axis], ray.inverse[axis], node.origin[axis], node.exponent[axis])
                     for axis in range(3)]
            for child in range(4):
                if not result.hit[child] or node.kind[child] != model.CHILD_LEAF:
                    continue
                for axis in range(3):
                    if terms[axis] is None:
                        continue
                    near_units, far_units = plane_units(terms[axis], node.low[child][axis], node.high[child][axis])
                    near, far = model.child_interval(terms[axis], node.low[child][axis], node.high[child][axis])
                    negative = terms[axis][3]
                    binding = [(side, value, units) for side, value, units, bound
                               in (("near", near, near_units, result.entry[child]),
                                   ("far", far, far_units, result.exit[child])) if value == bound and value > 0]
                    if not binding:
                        continue
                    moves = coarse_moves(ray.origin[axis], ray.inverse[axis], node.origin[axis], node.exponent[axis])
                    for side, value, units in binding:
                        key = (child % 2, axis, negative, side)
                        found.setdefault(key, []).append((abs(units), ray, line, child, value, moves))
    return found


def boundary_pair(ray, side, bound):
    """Two rays whose interval is one point: exactly on a bound, and one compare step outside it.

    Compare floats keep 17 significant bits, so the next one is 128 binary32 steps away. A point
    interval keeps the traversal to the few boxes around that point.
    """
    bits = model.bits_from_float(bound)
    outside = bits - 128 if side == "near" else bits + 128
    return Ray(ray.origin, ray.inverse, bits, bits), Ray(ray.origin, ray.inverse, outside, outside)


def boundary_rays(tree, rays):
    """Pairs of rays on both sides of the hit boundary of one leaf child, for every lane, axis,
    direction sign and side. A small fine-unit magnitude keeps the compare rounding exact, so an
    error of one fine step moves the result, and a spread of magnitudes exercises every shift.
    Where one binary32 step in the axis terms moves B, a rounding error there shows as well."""
    found = boundary_candidates(tree, rays)
    chosen = []
    for key in sorted(found):
        by_width = {}
        for candidate in sorted(found[key], key=lambda item: item[0]):
            by_width.setdefault(candidate[0].bit_length(), []).append(candidate)
        widths = sorted(by_width)
        spread = sorted(set(widths[(len(widths) - 1) * step // (GRAZING_PER_BUCKET - 2)]
                            for step in range(GRAZING_PER_BUCKET - 1)))
        picks = by_width[widths[0]][1:2] + [by_width[width][0] for width in spread]
        picks += [candidate for candidate in found[key] if candidate[5]][:GRAZING_MOVES]
        for _, ray, line, child, bound, _ in picks:
            hit_ray, miss_ray = boundary_pair(ray, key[3], bound)
            if pair_shows(tree, hit_ray, miss_ray, line, child):
                chosen += [hit_ray, miss_ray]
    return chosen


def pair_shows(tree, hit_ray, miss_ray, line, child):
    """Whether the hit ray requests the child and the miss ray visits its node without doing so."""
    address = tree.by_line[line].reference[child]
    hit_trace = model.traverse(hit_ray, tree.by_line, tree.root_address)
    miss_trace = model.traverse(miss_ray, tree.by_line, tree.root_address)
    hit_requests = [request for request, _ in hit_trace.requests]
    miss_requests = [request for request, _ in miss_trace.requests]
    if address not in hit_requests or address in miss_requests:
        return False
    return line in [visit for visit, _ in miss_trace.path]


# Rays aimed at single roundings of the axis terms. Each one meets a leaf box on one
# plane of one axis, and the two other axes run at unit speed through the middle of
# the box, so that only the chosen axis decides the hit.

ROUNDING_LEAVES = 6


def leaf_children(tree):
    """(node line, child) of every leaf child, in line order."""
    found = []
    for line in sorted(tree.by_line):
        node = tree.by_line[line]
        for child in range(4):
            if node.kind[child] == model.CHILD_LEAF:
                found.append((line, child))
    return found


def placed_ray(node, child, axis, origin, inverse, bound, start=None):
    """A ray with the given origin and inverse on one axis whose point at bound lies in the
    middle of the child's box on the other two axes."""
    low, high = node.child_box(child)
    origins = []
    inverses = []
    for other in range(3):
        if other == axis:
            origins.append(origin)
            inverses.append(inverse)
        else:
            origins.append(float((low[other] + high[other]) / 2) - bound)
            inverses.append(1.0)
    return Ray.from_floats(origins, inverses, bound if start is None else start, bound)


def plane_pair(tree, line, child, axis, origin, inverse, side):
    """Rays on and just outside one widened plane of a leaf child, or None when they do
    not single it out."""
    node = tree.by_line[line]
    origin = round_binary32(origin)
    if not math.isfinite(origin):
        return None
    terms = model.axis_terms(model.bits_from_float(origin), model.bits_from_float(inverse),
                             node.origin[axis], node.exponent[axis])
    if terms is None:
        return None
    near, far = model.child_interval(terms, node.low[child][axis], node.high[child][axis])
    bound = near if side == "near" else far
    if bound == 0.0 or not abs(bound) < 1e6:
        return None
    hit_ray, miss_ray = boundary_pair(placed_ray(node, child, axis, origin, inverse, bound), side, bound)
    if not pair_shows(tree, hit_ray, miss_ray, line, child):
        return None
    return [hit_ray, miss_ray]


def exact_origin(plane_bits, difference):
    """Origin whose difference from the plane is exactly difference, or None."""
    plane = model.float_from_bits(plane_bits)
    origin = round_binary32(plane - difference)
    if not math.isfinite(origin) or Fraction(plane) - Fraction(origin) != Fraction(difference):
        return None
    return origin


def first_pairs(tree, attempts, count):
    """The first count pairs that single out their child, from (line, child, axis, origin,
    inverse, side) attempts."""
    chosen = []
    for attempt in attempts:
        pair = plane_pair(tree, *attempt)
        if pair:
            chosen.append(pair)
            if len(chosen) == count:
                break
    return chosen


def coarse_units(difference, inverse, exponent):
    """B of an axis for a given difference, as the axis terms compute it."""
    base = model.round_flush(difference * inverse)
    if base == 0.0 or not math.isfinite(base):
        return None
    fraction, power = math.frexp(abs(base))
    scale_power = (model.bits_from_float(inverse) >> 23 & 0xFF) + exponent - 254
    coarse = max(power - 1, scale_power + model.FINE_BITS) + 1
    return math.floor(Fraction(base) / Fraction(2) ** (coarse - model.COARSE_BITS))


def exact_product_attempts(tree, axes, inverse, mantissas, step_powers, sign):
    """Attempts whose difference is sign * mantissa * 2^(step power - 23) steps of the node,
    so that the product with an inverse of few bits is exact or an exact tie."""
    for line, child in leaf_children(tree):
        node = tree.by_line[line]
        for axis in axes:
            step = math.ldexp(1.0, node.exponent[axis] - 127)
            for mantissa in mantissas:
                for power in step_powers:
                    difference = sign * math.ldexp(mantissa, power - 23) * step
                    origin = exact_origin(node.origin[axis], difference)
                    if origin is None:
                        continue
                    for side in ("far", "near"):
                        yield line, child, axis, origin, inverse, side


def tie_mantissa(shift, remainder):
    """An odd 24-bit mantissa M with 3 M = remainder modulo 2^(11 + shift), so that
    1.5 M lies half a unit beside a multiple of the coarse step."""
    period = 1 << (11 + shift)
    for multiple in range((3 << 22) // period, (1 << 25) // period):
        value = multiple * period + remainder
        if value % 3 == 0 and (value // 3) % 2 == 1 and (1 << 23) <= value // 3 < (1 << 24) * 2 // 3:
            return value // 3
    raise ValueError("no tie mantissa")


def product_rays(tree):
    """Differences and inverses whose product is exact, or an exact tie of round to nearest
    even, with B on the edge of its next value."""
    chosen = []
    # a negative base of a whole number of coarse units, so that any lost bit would move B
    for shift in range(1, 8):
        mantissa = (1 << 23) | (1 << (16 + shift))
        attempts = exact_product_attempts(tree, (0, 1, 2), 1.0, [mantissa], [8 - shift], -1.0)
        chosen += first_pairs(tree, attempts, 2)
    # a far origin whose product lies a few units below the next coarse step
    mantissa = (1 << 23) | (1 << 12) | 0x3C0
    for inverse, sign in ((1.0, 1.0), (-1.0, -1.0)):
        attempts = exact_product_attempts(tree, (0, 1, 2), inverse, [mantissa], [8, 9], sign)
        chosen += first_pairs(tree, attempts, 2)
    # ties of the product, in both directions from the coarse step
    for inverse, sign, shift in ((1.5, 1.0, 0), (-1.5, -1.0, 0), (1.5, -1.0, 2), (1.5, -1.0, 5)):
        mantissas = [tie_mantissa(shift, -1), tie_mantissa(shift, 1)]
        attempts = exact_product_attempts(tree, (0, 1, 2), inverse, mantissas, [8 - shift], sign)
        chosen += first_pairs(tree, attempts, 3)
    return chosen


def tie_rays(tree):
    """Origins whose bits below the round bit of the difference are few and nonzero, above
    an exact tie, with an inverse under which the tie rounded to even would move B. A sticky
    bit lost in the alignment then shows."""
    rng = random.Random(83)
    chosen = []
    patterns = ((17, (1 << 23) | (1 << 16) | (1 << 8)), (17, (1 << 23) | (1 << 16) | (1 << 10)),
                (12, (1 << 23) | (1 << 11) | (1 << 8)))
    for line, child in leaf_children(tree):
        node = tree.by_line[line]
        plane = model.float_from_bits(node.origin[0])
        if plane <= 0.0 or node.origin[0] & 1 or not node.origin[0] & 0x7F_FFFF:
            continue
        _, power = math.frexp(plane)
        for lag, mantissa in patterns:
            origin = math.ldexp(mantissa, power - 1 - lag - 23)
            difference = model.round_flush(plane - origin)
            other = next_binary32(difference, 1)
            for _ in range(400):
                inverse = round_binary32(rng.uniform(1.0, 2.0))
                if coarse_units(difference, inverse, node.exponent[0]) != coarse_units(other, inverse,
                                                                                        node.exponent[0]):
                    chosen += first_pairs(tree, [(line, child, 0, origin, inverse, side)
                                                 for side in ("near", "far")], 1)
                    break
        if len(chosen) >= ROUNDING_LEAVES:
            break
    return chosen


def near_position_rays(tree):
    """Origins just outside a near plane, so that the widened near position is a few dozen
    fine steps, on both sides of zero. The inverse carries low bits, so that q S is not a
    whole number of coarse steps."""
    chosen = []
    counts = {}
    for line, child in leaf_children(tree):
        node = tree.by_line[line]
        step = Fraction(2) ** (node.exponent[0] - 127)
        origin_x = Fraction(model.float_from_bits(node.origin[0]))
        for sign in (1, -1):
            key = (child % 2, sign)
            if counts.get(key, 0) >= 2:
                continue
            plane = origin_x + step * (node.low[child][0] if sign > 0 else node.high[child][0])
            for extra in range(1, 512, 3):
                origin = float(plane - sign * (model.WIDEN + 80 * (extra % 2)) * step / (1 << 13))
                inverse = sign * (1.0 + extra / (1 << 13))
                origin_bits = model.bits_from_float(round_binary32(origin))
                terms = model.axis_terms(origin_bits, model.bits_from_float(inverse), node.origin[0], node.exponent[0])
                if terms is None:
                    continue
                units = plane_units(terms, node.low[child][0], node.high[child][0])[0]
                if not 32 <= abs(units) < 128:
                    continue
                pair = plane_pair(tree, line, child, 0, origin, inverse, "near")
                if pair:
                    chosen.append(pair)
                    counts[key] = counts.get(key, 0) + 1
                    break
    return chosen


def unbounded_rays(tree):
    """Rays whose product on one axis overflows binary32 although the inverse is below 2^64,
    so that the axis bounds no box."""
    chosen = []
    for axis in range(3):
        for line, child in leaf_children(tree)[::7][:3]:
            node = tree.by_line[line]
            for sign in (1.0, -1.0):
                ray = placed_ray(node, child, axis, -sign * 2.0 ** 100, sign * 2.0 ** 40, 1.0)
                trace = model.traverse(ray, tree.by_line, tree.root_address)
                if node.reference[child] in [request for request, _ in trace.requests] and len(trace.path) < 40:
                    chosen.append([ray])
    return chosen


def behind_rays(tree):
    """Rays with a negative interval that ends at minus the near key of child 0 ahead of the
    origin, so that only the sign separates that key from tmax."""
    chosen = []
    for line, child in leaf_children(tree):
        if child != 0 or len(chosen) >= ROUNDING_LEAVES:
            continue
        node = tree.by_line[line]
        step = Fraction(2) ** (node.exponent[0] - 127)
        plane = Fraction(model.float_from_bits(node.origin[0])) + step * node.low[0][0]
        origin = round_binary32(float(plane - step / 2))
        probe = placed_ray(node, 0, 0, origin, 1.0, 0.0, -1e30)
        near = model.box_test(probe, node).entry[0]
        if not 0.0 < near < 1e6:
            continue
        ray = Ray(probe.origin, probe.inverse, probe.tmin, model.bits_from_float(-near))
        trace = model.traverse(ray, tree.by_line, tree.root_address)
        if line in [visit for visit, _ in trace.path] and len(trace.path) < 40:
            chosen.append([ray])
    return chosen


def rounding_rays(tree):
    """The aimed rays, each group sent once to every slice in turn."""
    rays = []
    for group in product_rays(tree) + tie_rays(tree) + near_position_rays(tree) + unbounded_rays(tree) \
            + behind_rays(tree):
        for ray in group:
            rays += [ray] * SLICE_COPIES
    return rays


def grazing_scene():
    """The workload tree with rays that meet leaf boxes exactly on the widened bound."""
    _, size, grid, spacing, triangles = workload_geometry()
    tree = build_tree(triangles, "sah", 4)
    base = Scene("grazing", triangles, tree, [])
    rays = workload_scene().rays + random_rays(base, GRAZING_BASE_RAYS, 41)
    return Scene("grazing", triangles, tree, boundary_rays(tree, rays) + rounding_rays(tree))


# box-test rules on a hand-made tree

UNBOUNDED_ORIGIN = 0x7F80_0000
QUIET_NAN = 0x7FC0_0000


def rules_node(origin, exponent, children):
    node = Node(origin, exponent)
    for index, child in enumerate(children):
        node.set_child(index, *child)
    return node


def rules_ray(origin_x, inverse_x, tmin, tmax, origin_y=0.0, inverse_y=math.inf, inverse_z=math.inf):
    """A ray bounded on x alone unless told otherwise; an int is taken as binary32 bits."""
    def bits(value):
        return value if isinstance(value, int) else model.bits_from_float(value)

    return Ray([bits(origin_x), bits(origin_y), 0], [bits(inverse_x), bits(inverse_y), bits(inverse_z)],
               bits(tmin), bits(tmax))


def boxes_tree():
    """Root with four test nodes, whose interior children each lead to a node of one leaf.

    The root and the leaf nodes sit at an infinite origin, so no axis bounds their children
    and all of them tie on entry at tmin. Node 1 has leaf children whose x slabs are
    inverted by 8 steps, so that near meets far exactly for some rays and equals minus far
    for others. Node 2 has entries that tie and entries below tmin. Node 3 has a step of
    2^120, so its keys saturate, and node 4 a step of 2^-126, so its keys fall below the
    smallest normal.
    """
    full = ((0, 0, 0), (255, 255, 255))
    nodes = [rules_node([UNBOUNDED_ORIGIN] * 3, [127] * 3,
                        [(model.CHILD_INTERIOR, *full, model.NODE_BASE + 64 * (1 + k)) for k in range(4)])]

    ends = [((150, 0, 0), (142, 255, 255)), ((140, 0, 0), (132, 255, 255)), ((136, 0, 0), (128, 255, 255)),
            ((136, 0, 0), (128, 255, 255))]
    nodes.append(rules_node([0, 0, 0], [127] * 3,
                            [(model.CHILD_LEAF, *ends[k], model.LEAF_BASE + 16 * k) for k in range(4)]))

    boxes = {
        2: (127, [((200, 0, 0), (250, 255, 255)), ((100, 50, 0), (150, 60, 255)), ((150, 0, 0), (200, 255, 255)),
                  ((80, 10, 0), (120, 255, 255))]),
        3: (247, [((70, 0, 0), (80, 255, 255)), ((64, 0, 0), (90, 255, 255)), ((66, 0, 0), (66, 255, 255)),
                  ((10, 0, 0), (63, 255, 255))]),
        4: (1, [((0, 0, 0), (0, 255, 255)), ((1, 0, 0), (3, 255, 255)), ((2, 0, 0), (2, 255, 255)),
                ((0, 0, 0), (5, 255, 255))]),
    }
    for test in (2, 3, 4):
        exponent, children = boxes[test]
        first = 5 + 4 * (test - 2)
        nodes.append(rules_node([0, 0, 0], [exponent, 127, 127],
                                [(model.CHILD_INTERIOR, *children[k], model.NODE_BASE + 64 * (first + k))
                                 for k in range(4)]))

    # a type-3 child is never requested, and neither is an empty one
    leaves = []
    for number in range(12):
        address = model.LEAF_BASE + 16 * (4 + number)
        leaves.append(address)
        nodes.append(rules_node([UNBOUNDED_ORIGIN] * 3, [127] * 3,
                                [(model.CHILD_LEAF, *full, address),
                                 (3, *full, model.LEAF_BASE + 0x1000 + 16 * number),
                                 (model.CHILD_EMPTY, *full, model.LEAF_BASE + 0x2000 + 16 * number)]))

    tree = Tree()
    tree.nodes = nodes
    tree.node_count = len(nodes)
    tree.root_address = model.NODE_BASE
    tree.by_line = {(model.NODE_BASE >> 6) + index: node for index, node in enumerate(nodes)}
    tree.depth = 2
    tree.leaf_addresses = [model.LEAF_BASE + 16 * k for k in range(4)] + leaves
    return tree


def boxes_rays():
    big = -1.5 * 2.0 ** 127
    rays = [
        # near equal to far on node 1 (8324, 8068 and -15868), then near equal to minus far
        rules_ray(-8192.0, 1.0, 0.0, 1e4),
        rules_ray(-8192.0, 1.0, 8324.0, 8324.0),
        rules_ray(8200.0, -1.0, 0.0, 1e4),
        rules_ray(16000.0, 1.0, -2e4, 0.0),
        rules_ray(132.0, 1.0, -10.0, 10.0),
        rules_ray(132.0, 1.0, QUIET_NAN, 0x7F80_0000),
        rules_ray(132.0, -1.0, -10.0, 10.0),

        # node 2 from either side, and from inside with tmin below, at and above its nearest entries
        rules_ray(-100.0, 1.0, 0.0, 1e3),
        rules_ray(300.0, -1.0, 0.0, 1e3),
        rules_ray(160.0, 1.0, 0.0, 1e3),
        rules_ray(160.0, 1.0, -100.0, 1e3),
        rules_ray(160.0, 1.0, -70.0, 1e3),
        rules_ray(160.0, 1.0, -60.125, 1e3),
        rules_ray(160.0, 1.0, -50.0, 1e3),
        rules_ray(-100.0, 1.0, 0.0, 1e3, -50.0, 1.0),
        rules_ray(160.0, 1.0, -100.0, 1e3, -50.0, 1.0),

        # keys of node 3 past the largest compare value, against interval ends at and near it
        rules_ray(big, 1.0, 0.0, 0x7F80_0000),
        rules_ray(big, 1.0, 0.0, 0x7F7F_FFFF),
        rules_ray(big, 1.0, 0.0, 0x7F7F_FF80),
        rules_ray(big, 1.0, 0.0, 0x7F7F_FF00),
        rules_ray(big, -1.0, 0xFF80_0000, 0.0),
        rules_ray(big, -1.0, QUIET_NAN, 0.0),
        rules_ray(big, -1.0, 0xFF7F_FFFF, 0.0),
        rules_ray(big, -1.0, 0xFF7F_FF80, 0.0),

        # keys of node 4 below 2^-126, against zero and subnormal interval ends
        rules_ray(0.0, 1.0, 0.0, 1.0),
        rules_ray(0.0, 1.0, 0x8000_0000, 1.0),
        rules_ray(0.0, 1.0, 0x8000_0001, 1.0),
        rules_ray(0.0, 1.0, 0x0000_0001, 0x0000_0001),
        rules_ray(0.0, 1.0, QUIET_NAN, 1.0),
        rules_ray(0.0, -1.0, 0.0, 1.0),
        rules_ray(0.0, -1.0, 0xFF80_0000, 0x8000_0001),

        # no axis bounded, tmin above tmax, tmax rounded up into the next binade
        rules_ray(0.0, QUIET_NAN, QUIET_NAN, QUIET_NAN, 0.0, 0, 0x8000_0000),
        rules_ray(0.0, 1.0, 2.0, 1.0),
        rules_ray(-8192.0, 1.0, 0.0, 0x3FFF_FFFF),
    ]
    copies = []
    for ray in rays:
        copies += [ray] * SLICE_COPIES
    return copies


def boxes_scene():
    """The box test's ties, exact bounds and saturation on a tree of its own, with no triangles."""
    return Scene("boxes", None, boxes_tree(), boxes_rays())


def random_rays(scene, count, seed):
    """Rays from anywhere around the scene, with zero direction components now and then."""
    rng = random.Random(seed)
    low = scene.triangles.min(axis=(0, 1))
    high = scene.triangles.max(axis=(0, 1))
    margin = 0.1 * (high - low)
    rays = []
    for _ in range(count):
        origin = [rng.uniform(low[axis] - margin[axis], high[axis] + margin[axis]) for axis in range(3)]
        direction = [rng.uniform(-1, 1) for _ in range(3)]
        for axis in rng.sample(range(3), rng.choice((0, 0, 0, 0, 1, 1, 2))):
            direction[axis] = rng.choice((0.0, -0.0))
        tmin = rng.choice((0.0, 0.0, rng.uniform(0, 2)))
        tmax = rng.choice((1000.0, math.inf, rng.uniform(2, 20)))
        rays.append(make_ray(origin, direction, tmin, tmax))
    return rays


BUILDERS = {
    "workload": workload_scene,
    "misses": misses_scene,
    "deep": deep_scene,
    "parallel": parallel_scene,
    "grazing": grazing_scene,
    "boxes": boxes_scene,
}


def build_case(name):
    return BUILDERS[name]()


# leaf answers and the must rule

def leaf_answers(scene, ray):
    """Per leaf: nearest hit distance at or after tmin (binary32, rounded up; inf for none)."""
    tree = scene.tree
    if not hasattr(tree, "order"):
        tree.order = numpy.array([index for members in tree.leaf_triangles for index in members])
        tree.starts = numpy.cumsum([0] + [len(members) for members in tree.leaf_triangles])[:-1]
    vertices = scene.triangles[tree.order]
    origin = [model.float_from_bits(bits) for bits in ray.origin]
    direction = [1.0 / model.float_from_bits(bits) for bits in ray.inverse]
    tmin = model.float_from_bits(ray.tmin)
    tmax = model.float_from_bits(ray.tmax)

    first = vertices[:, 1] - vertices[:, 0]
    second = vertices[:, 2] - vertices[:, 0]
    cross = numpy.stack([direction[1] * second[:, 2] - direction[2] * second[:, 1],
                         direction[2] * second[:, 0] - direction[0] * second[:, 2],
                         direction[0] * second[:, 1] - direction[1] * second[:, 0]], axis=1)
    determinant = first[:, 0] * cross[:, 0] + first[:, 1] * cross[:, 1] + first[:, 2] * cross[:, 2]
    offset = numpy.array(origin) - vertices[:, 0]
    other = numpy.stack([offset[:, 1] * first[:, 2] - offset[:, 2] * first[:, 1],
                         offset[:, 2] * first[:, 0] - offset[:, 0] * first[:, 2],
                         offset[:, 0] * first[:, 1] - offset[:, 1] * first[:, 0]], axis=1)
    with numpy.errstate(divide="ignore", invalid="ignore"):
        u = (offset[:, 0] * cross[:, 0] + offset[:, 1] * cross[:, 1] + offset[:, 2] * cross[:, 2]) / determinant
        v = (direction[0] * other[:, 0] + direction[1] * other[:, 1] + direction[2] * other[:, 2]) / determinant
        t = (second[:, 0] * other[:, 0] + second[:, 1] * other[:, 1] + second[:, 2] * other[:, 2]) / determinant
        valid = (determinant != 0) & (u >= 0) & (v >= 0) & (u + v <= 1) & (t >= tmin) & (t < tmax)
    distance = numpy.where(valid, t, numpy.inf)
    nearest = numpy.minimum.reduceat(distance, tree.starts) * (1.0 + 2.0 ** -40)

    # round up, so the leaf holding the hit point is always entered at or before its distance
    single = nearest.astype(numpy.float32)
    single = numpy.where(single < nearest, numpy.nextafter(single, numpy.float32(numpy.inf)), single)
    return single.astype(numpy.float64)


def answer_hit(distance, tmin, leaf_tmax):
    return bool(math.isfinite(distance) and distance >= tmin and distance < leaf_tmax)


def must_leaves(scene, ray, end):
    """Leaves whose decoded box the ray enters (exactly) within [tmin, end]; and those past the depth limit."""
    tree = scene.tree
    low = tree.leaf_low
    high = tree.leaf_high
    tmin = model.float_from_bits(ray.tmin)
    entry = numpy.full(len(low), tmin - MUST_MARGIN * (abs(tmin) + abs(end)) if math.isfinite(end) else tmin)
    exit_ = numpy.full(len(low), end + MUST_MARGIN * (abs(tmin) + abs(end)) if math.isfinite(end) else end)
    for axis in range(3):
        origin = model.float_from_bits(ray.origin[axis])
        inverse = model.float_from_bits(ray.inverse[axis])
        margin = MUST_MARGIN * (numpy.abs(low[:, axis]) + numpy.abs(high[:, axis]) + abs(origin)) + 1e-300
        if math.isinf(inverse):
            inside = (low[:, axis] - margin <= origin) & (origin <= high[:, axis] + margin)
            entry = numpy.where(inside, entry, numpy.inf)
            continue
        first = (low[:, axis] - origin) * inverse
        second = (high[:, axis] - origin) * inverse
        spread = margin * abs(inverse)
        entry = numpy.maximum(entry, numpy.minimum(first, second) - spread)
        exit_ = numpy.minimum(exit_, numpy.maximum(first, second) + spread)
    must = set()
    beyond = set()
    for leaf in numpy.nonzero(entry <= exit_)[0]:
        leaf = int(leaf)
        box_low, box_high = tree.leaf_boxes[leaf]
        if model.exact_hit(ray, box_low, box_high, end):
            if tree.leaf_level[leaf] <= model.TRAIL_LEVELS:
                must.add(tree.leaf_addresses[leaf])
            else:
                beyond.add(tree.leaf_addresses[leaf])
    return must, beyond


def box_bound_problems(scene, rays, samples, seed):
    """Per-axis box-test intervals that fail to contain the exact slab interval."""
    rng = random.Random(seed)
    nodes = scene.tree.nodes
    problems = []
    for _ in range(samples):
        ray = rays[rng.randrange(len(rays))]
        node = nodes[rng.randrange(len(nodes))]
        slot = rng.randrange(4)
        if node.kind[slot] == model.CHILD_EMPTY:
            continue
        low, high = node.child_box(slot)
        for axis in range(3):
            terms = model.axis_terms(ray.origin[axis], ray.inverse[axis], node.origin[axis], node.exponent[axis])
            near, far = model.child_interval(terms, node.low[slot][axis], node.high[slot][axis])
            inverse = model.float_from_bits(ray.inverse[axis])
            if not math.isfinite(inverse):
                if terms is not None:
                    problems.append(f"axis {axis} bounded with inverse {inverse}")
                continue
            origin = Fraction(model.float_from_bits(ray.origin[axis]))
            first = (low[axis] - origin) * Fraction(inverse)
            second = (high[axis] - origin) * Fraction(inverse)
            if near > min(first, second) or far < max(first, second):
                problems.append(f"axis {axis}: [{near}, {far}] misses [{float(min(first, second))}, "
                                f"{float(max(first, second))}]")
    return problems


class Record:
    pass


class Analysis:
    def __init__(self, scene):
        self.scene = scene
        self.records = []

    def summary(self):
        tree = self.scene.tree
        records = self.records
        return (f"{len(records)} rays, {tree.node_count} nodes, {len(tree.leaf_addresses)} leaves, "
                f"depth {tree.depth}, {sum(len(r.must) for r in records)} must leaves, "
                f"{sum(len(r.allowed) for r in records)} allowed, "
                f"{sum(r.trace.restarts for r in records)} restarts, "
                f"{sum(r.trace.depth_error for r in records)} rays with depth overflow, "
                f"{sum(len(r.beyond) for r in records)} hit leaves past the depth limit")

    def problems(self):
        lines = []
        for number, record in enumerate(self.records):
            for problem in record.problems:
                lines.append(f"ray {number}: {problem}")
        return lines


def analyze_open(scene):
    """Records of a scene without triangles: no leaf is hit, so no leaf is a must and every
    answer is a miss."""
    analysis = Analysis(scene)
    for ray in scene.rays:
        record = Record()
        record.distance = {address: math.inf for address in scene.tree.leaf_addresses}
        record.must = set()
        record.beyond = set()
        record.open_trace = model.traverse(ray, scene.tree.by_line, scene.tree.root_address)
        record.trace = record.open_trace
        requested_list = [address for address, _ in record.open_trace.requests]
        record.allowed = set(requested_list)
        record.requested = record.allowed
        record.problems = []
        if len(requested_list) != len(record.allowed):
            record.problems.append("a leaf requested twice")
        if record.allowed - set(scene.tree.leaf_addresses):
            record.problems.append("a request for a child that is not a leaf")
        analysis.records.append(record)
    return analysis


def analyze(scene):
    if scene.triangles is None:
        return analyze_open(scene)
    analysis = Analysis(scene)
    tree = scene.tree
    address_of = tree.leaf_addresses
    for ray in scene.rays:
        record = Record()
        distances = leaf_answers(scene, ray)
        tmin = model.float_from_bits(ray.tmin)
        tmax = model.float_from_bits(ray.tmax)
        record.distance = {address_of[leaf]: float(distances[leaf]) for leaf in range(len(address_of))}
        closest = min([d for d in distances if answer_hit(d, tmin, tmax)], default=tmax)
        record.closest = closest
        record.must, record.beyond = must_leaves(scene, ray, closest)

        def answer(address, leaf_tmax):
            distance = record.distance[address]
            if answer_hit(distance, tmin, model.float_from_bits(leaf_tmax)):
                return True, model.bits_from_float(distance)
            return False, 0

        record.open_trace = model.traverse(ray, tree.by_line, tree.root_address)
        record.trace = model.traverse(ray, tree.by_line, tree.root_address, answer)
        record.late_trace = model.traverse(ray, tree.by_line, tree.root_address, answer, LATE_ANSWER)
        allowed_list = [address for address, _ in record.open_trace.requests]
        requested_list = [address for address, _ in record.trace.requests]
        record.allowed = set(allowed_list)
        record.requested = set(requested_list)

        problems = []
        missing = record.must - record.requested
        if missing:
            problems.append(f"must leaves not requested: {sorted(hex(a) for a in missing)}")
        if record.must - record.allowed:
            problems.append("must leaves outside the allowed set")
        if record.requested - record.allowed:
            problems.append("requests outside the allowed set")
        if len(allowed_list) != len(record.allowed) or len(requested_list) != len(record.requested):
            problems.append("a leaf requested twice")
        final = model.float_from_bits(record.trace.tmax)
        if not record.trace.depth_error and final != closest:
            problems.append(f"final tmax {final} differs from the closest hit {closest}")

        # answers landing late
        late_list = [address for address, _ in record.late_trace.requests]
        late = set(late_list)
        if record.must - late:
            problems.append(f"late answers: must leaves not requested: {sorted(hex(a) for a in record.must - late)}")
        if late - record.allowed or len(late) != len(late_list):
            problems.append("late answers: a request outside the allowed set or repeated")
        final = model.float_from_bits(record.late_trace.tmax)
        if not record.late_trace.depth_error and final != closest:
            problems.append(f"late answers: final tmax {final} differs from the closest hit {closest}")
        record.problems = problems
        analysis.records.append(record)
    return analysis
