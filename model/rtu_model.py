"""Reference model of the traversal unit: box-test arithmetic, node and ray words, traversal."""

import argparse
import math
import struct
import sys
from fractions import Fraction

TRAIL_LEVELS = 18
STACK_ENTRIES = 4
CHILD_EMPTY = 0
CHILD_INTERIOR = 1
CHILD_LEAF = 2
NODE_BASE = 0x4000_0000
LEAF_BASE = 0x8000_0000

# box test constants
COARSE_BITS = 14
FINE_BITS = 8
WIDEN = 1024
COMPARE_BITS = 17
LARGEST_COMPARE = math.ldexp((1 << COMPARE_BITS) - 1, 127 - COMPARE_BITS + 1)
SMALLEST_NORMAL = math.ldexp(1.0, -126)
INF = math.inf


# binary32 conversion

def float_from_bits(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFF_FFFF))[0]


def bits_from_float(value):
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0xFF80_0000 if value < 0 else 0x7F80_0000


def round_binary32(value):
    return float_from_bits(bits_from_float(value))


def round_flush(value):
    """Round to binary32 (nearest even), flushing a rounded result below 2^-126 to zero.

    The argument is a float64 that holds the exact sum or product of two binary32
    operands, or a rounding of it that is innocuous for a second rounding to 24 bits.
    """
    if value == 0.0 or not math.isfinite(value):
        return value
    fraction, power = math.frexp(value)
    mantissa = round(fraction * (1 << 24))
    if abs(mantissa) == 1 << 24:
        mantissa //= 2
        power += 1
    if power - 1 < -126:
        return 0.0
    if power - 1 > 127:
        return math.copysign(INF, value)
    return math.ldexp(mantissa, power - 24)


def to_compare(units, power, up):
    """units * 2^power rounded to the compare float, toward +inf when up else toward -inf."""
    if units == 0:
        return 0.0
    negative = units < 0
    magnitude = -units if negative else units
    away = up != negative
    width = magnitude.bit_length()
    if power + width - 1 < -126:
        if not away:
            return 0.0
        return -SMALLEST_NORMAL if negative else SMALLEST_NORMAL
    shift = max(width - COMPARE_BITS, 0)
    kept = magnitude >> shift
    if away and (kept << shift) != magnitude:
        kept += 1
        if kept == 1 << COMPARE_BITS:
            kept >>= 1
            shift += 1
    if power + shift + kept.bit_length() - 1 > 127:
        result = INF if away else LARGEST_COMPARE
    else:
        result = math.ldexp(kept, power + shift)
    return -result if negative else result


def round_compare_bits(bits, up):
    """A binary32 interval end (tmin, tmax) rounded outward to the compare float.

    A NaN end is read as no bound (-inf for tmin, +inf for tmax).
    """
    exponent = (bits >> 23) & 0xFF
    negative = bits >> 31
    fraction = bits & 0x7F_FFFF
    if exponent == 255:
        if fraction:
            return INF if up else -INF
        return -INF if negative else INF
    mantissa = fraction | (0x80_0000 if exponent else 0)
    power = exponent - 150 if exponent else -149
    return to_compare(-mantissa if negative else mantissa, power, up)


# ray word

class Ray:
    __slots__ = ("origin", "inverse", "tmin", "tmax")

    def __init__(self, origin, inverse, tmin, tmax):
        self.origin = tuple(origin)
        self.inverse = tuple(inverse)
        self.tmin = tmin
        self.tmax = tmax

    @classmethod
    def from_floats(cls, origin, inverse, tmin, tmax):
        return cls([bits_from_float(v) for v in origin], [bits_from_float(v) for v in inverse],
                   bits_from_float(tmin), bits_from_float(tmax))

    def encode(self):
        fields = list(self.origin) + list(self.inverse) + [self.tmin, self.tmax]
        word = 0
        for position, field in enumerate(fields):
            word |= field << (32 * position)
        return word

    @classmethod
    def decode(cls, word):
        fields = [(word >> (32 * position)) & 0xFFFF_FFFF for position in range(8)]
        return cls(fields[0:3], fields[3:6], fields[6], fields[7])

    def __eq__(self, other):
        return self.encode() == other.encode()


