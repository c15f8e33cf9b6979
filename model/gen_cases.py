#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bru_model as model
from bru_model import Descriptor, Triangle, fp32_bits

ROOT = Path(__file__).resolve().parent.parent

ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
DENORMAL_STEP = 0x00000001
NEGATIVE_DENORMAL_STEP = 0x80000001
DENORMAL_MAX = 0x007FFFFF
NEGATIVE_DENORMAL_MAX = 0x807FFFFF
NORMAL_MIN = 0x00800000
FLOAT_MAX = 0x7F7FFFFF
NEGATIVE_FLOAT_MAX = 0xFF7FFFFF


@dataclass(eq=False)
class TreeNode:
    triangles: list = field(default_factory=list)
    children: list = field(default_factory=list)
    positions: list = field(default_factory=list)
    slot: int = None
    index: int = None


@dataclass
class Case:
    name: str
    node_base: int
    triangles: list
    descriptors: list
    measured: tuple = None
    result: object = None


# Geometry

def vertex_bits(points):
    return tuple(fp32_bits(coordinate) for point in points for coordinate in point)


def sphere_mesh(rng, center, radius, rings, segments, noise, twist):
    points = {}
    for ring in range(rings + 1):
        theta = math.pi * ring / rings
        for segment in range(segments):
            phi = 2 * math.pi * segment / segments
            scale = radius * (1 + noise * (rng.random() - 0.5))
            height = scale * math.cos(theta)
            angle = phi + twist * height
            points[ring, segment] = (center[0] + scale * math.sin(theta) * math.cos(angle),
                                     center[1] + height,
                                     center[2] + scale * math.sin(theta) * math.sin(angle))
    triangles = []
    for ring in range(rings):
        for segment in range(segments):
            following = (segment + 1) % segments
            a = points[ring, segment]
            b = points[ring, following]
            c = points[ring + 1, segment]
            d = points[ring + 1, following]
            triangles.append((a, c, b))
            triangles.append((b, c, d))
    return triangles


def morton_sorted(triangles):
    centroids = [tuple(sum(vertex[axis] for vertex in triangle) / 3 for axis in range(3))
                 for triangle in triangles]
    low = [min(centroid[axis] for centroid in centroids) for axis in range(3)]
    high = [max(centroid[axis] for centroid in centroids) for axis in range(3)]

    def code(centroid):
        cells = [min(1023, int(1023 * (centroid[axis] - low[axis]) / (high[axis] - low[axis] or 1)))
                 for axis in range(3)]
        value = 0
        for bit in range(10):
            for axis in range(3):
                value |= (cells[axis] >> bit & 1) << (3 * bit + axis)
        return value

    order = sorted(range(len(triangles)), key=lambda number: code(centroids[number]))
    return [triangles[number] for number in order]


def random_meshes(rng, count):
    triangles = []
    while len(triangles) < count:
        center = tuple(rng.uniform(-60.0, 60.0) for _ in range(3))
        radius = rng.uniform(0.3, 8.0)
        rings = rng.randint(4, 10)
        segments = rng.randint(6, 16)
        triangles += sphere_mesh(rng, center, radius, rings, segments, 0.3, rng.uniform(-0.5, 0.5))
    return morton_sorted(triangles)


def make_leaves(triangles, sizes):
    leaves = []
    start = 0
    for size in sizes:
        leaves.append(TreeNode(triangles=[vertex_bits(triangle) for triangle in triangles[start:start + size]]))
        start += size
    return leaves


def leaf_sizes(rng, count, weights=(0.5, 0.35, 0.15)):
    return [rng.choices((1, 2, 3), weights)[0] for _ in range(count)]


# Tree shapes

def make_parent(children, positions=None):
    if positions is None:
        positions = list(range(len(children)))
    return TreeNode(children=list(children), positions=list(positions))


def random_positions(rng, count):
    return sorted(rng.sample(range(4), count))


def random_tree(rng, leaves, carry, weights):
    active = list(leaves)
    tree_levels = []
    while len(active) > 1:
        if len(active) <= 4:
            root = make_parent(active, random_positions(rng, len(active)))
            tree_levels.append([root])
            break
        following = []
        parents = []
        cursor = 0
        while cursor < len(active):
            if rng.random() < carry:
                following.append(active[cursor])
                cursor += 1
                continue
            size = min(rng.choices((1, 2, 3, 4), weights)[0], len(active) - cursor)
            parent = make_parent(active[cursor:cursor + size], random_positions(rng, size))
            parents.append(parent)
            following.append(parent)
            cursor += size
        if parents:
            tree_levels.append(parents)
            active = following
    return tree_levels


