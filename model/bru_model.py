# Urson-BRU reference model

import struct
from dataclasses import dataclass, field
from fractions import Fraction

LOOP_LENGTH = 8
INTEGER_SCALE = 149
EXPONENT_BIAS = 156
EXPONENT_MIN = -156
EXPONENT_MAX = 122
STEP_MIN = EXPONENT_MIN + INTEGER_SCALE
EMPTY_LOWER = 0xFF
EMPTY_UPPER = 0x00
NOT_MODELLED = 0xFFFFFFFF
NODE_BITS = 320
SLOT_COUNT = 512


# FP32 ordering and values

def fp32_key(bits):
    if bits & 0x80000000:
        return ~bits & 0xFFFFFFFF
    return bits | 0x80000000


def fp32_min(first, second):
    if fp32_key(second) < fp32_key(first):
        return second
    return first


def fp32_max(first, second):
    if fp32_key(second) > fp32_key(first):
        return second
    return first


def fp32_integer(bits):
    """Return V such that the value is V * 2^-149."""
    biased = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if biased == 0xFF:
        raise ValueError(f"FP32 input {bits:08x} is not finite")
    if biased == 0:
        magnitude = mantissa
    else:
        magnitude = (mantissa | 0x800000) << (biased - 1)
    if bits & 0x80000000:
        return -magnitude
    return magnitude


def fp32_value(bits):
    return Fraction(fp32_integer(bits), 1 << INTEGER_SCALE)


def fp32_bits(number):
    # Stimulus only: converts a Python float to its nearest FP32 pattern
    return struct.unpack("<I", struct.pack("<f", number))[0]


# Boxes

def triangle_box(vertices):
    lower = []
    upper = []
    for axis in range(3):
        low = vertices[axis]
        high = vertices[axis]
        for vertex in range(1, 3):
            value = vertices[3 * vertex + axis]
            low = fp32_min(low, value)
            high = fp32_max(high, value)
        lower.append(low)
        upper.append(high)
    return tuple(lower + upper)


def merge_boxes(boxes):
    merged = list(boxes[0])
    for box in boxes[1:]:
        for axis in range(3):
            merged[axis] = fp32_min(merged[axis], box[axis])
            merged[axis + 3] = fp32_max(merged[axis + 3], box[axis + 3])
    return tuple(merged)


# Quantization

def axis_step(lower_bits, upper_bits):
    """Return j, the power of two of one offset step in units of 2^-149."""
    extent = fp32_integer(upper_bits) - fp32_integer(lower_bits)
    if extent < 0:
        raise ValueError(f"upper {upper_bits:08x} below lower {lower_bits:08x}")
    if extent == 0:
        return STEP_MIN
    lead = extent.bit_length() - 1
    step = lead - 7
    if lead >= 7:
        top = extent >> (lead - 7)
        rest = extent & ((1 << (lead - 7)) - 1)
        if top == 0xFF and rest != 0:
            step += 1
    return max(step, STEP_MIN)


def axis_exponent(lower_bits, upper_bits):
    return axis_step(lower_bits, upper_bits) - INTEGER_SCALE


def exponent_field(exponent):
    if not EXPONENT_MIN <= exponent <= EXPONENT_MAX:
        raise ValueError(f"exponent {exponent} out of range")
    return exponent + EXPONENT_BIAS


def scaled_floor(numerator, step):
    if step >= 0:
        return numerator >> step
    return numerator << -step


def scaled_ceil(numerator, step):
    return -scaled_floor(-numerator, step)


def child_offsets(parent, child, steps):
    lowers = []
    uppers = []
    for axis in range(3):
        origin = fp32_integer(parent[axis])
        lowers.append(scaled_floor(fp32_integer(child[axis]) - origin, steps[axis]))
        uppers.append(scaled_ceil(fp32_integer(child[axis + 3]) - origin, steps[axis]))
    offsets = lowers + uppers
    for offset in offsets:
        if not 0 <= offset <= 255:
            raise ValueError(f"offset {offset} outside 0..255: child not inside parent")
    return offsets