# node word

class Node:
    __slots__ = ("origin", "exponent", "kind", "low", "high", "reference")

    def __init__(self, origin=(0, 0, 0), exponent=(127, 127, 127)):
        self.origin = tuple(origin)
        self.exponent = tuple(exponent)
        self.kind = [CHILD_EMPTY] * 4
        self.low = [(0, 0, 0)] * 4
        self.high = [(0, 0, 0)] * 4
        self.reference = [0] * 4

    def set_child(self, index, kind, low, high, reference):
        self.kind[index] = kind
        self.low[index] = tuple(low)
        self.high[index] = tuple(high)
        self.reference[index] = reference

    def encode(self):
        word = self.origin[0] | self.origin[1] << 32 | self.origin[2] << 64
        word |= self.exponent[0] << 96 | self.exponent[1] << 104 | self.exponent[2] << 112
        for index in range(4):
            box = self.low[index] + self.high[index]
            for position, byte in enumerate(box):
                word |= byte << (128 + 48 * index + 8 * position)
            word |= self.reference[index] << (320 + 32 * index)
            word |= self.kind[index] << (448 + 2 * index)
        return word

    @classmethod
    def decode(cls, word):
        node = cls([(word >> (32 * axis)) & 0xFFFF_FFFF for axis in range(3)],
                   [(word >> (96 + 8 * axis)) & 0xFF for axis in range(3)])
        for index in range(4):
            box = [(word >> (128 + 48 * index + 8 * position)) & 0xFF for position in range(6)]
            node.set_child(index, (word >> (448 + 2 * index)) & 3, box[0:3], box[3:6],
                           (word >> (320 + 32 * index)) & 0xFFFF_FFFF)
        return node

    def __eq__(self, other):
        return self.encode() == other.encode()

    def child_box(self, index):
        """Exact decoded box of a child as two lists of Fractions."""
        low = []
        high = []
        for axis in range(3):
            origin = Fraction(float_from_bits(self.origin[axis]))
            step = Fraction(2) ** (self.exponent[axis] - 127)
            low.append(origin + self.low[index][axis] * step)
            high.append(origin + self.high[index][axis] * step)
        return low, high


def next_down(value):
    bits = bits_from_float(value)
    if value > 0:
        return float_from_bits(bits - 1)
    if value == 0:
        return float_from_bits(0x8000_0001)
    return float_from_bits(bits + 1)


def binary32_floor(value):
    """Largest normal binary32 (or zero) not above a Fraction."""
    candidate = round_binary32(float(value))
    while Fraction(candidate) > value:
        candidate = next_down(candidate)
    if 0 < abs(candidate) < SMALLEST_NORMAL:
        candidate = 0.0 if candidate > 0 else -SMALLEST_NORMAL
    return candidate


def step_exponent(extent):
    """Smallest biased exponent whose 255 steps cover a positive Fraction extent."""
    ratio = extent / 255
    power = ratio.numerator.bit_length() - ratio.denominator.bit_length()
    while Fraction(2) ** power < ratio:
        power += 1
    while Fraction(2) ** (power - 1) >= ratio:
        power -= 1
    return power + 127