def fixed_tree(leaves, group_sizes):
    active = list(leaves)
    tree_levels = []
    for sizes in group_sizes:
        if sum(sizes) != len(active):
            raise ValueError("group sizes do not cover the level")
        parents = []
        cursor = 0
        for size in sizes:
            parents.append(make_parent(active[cursor:cursor + size]))
            cursor += size
        tree_levels.append(parents)
        active = parents
    return tree_levels


def breadth_first_indices(tree_levels, first=0):
    index = first
    for level in reversed(tree_levels):
        for parent in level:
            parent.index = index
            index += 1


def random_indices(rng, tree_levels):
    parents = [parent for level in tree_levels for parent in level]
    for parent, index in zip(parents, rng.sample(range(1 << 14), len(parents))):
        parent.index = index


# Slot allocation

def shuffled_slots(rng, leaves, tree_levels):
    nodes = list(leaves) + [parent for level in tree_levels for parent in level]
    for node, slot in zip(nodes, rng.sample(range(model.SLOT_COUNT), len(nodes))):
        node.slot = slot


def recycled_slots(rng, leaves, tree_levels):
    # Free a slot after the level that reads it, so later levels reuse it
    free = list(range(model.SLOT_COUNT))
    rng.shuffle(free)
    for leaf in leaves:
        leaf.slot = free.pop()
    for level in tree_levels:
        for parent in level:
            parent.slot = free.pop()
        released = [child.slot for parent in level for child in parent.children]
        free += released
        rng.shuffle(free)


def pick_banks(rng, capacity, allowed, count):
    ranked = sorted((bank for bank in allowed if capacity[bank] > 0),
                    key=lambda bank: (-capacity[bank], rng.random()))
    if len(ranked) < count:
        raise ValueError("bank capacity exhausted")
    chosen = ranked[:count]
    for bank in chosen:
        capacity[bank] -= 1
    return chosen


def conflict_free_slots(rng, leaves, tree_levels, measured):
    """Give the measured level four-bank parents clear of the writeback D cycles earlier."""
    rows_per_bank = model.SLOT_COUNT // 8
    capacity = [rows_per_bank] * 8
    level = tree_levels[measured]
    following = tree_levels[measured + 1][0].children
    banks = {}
    parent_banks = []
    for number, parent in enumerate(level):
        avoid = {parent_banks[number - model.LOOP_LENGTH]} if number >= model.LOOP_LENGTH else set()
        chosen = pick_banks(rng, capacity, [bank for bank in range(8) if bank not in avoid],
                            len(parent.children))
        rng.shuffle(chosen)
        for child, bank in zip(parent.children, chosen):
            banks[id(child)] = bank

        # The next level's first parent reads under the last writeback of this level
        avoid = set()
        if parent in following:
            avoid = {parent_banks[level.index(child)] for child in following if level.index(child) < number}
        if number == len(level) - 1:
            avoid |= {banks[id(child)] for child in following if id(child) in banks}
        chosen = pick_banks(rng, capacity, [bank for bank in range(8) if bank not in avoid], 1)[0]
        banks[id(parent)] = chosen
        parent_banks.append(chosen)

    rest = [node for node in list(leaves) + [parent for level in tree_levels for parent in level]
            if id(node) not in banks]
    for node in rest:
        banks[id(node)] = pick_banks(rng, capacity, range(8), 1)[0]

    rows = {bank: rng.sample(range(rows_per_bank), rows_per_bank) for bank in range(8)}
    for node in list(leaves) + [parent for level in tree_levels for parent in level]:
        node.slot = rows[banks[id(node)]].pop() * 8 + banks[id(node)]


# Stream emission

def emit_triangles(rng, leaves, stray_slots):
    triangles = []
    for leaf in leaves:
        for number, vertices in enumerate(leaf.triangles):
            last = number == len(leaf.triangles) - 1
            slot = leaf.slot
            if stray_slots and not last:
                slot = rng.randrange(model.SLOT_COUNT)
            triangles.append(Triangle(vertices, slot, last))
    return triangles


