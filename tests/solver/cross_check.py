#!/usr/bin/env python3
# ======================================================================
# cross_check.py
# Solver testbench heights against the reference model
# ======================================================================
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tru_model  # noqa: E402


def check(lanes, inputs, seed, vcycles, pre, post, bottom):
    dump = ROOT / "build" / "solver" / f"dump_{lanes}_{inputs}_{seed}.txt"
    args = [str(ROOT / "tests" / "solver" / "run.sh"), str(lanes), "+mode=stream",
            f"+inputs={inputs}", f"+seed={seed}", f"+vcycles={vcycles}", f"+n_pre={pre}",
            f"+n_post={post}", f"+n_bottom={bottom}", f"+dump={dump}"]
    run = subprocess.run(args, capture_output=True, text=True, check=False)
    if "PASS" not in run.stdout:
        print(run.stdout[-2000:])
        return False

    values = np.loadtxt(dump, dtype=np.int64).reshape(128, 128, 2)
    config = tru_model.Config(solve=tru_model.make_solve(vcycles, pre, post, bottom))
    expected = tru_model.solve(values[:, :, 0], config)
    differences = int(np.count_nonzero(expected != values[:, :, 1]))
    print(f"lanes {lanes} {inputs} seed {seed} V {vcycles} ({pre}, {post}, {bottom}): "
          f"{differences} differences")
    return differences == 0


def main():
    runs = [
        (4, "surface", 1, 4, 2, 1, 24),
        (4, "noise", 2, 2, 2, 1, 24),
        (2, "noise", 3, 2, 1, 0, 3),
    ]
    results = [check(*run) for run in runs]
    print("cross-check passed" if all(results) else "cross-check FAILED")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