def quantize(boxes):
    """Frame and 8-bit child boxes for a list of (low, high) Fraction boxes.

    Returns (origin bits, exponents, [(qlow, qhigh)], [(decoded low, decoded high)]).
    Every decoded box contains its true box.
    """
    low = [min(box[0][axis] for box in boxes) for axis in range(3)]
    high = [max(box[1][axis] for box in boxes) for axis in range(3)]
    origin = [binary32_floor(low[axis]) for axis in range(3)]
    needed = [step_exponent(high[axis] - Fraction(origin[axis])) if high[axis] > origin[axis] else None
              for axis in range(3)]
    widest = max((value for value in needed if value is not None), default=9)

    # no axis steps finer than 2^-8 of the widest one, so a flat axis keeps a normal scale
    exponent = []
    for axis in range(3):
        value = max(needed[axis] or 0, widest - 8, 1)
        if value > 254:
            raise ValueError("node too large for the step exponent")
        exponent.append(value)

    quantized = []
    decoded = []
    for box_low, box_high in boxes:
        qlow = []
        qhigh = []
        for axis in range(3):
            step = Fraction(2) ** (exponent[axis] - 127)
            offset_low = (box_low[axis] - Fraction(origin[axis])) / step
            offset_high = (box_high[axis] - Fraction(origin[axis])) / step
            qlow.append(math.floor(offset_low))
            qhigh.append(math.ceil(offset_high))
            assert 0 <= qlow[-1] <= qhigh[-1] <= 255
        quantized.append((qlow, qhigh))
        decoded.append(([Fraction(origin[axis]) + qlow[axis] * Fraction(2) ** (exponent[axis] - 127)
                         for axis in range(3)],
                        [Fraction(origin[axis]) + qhigh[axis] * Fraction(2) ** (exponent[axis] - 127)
                         for axis in range(3)]))
    return [bits_from_float(value) for value in origin], exponent, quantized, decoded


# box test

def axis_terms(origin_bits, inverse_bits, plane_bits, exponent):
    """Per-axis terms (B, S, E, sign of inverse) of one node, or None for an unbounded axis."""
    inverse_exponent = (inverse_bits >> 23) & 0xFF
    if inverse_exponent == 0 or inverse_exponent >= 191:
        return None
    scale_exponent = inverse_exponent + exponent - 127
    if scale_exponent < 1 or scale_exponent > 254:
        return None
    inverse = float_from_bits(inverse_bits)
    difference = round_flush(float_from_bits(plane_bits) - float_from_bits(origin_bits))
    base = round_flush(difference * inverse)
    if not math.isfinite(base):
        return None

    scale_power = scale_exponent - 127
    scale_mantissa = (inverse_bits & 0x7F_FFFF) | 0x80_0000
    if base == 0.0:
        coarse = scale_power + FINE_BITS + 1
        coarse_units = 0
    else:
        fraction, power = math.frexp(abs(base))
        base_power = power - 1
        base_mantissa = int(fraction * (1 << 24))
        coarse = max(base_power, scale_power + FINE_BITS) + 1
        shift = coarse - COARSE_BITS - base_power + 23
        coarse_units = (-base_mantissa if base < 0 else base_mantissa) >> shift
    scale_units = scale_mantissa >> (coarse - COARSE_BITS - FINE_BITS - scale_power + 23)
    return coarse_units, scale_units, coarse, inverse_bits >> 31


def child_interval(terms, low, high):
    """Compare-float (near, far) of one axis for quantized planes low and high."""
    if terms is None:
        return -INF, INF
    coarse_units, scale_units, coarse, negative = terms
    base_units = coarse_units << FINE_BITS
    if negative:
        near = base_units - high * scale_units - WIDEN
        far = base_units - low * scale_units + WIDEN
    else:
        near = base_units + low * scale_units - WIDEN
        far = base_units + high * scale_units + WIDEN
    power = coarse - COARSE_BITS - FINE_BITS
    return to_compare(near, power, False), to_compare(far, power, True)


class BoxResult:
    __slots__ = ("entry", "exit", "hit", "leaf_hits", "order")


def box_test(ray, node, tmax_bits=None):
    """Test the four children of a node; interior hits are ordered by (entry, index), leaf hits by index."""
    terms = [axis_terms(ray.origin[axis], ray.inverse[axis], node.origin[axis], node.exponent[axis])
             for axis in range(3)]
    start = round_compare_bits(ray.tmin, False)
    end = round_compare_bits(ray.tmax if tmax_bits is None else tmax_bits, True)
    result = BoxResult()
    result.entry = [0.0] * 4
    result.exit = [0.0] * 4
    result.hit = [False] * 4
    for index in range(4):
        entry = start
        exit_ = end
        for axis in range(3):
            near, far = child_interval(terms[axis], node.low[index][axis], node.high[index][axis])
            entry = max(entry, near)
            exit_ = min(exit_, far)
        result.entry[index] = entry
        result.exit[index] = exit_
        kind = node.kind[index]
        result.hit[index] = kind in (CHILD_INTERIOR, CHILD_LEAF) and entry <= exit_
    hits = [index for index in range(4) if result.hit[index]]
    result.leaf_hits = [index for index in hits if node.kind[index] == CHILD_LEAF]
    result.order = sorted((index for index in hits if node.kind[index] == CHILD_INTERIOR),
                          key=lambda index: (result.entry[index], index))
    return result