def emit_descriptors(rng, tree_levels, stray_slots, shuffle):
    descriptors = []
    for level in tree_levels:
        order = list(level)
        if shuffle:
            rng.shuffle(order)
        for number, parent in enumerate(order):
            children = [rng.randrange(model.SLOT_COUNT) if stray_slots else 0 for _ in range(4)]
            mask = 0
            for child, position in zip(parent.children, parent.positions):
                children[position] = child.slot
                mask |= 1 << position
            descriptors.append(Descriptor(parent.slot, tuple(children), mask,
                                          number == len(order) - 1, parent.index))
    return descriptors


# Cases

def workload_case(seed):
    rng = random.Random(seed)
    leaf_count = 383
    sizes = leaf_sizes(rng, leaf_count)
    mesh = []
    while len(mesh) < sum(sizes):
        mesh += sphere_mesh(rng, (12.5, -3.0, 40.25), 1.7, 18, 28, 0.08, 0.4)
        mesh += sphere_mesh(rng, (13.1, -1.2, 40.9), 0.6, 10, 16, 0.1, -0.8)
    mesh = morton_sorted(mesh)[:sum(sizes)]
    leaves = make_leaves(mesh, sizes)

    # Deepest level of 96 parents, one of them three-wide
    short = rng.randrange(96)
    group_sizes = [[3 if number == short else 4 for number in range(96)], [4] * 24, [4] * 6, [3, 3], [2]]
    tree_levels = fixed_tree(leaves, group_sizes)
    breadth_first_indices(tree_levels)

    # Retry the bank draw until the measured level is conflict-free
    for attempt in range(100):
        conflict_free_slots(random.Random(seed * 1000 + attempt), leaves, tree_levels, 0)
        triangles = emit_triangles(rng, leaves, False)
        descriptors = emit_descriptors(rng, tree_levels, False, False)
        timing = model.schedule(descriptors)
        quiet = not any(event[1] <= 96 for event in timing.events)

        # Keep the first reads off the bank of the last leaf write
        first_banks = {model.bank_of(slot, 8) for slot in descriptors[0].children}
        quiet = quiet and model.bank_of(leaves[-1].slot, 8) not in first_banks
        if quiet and model.level_cycles(timing, 0, 96) == 96 + model.LOOP_LENGTH - 1:
            break
    else:
        raise RuntimeError("no conflict-free bank draw for the measured level")

    # Every slot holds exactly one box
    slots = sorted([leaf.slot for leaf in leaves] + [descriptor.parent for descriptor in descriptors])
    if slots != list(range(model.SLOT_COUNT)):
        raise RuntimeError("workload does not use each slot exactly once")
    return Case("workload", 0x40000000, triangles, descriptors, (0, 96))


def random_case(name, seed, leaf_count, carry, weights, recycle, node_base):
    rng = random.Random(seed)
    sizes = leaf_sizes(rng, leaf_count, (0.45, 0.35, 0.2))
    leaves = make_leaves(random_meshes(rng, sum(sizes)), sizes)
    tree_levels = random_tree(rng, leaves, carry, weights)
    random_indices(rng, tree_levels)
    if recycle:
        recycled_slots(rng, leaves, tree_levels)
    else:
        shuffled_slots(rng, leaves, tree_levels)
    stream_order = list(leaves)
    rng.shuffle(stream_order)
    triangles = emit_triangles(rng, stream_order, True)
    descriptors = emit_descriptors(rng, tree_levels, True, True)
    return Case(name, node_base, triangles, descriptors)


