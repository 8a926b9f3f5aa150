import pathlib
import re

import numpy as np
import pytest

from model import twiddle
from model.cfr_model import clip, distortion, fft512, rotate, sat16

# against a floating-point FFT scaled by 1/512: the rounding of every
# butterfly is half up, so its bias collects on bin 0 (about 2.25 LSB a part)
MAX_ERROR = 5.0
RMS_ERROR = 1.2


def complex_of(samples):
    return samples[..., 0] + 1j * samples[..., 1]


def random_frames(seed, count=32, amplitude=16000):
    rng = np.random.default_rng(seed)
    return rng.integers(-amplitude, amplitude + 1, size=(count, 512, 2))


@pytest.mark.parametrize("inverse", [False, True])
def test_transform_matches_float(inverse):
    frames = random_frames(1)
    reference = complex_of(frames)
    if inverse:
        reference = np.fft.ifft(reference, axis=-1)
    else:
        reference = np.fft.fft(reference, axis=-1) / 512
    error = np.abs(complex_of(fft512(frames, inverse)) - reference)
    assert error.max() <= MAX_ERROR
    assert np.sqrt(np.mean(error ** 2)) <= RMS_ERROR


def test_direction_matters():
    frames = random_frames(2, count=4)
    forward = complex_of(fft512(frames, False))
    reference = np.fft.fft(complex_of(frames), axis=-1) / 512
    inverse = complex_of(fft512(frames, True))
    assert np.abs(forward - reference).max() <= MAX_ERROR
    assert np.abs(inverse - reference).max() > 100


def test_round_trip():
    # each direction scales by 1/512, so the round trip returns x / 512
    frames = random_frames(3, amplitude=32767)
    back = fft512(fft512(frames, True), False)
    error = np.abs(complex_of(back) - complex_of(frames) / 512)
    assert error.max() <= 2 * MAX_ERROR
    assert np.sqrt(np.mean(error ** 2)) <= 2 * RMS_ERROR


def test_impulse_at_zero_is_flat():
    frame = np.zeros((512, 2), dtype=np.int64)
    frame[0] = (512 * 30, -512 * 7)
    for inverse in (False, True):
        out = fft512(frame, inverse)
        assert np.all(out[:, 0] == 30) and np.all(out[:, 1] == -7)


EDGE = np.array([[-32768, -32768], [32767, -32768], [-32768, 32767], [32767, 32767],
                 [0, -32768], [-32768, 0], [1234, -567], [-1, 1]], dtype=np.int64)


def rotate_samples(samples, m, inverse):
    re, im = rotate(samples[:, 0][None, :], samples[:, 1][None, :],
                    np.full(len(samples), m), inverse)
    return np.stack([re[0], im[0]], axis=-1)


def test_exact_twiddles():
    i, q = EDGE[:, 0], EDGE[:, 1]
    for inverse in (False, True):
        assert np.array_equal(rotate_samples(EDGE, 0, inverse), EDGE)
        assert np.array_equal(rotate_samples(EDGE, 256, inverse),
                              np.stack([sat16(-i), sat16(-q)], axis=-1))
    minus_j = np.stack([q, sat16(-i)], axis=-1)
    plus_j = np.stack([sat16(-q), i], axis=-1)
    assert np.array_equal(rotate_samples(EDGE, 128, False), minus_j)
    assert np.array_equal(rotate_samples(EDGE, 384, False), plus_j)
    assert np.array_equal(rotate_samples(EDGE, 128, True), plus_j)
    assert np.array_equal(rotate_samples(EDGE, 384, True), minus_j)
    assert tuple(rotate_samples(EDGE, 256, False)[0]) == (32767, 32767)


def test_general_twiddle():
    # W(64) forward is (1 - j) / sqrt(2), so (-32768, -32768) goes to (-46341, 0)
    out = rotate_samples(EDGE, 64, False)
    assert tuple(out[0]) == (-32768, 0)
    c, s = twiddle.COS[64], -twiddle.SIN[64]
    for sample, result in zip(EDGE, out):
        i, q = int(sample[0]), int(sample[1])
        expected = (max(-32768, min(32767, (i * c - q * s + 16384) >> 15)),
                    max(-32768, min(32767, (i * s + q * c + 16384) >> 15)))
        assert tuple(result) == expected