def quantize(parent, children, mask):
    steps = [axis_step(parent[axis], parent[axis + 3]) for axis in range(3)]
    fields = [exponent_field(step - INTEGER_SCALE) for step in steps]
    offsets = []
    for position in range(4):
        if mask >> position & 1:
            offsets += child_offsets(parent, children[position], steps)
        else:
            offsets += [EMPTY_LOWER] * 3 + [EMPTY_UPPER] * 3
    return fields, offsets


def quant_lane(value_bits, origin_bits, step, upper, guard=25):
    """One offset lane in the aligned-window form that the hardware uses."""
    shift = step - guard

    # Align both operands to the window
    def window(bits):
        value = fp32_integer(bits)
        if shift <= 0:
            return (value << -shift) % (1 << 34), 0
        sticky = 1 if value % (1 << shift) else 0
        return (value >> shift) % (1 << 34), sticky

    child_window, child_sticky = window(value_bits)
    origin_window, origin_sticky = window(origin_bits)

    # Both below the window means both magnitudes are under half a step
    if child_sticky and origin_sticky:
        if not upper:
            return 0
        return 0 if value_bits == origin_bits else 1

    borrow = origin_sticky & (1 - child_sticky)
    difference = (child_window - origin_window - borrow) % (1 << 34)
    floor = (difference >> guard) % 256
    if not upper:
        return floor
    inexact = (difference % (1 << guard) != 0) or child_sticky or origin_sticky
    return floor + (1 if inexact else 0)


# Node format

def pack_node(parent, fields, mask, offsets):
    data = parent[0] | parent[1] << 32 | parent[2] << 64
    data |= fields[0] << 96 | fields[1] << 105 | fields[2] << 114
    data |= mask << 123
    for position, offset in enumerate(offsets):
        data |= offset << (128 + 8 * position)
    return data


def unpack_node(data):
    lower = tuple((data >> (32 * axis)) & 0xFFFFFFFF for axis in range(3))
    fields = [(data >> (96 + 9 * axis)) & 0x1FF for axis in range(3)]
    mask = (data >> 123) & 0xF
    offsets = [(data >> (128 + 8 * position)) & 0xFF for position in range(24)]
    spare = (data >> 127) & 1
    high = data >> NODE_BITS
    return lower, fields, mask, offsets, spare, high


def node_address(node_base, index):
    return (node_base + 64 * index) & 0xFFFFFFFF


def node_bytes(data):
    return data.to_bytes(64, "little")


def check_node(data, parent, children, mask):
    """Check a node against its children by the defining inequalities alone."""
    errors = []
    lower, fields, node_mask, offsets, spare, high = unpack_node(data)
    present = [children[position] for position in range(4) if mask >> position & 1]
    if not present:
        return ["child mask is empty"]

    # Parent box from the present children
    if merge_boxes(present) != tuple(parent):
        errors.append("parent box is not the ordered min/max of its children")
    if lower != tuple(parent[:3]):
        errors.append("lower corner differs from the parent box")
    if node_mask != mask:
        errors.append(f"mask {node_mask:x} differs from {mask:x}")
    if spare or high:
        errors.append("bit 127 or bits above 319 set")

    # Smallest step that holds the extent
    steps = []
    for axis in range(3):
        extent = fp32_value(parent[axis + 3]) - fp32_value(parent[axis])
        exponent = fields[axis] - EXPONENT_BIAS
        if not EXPONENT_MIN <= exponent <= EXPONENT_MAX:
            errors.append(f"axis {axis} exponent field {fields[axis]} out of range")
            steps.append(None)
            continue
        scale = Fraction(2) ** exponent
        if extent > 255 * scale:
            errors.append(f"axis {axis} extent does not fit 255 steps of 2^{exponent}")
        if exponent > EXPONENT_MIN and extent <= 255 * scale / 2:
            errors.append(f"axis {axis} exponent {exponent} is not the smallest")
        steps.append(scale)

    # Offsets against the child bounds
    for position in range(4):
        codes = offsets[6 * position:6 * position + 6]
        if not mask >> position & 1:
            if codes != [EMPTY_LOWER] * 3 + [EMPTY_UPPER] * 3:
                errors.append(f"absent child {position} is not the empty code")
            continue
        child = children[position]
        for axis in range(3):
            scale = steps[axis]
            if scale is None:
                continue
            origin = fp32_value(parent[axis])
            low = fp32_value(child[axis])
            high_value = fp32_value(child[axis + 3])
            low_code = codes[axis]
            high_code = codes[axis + 3]
            if not origin + low_code * scale <= low < origin + (low_code + 1) * scale:
                errors.append(f"child {position} axis {axis} lower offset {low_code} is not the floor")
            if not origin + (high_code - 1) * scale < high_value <= origin + high_code * scale:
                errors.append(f"child {position} axis {axis} upper offset {high_code} is not the ceiling")
    return errors


