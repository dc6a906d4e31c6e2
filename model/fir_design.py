"""Droop-compensation FIR for the cubic B-spline interpolator."""

import argparse

import numpy as np


def design(taps, band=0.25, stop=0.35, stop_weight=0.01, scale_bits=14):
    half = (taps - 1) // 2
    grid = np.linspace(0.0, 0.5, 2001)
    target = np.where(grid <= band, 1.0 / np.sinc(grid) ** 4, 0.0)
    weight = np.where(grid <= band, 1.0, np.where(grid >= stop, stop_weight, 0.0))

    # cosine basis of a symmetric filter centred on tap half
    basis = np.ones((grid.size, half + 1))
    for k in range(1, half + 1):
        basis[:, k] = 2.0 * np.cos(2.0 * np.pi * grid * k)
    solution, *_ = np.linalg.lstsq(basis * weight[:, None], target * weight, rcond=None)

    # quantize, then put the rounding residue on the centre tap for a DC gain of 1.0
    scale = 1 << scale_bits
    side = np.round(solution[1:] * scale).astype(int)
    centre = scale - 2 * int(side.sum())
    coefficients = list(side[::-1]) + [centre] + list(side)
    return [int(c) for c in coefficients]


def response(coefficients, frequency, scale_bits=14):
    n = np.arange(len(coefficients))
    value = np.sum(np.array(coefficients) * np.exp(-2j * np.pi * frequency * n))
    return abs(value) / (1 << scale_bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=11)
    args = parser.parse_args()
    coefficients = design(args.taps)
    print(" ".join(str(c) for c in coefficients))
    for f in (0.0, 0.1, 0.2, 0.25, 0.3):
        gain = response(coefficients, f) * np.sinc(f) ** 4
        print(f"f={f:.2f} fir={response(coefficients, f):.4f} fir*bspline={gain:.4f}")


if __name__ == "__main__":
    main()
