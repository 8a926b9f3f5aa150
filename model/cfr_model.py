from dataclasses import dataclass, field

import numpy as np

from model.twiddle import COS, SIN

ANTENNAS = 16
TONES = 288
USERS = 4
GROUPS = 6
TONES_PER_GROUP = 48
FFT_SIZE = 512
BUDGET_K = (2007, 1024, 419, 80)

TONE_BIN = (np.arange(TONES) + 368) % FFT_SIZE
BIT_REVERSE = np.array([int(f"{i:09b}"[::-1], 2) for i in range(FFT_SIZE)])
COS_TABLE = np.array(COS, dtype=np.int64)
SIN_TABLE = np.array(SIN, dtype=np.int64)


class SaturationCount(dict):
    def add(self, step, count):
        self[step] = self.get(step, 0) + int(count)


def sat16(value, stats=None, step=None):
    clamped = np.clip(value, -32768, 32767)
    if stats is not None:
        stats.add(step, np.count_nonzero(clamped != value))
    return clamped


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


# transform

def _stage_twiddles():
    twiddles = {}
    index = np.arange(FFT_SIZE)
    for stage in (2, 4, 6):
        span = 1 << stage
        r = index % (4 * span)
        quarter = r // span
        k = r % span
        e = np.choose(quarter, [np.zeros_like(k), 2 * k, k, 3 * k])
        twiddles[stage] = e * 128 // span
    twiddles[8] = np.where(index >= 256, index - 256, 0)
    return twiddles


STAGE_TWIDDLE = _stage_twiddles()
ROTATED = {}
for _stage in (1, 3, 5, 7):
    _span = 1 << _stage
    _offset = np.arange(FFT_SIZE) % (2 * _span) - _span
    ROTATED[_stage] = _offset >= _span // 2


def rotate(re, im, m, inverse, stats=None, step="transform"):
    """Multiply by W(m) elementwise; m is an index array over the last axis."""
    m = np.broadcast_to(m, re.shape[-1:])
    out_re = re.copy()
    out_im = im.copy()

    half = m == 256
    out_re[..., half] = sat16(-re[..., half], stats, step)
    out_im[..., half] = sat16(-im[..., half], stats, step)

    # forward -j maps (I, Q) to (Q, -I), inverse +j maps it to (-Q, I)
    for quarter_m, minus_j in ((128, not inverse), (384, inverse)):
        sel = m == quarter_m
        if minus_j:
            out_re[..., sel] = im[..., sel]
            out_im[..., sel] = sat16(-re[..., sel], stats, step)
        else:
            out_re[..., sel] = sat16(-im[..., sel], stats, step)
            out_im[..., sel] = re[..., sel]

    general = ~np.isin(m, (0, 128, 256, 384))
    wr = COS_TABLE[m[general]]
    wi = SIN_TABLE[m[general]] if inverse else -SIN_TABLE[m[general]]
    i_part = re[..., general]
    q_part = im[..., general]
    out_re[..., general] = sat16(round_shift(i_part * wr - q_part * wi, 15), stats, step)
    out_im[..., general] = sat16(round_shift(i_part * wi + q_part * wr, 15), stats, step)
    return out_re, out_im