# Stream words

@dataclass
class Triangle:
    vertices: tuple
    slot: int
    last: bool

    @property
    def word(self):
        value = 0
        for position, bits in enumerate(self.vertices):
            value |= bits << (32 * position)
        value |= self.slot << 288
        value |= int(self.last) << 297
        return value


@dataclass
class Descriptor:
    parent: int
    children: tuple
    mask: int
    level_end: bool
    index: int

    @property
    def word(self):
        value = self.parent
        for position, slot in enumerate(self.children):
            value |= slot << (9 + 9 * position)
        value |= self.mask << 45
        value |= int(self.level_end) << 49
        value |= self.index << 50
        return value

    @classmethod
    def from_word(cls, word):
        children = tuple((word >> (9 + 9 * position)) & 0x1FF for position in range(4))
        return cls(word & 0x1FF, children, (word >> 45) & 0xF, bool(word >> 49 & 1), word >> 50 & 0x3FFF)

    def present(self):
        return [position for position in range(4) if self.mask >> position & 1]


# Bank mapping

def bank_of(slot, banks):
    if banks not in (4, 8):
        raise ValueError("BANKS must be 4 or 8")
    return slot & (banks - 1)


# Cycle model of the arbiter and level sequencing

@dataclass
class Schedule:
    banks: int
    conflict_read: int = 0
    conflict_write: int = 0
    read_cycles: list = field(default_factory=list)
    last_grant: list = field(default_factory=list)
    writeback: list = field(default_factory=list)
    events: list = field(default_factory=list)

    @property
    def cycles(self):
        if not self.writeback:
            return 0
        return self.writeback[-1] + 1


def schedule(descriptors, banks=8):
    """Cycle 0 is the first cycle after the last leaf write grant, with node_ready high."""
    result = Schedule(banks)
    if not descriptors:
        return result
    writebacks = {}
    cycle = 0
    number = 0
    current = descriptors[0]
    pending = current.mask
    reads_from = 0
    read_cycles = [None] * 4
    if pending == 0:
        raise ValueError("descriptor 0 has an empty child mask")

    while number < len(descriptors):
        write_slot = writebacks.get(cycle)
        write_bank = None if write_slot is None else bank_of(write_slot, banks)

        # Grant or refuse each pending child
        if cycle >= reads_from:
            granted = 0
            refused_by_write = False
            refused_by_read = False
            for position in range(4):
                if not pending >> position & 1:
                    continue
                bank = bank_of(current.children[position], banks)
                lower_pending = any(
                    pending >> other & 1 and bank_of(current.children[other], banks) == bank
                    for other in range(position))
                if bank == write_bank:
                    refused_by_write = True
                    result.events.append((cycle, number, position, "write"))
                elif lower_pending:
                    refused_by_read = True
                    result.events.append((cycle, number, position, "read"))
                else:
                    granted |= 1 << position
                    read_cycles[position] = cycle
            result.conflict_write += int(refused_by_write)
            result.conflict_read += int(refused_by_read)
            pending &= ~granted

        # Retire the parent and load the next descriptor
        if pending == 0:
            result.read_cycles.append(tuple(read_cycles))
            result.last_grant.append(cycle)
            result.writeback.append(cycle + LOOP_LENGTH)
            writebacks[cycle + LOOP_LENGTH] = current.parent
            if current.level_end:
                reads_from = cycle + LOOP_LENGTH
            number += 1
            if number < len(descriptors):
                current = descriptors[number]
                pending = current.mask
                read_cycles = [None] * 4
                if pending == 0:
                    raise ValueError(f"descriptor {number} has an empty child mask")
        cycle += 1

    result.conflict_read &= 0xFFFFFFFF
    result.conflict_write &= 0xFFFFFFFF
    return result