def exact_hit(ray, low, high, end):
    """Exact slab test of a box (Fractions) over [tmin, end]; end is a float."""
    start = float_from_bits(ray.tmin)
    entry = Fraction(start) if math.isfinite(start) else start
    exit_ = Fraction(end) if math.isfinite(end) else end
    for axis in range(3):
        origin = Fraction(float_from_bits(ray.origin[axis]))
        inverse = float_from_bits(ray.inverse[axis])
        if math.isnan(inverse):
            raise ValueError("NaN inverse direction")
        if math.isinf(inverse):
            if not low[axis] <= origin <= high[axis]:
                return False
            continue
        inverse = Fraction(inverse)
        first = (low[axis] - origin) * inverse
        second = (high[axis] - origin) * inverse
        entry = max(entry, min(first, second))
        exit_ = min(exit_, max(first, second))
    return entry <= exit_


# traversal

def trail_count(value):
    return value if value <= 4 else value - 4


def trail_value(count, done):
    if not done:
        return count
    return 4 if count == 4 else count + 4


class Trace:
    def __init__(self):
        self.visits = 0
        self.restarts = 0
        self.overflows = 0
        self.depth_error = False
        self.requests = []
        self.hits = 0
        self.path = []
        self.tmax = 0


def traverse(ray, nodes, root_address, answer=None, delay=0, visit_limit=1_000_000):
    """Walk one ray; answer(leaf address, leaf_tmax bits) gives (hit, value bits).

    Without answer, tmax is never lowered. An answer lands after the visit that is
    delay visits later than the one that requested it (0: before the next visit).
    """
    trace = Trace()
    tmax = ray.tmax
    pending = []
    trail = [0] * TRAIL_LEVELS
    stack = []
    root_line = root_address >> 6
    line = root_line
    level = 0
    target = -1

    while True:
        node = nodes[line]
        result = box_test(ray, node, tmax)
        trace.visits += 1
        trace.path.append((line, level))
        if trace.visits > visit_limit:
            raise RuntimeError("traversal does not end")
        order = result.order
        count = len(order)
        finished = False
        requests = []

        # re-descent along the trail
        if level < target:
            taken = trail_count(trail[level])
            if taken - 1 < count:
                line = node.reference[order[taken - 1]] >> 6
                level += 1
            else:
                trail[level] = trail_value(taken, True)
                for deeper in range(level + 1, TRAIL_LEVELS):
                    trail[deeper] = 0
                finished = True

        # depth limit
        elif level == TRAIL_LEVELS:
            requests = result.leaf_hits
            if count:
                trace.depth_error = True
            finished = True

        # normal visit
        else:
            if trail[level] == 0:
                requests = result.leaf_hits
            taken = trail_count(trail[level])
            if taken < count:
                trail[level] = trail_value(taken + 1, taken + 1 == count)
                for position in range(count - 1, taken, -1):
                    if len(stack) == STACK_ENTRIES:
                        stack.pop(0)
                        trace.overflows += 1
                    stack.append((node.reference[order[position]] >> 6, level + 1,
                                  position == count - 1))
                line = node.reference[order[taken]] >> 6
                level += 1
            else:
                finished = True

        # leaf requests and their answers
        for index in requests:
            address = node.reference[index]
            trace.requests.append((address, tmax))
            if answer is not None:
                pending.append((trace.visits + delay, answer(address, tmax)))
        landed = [reply for due, reply in pending if due <= trace.visits]
        pending = [(due, reply) for due, reply in pending if due > trace.visits]
        for hit, value in landed:
            if hit:
                trace.hits += 1
                if float_from_bits(value) < float_from_bits(tmax):
                    tmax = value

        if not finished:
            continue

        # pop or restart
        if stack:
            line, level, last = stack.pop()
            trail[level - 1] = trail_value(trail_count(trail[level - 1]) + 1, last)
            for deeper in range(level, TRAIL_LEVELS):
                trail[deeper] = 0
            continue
        open_levels = [j for j in range(min(level, TRAIL_LEVELS)) if 1 <= trail[j] <= 3]
        if not open_levels:
            break
        target = open_levels[-1]
        for deeper in range(target + 1, TRAIL_LEVELS):
            trail[deeper] = 0
        line = root_line
        level = 0
        trace.restarts += 1

    for _, (hit, value) in pending:
        if hit:
            trace.hits += 1
            if float_from_bits(value) < float_from_bits(tmax):
                tmax = value
    trace.tmax = tmax
    return trace


