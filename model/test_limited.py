import pathlib
import shutil

import numpy as np
import pytest

from model import gen_vectors, hexio
from model.cfr_model import TONES, TONES_PER_GROUP, USERS, Config, process_symbol

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def register_words(folder):
    return hexio.read_hex(folder / "limited.hex")


def words_from_scales(folder):
    """LIMITED_TONES of every symbol, counted again from scale.hex."""
    scales = np.array(hexio.read_hex(folder / "scale.hex")).reshape(-1, 2, TONES)
    counts = np.count_nonzero(scales < 8, axis=-1)
    return [int(first) | int(second) << 16 for first, second in counts]


def test_limited_tones_hand_worked():
    # Only groups 0, 2 and 5 carry coefficients, and every budget is 0. The
    # other 144 tones have no error, so every scale passes there and s = 8.
    # On the 144 tones with an error only s = 0 passes, which leaves both the
    # grid and the cumulative error of those tones as they were, and the
    # second iteration limits them again.
    rng = np.random.default_rng(7)
    coefs = gen_vectors.random_channel(rng)
    coefs[:, [1, 3, 4]] = 0
    grid = gen_vectors.zero_forcing_grid(rng, gen_vectors.random_channel(rng), (0, 0, 0, 0))
    result = process_symbol(grid, coefs, Config(0, 5, (0, 1, 2, 3), (0,) * USERS))

    carried = np.isin(np.arange(TONES) // TONES_PER_GROUP, [0, 2, 5])
    for iteration in result.iterations:
        energy = np.sum(iteration.current ** 2, axis=-1)
        assert np.all(np.any(energy[:, carried] > 0, axis=0))
        assert np.all(energy[:, ~carried] == 0)
    assert result.limited == (144, 144)
    assert np.all(result.s1[carried] == 0) and np.all(result.s1[~carried] == 8)

    # a clip level over every possible magnitude clips nothing
    assert process_symbol(grid, coefs, Config(0xFFFF, 5, (0, 1, 2, 3), (0,) * USERS)).limited == (0, 0)


def test_limited_case_counts():
    some, none, every = [(w & 0x1FF, w >> 16) for w in register_words(CASES / "limited")]
    assert none == (0, 0)
    assert every == (TONES, TONES)
    assert 0 < some[0] < some[1] < TONES


@pytest.mark.parametrize("name", gen_vectors.CASES)
def test_limited_agrees_with_scales(name):
    words = register_words(CASES / name)
    assert words == words_from_scales(CASES / name)
    assert len(words) == hexio.read_hex(CASES / name / "meta.hex")[0]
    assert all(w & ~0x01FF01FF == 0 for w in words)


def test_corrupt_count_is_caught(tmp_path):
    shutil.copy(CASES / "workload" / "scale.hex", tmp_path)
    lines = (CASES / "workload" / "limited.hex").read_text().splitlines()
    lines[2] = f"{int(lines[2], 16) + 1:08x}"
    (tmp_path / "limited.hex").write_text("\n".join(lines) + "\n")
    assert register_words(tmp_path) != words_from_scales(tmp_path)
