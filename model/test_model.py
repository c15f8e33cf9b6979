# Reference model self-test

import filecmp
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bru_model as model
from bru_model import Descriptor, Triangle, fp32_bits

ROOT = Path(__file__).resolve().parent.parent
FLOAT_MAX = 0x7F7FFFFF
NEGATIVE_FLOAT_MAX = 0xFF7FFFFF
NEGATIVE_ZERO = 0x80000000


def random_finite(rng):
    while True:
        bits = rng.getrandbits(32)
        if (bits >> 23) & 0xFF != 0xFF:
            return bits


def ordered(first, second):
    if model.fp32_key(first) <= model.fp32_key(second):
        return first, second
    return second, first


# Exponents

def test_exponent_of_one_denormal_step():
    assert model.axis_exponent(0x00000000, 0x00000001) == -156
    assert model.axis_exponent(0x80000001, NEGATIVE_ZERO) == -156
    assert model.axis_exponent(NEGATIVE_ZERO, 0x00000001) == -156
    assert model.exponent_field(-156) == 0


def test_exponent_of_two_denormal_steps():
    assert model.axis_exponent(0x80000001, 0x00000001) == -155


def test_exponent_of_zero_extent():
    for bits in (0x00000000, NEGATIVE_ZERO, fp32_bits(1.0), fp32_bits(-3.0e30), FLOAT_MAX):
        assert model.axis_exponent(bits, bits) == -156
    assert model.axis_exponent(NEGATIVE_ZERO, 0x00000000) == -156


def test_exponent_near_twice_float_max():
    assert model.axis_exponent(NEGATIVE_FLOAT_MAX, FLOAT_MAX) == 122
    assert model.axis_exponent(fp32_bits(-3.4e38), fp32_bits(3.4e38)) == 122
    assert model.exponent_field(122) == 278


def test_exponent_at_window_edges():
    assert model.axis_exponent(fp32_bits(0.0), fp32_bits(255.0)) == 0
    assert model.axis_exponent(fp32_bits(0.0), fp32_bits(255.5)) == 1
    assert model.axis_exponent(fp32_bits(0.0), fp32_bits(256.0)) == 1
    assert model.axis_exponent(fp32_bits(0.0), fp32_bits(1.0)) == -7


def test_exponent_matches_definition():
    rng = random.Random(1)
    for _ in range(3000):
        lower, upper = ordered(random_finite(rng), random_finite(rng))
        extent = model.fp32_value(upper) - model.fp32_value(lower)
        exponent = model.axis_exponent(lower, upper)
        smallest = model.EXPONENT_MIN
        while extent > 255 * Fraction(2) ** smallest:
            smallest += 1
        assert exponent == smallest


# Offsets

def offsets_for(parent_lower, parent_upper, child_lower, child_upper):
    parent = tuple(fp32_bits(value) for value in parent_lower + parent_upper)
    child = tuple(fp32_bits(value) for value in child_lower + child_upper)
    fields, offsets = model.quantize(parent, [child, None, None, None], 0b0001)
    return fields, offsets[:6]


def test_floor_and_ceil_at_exact_boundaries():
    fields, offsets = offsets_for((0.0, 0.0, 0.0), (255.0, 256.0, 255.0),
                                  (1.0, 2.0, 0.0), (254.0, 4.0, 255.0))
    assert fields == [156, 157, 156]
    assert offsets == [1, 1, 0, 254, 2, 255]


def test_floor_and_ceil_between_steps():
    fields, offsets = offsets_for((0.0, 0.0, -1.0), (255.0, 256.0, 1.0),
                                  (0.5, 3.0, -0.99), (1.5, 5.0, 0.01))
    assert fields == [156, 157, 150]
    assert offsets == [0, 1, 0, 2, 3, 65]


def test_quant_lane_matches_exact_offsets():
    rng = random.Random(2)
    for _ in range(3000):
        values = sorted((random_finite(rng) for _ in range(4)), key=model.fp32_key)
        lower, child_lower, child_upper, upper = values
        step = model.axis_step(lower, upper)
        origin = model.fp32_integer(lower)
        exact_floor = model.scaled_floor(model.fp32_integer(child_lower) - origin, step)
        exact_ceil = model.scaled_ceil(model.fp32_integer(child_upper) - origin, step)
        assert model.quant_lane(child_lower, lower, step, False) == exact_floor
        assert model.quant_lane(child_upper, lower, step, True) == exact_ceil


# Ordering