# figures and check

def port_budget(visit_share, leaves_per_visit, hit_share, visits_per_ray):
    return visit_share * (1 + 2 * leaves_per_visit * hit_share + 1 / visits_per_ray)


def figures(analysis):
    rays = len(analysis.records)
    visits = sum(record.trace.visits for record in analysis.records)
    requests = sum(len(record.trace.requests) for record in analysis.records)
    hits = sum(record.trace.hits for record in analysis.records)
    restarts = sum(record.trace.restarts for record in analysis.records)
    return {
        "rays": rays,
        "nodes": analysis.scene.tree.node_count,
        "V": visits / rays,
        "L": requests / visits,
        "h": hits / requests if requests else 0.0,
        "restarts": restarts / rays,
    }


def print_figures(names):
    import scenes

    print("scene      rays  nodes     V      L      h  restarts/ray  budget(0.75)  budget(1)  3L")
    for name in names:
        analysis = scenes.analyze(scenes.build_case(name))
        row = figures(analysis)
        low = port_budget(0.75, row["L"], row["h"], row["V"])
        full = port_budget(1.0, row["L"], row["h"], row["V"])
        print(f"{name:9s} {row['rays']:5d} {row['nodes']:6d} {row['V']:6.2f} {row['L']:6.3f} "
              f"{row['h']:6.3f} {row['restarts']:13.3f} {low:13.3f} {full:10.3f} "
              f"{3 * row['L']:5.2f}")


BOUND_SAMPLES = 20000
RANDOM_RAYS = {"workload": 1000, "misses": 300, "deep": 300, "parallel": 300}


def run_check(names):
    import scenes

    failures = 0
    for name in names:
        scene = scenes.build_case(name)
        extra = scenes.Scene(name, scene.triangles, scene.tree,
                             scenes.random_rays(scene, RANDOM_RAYS[name], len(name)))
        for label, analysis in ((name, scenes.analyze(scene)), (f"{name} random", scenes.analyze(extra))):
            print(f"{label}: {analysis.summary()}")
            for line in analysis.problems():
                print(f"  {line}")
                failures += 1
        bounds = scenes.box_bound_problems(scene, scene.rays + extra.rays, BOUND_SAMPLES, len(name))
        print(f"{name} box bounds: {BOUND_SAMPLES} child tests, {len(bounds)} intervals too narrow")
        for line in bounds[:10]:
            print(f"  {line}")
        failures += len(bounds)
    print("check", "FAIL" if failures else "PASS", f"({failures} problems)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Traversal unit reference model")
    parser.add_argument("--figures", action="store_true", help="workload figures (V, L, h, port budget)")
    parser.add_argument("--check", action="store_true", help="must-leaf check on every scene")
    parser.add_argument("--scenes", default=None, help="comma-separated scene names")
    arguments = parser.parse_args()
    if not (arguments.figures or arguments.check):
        parser.error("give --figures or --check")
    status = 0
    if arguments.figures:
        print_figures((arguments.scenes or "workload,misses,deep,parallel").split(","))
    if arguments.check:
        status = run_check((arguments.scenes or "workload,misses,deep,parallel").split(","))
    return status


if __name__ == "__main__":
    sys.exit(main())