class Builder:
    """Hand-placed leaves and descriptors with slots drawn bank by bank."""

    def __init__(self, rng):
        self.rng = rng
        self.free = {bank: rng.sample(range(64), 64) for bank in range(8)}
        self.triangles = []
        self.descriptors = []
        self.leaf_number = 0

    def slot(self, bank):
        return self.free[bank].pop() * 8 + bank

    def random_box_triangles(self):
        center = [self.rng.uniform(-20.0, 20.0) for _ in range(3)]
        count = self.rng.randint(1, 2)
        triangles = []
        for _ in range(count):
            points = [[center[axis] + self.rng.uniform(-1.5, 1.5) for axis in range(3)] for _ in range(3)]
            triangles.append(vertex_bits(points))
        return triangles

    def leaf(self, bank, triangles=None):
        slot = self.slot(bank)
        self.add_leaf(slot, triangles or self.random_box_triangles())
        return slot

    def add_leaf(self, slot, triangles):
        for number, vertices in enumerate(triangles):
            last = number == len(triangles) - 1
            self.triangles.append(Triangle(vertices, slot if last else self.rng.randrange(512), last))
        self.leaf_number += 1

    def parent(self, slot, children, positions=None, level_end=False, index=None, stray=None):
        if positions is None:
            positions = list(range(len(children)))
        fields = [self.rng.randrange(512) for _ in range(4)]
        if stray:
            for position, value in stray.items():
                fields[position] = value
        mask = 0
        for child, position in zip(children, positions):
            fields[position] = child
            mask |= 1 << position
        if index is None:
            index = len(self.descriptors) + 0x100
        self.descriptors.append(Descriptor(slot, tuple(fields), mask, level_end, index))
        return slot

    def writeback_banks(self, span):
        """Banks written in each of the first span cycles that the next descriptor can read."""
        if not self.descriptors:
            return [None] * span
        timing = model.schedule(self.descriptors)
        start = timing.last_grant[-1] + 1
        if self.descriptors[-1].level_end:
            start = timing.writeback[-1]
        written = {cycle: self.descriptors[number].parent for number, cycle in enumerate(timing.writeback)}
        banks = []
        for cycle in range(start, start + span):
            banks.append(model.bank_of(written[cycle], 8) if cycle in written else None)
        return banks

    def writeback_bank_next(self):
        return self.writeback_banks(1)[0]

    def other_banks(self, avoid, count):
        banks = [bank for bank in range(8) if bank not in avoid]
        self.rng.shuffle(banks)
        return banks[:count]


def conflicts_case(seed):
    rng = random.Random(seed)
    build = Builder(rng)
    level_one = []
    intended = []

    def filler():
        avoid = {build.writeback_bank_next()}
        children = [build.leaf(bank) for bank in build.other_banks(avoid, 4)]
        level_one.append(build.parent(build.slot(rng.randrange(8)), children))

    def under_writeback():
        while build.writeback_bank_next() is None:
            filler()
        return build.writeback_bank_next()

    # Conflict-free opening parents
    for number in range(8):
        banks = build.other_banks(set(), 4)
        children = [build.leaf(bank) for bank in banks]
        level_one.append(build.parent(build.slot(number), children))

    # One child under the writeback
    bank = under_writeback()
    banks = [bank] + build.other_banks({bank}, 3)
    intended.append((len(build.descriptors), {"write": 1}))
    level_one.append(build.parent(build.slot(rng.randrange(8)), [build.leaf(bank) for bank in banks]))

    # Two, three and four children in one bank
    for shared in (2, 3, 4):
        avoid = set(build.writeback_banks(shared))
        banks = build.other_banks(avoid, 5 - shared)
        banks = [banks[0]] * shared + banks[1:]
        rng.shuffle(banks)
        intended.append((len(build.descriptors), {"read": shared - 1}))
        level_one.append(build.parent(build.slot(rng.randrange(8)), [build.leaf(bank) for bank in banks]))

    # Two children under the writeback, refused for both causes
    bank = under_writeback()
    banks = [bank, bank] + build.other_banks({bank}, 2)
    rng.shuffle(banks)
    intended.append((len(build.descriptors), {"write": 1, "read": 1}))
    level_one.append(build.parent(build.slot(rng.randrange(8)), [build.leaf(bank) for bank in banks]))

    # Absent children that name busy banks
    write_bank = under_writeback()
    banks = build.other_banks({write_bank}, 2)
    children = [build.leaf(bank) for bank in banks]
    stray = {0: build.slot(banks[0]), 2: build.slot(write_bank)}
    intended.append((len(build.descriptors), {}))
    level_one.append(build.parent(build.slot(rng.randrange(8)), children, [1, 3], stray=stray))

    # One parent slot written twice in a level, and one output index sent twice
    reused = build.slot(rng.randrange(8))
    overwritten_number = len(build.descriptors)
    build.parent(reused, [build.leaf(bank) for bank in build.other_banks(set(), 3)], index=0x3FFE)
    for _ in range(3):
        filler()
    avoid = {build.writeback_bank_next()}
    children = [build.leaf(bank) for bank in build.other_banks(avoid, 3)]
    level_end_number = len(build.descriptors)
    level_one.append(build.parent(reused, children, level_end=True, index=0x3FFE))

    # Next level opens on the slot of the level-end writeback
    barrier_number = len(build.descriptors)
    first = [reused] + level_one[:3]
    recycled = [build.descriptors[0].children[0], build.descriptors[1].children[1]]
    level_two = [build.parent(recycled[0], first, [2, 0, 1, 3])]
    remaining = level_one[3:-1]
    while remaining:
        group = remaining[:4]
        remaining = remaining[4:]
        slot = recycled[1] if len(level_two) == 1 else build.slot(rng.randrange(8))
        level_two.append(build.parent(slot, group, random_positions(rng, len(group)),
                                      level_end=not remaining))

    # Root over level-three parents
    upper = []
    remaining = level_two
    while remaining:
        group = remaining[:4]
        remaining = remaining[4:]
        upper.append(build.parent(build.slot(rng.randrange(8)), group, random_positions(rng, len(group)),
                                  level_end=not remaining))
    build.parent(build.slot(rng.randrange(8)), upper, random_positions(rng, len(upper)),
                 level_end=True, index=0)

    case = Case("conflicts", 0x00200000, build.triangles, build.descriptors)

    # Confirm every intended conflict, counted in refused cycles
    timing = model.schedule(case.descriptors)
    for number, counts in intended:
        refusals = {(cycle, cause) for cycle, event_number, position, cause in timing.events
                    if event_number == number}
        seen = {}
        for cycle, cause in refusals:
            seen[cause] = seen.get(cause, 0) + 1
        if seen != counts:
            raise RuntimeError(f"conflicts: descriptor {number} refused {seen}, intended {counts}")
    barrier = [event for event in timing.events if event[1] == barrier_number and event[3] == "write"]
    if not barrier or barrier[0][0] != timing.writeback[level_end_number]:
        raise RuntimeError("conflicts: the barrier read is not refused by the level-end writeback")
    if case.descriptors[overwritten_number].parent != case.descriptors[level_end_number].parent:
        raise RuntimeError("conflicts: the reused parent slot is missing")
    return case