def test_negative_zero_below_positive_zero():
    assert model.fp32_key(NEGATIVE_ZERO) < model.fp32_key(0x00000000)
    assert model.fp32_key(0x80000001) < model.fp32_key(NEGATIVE_ZERO)
    assert model.fp32_min(0x00000000, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert model.fp32_max(NEGATIVE_ZERO, 0x00000000) == 0x00000000
    vertices = (0, 0, NEGATIVE_ZERO, NEGATIVE_ZERO, 0, 0, 0, NEGATIVE_ZERO, 0)
    assert model.triangle_box(vertices) == (NEGATIVE_ZERO,) * 3 + (0,) * 3


# Formats

def test_node_layout_example():
    parent = (fp32_bits(0.0), fp32_bits(0.0), fp32_bits(0.0), fp32_bits(255.0), fp32_bits(1.0), fp32_bits(0.0))
    fields, offsets = model.quantize(parent, [parent, None, None, None], 0b0001)
    data = model.pack_node(parent, fields, 0b0001, offsets)
    expected = bytes(12) + bytes.fromhex("9c2a0108") + bytes.fromhex("000000ff8000")
    expected += bytes.fromhex("ffffff000000") * 3 + bytes(24)
    assert model.node_bytes(data) == expected


def test_descriptor_and_triangle_words():
    descriptor = Descriptor(0x1FF, (1, 2, 3, 0x100), 0b1010, True, 0x3FFF)
    word = descriptor.word
    assert word & 0x1FF == 0x1FF
    assert (word >> 9) & 0x1FF == 1
    assert (word >> 36) & 0x1FF == 0x100
    assert (word >> 45) & 0xF == 0b1010
    assert (word >> 49) & 1 == 1
    assert word >> 50 == 0x3FFF
    assert Descriptor.from_word(word) == descriptor
    triangle = Triangle(tuple(range(1, 10)), 0x155, True)
    assert triangle.word & 0xFFFFFFFF == 1
    assert (triangle.word >> 256) & 0xFFFFFFFF == 9
    assert triangle.word >> 288 == 0x155 | 1 << 9


def test_node_address_wraps():
    assert model.node_address(0xFFFFE000, 0x80) == 0x00000000
    assert model.node_address(0x40000000, 3) == 0x400000C0


# Checker

def test_checker_rejects_mutated_node():
    rng = random.Random(3)
    children = []
    for _ in range(3):
        points = [fp32_bits(rng.uniform(-5.0, 5.0)) for _ in range(9)]
        children.append(model.triangle_box(points))
    children.append(None)
    parent = model.merge_boxes(children[:3])
    fields, offsets = model.quantize(parent, children, 0b0111)
    data = model.pack_node(parent, fields, 0b0111, offsets)
    assert model.check_node(data, parent, children, 0b0111) == []

    # Mutate one field at a time
    mutations = [
        data ^ 1 << 128,
        data ^ 1 << (128 + 8 * 4),
        data + (1 << 96),
        data - (1 << 105),
        data ^ 1 << 126,
        data ^ 1 << 0,
        data ^ 0xFF << (128 + 8 * 18),
        data | 1 << 127,
    ]
    for mutated in mutations:
        assert model.check_node(mutated, parent, children, 0b0111) != []


# Cycle model

def level_of(parents, banks_of_children, parent_banks, level_end=True):
    descriptors = []
    for number in range(parents):
        children = tuple(row * 8 + bank for row, bank in enumerate(banks_of_children(number)))
        descriptors.append(Descriptor(40 + parent_banks(number) + 8 * (number % 20), children, 0b1111,
                                      level_end and number == parents - 1, number))
    return descriptors


def test_conflict_free_level_takes_n_plus_seven():
    descriptors = level_of(20, lambda number: (0, 1, 2, 3), lambda number: 4 + number % 4)
    timing = model.schedule(descriptors)
    assert timing.conflict_read == 0
    assert timing.conflict_write == 0
    assert timing.last_grant == list(range(20))
    assert timing.writeback[-1] == 20 - 1 + 8


def test_read_conflicts_in_one_bank():
    descriptors = level_of(1, lambda number: (5, 5, 5, 5), lambda number: 0)
    timing = model.schedule(descriptors)
    assert timing.conflict_read == 3
    assert timing.read_cycles == [(0, 1, 2, 3)]


def test_read_against_writeback():
    descriptors = level_of(9, lambda number: (1, 2, 3, 4) if number < 8 else (0, 5, 5, 6),
                           lambda number: 0 if number == 0 else 7)
    timing = model.schedule(descriptors)
    assert timing.conflict_write == 1
    assert timing.conflict_read == 1
    assert timing.read_cycles[8] == (9, 8, 9, 8)


def test_barrier_read_waits_for_level_end_writeback():
    first = Descriptor(8, (0, 1, 2, 3), 0b1111, True, 0)
    second = Descriptor(16, (8, 9, 10, 11), 0b1111, True, 1)
    timing = model.schedule([first, second])
    assert timing.read_cycles[1] == (9, 8, 8, 8)
    assert timing.conflict_write == 1
    assert timing.writeback == [8, 17]


def test_same_level_read_is_rejected():
    triangles = [Triangle((0,) * 9, slot, True) for slot in range(4)]
    descriptors = [Descriptor(8, (0, 1, 2, 3), 0b1111, False, 0),
                   Descriptor(9, (8, 1, 0, 0), 0b0011, True, 1)]
    with pytest.raises(ValueError):
        model.refit(triangles, descriptors, 0)


# Committed cases

def test_committed_cases_are_current(tmp_path):
    committed = ROOT / "tests" / "cases"
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    cases = sorted(path.name for path in tmp_path.iterdir())
    assert cases
    for case in cases:
        for name in ("meta.hex", "tri.hex", "desc.hex", "nodes.hex"):
            assert filecmp.cmp(tmp_path / case / name, committed / case / name, shallow=False), \
                f"{case}/{name} differs from model/gen_cases.py output"
