import argparse
import re
import sys
import time

import numpy as np

from model import cfr_model as M

EDGE_TONE = 144
MOST = 0xFFFF_FFFF
QPSK, QAM16 = 0, 1
CODES = np.arange(-2048, 2048, dtype=np.int32)


# testbench constants

def task_body(text, name):
    start = text.index(f"task automatic {name}(")
    return text[start:text.index("endtask", start)]


def numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


def find(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if match is None:
        raise SystemExit(f"budget edge: no {what} in the testbench")
    return match


def read_bench(path):
    text = open(path).read()
    first = task_body(text, "budget_edge")
    second = task_body(text, "budget_edge_second")
    filler = find(r"tone_grid\[a\] = '\{([^,]+), ([^}]+)\};", function_body(text, "tone_filler"), "filler tone")
    antennas = numbers(find(r"antenna \[6\] = '\{([^}]*)\}", first, "edge antennas").group(1))
    chosen = numbers(find(r"chosen \[6\]\[4\] = '\{(.*?)\}\};", first, "user 1 table", re.S).group(1))
    coefs = {}
    for body, key in ((first, "first"), (second, "second")):
        for antenna, user, real, imag in re.findall(r"tone_coef\[(\d+)\]\[(\d+)\] = '\{(-?\d+), (-?\d+)\};", body):
            coefs.setdefault(key, []).append((int(user), int(antenna), int(real), int(imag)))
    tone = find(r"tone_grid\[(\d+)\] = '\{(-?\d+), (-?\d+)\};", second, "second edge tone")
    settings = {}
    for body, key in ((first, "first"), (second, "second")):
        clip = find(r"settings\[10 \* s\] = (\d+);", body, "clip level")
        gain = find(r"settings\[10 \* s \+ 1\] = (\d+);", body, "residual gain")
        settings[key] = (int(clip.group(1)), int(gain.group(1)))
    return {
        "filler": tuple(compile(part.strip(), path, "eval") for part in filler.groups()),
        "antennas": antennas,
        "chosen": [tuple(chosen[4 * i:4 * i + 4]) for i in range(len(antennas))],
        "user0": [c[1:] for c in coefs["first"] if c[0] == 0],
        "user2": [c[1:] for c in coefs["first"] if c[0] == 2],
        "second_tone": (int(tone.group(1)), int(tone.group(2)), int(tone.group(3))),
        "second_coef": [c[1:] for c in coefs["second"] if c[0] == 0],
        "settings": settings,
    }


def function_body(text, name):
    start = text.index(f"function automatic void {name}(")
    return text[start:text.index("endfunction", start)]


# tone 144 through the model's arithmetic

def inverse_table():
    """Inverse transform output of a grid holding one part value on tone 144."""
    values = np.arange(-32768, 32768, dtype=np.int64)
    table = np.empty(65536, dtype=np.int64)
    half = 32768
    for start in range(0, half, 4096):
        bins = np.zeros((4096, M.FFT_SIZE, 2), dtype=np.int64)
        bins[:, M.TONE_BIN[EDGE_TONE], 0] = values[start:start + 4096]
        bins[:, M.TONE_BIN[EDGE_TONE], 1] = values[half + start:half + start + 4096]
        frames = M.fft512(bins, True)
        if not np.all(frames == frames[:, :1, :]):
            raise SystemExit("inverse transform of tone 144 alone is not a constant")
        table[start:start + 4096] = frames[:, 0, 0]
        table[half + start:half + start + 4096] = frames[:, 0, 1]
    return table


def forward_constant(residual):
    """Tone 144 of the forward transform of constant frames (n, 2)."""
    residual = np.asarray(residual, dtype=np.int64)
    frames = np.repeat(residual[:, None, :], M.FFT_SIZE, axis=1)
    bins = M.fft512(frames, False)
    others = np.delete(bins, M.TONE_BIN[EDGE_TONE], axis=1)
    if np.any(others != 0):
        raise SystemExit("forward transform of a constant has bins other than tone 144")
    return bins[:, M.TONE_BIN[EDGE_TONE], :]


def distortion(time_samples, clip_level, gain):
    """D of tone 144 for constant time samples (n, 2)."""
    samples = np.asarray(time_samples, dtype=np.int64)
    _, residual = M.clip(samples[:, None, :], clip_level, gain)
    unique, inverse = np.unique(residual[:, 0, :], axis=0, return_inverse=True)
    return M.sat16(forward_constant(unique) << (9 - gain))[inverse.ravel()]


def term(d_real, d_imag, c_real, c_imag):
    p_real = d_real * c_real - d_imag * c_imag
    p_imag = d_real * c_imag + d_imag * c_real
    return M.sat16(M.round_shift(p_real, 11)), M.sat16(M.round_shift(p_imag, 11)), p_real, p_imag


def energy(real, imag):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return real * real + imag * imag


def smallest_budget(error_energy):
    return (49 * np.asarray(error_energy, dtype=np.int64) + 63) // 64


def pref_for(budget, mod):
    k = M.BUDGET_K[mod]
    return ((np.asarray(budget, dtype=np.int64) << 16) + k - 1) // k


def budget_of(pref, mod):
    return (np.asarray(pref, dtype=np.int64) * M.BUDGET_K[mod]) >> 16


def booth8_top(code):
    """Radix-8 digit of coefficient bits 11:8."""
    bits = np.asarray(code, dtype=np.int64) & 0xFFF
    return -4 * ((bits >> 11) & 1) + 2 * ((bits >> 10) & 1) + ((bits >> 9) & 1) + ((bits >> 8) & 1)


def wrap16(value):
    return ((np.asarray(value, dtype=np.int64) + 32768) & 0xFFFF) - 32768


def first_edge_distortion(bench, halve):
    grid = np.zeros((M.ANTENNAS, 2), dtype=np.int64)
    for antenna in range(M.ANTENNAS):
        grid[antenna] = [eval(part, {"__builtins__": {}}, {"a": antenna}) for part in bench["filler"]]
    for antenna, row in zip(bench["antennas"], bench["chosen"]):
        grid[antenna] = row[:2]
    clip_level, gain = bench["settings"]["first"]
    return grid, distortion(halve[grid + 32768], clip_level, gain)


# user 0: a row of the top radix-8 digit one LSB short

def user0_check(d, antenna, c_real, c_imag):
    """Criteria of user 0's coefficient on one antenna; arrays of codes in, masks out."""
    d_real, d_imag = (int(v) for v in d[antenna])
    t_real, t_imag, p_real, _ = term(d_real, d_imag, c_real, c_imag)
    short_real = M.sat16(M.round_shift(p_real - 512, 11))
    error_energy = energy(t_real, t_imag)
    pref = pref_for(smallest_budget(error_energy), QPSK)
    budget = budget_of(np.minimum(pref, MOST), QPSK)
    checks = {
        "bin 0 of the antenna is (32767, D)": np.broadcast_to(d_real == 32767, np.shape(t_real)),
        "radix-8 digit of cI bits 11:8 is +1": booth8_top(c_real) == 1,
        "pI within 512 above a round11 step": M.round_shift(p_real - 512, 11) != M.round_shift(p_real, 11),
        "a reference power gives the budget": pref <= MOST,
        "scale 7 passes": 49 * error_energy <= 64 * budget,
        "the row one LSB short fails scale 7": 49 * energy(short_real, t_imag) > 64 * budget,
    }
    return checks, error_energy, (t_real, t_imag)


def search_user0(d):
    edge = [a for a in range(M.ANTENNAS) if d[a][0] == 32767]
    codes = CODES[booth8_top(CODES) == 1]
    hits = []
    for antenna in edge:
        c_real, c_imag = np.meshgrid(codes, CODES, indexing="ij")
        checks, error_energy, _ = user0_check(d, antenna, c_real.astype(np.int64), c_imag.astype(np.int64))
        passed = np.logical_and.reduce(list(checks.values()))
        for index in np.flatnonzero(passed):
            hits.append((int(error_energy.flat[index]), antenna, int(c_real.flat[index]), int(c_imag.flat[index])))
    hits.sort()
    return hits


# user 2: a term clamped to -32768 in Q, brought back by a later antenna

def user2_error(d, placed, clamp_fault=None):
    """Error of user 2 accumulated over antennas in order; clamp_fault replaces the first term's Q."""
    error = None
    for index, (antenna, c_real, c_imag) in enumerate(sorted(placed)):
        t_real, t_imag, _, p_imag = term(int(d[antenna][0]), int(d[antenna][1]), c_real, c_imag)
        if index == 0 and clamp_fault == "wrap":
            t_imag = wrap16(M.round_shift(p_imag, 11))
        elif index == 0 and clamp_fault == "rail":
            t_imag = np.full_like(np.asarray(t_imag), 32767)
        if error is None:
            error = (t_real, t_imag)
        else:
            error = (M.sat16(error[0] + t_real), M.sat16(error[1] + t_imag))
    return error


def user2_check(d, placed):
    (first_antenna, c_real, c_imag), _ = sorted(placed)
    _, _, _, p_imag = term(int(d[first_antenna][0]), int(d[first_antenna][1]), c_real, c_imag)
    error = user2_error(d, placed)
    error_energy = energy(*error)
    pref = pref_for(smallest_budget(error_energy), QAM16)
    budget = budget_of(np.minimum(pref, MOST), QAM16)
    checks = {
        "both antennas on the edge": (d[first_antenna][0] == 32767) & (d[sorted(placed)[1][0]][0] == 32767),
        "first term clamps to -32768 in Q": M.round_shift(p_imag, 11) < -32768,
        "a reference power gives the budget": pref <= MOST,
        "scale 7 passes": 49 * error_energy <= 64 * budget,
    }
    for fault in ("wrap", "rail"):
        faulty = energy(*user2_error(d, placed, fault))
        checks[f"first term {'wrapped' if fault == 'wrap' else 'at +32767'} fails scale 1"] = faulty > 64 * budget
    return checks, error_energy, error


def clamp_values_missed(d, placed):
    """Q values of the first term, other than -32768, at which user 2 still passes scale 7."""
    (first, c_real, c_imag), (second, *second_coef) = sorted(placed)
    first_real = term(int(d[first][0]), int(d[first][1]), c_real, c_imag)[0]
    second_real, second_imag = term(int(d[second][0]), int(d[second][1]), *second_coef)[:2]
    values = np.arange(-32767, 32768, dtype=np.int64)
    error_energy = energy(M.sat16(first_real + second_real), M.sat16(values + second_imag))
    budget = budget_of(pref_for(smallest_budget(energy(*user2_error(d, placed))), QAM16), QAM16)
    return [int(v) for v in values[49 * error_energy <= 64 * budget]]


def search_user2(d):
    edge = [a for a in range(M.ANTENNAS) if d[a][0] == 32767]
    c_real, c_imag = (grid.ravel() for grid in np.meshgrid(CODES, CODES, indexing="ij"))
    terms = {}
    for antenna in edge:
        t_real, t_imag, _, p_imag = term(int(d[antenna][0]), int(d[antenna][1]), c_real, c_imag)
        terms[antenna] = (t_real.astype(np.int16), t_imag.astype(np.int16), M.round_shift(p_imag, 11) < -32768)

    # smallest final energy over every pair: for each code of the second
    # antenna, the nearest I term that a clamping code of the first offers
    best = None
    for first in edge:
        clamped_real = np.unique(terms[first][0][terms[first][2]]).astype(np.int64)
        if clamped_real.size == 0:
            continue
        clamped_real = np.append(clamped_real, clamped_real[-1])
        for second in (a for a in edge if a > first):
            low = None
            for start in range(0, CODES.size ** 2, 1 << 20):
                t_real = terms[second][0][start:start + (1 << 20)].astype(np.int64)
                error_imag = M.sat16(-32768 + terms[second][1][start:start + (1 << 20)].astype(np.int64))
                position = np.clip(np.searchsorted(clamped_real, -t_real), 1, clamped_real.size - 1)
                below = clamped_real[position - 1]
                above = clamped_real[position]
                nearest = np.where(np.abs(-t_real - below) <= np.abs(above + t_real), below, above)
                block = int(energy(M.sat16(nearest + t_real), error_imag).min())
                low = block if low is None else min(low, block)
            if best is None or low < best[0]:
                best = (low, [])
            if low == best[0]:
                best[1].append((first, second))

    # the first combination at that energy, in order, that meets every criterion
    low, pairs = best
    for first, second in pairs:
        error_imag = M.sat16(-32768 + terms[second][1].astype(np.int32))
        near = np.flatnonzero(error_imag * error_imag <= low)
        t_real = terms[second][0][near].astype(np.int64)
        rest = low - error_imag[near].astype(np.int64) ** 2
        root = np.floor(np.sqrt(rest)).astype(np.int64)
        needed = {}
        for index in np.flatnonzero(root * root == rest):
            for sign in (1, -1):
                needed.setdefault(int(sign * root[index] - t_real[index]), []).append(int(near[index]))
        first_real = terms[first][0]
        candidates = np.flatnonzero(terms[first][2] & np.isin(first_real, list(needed)))
        for first_index in candidates:
            for second_index in sorted(set(needed[int(first_real[first_index])])):
                placed = [(first, int(c_real[first_index]), int(c_imag[first_index])),
                          (second, int(c_real[second_index]), int(c_imag[second_index]))]
                checks, error_energy, _ = user2_check(d, placed)
                if int(error_energy) == low and all(bool(np.all(v)) for v in checks.values()):
                    return low, placed
    return low, None


# second edge: an error of 2^14 in bit 14 of mI eI

def second_edge_check(halve, antenna_tones, c_real, c_imag, settings):
    """Criteria of user 0's tone and coefficient on the second edge, vectorized over codes."""
    clip_level, gain = settings
    tone = np.asarray(antenna_tones, dtype=np.int64)
    first_d = distortion(halve[tone + 32768][None, :], clip_level, gain)[0]
    e1 = term(int(first_d[0]), int(first_d[1]), c_real, c_imag)[:2]
    e1_energy = energy(*e1)
    most = int(budget_of(MOST, QPSK))
    scale1 = scale_of(np.zeros_like(e1_energy), np.zeros_like(e1_energy), e1_energy, most)

    # every hit has scale 3 in the first iteration, so the update takes 3
    updated = M.sat16(tone + M.round_shift(3 * first_d, 3))
    second_d = distortion(halve[updated + 32768][None, :], clip_level, gain)[0]
    m = tuple(M.sat16(M.round_shift(3 * part, 3)) for part in e1)
    e2 = term(int(second_d[0]), int(second_d[1]), c_real, c_imag)[:2]
    a = energy(*m)
    x = m[0] * np.asarray(e2[0], dtype=np.int64) + m[1] * np.asarray(e2[1], dtype=np.int64)
    e2_energy = energy(*e2)
    boundary = 64 * a + 16 * x + e2_energy
    budget = boundary // 64
    pref = pref_for(budget, QPSK)
    exact = budget_of(np.minimum(pref, MOST), QPSK)
    scale2 = scale_of(a, x, e2_energy, exact)
    product = m[0] * np.asarray(e2[0], dtype=np.int64)
    raised = scale_of(a, x + (1 << 14), e2_energy, exact)

    # the final pass with scale 1 and with scale 0 after the fault
    final_ok = M.sat16(updated + M.round_shift(1 * second_d, 3))
    final_fault = updated
    output_moves = np.any(halve[final_ok + 32768] != halve[final_fault + 32768])
    checks = {
        "scale 3 at the largest budgets": scale1 == 3,
        "boundary is a multiple of 64": boundary % 64 == 0,
        "a reference power gives the budget exactly": (pref <= MOST) & (exact == budget),
        "scale 3 at the edge budget": scale_of(np.zeros_like(e1_energy), np.zeros_like(e1_energy), e1_energy,
                                               exact) == 3,
        "scale 1 in the second iteration": scale2 == 1,
        "m and e at least 2000 in every part": np.logical_and.reduce(
            [np.abs(np.asarray(part, dtype=np.int64)) >= 2000 for part in (*m, *e2)]),
        "bit 14 of mI eI is 0": ((product >> 14) & 1) == 0,
        "mI eI raised by 2^14 gives scale 0": raised == 0,
        "the output moves with scale 0": np.broadcast_to(output_moves, np.shape(scale1)),
    }
    facts = {"m": m, "e": e2, "budget": budget, "scales": (scale1, scale2)}
    return checks, facts


def scale_of(a, x, e, budget):
    a, x, e = (np.asarray(v, dtype=np.int64) for v in (a, x, e))
    scale = np.zeros(np.broadcast(a, x, e).shape, dtype=np.int64)
    for s in range(9):
        scale = np.where(64 * a + 16 * s * x + s * s * e <= 64 * np.asarray(budget, dtype=np.int64), s, scale)
    return scale


def second_edge_hits(halve, tone, settings, first_only=False):
    """Coefficients in order that meet every criterion on one tone, a block of cI at a time."""
    hits = []
    for start in range(0, CODES.size, 256):
        c_real, c_imag = (grid.ravel().astype(np.int64)
                          for grid in np.meshgrid(CODES[start:start + 256], CODES, indexing="ij"))
        checks, _ = second_edge_check(halve, tone, c_real, c_imag, settings)
        passed = np.flatnonzero(np.logical_and.reduce(list(checks.values())))
        hits += [(int(c_real[i]), int(c_imag[i])) for i in passed]
        if first_only and hits:
            return hits[:1]
    return hits


def part_distortion(samples, gain):
    return distortion(np.stack([samples, np.zeros_like(samples)], axis=-1), 0, gain)[:, 0]


def search_second(halve, settings):
    """First tone in order (I, then Q, from -32768) and first coefficient in order that meet every criterion."""
    clip_level, gain = settings

    # the clip level is 0, so each part clips to 0 on its own, and a part's
    # inverse outputs in both iterations and the final pass decide all that follows
    if clip_level != 0:
        raise SystemExit(f"second edge: clip level {clip_level}, the search needs 0")
    values = np.arange(-32768, 32768, dtype=np.int64)
    first = halve[values + 32768]
    updated = M.sat16(values + M.round_shift(3 * part_distortion(first, gain), 3))
    second = halve[updated + 32768]
    final = halve[M.sat16(updated + M.round_shift(part_distortion(second, gain), 3)) + 32768]
    _, first_seen = np.unique(np.stack([first, second, final], axis=-1), axis=0, return_index=True)
    representatives = values[np.sort(first_seen)]
    tried = 0
    for tone_real in representatives:
        for tone_imag in representatives:
            tried += 1
            hits = second_edge_hits(halve, (tone_real, tone_imag), settings, first_only=True)
            if hits:
                return (int(tone_real), int(tone_imag), *hits[0]), tried
    return None, tried


# full symbols through the model

def symbol(grid_rows, coef_rows, clip_level, gain, mods, prefs):
    grid = np.zeros((M.ANTENNAS, M.TONES, 2), dtype=np.int64)
    grid[:, EDGE_TONE] = grid_rows
    coefs = np.zeros((M.ANTENNAS, M.GROUPS, M.USERS, 2), dtype=np.int64)
    coefs[:, EDGE_TONE // M.TONES_PER_GROUP] = coef_rows
    return M.process_symbol(grid, coefs, M.Config(clip_level, gain, mods, prefs))


def first_edge_symbol(bench, grid, user0, user2, prefs):
    coefs = np.zeros((M.ANTENNAS, M.USERS, 2), dtype=np.int64)
    for antenna, row in zip(bench["antennas"], bench["chosen"]):
        coefs[antenna][1] = row[2:]
    for antenna, c_real, c_imag in user0:
        coefs[antenna][0] = (c_real, c_imag)
    for antenna, c_real, c_imag in user2:
        coefs[antenna][2] = (c_real, c_imag)
    clip_level, gain = bench["settings"]["first"]
    return symbol(grid, coefs, clip_level, gain, (QPSK, QAM16, QAM16, QAM16), prefs)


def first_edge_prefs(bench, grid, user0, user2):
    """Reference powers as the testbench sets them, from a first pass at zero budgets."""
    result = first_edge_symbol(bench, grid, user0, user2, (0, 0, 0, 0))
    error = result.iterations[0].current[:, EDGE_TONE]
    energies = [int(v) for v in energy(error[:, 0], error[:, 1])]
    prefs = (int(pref_for(smallest_budget(energies[0]), QPSK)), 49 * energies[1],
             int(pref_for(smallest_budget(energies[2]), QAM16)), 0)
    return prefs, error


def confirm_first(bench, grid, user0, user2):
    prefs, error = first_edge_prefs(bench, grid, user0, user2)
    result = first_edge_symbol(bench, grid, user0, user2, prefs)
    return int(result.s1[EDGE_TONE]) == 7, error, prefs


def confirm_second(bench, tone, coef):
    antenna, tone_real, tone_imag = tone
    grid = np.zeros((M.ANTENNAS, 2), dtype=np.int64)
    for a in range(M.ANTENNAS):
        grid[a] = [eval(part, {"__builtins__": {}}, {"a": a}) for part in bench["filler"]]
    grid[antenna] = (tone_real, tone_imag)
    coefs = np.zeros((M.ANTENNAS, M.USERS, 2), dtype=np.int64)
    coefs[antenna][0] = coef
    clip_level, gain = bench["settings"]["second"]
    first = symbol(grid, coefs, clip_level, gain, (QPSK,) * 4, (MOST,) * 4)
    m = first.iterations[0].cumulative[0, EDGE_TONE].astype(np.int64)
    e = first.iterations[1].current[0, EDGE_TONE].astype(np.int64)
    boundary = 64 * int(m @ m) + 16 * int(m @ e) + int(e @ e)
    prefs = (int(pref_for(boundary // 64, QPSK)), MOST, MOST, MOST)
    edge = symbol(grid, coefs, clip_level, gain, (QPSK,) * 4, prefs)
    scales = (int(edge.s1[EDGE_TONE]), int(edge.s2[EDGE_TONE]))
    return scales == (3, 1) and boundary % 64 == 0, tuple(m), tuple(e), boundary // 64, scales


# report

def verdict(checks):
    return {name: bool(np.all(value)) for name, value in checks.items()}


def write_checks(lines, results):
    for name, ok in results.items():
        lines.append(f"  {'pass' if ok else 'FAIL'}  {name}")


def main():
    parser = argparse.ArgumentParser(description="budget edge stimulus search")
    parser.add_argument("--bench", default="tb/cfr_tb.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    bench = read_bench(args.bench)
    halve = inverse_table()
    grid, d = first_edge_distortion(bench, halve)
    lines = ["# generated by model/budget_edge.py (python3 -m model.budget_edge --out FILE), do not edit"]
    failed = []

    # user 0
    hits = search_user0(d)
    committed = bench["user0"]
    if len(committed) != 1:
        raise SystemExit(f"user 0 has {len(committed)} coefficients on the first edge, 1 expected")
    antenna, c_real, c_imag = committed[0]
    checks, error_energy, error = user0_check(d, antenna, np.int64(c_real), np.int64(c_imag))
    results = verdict(checks)
    key = (int(error_energy), antenna, c_real, c_imag)
    rank = hits.index(key) + 1 if key in hits else None
    lines += ["", "user 0, first edge",
              "order: error energy, then antenna, cI, cQ, ascending",
              f"hits: {len(hits)}",
              "first hit: antenna {1}, coefficient ({2}, {3}), error energy {0}".format(*hits[0]) if hits
              else "first hit: none",
              f"testbench: antenna {antenna}, coefficient ({c_real}, {c_imag}), "
              f"error ({int(error[0])}, {int(error[1])}), rank {rank}"]
    write_checks(lines, results)
    if not all(results.values()):
        failed.append("user 0")

    # user 2
    low, first_hit = search_user2(d)
    committed = sorted(bench["user2"])
    if len(committed) != 2 or committed[0][0] == committed[1][0]:
        raise SystemExit(f"user 2 has coefficients {committed} on the first edge, two antennas expected")
    checks, error_energy, error = user2_check(d, committed)
    results = verdict(checks)
    lines += ["", "user 2, first edge",
              "order: final error energy, then first antenna, second antenna, their coefficients, ascending",
              f"smallest final error energy: {low}",
              "first hit: " + ", then ".join(f"antenna {a}, ({r}, {i})" for a, r, i in first_hit) if first_hit
              else "first hit: none",
              "testbench: " + ", then ".join(f"antenna {a}, ({r}, {i})" for a, r, i in committed)
              + f", error ({int(error[0])}, {int(error[1])}), error energy {int(error_energy)}"]
    write_checks(lines, results)
    if not all(results.values()):
        failed.append("user 2")
    missed = clamp_values_missed(d, committed)
    lines.append(f"  note  first terms in Q that still pass scale 7: {len(missed)}"
                 + (f", {missed[0]} to {missed[-1]}" if missed else ""))

    # the search's own hits in a full symbol
    if hits and first_hit:
        user0_hit = [hits[0][1:]]
        ok, error, _ = confirm_first(bench, grid, user0_hit, first_hit)
        lines += ["", "first edge symbol in the model with both first hits",
                  f"  {'pass' if ok else 'FAIL'}  scale 7, errors " +
                  ", ".join(f"({int(e[0])}, {int(e[1])})" for e in error)]
        if not ok:
            failed.append("first edge symbol of the first hits")

    # both users in one symbol, as the testbench builds it
    ok, error, prefs = confirm_first(bench, grid, bench["user0"], bench["user2"])
    lines += ["", "first edge symbol in the model with the testbench constants",
              f"  {'pass' if ok else 'FAIL'}  scale 7, errors " +
              ", ".join(f"({int(e[0])}, {int(e[1])})" for e in error) + f", reference powers {prefs}"]
    if not ok:
        failed.append("first edge symbol")

    # second edge
    settings = bench["settings"]["second"]
    found, tried = search_second(halve, settings)
    antenna, tone_real, tone_imag = bench["second_tone"]
    (coef_antenna, c_real, c_imag), = bench["second_coef"]
    checks, facts = second_edge_check(halve, (tone_real, tone_imag), np.int64(c_real), np.int64(c_imag), settings)
    results = verdict(checks)
    if coef_antenna != antenna:
        results["coefficient on the tone's antenna"] = False
    tone_order = second_edge_hits(halve, (tone_real, tone_imag), settings)
    coef_rank = tone_order.index((c_real, c_imag)) + 1 if (c_real, c_imag) in tone_order else None
    lines += ["", f"second edge, antenna {antenna}",
              "order: tone I, tone Q, then cI, cQ, ascending from the most negative",
              f"classes of tone tried: {tried}",
              "first hit: tone ({}, {}), coefficient ({}, {})".format(*found) if found else "first hit: none",
              f"testbench: tone ({tone_real}, {tone_imag}), coefficient ({c_real}, {c_imag}), "
              f"m ({int(facts['m'][0])}, {int(facts['m'][1])}), e ({int(facts['e'][0])}, {int(facts['e'][1])}), "
              f"budget {int(facts['budget'])}",
              f"coefficients that meet every criterion on the testbench tone: {len(tone_order)}, "
              f"first ({tone_order[0][0]}, {tone_order[0][1]}), testbench rank {coef_rank}" if tone_order
              else "coefficients that meet every criterion on the testbench tone: 0"]
    write_checks(lines, results)
    if not all(results.values()):
        failed.append("second edge")
    ok, m, e, budget, scales = confirm_second(bench, bench["second_tone"], (c_real, c_imag))
    lines += ["", "second edge symbol in the model with the testbench constants",
              f"  {'pass' if ok else 'FAIL'}  scales {scales[0]} and {scales[1]}, m ({m[0]}, {m[1]}), "
              f"e ({e[0]}, {e[1]}), budget {budget}"]
    if not ok:
        failed.append("second edge symbol")

    if found:
        ok, m, e, budget, scales = confirm_second(bench, (antenna, found[0], found[1]), found[2:])
        lines += ["", "second edge symbol in the model with the first hit",
                  f"  {'pass' if ok else 'FAIL'}  scales {scales[0]} and {scales[1]}, m ({m[0]}, {m[1]}), "
                  f"e ({e[0]}, {e[1]}), budget {budget}"]
        if not ok:
            failed.append("second edge symbol of the first hit")

    # hits against the testbench
    reached = {
        "user 0": bool(hits) and hits[0][1:] == tuple(bench["user0"][0]),
        "user 2": first_hit is not None and sorted(first_hit) == committed,
        "second edge tone": found is not None and found[:2] == (tone_real, tone_imag),
        "second edge coefficient": found is not None and found[2:] == (c_real, c_imag),
    }
    lines += ["", "testbench constants that are the search's first hit"]
    for name, ok in reached.items():
        lines.append(f"  {'yes' if ok else 'no '}  {name}")

    if failed:
        lines += ["", "testbench constants or hits that miss a criterion: " + ", ".join(failed)]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"testbench constants from {args.bench}")
    print("\n".join(lines[1:]))
    print(f"budget edge search: {time.time() - started:.1f} s")
    if failed:
        print("budget edge: testbench constants miss a criterion: " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