def box_triangles(lower, upper, split):
    if not split:
        return [tuple(lower) + tuple(upper) + tuple(lower)]
    first_corner = (upper[0], lower[1], lower[2])
    second_corner = (lower[0], upper[1], upper[2])
    return [tuple(lower) + first_corner + first_corner,
            tuple(upper) + second_corner + tuple(upper)]


def numeric_case(seed):
    rng = random.Random(seed)
    f = fp32_bits

    def box(lower, upper, split=True):
        return box_triangles([value if isinstance(value, int) else f(value) for value in lower],
                             [value if isinstance(value, int) else f(value) for value in upper], split)

    # Leaves by name
    zero_mix = [(ZERO, ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO, ZERO, ZERO, ZERO, NEGATIVE_ZERO, ZERO),
                (ZERO,) * 9]
    leaves = {
        "zero mix": zero_mix,
        "zero mix again": [(NEGATIVE_ZERO, ZERO, ZERO, ZERO, NEGATIVE_ZERO, ZERO, ZERO, ZERO, NEGATIVE_ZERO)],
        "negative zero": [(NEGATIVE_ZERO,) * 9],
        "positive zero": [(ZERO,) * 9],
        "one step": box((ZERO, NEGATIVE_DENORMAL_STEP, NEGATIVE_ZERO), (DENORMAL_STEP, NEGATIVE_ZERO, DENORMAL_STEP)),
        "denormal span": box((NEGATIVE_DENORMAL_MAX, DENORMAL_STEP, NORMAL_MIN),
                             (DENORMAL_MAX, NORMAL_MIN, 1.5e-38)),
        "twice maximum": box((-3.4e38, NEGATIVE_FLOAT_MAX, NEGATIVE_FLOAT_MAX), (3.4e38, FLOAT_MAX, -1e38)),
        "tiny": box((1e-40, -1e-30, 1e-38), (2e-40, 1e-30, 1e-38)),
        "huge": box((1e30, 3e38, -5e37), (2e30, FLOAT_MAX, 5e37)),
        "unit cube 255": box((0.0, 0.0, 0.0), (255.0, 255.0, 255.0)),
        "exact steps": box((1.0, 254.0, 0.0), (2.0, 255.0, 255.0)),
        "fractional": box((0.5, 127.25, 3.0), (1.5, 128.75, 3.0)),
        "upper corner": box((255.0, 255.0, 255.0), (255.0, 255.0, 255.0), False),
        "window carry": box((0.0, 0.0, 0.0), (255.5, 256.0, 255.75)),
        "odd steps": box((1.0, 3.0, 5.0), (3.0, 5.0, 7.0)),
        "negative": box((-3.5, -1.0, -2.0), (-1.0, 2.75, NEGATIVE_ZERO)),
        "straddle": box((NEGATIVE_ZERO, -0.25, 0.0), (2.75, 0.25, 6.0)),
        "straddle tiny": box((-1e-45, -1e-44, NEGATIVE_ZERO), (1e-45, 0.0, 1e-45)),
    }
    nodes = {name: TreeNode(triangles=triangles) for name, triangles in leaves.items()}

    # Parents by name
    def parent(names, positions=None):
        return make_parent([nodes[name] for name in names], positions)

    level_one = [
        parent(["zero mix", "negative zero", "positive zero"], [0, 2, 3]),
        parent(["one step"], [2]),
        parent(["denormal span", "zero mix again", "straddle tiny"]),
        parent(["unit cube 255", "exact steps", "fractional", "upper corner"]),
        parent(["window carry", "odd steps"], [1, 2]),
        parent(["negative", "straddle"]),
        parent(["tiny", "huge"], [3, 0]),
        parent(["twice maximum"], [1]),
    ]
    level_two = [make_parent(level_one[0:3], [0, 1, 3]),
                 make_parent(level_one[3:6], [1, 2, 3]),
                 make_parent(level_one[6:8], [2, 1])]
    root = make_parent(level_two, [3, 0, 2])
    tree_levels = [level_one, level_two, [root]]

    # Indices that carry the address past 2^32
    indices = [0x3FFF, 3, 0x2000, 127, 128, 0x1234, 1, 0x3FFE, 2, 0x10, 0x3FC0, 0]
    for parent_node, index in zip(level_one + level_two + [root], indices):
        parent_node.index = index

    leaf_nodes = list(nodes.values())
    shuffled_slots(rng, leaf_nodes, tree_levels)
    triangles = emit_triangles(rng, leaf_nodes, True)
    descriptors = emit_descriptors(rng, tree_levels, True, False)
    return Case("numeric", 0xFFFFE000, triangles, descriptors)