def test_table_and_include():
    assert twiddle.COS[1] == 32766 and twiddle.SIN[1] == 402
    assert all(twiddle.table_word(m) == 0 for m in twiddle.EXACT)
    include = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "cfr_twiddle.vh"
    text = include.read_text()
    assert text == twiddle.verilog_include()
    words = dict((int(m), int(w, 16)) for m, w in re.findall(r"7'd(\d+): cfr_twiddle = 32'h([0-9a-f]{8});", text))
    assert sorted(words) == list(range(twiddle.OCTANT))
    for m in range(twiddle.OCTANT):
        if m in twiddle.EXACT:
            assert words[m] == 0
            continue
        cos_part = words[m] & 0xFFFF
        sin_part = words[m] >> 16
        assert cos_part - (cos_part >> 15 << 16) == twiddle.COS[m]
        assert sin_part - (sin_part >> 15 << 16) == twiddle.SIN[m]


def impulse_distortion(amplitude, position, gain):
    residual = np.zeros((512, 2), dtype=np.int64)
    residual[position, 0] = amplitude
    gained = sat16(residual << gain)
    dist = distortion(fft512(gained, False), gain)
    return np.hypot(dist[:, 0], dist[:, 1])


# the forward output is rounded to 1 LSB of F, which is 2^(9 - G) LSB of D
@pytest.mark.parametrize("amplitude", [-300, 5])
def test_impulse_distortion_with_gain(amplitude):
    gain = 5
    step = 2 ** (9 - gain)
    for position in range(0, 512, 7):
        magnitude = impulse_distortion(amplitude, position, gain)
        assert np.abs(magnitude - abs(amplitude)).max() <= 1.5 * step
        assert abs(np.sqrt(np.mean(magnitude ** 2)) - abs(amplitude)) <= step


def test_impulse_distortion_without_gain():
    # with G = 0 an LSB of F is 512 LSB of D: -300 vanishes at some positions
    # and +5 comes back as the rounding floor, far above its own size
    lost = [p for p in range(512) if impulse_distortion(-300, p, 0).max() == 0]
    assert lost
    floor = max(np.sqrt(np.mean(impulse_distortion(5, p, 0) ** 2)) for p in range(0, 512, 7))
    assert floor >= 64


# The clipped magnitude misses C by up to 1 + |x| / 2^15 + 1 / sqrt(2) LSB:
# isqrt floors (C / mag overshoots by up to 1 LSB of C), the scale has 15
# fractional bits and each part is rounded. Within 1 LSB holds only for
# about 99.7% of samples at C = 700 and 85% at C = 32767.
def test_clipper():
    rng = np.random.default_rng(4)
    samples = rng.integers(-32768, 32768, size=(20000, 2))
    samples[:len(EDGE)] = EDGE
    magnitude = np.hypot(samples[:, 0], samples[:, 1])
    for level in (0, 1, 700, 20480, 32767, 46340, 65535):
        clipped, residual = clip(samples, level, 0)
        below = magnitude <= level
        assert np.array_equal(clipped[below], samples[below])
        assert not residual[below].any()
        after = np.hypot(clipped[~below, 0], clipped[~below, 1])
        bound = 1 + magnitude[~below] / 32768 + 2 ** -0.5
        assert np.all(np.abs(after - level) <= bound)
        if level <= 700:
            assert np.mean(np.abs(after - level) <= 1) >= 0.99
        assert np.array_equal(residual, sat16(clipped - samples))


def test_clipper_gain_saturates():
    samples = np.array([[-32768, 0], [100, 0]], dtype=np.int64)
    _, residual = clip(samples, 0, 5)
    assert tuple(residual[0]) == (32767, 0)
    assert tuple(residual[1]) == (-3200, 0)
