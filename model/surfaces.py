#!/usr/bin/env python3
# ======================================================================
# surfaces.py
# Reconstruction error of known surfaces at the defaults
# ======================================================================

import numpy as np

import tru_model as model
from make_cases import detector_beats, surface_grid, surface_slopes, tile_stream

SURFACES = [
    ("tilted plane, 10 LSB/pixel in x", (10.0, 0.0), []),
    ("bump, 2,000 LSB, sigma 8 pixels", (0.0, 0.0), [(2000.0, 63.5, 63.5, 8.0)]),
    ("pit, -2,000 LSB, sigma 8 pixels", (0.0, 0.0), [(-2000.0, 63.5, 63.5, 8.0)]),
]


def reconstruction_error(tilt, features):
    config = model.Config()
    slope_x, slope_y = surface_slopes(tilt, features)
    beats = tile_stream(detector_beats(slope_x, slope_y, config))
    tile = model.run_stream([(len(beats), config)], beats)[0]
    error = tile.heights - surface_grid(tilt, features)
    error = error - error.mean()
    return np.abs(error).max(), np.sqrt(np.mean(error ** 2))


def main():
    rule = "=" * 33 + "  " + "=" * 14 + "  " + "=" * 14
    print(rule)
    print(f"{'surface':33s}  {'max error LSB':14s}  RMS error LSB")
    print(rule)
    for name, tilt, features in SURFACES:
        peak, rms = reconstruction_error(tilt, features)
        print(f"{name:33s}  {peak:<14.2f}  {rms:.2f}")
    print(rule)


if __name__ == "__main__":
    main()