def sized_random_case(name, seed, leaf_count, minimum_parents, node_base):
    for attempt in range(50):
        case = random_case(name, seed + attempt, leaf_count, 0.1, (0.05, 0.25, 0.3, 0.4), False, node_base)
        if len(case.descriptors) >= minimum_parents:
            return case
    raise RuntimeError(f"{name}: no tree with {minimum_parents} parents")


# Exact FP32 values for the rounding case

def integer_bits(value):
    """FP32 pattern of value * 2^-149, which must be representable."""
    magnitude = abs(value)
    shift = max(magnitude.bit_length() - 24, 0)
    if magnitude >> shift << shift != magnitude:
        raise ValueError(f"{value} * 2^-149 is not an FP32 value")
    bits = magnitude if shift == 0 else (shift + 1) << 23 | (magnitude >> shift) - (1 << 23)
    if bits >= 0x7F800000:
        raise ValueError(f"{value} * 2^-149 is above the FP32 range")
    return bits | (NEGATIVE_ZERO if value < 0 else 0)


def rounded_bits(value, up):
    """Nearest FP32 value at or below (or above) an exact value in units of 2^-149."""
    whole = math.ceil(value) if up else math.floor(value)
    magnitude = abs(whole)
    shift = max(magnitude.bit_length() - 24, 0)
    kept = magnitude >> shift << shift
    if kept != magnitude and (whole < 0) != up:
        kept += 1 << shift
    return integer_bits(-kept if whole < 0 else kept)


def next_bits(bits, count):
    """The FP32 value count places above bits in the ordering key."""
    key = model.fp32_key(bits) + count
    bits = key & 0x7FFFFFFF if key & 0x80000000 else ~key & 0xFFFFFFFF
    if (bits >> 23) & 0xFF == 0xFF:
        raise ValueError("stepped outside the finite FP32 values")
    return bits


def clamp_bits(bits, lower, upper):
    if model.fp32_key(bits) < model.fp32_key(lower):
        return lower
    if model.fp32_key(bits) > model.fp32_key(upper):
        return upper
    return bits


def probe_bits(rng, lower, upper, variant):
    """A bound on, or one ulp off, a step boundary of the parent's axis."""
    origin = model.fp32_integer(lower)
    step = Fraction(2) ** model.axis_step(lower, upper)
    steps = math.floor((model.fp32_integer(upper) - origin) / step)
    count = rng.choice([0, 1, 2, steps - 1, steps, rng.randint(0, steps)])
    boundary = origin + max(count, 0) * step
    below = rounded_bits(boundary, False)
    above = rounded_bits(boundary, True)
    choices = [below, above, next_bits(below, -1), next_bits(above, 1)]
    return clamp_bits(choices[variant % 4], lower, upper)


