import numpy as np

from model import budget_edge


def test_booth_top_digit():
    codes = np.arange(-2048, 2048)
    bits = (codes & 0xFFF) << 1
    digits = [-4 * ((bits >> (3 * i + 3)) & 1) + 2 * ((bits >> (3 * i + 2)) & 1) + ((bits >> (3 * i + 1)) & 1)
              + ((bits >> (3 * i)) & 1) for i in range(4)]
    assert np.array_equal(sum(d * 8 ** i for i, d in enumerate(digits)), codes)
    assert np.array_equal(budget_edge.booth8_top(codes), digits[3])


def test_tone_144_is_nine_halvings():
    value = np.arange(-32768, 32768)
    for _ in range(9):
        value = (value + 1) >> 1
    assert np.array_equal(budget_edge.inverse_table(), value)