def fft512(samples, inverse, stats=None):
    """Engine transform of 512 natural-order samples, shape (..., 512, 2) as (I, Q).

    Returns the natural-order output scaled by 1/512, same shape, int64.
    """
    x = np.asarray(samples, dtype=np.int64)
    if x.shape[-2:] != (FFT_SIZE, 2):
        raise ValueError(f"expected (..., 512, 2), got {x.shape}")
    re = x[..., BIT_REVERSE, 0]
    im = x[..., BIT_REVERSE, 1]
    step = "inverse transform" if inverse else "forward transform"

    for stage in range(9):
        span = 1 << stage
        if stage in STAGE_TWIDDLE:
            re, im = rotate(re, im, STAGE_TWIDDLE[stage], inverse, stats, step)
        if stage in ROTATED:
            m = np.where(ROTATED[stage], 128, 0)
            re, im = rotate(re, im, m, inverse, stats, step)

        shape = re.shape[:-1] + (FFT_SIZE // (2 * span), 2, span)
        re = re.reshape(shape)
        im = im.reshape(shape)
        u_re, v_re = re[..., 0, :], re[..., 1, :]
        u_im, v_im = im[..., 0, :], im[..., 1, :]
        # the difference can round up to 32768 (32767 minus -32768)
        re = np.stack([(u_re + v_re + 1) >> 1, (u_re - v_re + 1) >> 1], axis=-2)
        im = np.stack([(u_im + v_im + 1) >> 1, (u_im - v_im + 1) >> 1], axis=-2)
        re = sat16(re, stats, "butterfly")
        im = sat16(im, stats, "butterfly")
        re = re.reshape(re.shape[:-3] + (FFT_SIZE,))
        im = im.reshape(im.shape[:-3] + (FFT_SIZE,))

    return np.stack([re, im], axis=-1)


def tones_to_bins(grid):
    """Place (..., 288, 2) tones on (..., 512, 2) bins, out-of-band bins zero."""
    grid = np.asarray(grid, dtype=np.int64)
    bins = np.zeros(grid.shape[:-2] + (FFT_SIZE, 2), dtype=np.int64)
    bins[..., TONE_BIN, :] = grid
    return bins


def bins_to_tones(bins):
    return np.asarray(bins)[..., TONE_BIN, :]


# clipper

def isqrt(value):
    value = np.asarray(value, dtype=np.int64)
    root = np.floor(np.sqrt(value.astype(np.float64))).astype(np.int64)
    root = np.where(root * root > value, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= value, root + 1, root)
    return root


def clip(samples, clip_level, gain, stats=None):
    """Clip time samples (..., 512, 2); returns (clipped, gained residual)."""
    x = np.asarray(samples, dtype=np.int64)
    re, im = x[..., 0], x[..., 1]
    magnitude = isqrt(re * re + im * im)
    over = magnitude > clip_level
    safe = np.where(over, magnitude, 1)
    scale = ((clip_level << 16) // safe + 1) >> 1
    clipped_re = np.where(over, sat16(round_shift(re * scale, 15)), re)
    clipped_im = np.where(over, sat16(round_shift(im * scale, 15)), im)
    if stats is not None:
        stats.add("clip multiply", np.count_nonzero(over & (
            (round_shift(re * scale, 15) != clipped_re) | (round_shift(im * scale, 15) != clipped_im))))
    clipped = np.stack([clipped_re, clipped_im], axis=-1)
    residual = sat16((clipped - x) << gain, stats, "gained residual")
    return clipped, residual


def distortion(forward_bins, gain, stats=None):
    """In-band distortion (..., 288, 2) from forward transform output bins."""
    tones = bins_to_tones(forward_bins)
    return sat16(tones << (9 - gain), stats, "distortion")


# projection

def project(dist, coefs, stats=None):
    """Current error of every user on every tone.

    dist is (16, 288, 2), coefs (16, 6, 4, 2); returns (4, 288, 2).
    """
    dist = np.asarray(dist, dtype=np.int64)
    coefs = np.asarray(coefs, dtype=np.int64)
    group = np.arange(TONES) // TONES_PER_GROUP
    error = None
    for antenna in range(ANTENNAS):
        c = coefs[antenna][group]              # (288, 4, 2)
        d_re = dist[antenna, :, 0][:, None]
        d_im = dist[antenna, :, 1][:, None]
        p_re = d_re * c[..., 0] - d_im * c[..., 1]
        p_im = d_re * c[..., 1] + d_im * c[..., 0]
        term = np.stack([sat16(round_shift(p_re, 11), stats, "projection"),
                         sat16(round_shift(p_im, 11), stats, "projection")], axis=-1)
        term = term.transpose(1, 0, 2)         # (4, 288, 2)
        if error is None:
            error = term
        else:
            error = sat16(error + term, stats, "accumulation")
    return error


# budget

def user_budget(pref, mod):
    return (int(pref) * BUDGET_K[mod]) >> 16


def budget(current, cumulative, budgets, stats=None):
    """Tone scales (288,) and new cumulative error (4, 288, 2)."""
    e = np.asarray(current, dtype=np.int64)
    m = np.asarray(cumulative, dtype=np.int64)
    a = m[..., 0] ** 2 + m[..., 1] ** 2
    x = m[..., 0] * e[..., 0] + m[..., 1] * e[..., 1]
    energy = e[..., 0] ** 2 + e[..., 1] ** 2
    limit = 64 * np.asarray(budgets, dtype=np.int64)[:, None]
    scale = np.zeros(TONES, dtype=np.int64)
    for s in range(9):
        passes = np.all(64 * a + 16 * s * x + s * s * energy <= limit, axis=0)
        scale = np.where(passes, s, scale)
    new = sat16(m + round_shift(scale[None, :, None] * e, 3), stats, "cumulative")
    return scale, new


def limited_tones(scale):
    """Tones whose scale is below 8, that is, where the budget cut the step."""
    return int(np.count_nonzero(np.asarray(scale) < 8))


def update(grid, dist, scale, stats=None):
    """Working grid after X' = sat16(X + round3(s * D)), all (16, 288, 2)."""
    grid = np.asarray(grid, dtype=np.int64)
    dist = np.asarray(dist, dtype=np.int64)
    step = np.asarray(scale, dtype=np.int64)[None, :, None]
    return sat16(grid + round_shift(step * dist, 3), stats, "update")


# symbol

@dataclass
class Config:
    clip_level: int
    gain: int
    mods: tuple
    prefs: tuple

    def effective_gain(self):
        return min(self.gain & 0xF, 9)

    def budgets(self):
        return [user_budget(p, m) for p, m in zip(self.prefs, self.mods)]


@dataclass
class Iteration:
    grid: np.ndarray            # (16, 288, 2) fed to the inverse transform
    time: np.ndarray            # (16, 512, 2) inverse transform output
    residual: np.ndarray        # (16, 512, 2) gained residual
    distortion: np.ndarray      # (16, 288, 2)
    current: np.ndarray         # (4, 288, 2)
    scale: np.ndarray           # (288,)
    cumulative: np.ndarray      # (4, 288, 2) after the update


@dataclass
class SymbolResult:
    output: np.ndarray          # (16, 512, 2)
    final_grid: np.ndarray      # (16, 288, 2)
    iterations: list
    saturations: SaturationCount = field(default_factory=SaturationCount)

    @property
    def s1(self):
        return self.iterations[0].scale

    @property
    def s2(self):
        return self.iterations[1].scale

    @property
    def limited(self):
        return tuple(limited_tones(it.scale) for it in self.iterations)

    @property
    def distortions(self):
        return [it.distortion for it in self.iterations]


def process_symbol(grid, coefs, cfg):
    """Run two iterations and the final pass on one symbol.

    grid is (16, 288, 2) antenna by tone, coefs (16, 6, 4, 2) antenna by
    group by user, cfg a Config.
    """
    stats = SaturationCount()
    gain = cfg.effective_gain()
    clip_level = int(cfg.clip_level) & 0xFFFF
    budgets = cfg.budgets()
    work = np.asarray(grid, dtype=np.int64)
    cumulative = np.zeros((USERS, TONES, 2), dtype=np.int64)
    iterations = []
    scale = dist = None

    for _ in range(2):
        if dist is not None:
            work = update(work, dist, scale, stats)
        time = fft512(tones_to_bins(work), True, stats)
        _, residual = clip(time, clip_level, gain, stats)
        dist = distortion(fft512(residual, False, stats), gain, stats)
        current = project(dist, coefs, stats)
        scale, cumulative = budget(current, cumulative, budgets, stats)
        iterations.append(Iteration(work, time, residual, dist, current, scale, cumulative))

    final_grid = update(work, dist, scale, stats)
    output = fft512(tones_to_bins(final_grid), True, stats)
    return SymbolResult(output, final_grid, iterations, stats)