# Axis bounds for the rounding case

def origin_below_window(rng, gap, negative, significand):
    """Lower corner whose set bits reach gap places below the extent's leading bit."""
    step = rng.randint(gap + 16, 200)
    origin = significand << (step - 16 - gap)
    origin = -origin if negative else origin
    extent = rng.randint(255 << (step - 1), 255 << step)
    if rng.random() < 0.3:
        extent = 255 << step
    lower = integer_bits(origin)
    return lower, rounded_bits(origin + extent, rng.random() < 0.5)


def extent_at_boundary(rng, distance, config, variant):
    """Bounds whose exponents differ by about distance, with an extent at 255 steps."""
    minor_shift = 0 if rng.random() < 0.1 else rng.randint(1, 200)

    # Clear the minor bits that alignment to the major bound drops, except in the sticky variant
    low_zeros = min(distance, 23)
    if variant == "aligned":
        minor = 0xFFFFFF >> low_zeros << low_zeros
    elif variant == "ulp":
        minor = rng.randrange(1 << 23, 1 << 24) >> low_zeros << low_zeros
    else:
        minor = 0xFFFFFF
    minor <<= minor_shift

    # The major bound puts the extent on, or one ulp off, 255 * 2^k
    lift = 1 if distance == 0 else 0
    target = 255 << (minor_shift + 16 + distance + lift)
    exact = target - minor if config == "straddle" else target + minor
    major = rounded_bits(exact, rng.random() < 0.5)
    if variant == "ulp":
        major = next_bits(major, rng.choice([-1, 1]))
    minor = integer_bits(minor)
    if config == "straddle":
        if rng.random() < 0.5:
            return minor | NEGATIVE_ZERO, major
        return major | NEGATIVE_ZERO, minor
    if config == "positive":
        return minor, major
    return major | NEGATIVE_ZERO, minor | NEGATIVE_ZERO


def cancelling_extent(rng, ulps, negative, all_ones, across_binade):
    """Bounds of one sign a few ulps apart, so the extent keeps few bits."""
    significand = 0xFFFFFF if all_ones else rng.randrange(1 << 23, 1 << 24)
    if across_binade:
        significand = 0xFFFFFF - rng.randrange(ulps)
    smaller = integer_bits(significand << rng.randint(0, 200))
    larger = next_bits(smaller, ulps)
    if negative:
        return larger | NEGATIVE_ZERO, smaller | NEGATIVE_ZERO
    return smaller, larger


def rounding_case(seed):
    rng = random.Random(seed)

    # Draw the axis bounds, each kind spread over the three axes
    per_axis = [[], [], []]
    for gap in range(41):
        for negative in (False, True):
            bounds = origin_below_window(rng, gap, negative, 0xFFFFFF)
            per_axis[(gap + negative) % 3].append(bounds)
    configs = ("straddle", "positive", "negative")
    variants = ("aligned", "ulp", "sticky")
    for distance in range(41):
        for number, config in enumerate(configs):
            for turn, variant in enumerate(variants):
                bounds = extent_at_boundary(rng, distance, config, variant)
                per_axis[(turn + distance + number) % 3].append(bounds)
    turn = 0
    for ulps in (1, 2, 3):
        for negative in (False, True):
            for all_ones in (False, True):
                for across_binade in (False, True):
                    per_axis[turn % 3].append(cancelling_extent(rng, ulps, negative, all_ones, across_binade))
                    turn += 1
    parent_count = max(len(bounds) for bounds in per_axis)
    for axis in range(3):
        while len(per_axis[axis]) < parent_count:
            significand = rng.randrange(1 << 23, 1 << 24) | 1
            per_axis[axis].append(origin_below_window(rng, rng.randint(0, 40), rng.random() < 0.5, significand))
        rng.shuffle(per_axis[axis])

    # Give each parent two leaves, one holding each end of every axis
    leaves = []
    level_one = []
    for number in range(parent_count):
        first = [0] * 6
        second = [0] * 6
        for axis in range(3):
            lower, upper = per_axis[axis][number]
            top = probe_bits(rng, lower, upper, rng.randrange(4))
            bottom = probe_bits(rng, lower, upper, rng.randrange(4))
            if rng.random() < 0.5:
                first[axis], first[axis + 3], second[axis], second[axis + 3] = lower, top, bottom, upper
            else:
                first[axis], first[axis + 3], second[axis], second[axis + 3] = bottom, upper, lower, top
        children = [TreeNode(triangles=box_triangles(box[:3], box[3:], True)) for box in (first, second)]
        leaves += children
        level_one.append(make_parent(children, random_positions(rng, 2)))

    # Merge the parents four at a time up to the root
    tree_levels = [level_one]
    while len(tree_levels[-1]) > 1:
        below = tree_levels[-1]
        groups = [below[start:start + 4] for start in range(0, len(below), 4)]
        tree_levels.append([make_parent(group, random_positions(rng, len(group))) for group in groups])
    breadth_first_indices(tree_levels, 0x200)
    recycled_slots(rng, leaves, tree_levels)
    triangles = emit_triangles(rng, leaves, True)
    descriptors = emit_descriptors(rng, tree_levels, True, False)
    return Case("rounding", 0x0C000000, triangles, descriptors)