def levels(descriptors):
    """Return (first descriptor, parent count) of each level."""
    spans = []
    first = 0
    for number, descriptor in enumerate(descriptors):
        if descriptor.level_end or number == len(descriptors) - 1:
            spans.append((first, number - first + 1))
            first = number + 1
    return spans


def level_cycles(result, first, count):
    """Cycles from the level's first writeback to the next level's first writeback."""
    following = first + count
    if following >= len(result.writeback):
        return None
    return result.writeback[following] - result.writeback[first]


# One pass

@dataclass
class Node:
    number: int
    index: int
    address: int
    data: int
    parent_slot: int
    box: tuple
    children: tuple
    mask: int


@dataclass
class PassResult:
    leaf_boxes: dict
    nodes: list
    root_box: tuple
    schedule: Schedule
    leaf_count: int
    sources: list


def refit(triangles, descriptors, node_base, banks=8):
    store = {}
    writer = {}

    # Leaf phase
    leaf_boxes = {}
    accumulated = None
    leaf_count = 0
    for triangle in triangles:
        box = triangle_box(triangle.vertices)
        accumulated = box if accumulated is None else merge_boxes([accumulated, box])
        if triangle.last:
            store[triangle.slot] = accumulated
            writer[triangle.slot] = ("leaf", leaf_count)
            leaf_boxes[triangle.slot] = accumulated
            leaf_count += 1
            accumulated = None
    if accumulated is not None:
        raise ValueError("triangle stream ends inside a leaf")

    # Parents in schedule order
    nodes = []
    sources = []
    level_writes = set()
    for number, descriptor in enumerate(descriptors):
        children = []
        source = [None] * 4
        for position in range(4):
            if descriptor.mask >> position & 1:
                slot = descriptor.children[position]
                if slot not in store:
                    raise ValueError(f"descriptor {number} reads slot {slot} before any write")
                if slot in level_writes:
                    raise ValueError(f"descriptor {number} reads slot {slot} written in its own level")
                children.append(store[slot])
                source[position] = writer[slot]
            else:
                children.append(None)
        present = [box for box in children if box is not None]
        if not present:
            raise ValueError(f"descriptor {number} has an empty child mask")
        parent = merge_boxes(present)
        fields, offsets = quantize(parent, children, descriptor.mask)
        data = pack_node(parent, fields, descriptor.mask, offsets)
        nodes.append(Node(number, descriptor.index, node_address(node_base, descriptor.index), data,
                          descriptor.parent, parent, tuple(children), descriptor.mask))
        sources.append(source)
        store[descriptor.parent] = parent
        writer[descriptor.parent] = ("parent", number)
        level_writes.add(descriptor.parent)
        if descriptor.level_end:
            level_writes = set()

    timing = schedule(descriptors, banks)
    check_visibility(descriptors, sources, timing)
    root_box = nodes[-1].box if nodes else (0,) * 6
    return PassResult(leaf_boxes, nodes, root_box, timing, leaf_count, sources)


def check_visibility(descriptors, sources, timing):
    """Check that every timed read sees the write that schedule order gives it."""
    writes = {}
    for number, descriptor in enumerate(descriptors):
        writes.setdefault(descriptor.parent, []).append((timing.writeback[number], number))
    for number, descriptor in enumerate(descriptors):
        for position in descriptor.present():
            slot = descriptor.children[position]
            cycle = timing.read_cycles[number][position]
            earlier = [writer for grant, writer in writes.get(slot, []) if grant < cycle]
            seen = ("parent", earlier[-1]) if earlier else "leaf"
            expected = sources[number][position]
            expected = expected if expected[0] == "parent" else "leaf"
            if seen != expected:
                raise ValueError(f"descriptor {number} child {position} reads slot {slot} "
                                 f"at cycle {cycle} and sees {seen}, not {expected}")
