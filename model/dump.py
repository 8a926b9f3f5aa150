import argparse
import pathlib
import sys

import numpy as np

from model import hexio
from model.cfr_model import ANTENNAS, GROUPS, TONES, USERS, Config, process_symbol

ROOT = pathlib.Path(__file__).resolve().parent.parent
DUMP_HEADER = "// intermediate of the reference model"


def load_case(folder):
    """Symbols of a vector folder as (grid, coefs, cfg) tuples."""
    folder = pathlib.Path(folder)
    count = hexio.read_hex(folder / "meta.hex")[0]
    beats = np.array(hexio.read_hex(folder / "grid.hex"), dtype=np.uint64)
    grids = hexio.beats_to_samples(beats.reshape(count, ANTENNAS, TONES // 2))
    coefs = hexio.coef_from_words(hexio.read_hex(folder / "coef.hex")).reshape(
        count, ANTENNAS, GROUPS, USERS, 2)
    cfg = np.array(hexio.read_hex(folder / "cfg.hex")).reshape(count, 10)
    symbols = []
    for index in range(count):
        c = cfg[index]
        config = Config(int(c[0]), int(c[1]), tuple(int(v) for v in c[2:6]),
                        tuple(int(v) for v in c[6:10]))
        symbols.append((grids[index], coefs[index], config))
    return symbols


def expected_output(folder, count):
    beats = np.array(hexio.read_hex(pathlib.Path(folder) / "out.hex"), dtype=np.uint64)
    return hexio.beats_to_samples(beats.reshape(count, ANTENNAS, 256))


def write_words(path, samples):
    path.write_text(hexio.hex_text(hexio.sample_words(samples), 8, DUMP_HEADER))


def dump_symbol(result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for number, it in enumerate(result.iterations, start=1):
        target = folder / f"iter{number}"
        target.mkdir(exist_ok=True)
        for antenna in range(ANTENNAS):
            write_words(target / f"a{antenna:02d}_grid.hex", it.grid[antenna])
            write_words(target / f"a{antenna:02d}_ifft.hex", it.time[antenna])
            write_words(target / f"a{antenna:02d}_residual.hex", it.residual[antenna])
            write_words(target / f"a{antenna:02d}_distortion.hex", it.distortion[antenna])
        for user in range(USERS):
            write_words(target / f"u{user}_current.hex", it.current[user])
            write_words(target / f"u{user}_cumulative.hex", it.cumulative[user])
        (target / "scale.hex").write_text(hexio.hex_text(it.scale, 1, DUMP_HEADER))
    target = folder / "final"
    target.mkdir(exist_ok=True)
    for antenna in range(ANTENNAS):
        write_words(target / f"a{antenna:02d}_grid.hex", result.final_grid[antenna])
        write_words(target / f"a{antenna:02d}_out.hex", result.output[antenna])
    lines = [f"{step}: {count}" for step, count in result.saturations.items()]
    (folder / "saturations.txt").write_text("\n".join(lines) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(description="dump every intermediate of one vector case")
    parser.add_argument("case", help="case name under tests/cases, or a folder")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "model")
    args = parser.parse_args(argv)
    folder = pathlib.Path(args.case)
    if not folder.is_dir():
        folder = ROOT / "tests" / "cases" / args.case
    symbols = load_case(folder)
    expected = expected_output(folder, len(symbols))
    mismatches = 0
    for index, (grid, coefs, cfg) in enumerate(symbols):
        result = process_symbol(grid, coefs, cfg)
        target = args.out / folder.name / f"sym{index}"
        dump_symbol(result, target)
        differ = int(np.count_nonzero(np.any(result.output != expected[index], axis=-1)))
        mismatches += differ
        print(f"{target}: {differ} output samples differ from out.hex")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
