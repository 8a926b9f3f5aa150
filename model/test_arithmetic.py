import numpy as np
import pytest

from model.cfr_model import BUDGET_K, budget, project, update, user_budget


def float_scale(current, cumulative, budgets):
    scales = []
    for tone in range(current.shape[1]):
        best = 0
        for s in range(9):
            ok = True
            for user in range(current.shape[0]):
                m = cumulative[user, tone].astype(float)
                e = current[user, tone].astype(float)
                value = (m[0] + s / 8 * e[0]) ** 2 + (m[1] + s / 8 * e[1]) ** 2
                ok = ok and value <= budgets[user]
            if ok:
                best = s
        scales.append(best)
    return np.array(scales)


def test_user_budget():
    assert [user_budget(65536, mod) for mod in range(4)] == list(BUDGET_K)
    assert user_budget(0xFFFFFFFF, 0) == (0xFFFFFFFF * 2007) >> 16
    assert user_budget(65535, 3) == 79


@pytest.mark.parametrize("seed", range(4))
def test_budget_against_float(seed):
    rng = np.random.default_rng(seed)
    tones = 288
    current = rng.integers(-3000, 3001, size=(4, tones, 2))
    cumulative = rng.integers(-1500, 1501, size=(4, tones, 2))
    if seed == 0:
        cumulative[:] = 0
    budgets = [int(b) for b in rng.integers(1, 4_000_000, size=4)]
    scale, new = budget(current, cumulative, budgets)
    assert np.array_equal(scale, float_scale(current, cumulative, budgets))
    assert len(set(scale.tolist())) > 3
    expected = np.clip(cumulative + ((scale[None, :, None] * current + 4) >> 3), -32768, 32767)
    assert np.array_equal(new, expected)


def test_budget_boundary():
    # |8m + s e|^2 = 64 B exactly at s = 5 passes; one less in B fails it
    current = np.zeros((4, 288, 2), dtype=np.int64)
    cumulative = np.zeros_like(current)
    current[:, :, 0] = 8
    current[:, :, 1] = -16
    cumulative[:, :, 0] = 3
    cumulative[:, :, 1] = 1
    exact = ((8 * 3 + 5 * 8) ** 2 + (8 * 1 - 5 * 16) ** 2) // 64
    assert ((8 * 3 + 5 * 8) ** 2 + (8 * 1 - 5 * 16) ** 2) % 64 == 0
    scale, _ = budget(current, cumulative, [exact] * 4)
    assert np.all(scale == 5)
    scale, _ = budget(current, cumulative, [exact] * 3 + [exact - 1])
    assert np.all(scale == 4)


def test_budget_takes_largest_common_scale():
    # user 0 passes only 0 and 1, user 1 only 3 and 4: no common scale, so 0
    current = np.zeros((4, 288, 2), dtype=np.int64)
    cumulative = np.zeros_like(current)
    current[0, :, 0] = 64
    cumulative[1, :, 0] = 28
    current[1, :, 0] = -56
    budgets = [100, 49, 10**9, 10**9]
    assert float_scale(current[:, :1], cumulative[:, :1], budgets)[0] == 0
    scale, _ = budget(current, cumulative, budgets)
    assert np.all(scale == 0)


def test_projection_saturates_in_antenna_order():
    dist = np.zeros((16, 288, 2), dtype=np.int64)
    coefs = np.zeros((16, 6, 4, 2), dtype=np.int64)
    coefs[:, :, :, 0] = 1024                # 0.5
    dist[0, 0] = (32767, 0)
    dist[1, 0] = (32767, 0)                 # 16384 + 16384 saturates to 32767
    dist[2, 0] = (-201, 0)                  # -100.5 rounds half up to -100
    error = project(dist, coefs)
    assert tuple(error[0, 0]) == (32767 - 100, 0)
    assert tuple(error[3, 0]) == (32767 - 100, 0)
    coefs[2, 0, 1] = (0, 2047)              # j * 2047 / 2048
    dist[2, 1] = (1000, -1000)
    error = project(dist, coefs)
    assert tuple(error[1, 1]) == ((1000 * 2047 + 1024) >> 11, (1000 * 2047 + 1024) >> 11)


def test_update():
    grid = np.array([[[32000, -32000], [5, 5]]] * 16, dtype=np.int64)
    dist = np.array([[[1000, -1000], [3, -4]]] * 16, dtype=np.int64)
    out = update(grid, dist, np.array([8, 1]))
    assert tuple(out[0, 0]) == (32767, -32768)
    assert tuple(out[5, 1]) == (5 + 0, 5 + 0)
    out = update(grid, dist, np.array([0, 4]))
    assert tuple(out[0, 0]) == (32000, -32000)
    assert tuple(out[0, 1]) == (5 + 2, 5 - 2)