def all_cases():
    return [
        lambda: workload_case(1),
        lambda: random_case("random1", 11, 60, 0.15, (0.1, 0.3, 0.3, 0.3), False, 0x00123440),
        lambda: random_case("random2", 12, 150, 0.3, (0.05, 0.45, 0.25, 0.25), True, 0x13579BDF),
        lambda: conflicts_case(13),
        lambda: numeric_case(14),
        lambda: sized_random_case("backpressure", 15, 260, 100, 0x7FFF0000),
        lambda: random_case("reset", 16, 14, 0.0, (0.0, 0.3, 0.4, 0.3), False, 0x00010000),
        lambda: rounding_case(17),
    ]


# Output files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def meta_words(case, banks):
    result = case.result
    read_count = result.schedule.conflict_read if banks == 8 else model.NOT_MODELLED
    write_count = result.schedule.conflict_write if banks == 8 else model.NOT_MODELLED
    first, count = case.measured if case.measured else (model.NOT_MODELLED, 0)
    return ([case.node_base, result.leaf_count, len(case.descriptors), len(case.triangles),
             len(case.descriptors), read_count, write_count]
            + list(result.root_box)
            + [first, count, len(result.nodes)])


def write_case(case, directory, banks):
    directory.mkdir(parents=True, exist_ok=True)
    nodes = [node.address << model.NODE_BITS | node.data for node in case.result.nodes]
    (directory / "meta.hex").write_text(hex_lines(meta_words(case, banks), 8))
    (directory / "tri.hex").write_text(hex_lines([triangle.word for triangle in case.triangles], 75))
    (directory / "desc.hex").write_text(hex_lines([descriptor.word for descriptor in case.descriptors], 16))
    (directory / "nodes.hex").write_text(hex_lines(nodes, 88))


def check_case(case):
    errors = 0
    for node in case.result.nodes:
        for error in model.check_node(node.data, node.box, node.children, node.mask):
            print(f"  node {node.number}: {error}")
            errors += 1
    if errors:
        raise RuntimeError(f"{case.name}: {errors} node check errors")


def describe(case):
    result = case.result
    timing = result.schedule
    spans = model.levels(case.descriptors)
    print(f"  triangles {len(case.triangles)}, leaves {result.leaf_count}, "
          f"descriptors {len(case.descriptors)}, levels {len(spans)} "
          f"({', '.join(str(count) for _, count in spans)} parents)")
    print(f"  conflicts read {timing.conflict_read}, write {timing.conflict_write}, "
          f"schedule cycles {timing.cycles} (banks {timing.banks})")
    if case.measured:
        first, count = case.measured
        cycles = model.level_cycles(timing, first, count)
        print(f"  measured level: first descriptor {first}, parents {count}, "
              f"level cycles {cycles}, writebacks {timing.writeback[first]}..{timing.writeback[first + count - 1]}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--banks", type=int, choices=(4, 8), default=8)
    arguments = parser.parse_args()

    for make in all_cases():
        case = make()
        print(f"case {case.name}")
        case.result = model.refit(case.triangles, case.descriptors, case.node_base, arguments.banks)
        check_case(case)
        describe(case)
        write_case(case, arguments.out / case.name, arguments.banks)
        print(f"  wrote {arguments.out / case.name}")
    print("all cases written")


if __name__ == "__main__":
    main()
