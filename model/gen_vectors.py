import argparse
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

from model import hexio
from model.cfr_model import (ANTENNAS, BUDGET_K, GROUPS, TONES, TONES_PER_GROUP, USERS, Config,
                             SaturationCount, budget, fft512, process_symbol, tones_to_bins)

ROOT = pathlib.Path(__file__).resolve().parent.parent
GRID_RMS = 8192                 # per part, a quarter of full scale
TIME_RMS = GRID_RMS * np.sqrt(TONES) / 512
CASES = ("workload", "budget", "saturation", "residual", "swap", "limited")


@dataclass
class Symbol:
    grid: np.ndarray            # (16, 288, 2)
    coefs: np.ndarray           # (16, 6, 4, 2)
    cfg: Config


# stimulus

def constellation(rng, mod, size):
    levels = 2 ** (mod + 1)
    points = 2 * rng.integers(0, levels, size=size + (2,)) - (levels - 1)
    return points / np.sqrt(2 * (levels * levels - 1) / 3)


def random_channel(rng, spread=0.3):
    """User channels as 12-bit coefficients with 11 fractional bits."""
    values = rng.normal(0, spread, size=(ANTENNAS, GROUPS, USERS, 2)) * 2048
    return np.clip(np.round(values), -2048, 2047).astype(np.int64)


def zero_forcing_grid(rng, coefs, mods, rms=GRID_RMS):
    """Precoded grid that delivers each user its own symbols through coefs."""
    h = (coefs[..., 0] + 1j * coefs[..., 1]) / 2048          # (16, 6, 4)
    data = np.stack([constellation(rng, mod, (TONES,)) for mod in mods])
    data = data[..., 0] + 1j * data[..., 1]                  # (4, 288)
    grid = np.zeros((ANTENNAS, TONES), dtype=complex)
    for group in range(GROUPS):
        channel = h[:, group, :].T                           # user by antenna
        precoder = np.linalg.pinv(channel)                   # antenna by user
        tones = slice(group * TONES_PER_GROUP, (group + 1) * TONES_PER_GROUP)
        grid[:, tones] = precoder @ data[:, tones]
    grid *= rms / np.sqrt(np.mean(np.abs(grid) ** 2) / 2)
    parts = np.stack([grid.real, grid.imag], axis=-1)
    return np.clip(np.round(parts), -32768, 32767).astype(np.int64)


def received_power(grid, coefs):
    """Mean received power per tone of every user, in current-error units."""
    h = (coefs[..., 0] + 1j * coefs[..., 1]) / 2048
    x = grid[..., 0] + 1j * grid[..., 1]
    group = np.arange(TONES) // TONES_PER_GROUP
    received = np.einsum("atu,at->ut", h[:, group, :], x)
    return np.mean(np.abs(received) ** 2, axis=1)


def first_time(grid):
    return fft512(tones_to_bins(grid), True)


def magnitude(samples):
    return np.hypot(samples[..., 0], samples[..., 1])


# cases

def workload(rng):
    mods = (0, 1, 2, 3)
    coefs = random_channel(rng)
    symbols = []
    for _ in range(2):
        grid = zero_forcing_grid(rng, coefs, mods)
        prefs = tuple(int(round(p)) for p in received_power(grid, coefs))
        clip_level = int(round(2.5 * TIME_RMS))
        symbols.append(Symbol(grid, coefs, Config(clip_level, 5, mods, prefs)))
    return symbols


def random_precoded_grid(rng, mods, rms=GRID_RMS):
    precoder = rng.normal(size=(GROUPS, ANTENNAS, USERS)) + 1j * rng.normal(size=(GROUPS, ANTENNAS, USERS))
    data = np.stack([constellation(rng, mod, (TONES,)) for mod in mods])
    data = data[..., 0] + 1j * data[..., 1]
    group = np.arange(TONES) // TONES_PER_GROUP
    grid = np.einsum("tau,ut->at", precoder[group], data)
    grid *= rms / np.sqrt(np.mean(np.abs(grid) ** 2) / 2)
    parts = np.stack([grid.real, grid.imag], axis=-1)
    return np.clip(np.round(parts), -32768, 32767).astype(np.int64)


def largest_scale(energy, budget_value):
    """Largest s with s^2 E <= 64 B, the first-iteration test of one user."""
    s = np.zeros(energy.shape, dtype=np.int64)
    for step in range(9):
        s = np.where(step * step * energy <= 64 * budget_value, step, s)
    return s


