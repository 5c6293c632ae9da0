import math
from fractions import Fraction

import pytest

from skb_model import requantize, sum_beat


def reference(skip, activation, scale, shift):
    value = math.floor(Fraction(skip * scale, 2 ** shift) + Fraction(1, 2)) if shift else skip * scale
    return max(-128, min(127, activation + value))


# ROUNDING

@pytest.mark.parametrize("skip, scale, shift, expected", [
    (-1, 1, 1, 0),
    (-3, 1, 1, -1),
    (-5, 1, 2, -1),
    (-6, 1, 2, -1),
    (-7, 1, 2, -2),
    (3, 1, 1, 2),
    (-128, 255, 15, -1),
    (-100, 200, 8, -78),
    (100, 200, 8, 78),
])
def test_rounding_of_products(skip, scale, shift, expected):
    assert requantize(skip, 0, scale, shift) == expected


def test_shift_zero_is_the_product():
    assert requantize(3, -10, 4, 0) == 2


def test_against_exact_arithmetic():
    for skip in range(-128, 128, 7):
        for scale in (0, 1, 2, 77, 128, 255):
            for shift in range(16):
                for activation in (-128, -1, 0, 1, 127):
                    assert requantize(skip, activation, scale, shift) == reference(skip, activation, scale, shift)


# SATURATION

def test_saturation_high():
    assert requantize(127, 0, 255, 0) == 127
    assert requantize(1, 127, 1, 0) == 127
    assert requantize(127, 127, 255, 15) == 127


def test_saturation_low():
    assert requantize(-128, 0, 255, 0) == -128
    assert requantize(-1, -128, 1, 0) == -128
    assert requantize(-128, -128, 255, 15) == -128


def test_operand_ranges():
    with pytest.raises(ValueError):
        requantize(0, 0, 256, 0)
    with pytest.raises(ValueError):
        requantize(0, 0, 1, 16)


def test_sum_beat_is_per_channel_twos_complement():
    skip = bytes([0x80, 0x7F, 0xFF, 0x00] * 16)
    activation = bytes([0xFF, 0x01, 0x00, 0x05] * 16)
    assert sum_beat(skip, activation, 255, 0) == bytes([0x80, 0x7F, 0x80, 0x05] * 16)
    assert sum_beat(skip, activation, 1, 1) == bytes([0xBF, 0x41, 0x00, 0x05] * 16)