def budget_case(rng):
    mods = (3, 3, 3, 3)
    coefs = random_channel(rng)
    # per-group gains spread the error energy over about 20 dB
    gains = np.array([1.0, 0.5, 0.3, 0.2, 0.12, 0.07])
    coefs = np.round(coefs * gains[None, :, None, None]).astype(np.int64)
    grid = random_precoded_grid(rng, mods)
    clip_level = int(round(1.2 * TIME_RMS))
    probe = Config(clip_level, 5, mods, (0,) * 4)
    current = process_symbol(grid, coefs, probe).iterations[0].current
    energy = current[..., 0] ** 2 + current[..., 1] ** 2           # (4, 288)

    # Lower each user's budget onto the exact pass boundary of one tone that
    # the user limits, so the test's equality case reaches the vectors.
    start = [int(np.median(energy[u])) // 2 for u in range(USERS)]
    for attempt in range(100):
        budgets = list(start)
        chosen = []
        for user in range(USERS):
            own = largest_scale(energy[user], budgets[user])
            others = np.min([largest_scale(energy[v], budgets[v])
                             for v in range(USERS) if v != user], axis=0)
            candidates = [k for k in range(TONES) if 4 <= own[k] <= others[k]
                          and (own[k] ** 2 * int(energy[user, k])) % 64 == 0]
            # the candidates nearest the start budget move the other tones least
            candidates.sort(key=lambda k: -int(own[k]) ** 2 * int(energy[user, k]))
            tone = candidates[rng.integers(min(3, len(candidates)))]
            budgets[user] = int(own[tone]) ** 2 * int(energy[user, tone]) // 64
            chosen.append((tone, int(own[tone])))
        scale, _ = budget(current, np.zeros_like(current), budgets)
        if all(scale[tone] == s for tone, s in chosen):
            break
    else:
        raise RuntimeError("no set of boundary tones holds")
    prefs = tuple(-(-b * 65536 // 80) for b in budgets)
    return [Symbol(grid, coefs, Config(clip_level, 5, mods, prefs))]


def saturation_case(rng):
    mods = (0, 0, 1, 1)
    coefs = random_channel(rng)
    choices = np.array([-32768, 32767, -32768, 32767, -32768])
    grid = choices[rng.integers(0, len(choices), size=(ANTENNAS, TONES, 2))]
    # coherent blocks of (-32768, -32768) drive the transforms into saturation
    grid[0:4, 0:96] = -32768
    grid[4:8, 144:240] = (-32768, 32767)
    grid[8:16, :, :] = np.where(rng.random((8, TONES, 1)) < 0.5, grid[8:16], -32768)
    prefs = tuple(int(round(p / 4)) for p in received_power(grid, coefs))
    cfg = Config(120, 5, mods, prefs)
    return [Symbol(grid, coefs, cfg)]


def residual_case(rng):
    mods = (0, 1, 2, 3)
    coefs = random_channel(rng)
    symbols = []
    # a clip level under the eight largest peaks, redrawn until they lie
    # within 80 LSB of each other, gives residuals of a few to tens of LSB
    while True:
        grid = zero_forcing_grid(rng, coefs, mods)
        peaks = np.sort(magnitude(first_time(grid)).ravel())[::-1]
        if peaks[0] - peaks[8] <= 80:
            break
    prefs = tuple(int(round(p)) for p in received_power(grid, coefs))
    symbols.append(Symbol(grid, coefs, Config(int(peaks[8]), 5, mods, prefs)))
    grid = zero_forcing_grid(rng, coefs, mods)
    prefs = tuple(int(round(p)) for p in received_power(grid, coefs))
    symbols.append(Symbol(grid, coefs, Config(0, 5, mods, prefs)))
    return symbols


def swap_case(rng):
    mods = (1, 2, 0, 3)
    symbols = []
    for index in range(3):
        coefs = random_channel(rng, spread=0.2 + 0.1 * index)
        grid = zero_forcing_grid(rng, coefs, mods)
        prefs = tuple(int(round(p)) for p in received_power(grid, coefs))
        symbols.append(Symbol(grid, coefs, Config(int(round(2.5 * TIME_RMS)), 5, mods, prefs)))
    return symbols


def limited_case(rng):
    mods = (0, 1, 2, 3)
    coefs = random_channel(rng)
    symbols = []

    # some tones limited, twice the received power as reference
    grid = zero_forcing_grid(rng, coefs, mods)
    prefs = tuple(int(round(2 * p)) for p in received_power(grid, coefs))
    symbols.append(Symbol(grid, coefs, Config(int(round(2.5 * TIME_RMS)), 5, mods, prefs)))

    # none, with every budget at its largest
    grid = zero_forcing_grid(rng, coefs, mods)
    symbols.append(Symbol(grid, coefs, Config(int(round(3 * TIME_RMS)), 5, mods, (0xFFFFFFFF,) * 4)))

    # all, with budgets scaled until the least limited tone fails scale 8
    grid = zero_forcing_grid(rng, coefs, mods)
    clip_level = int(round(2.5 * TIME_RMS))
    current = process_symbol(grid, coefs, Config(clip_level, 5, mods, (0,) * 4)).iterations[0].current
    energy = current[..., 0] ** 2 + current[..., 1] ** 2
    median = np.median(energy, axis=1)
    ratio = np.min(np.max(energy / median[:, None], axis=0))
    budgets = [int(m * ratio * 0.98) for m in median]
    prefs = tuple(-(-b * 65536 // BUDGET_K[mod]) for b, mod in zip(budgets, mods))
    symbols.append(Symbol(grid, coefs, Config(clip_level, 5, mods, prefs)))

    limited = [process_symbol(s.grid, s.coefs, s.cfg).limited for s in symbols]
    some, none, every = limited
    if not (0 < some[0] < TONES and 0 < some[1] < TONES and some[0] != some[1]
            and none == (0, 0) and every == (TONES, TONES)
            and all(p < 1 << 32 for s in symbols for p in s.cfg.prefs)):
        raise RuntimeError(f"limited tones {limited} miss the intended counts")
    return symbols


BUILDERS = {
    "workload": (workload, 1001),
    "budget": (budget_case, 1002),
    "saturation": (saturation_case, 1003),
    "residual": (residual_case, 1004),
    "swap": (swap_case, 1005),
    "limited": (limited_case, 1006),
}


def build(name):
    builder, seed = BUILDERS[name]
    symbols = builder(np.random.default_rng(seed))
    results = [process_symbol(s.grid, s.coefs, s.cfg) for s in symbols]
    return symbols, results


# files

def case_files(symbols, results):
    grid = np.concatenate([hexio.pair_beats(s.grid).ravel() for s in symbols])
    coef = np.concatenate([hexio.coef_words(s.coefs).ravel() for s in symbols])
    cfg = []
    for s in symbols:
        cfg += [s.cfg.clip_level, s.cfg.gain, *s.cfg.mods, *s.cfg.prefs]
    out = np.concatenate([hexio.pair_beats(r.output).ravel() for r in results])
    scale = np.concatenate([np.concatenate([r.s1, r.s2]) for r in results])
    limited = [r.limited[0] | r.limited[1] << 16 for r in results]
    return {
        "grid.hex": hexio.hex_text(grid, 16),
        "coef.hex": hexio.hex_text(coef, 8),
        "cfg.hex": hexio.hex_text(cfg, 8),
        "out.hex": hexio.hex_text(out, 16),
        "scale.hex": hexio.hex_text(scale, 1),
        "meta.hex": hexio.hex_text([len(symbols)], 8),
        "limited.hex": hexio.hex_text(limited, 8),
    }


def summary(name, symbols, results):
    lines = [f"{name}: {len(symbols)} symbol(s)"]
    for index, (s, r) in enumerate(zip(symbols, results)):
        time = r.iterations[0].time
        over = np.mean(magnitude(time) > s.cfg.clip_level)
        lines.append(f"  symbol {index}: C {s.cfg.clip_level}, G {s.cfg.gain}, mods {s.cfg.mods}, "
                     f"Pref {s.cfg.prefs}")
        lines.append(f"    grid rms {np.sqrt(np.mean(s.grid.astype(float) ** 2)):.0f}, "
                     f"time rms {np.sqrt(np.mean(time.astype(float) ** 2)):.1f}, "
                     f"peak {magnitude(time).max():.0f}, over C {100 * over:.2f}%")
        residual = r.iterations[0].residual >> s.cfg.effective_gain()
        lines.append(f"    first residuals: {np.count_nonzero(np.any(residual, axis=-1))} samples, "
                     f"largest part {np.abs(residual).max()} LSB")
        lines.append(f"    s1 histogram 0..8 {np.bincount(r.s1, minlength=9).tolist()}")
        lines.append(f"    s2 histogram 0..8 {np.bincount(r.s2, minlength=9).tolist()}")
        lines.append(f"    limited tones: iteration 1 {r.limited[0]}, iteration 2 {r.limited[1]}")
        boundary = exact_boundary(s, r)
        lines.append(f"    tones exactly on the pass boundary: iteration 1 {boundary[0]}, "
                     f"iteration 2 {boundary[1]}")
        counted = {k: v for k, v in r.saturations.items() if v}
        lines.append(f"    saturations {counted if counted else 'none'}")
    return "\n".join(lines)


def exact_boundary(symbol, result):
    """Tones whose chosen scale meets some user's budget with equality."""
    budgets = np.array(symbol.cfg.budgets())[:, None]
    counts = []
    cumulative = np.zeros_like(result.iterations[0].current)
    for it in result.iterations:
        e = it.current
        m = cumulative
        s = it.scale[None, :]
        a = m[..., 0] ** 2 + m[..., 1] ** 2
        x = m[..., 0] * e[..., 0] + m[..., 1] * e[..., 1]
        energy = e[..., 0] ** 2 + e[..., 1] ** 2
        equal = 64 * a + 16 * s * x + s * s * energy == 64 * budgets
        counts.append(int(np.count_nonzero(np.any(equal, axis=0))))
        cumulative = it.cumulative
    return counts


def write_case(name, folder):
    symbols, results = build(name)
    target = folder / name
    target.mkdir(parents=True, exist_ok=True)
    for filename, text in case_files(symbols, results).items():
        (target / filename).write_text(text)
    return symbols, results


def main(argv):
    parser = argparse.ArgumentParser(description="write the testbench vectors")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args(argv)
    for name in args.cases:
        symbols, results = write_case(name, args.out)
        print(summary(name, symbols, results))
    total = sum(p.stat().st_size for p in args.out.rglob("*") if p.is_file())
    print(f"{args.out}: {total} bytes")


if __name__ == "__main__":
    main(sys.argv[1:])
