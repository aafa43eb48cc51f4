#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# fit_spread.py : how far layer RC fits of several routed layouts lie apart
# ------------------------------------------------------------------------------
# Reads the per-net rows that scripts/fit_layer_rc.py saves with FIT_ROWS set
# (um on M2 to M7, vias, extracted ohms and fF of each net), fits the
# capacitance of each layout as that script does, and prints:
#   - each layout's capacitance per layer and share of wire,
#   - the spread of each layer's figure within one layout (bootstrap over its
#     nets) against the spread between layouts,
#   - how far each fit moves the predicted capacitance of every layout's nets
#     from that layout's own fit (median and 95th percentile),
#   - the share of nets that each fit predicts within 10% of extraction.
# A refit has settled when it moves the layers by no more than the layouts
# differ among themselves, and the nets' predictions by far less than the
# window of the slack correlation.
#
#   python3 scripts/fit_spread.py NAME=ROWS.npy [NAME=ROWS.npy ...]

import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fit(columns, target):
    # the weighting of scripts/fit_layer_rc.py: each net by its own total
    weights = 1.0 / target
    solution, *_ = numpy.linalg.lstsq(columns * weights[:, None], numpy.ones_like(target), rcond=None)
    return solution


def main(arguments):
    if len(arguments) < 2:
        sys.exit("usage: fit_spread.py NAME=ROWS.npy NAME=ROWS.npy [...]")
    layouts = {}
    for argument in arguments:
        name, _, path = argument.partition("=")
        data = numpy.load(path)
        if data.ndim != 2 or data.shape[1] != len(LAYERS) + 3 or len(data) < 1000:
            sys.exit(f"FAIL {path}: not the rows of a routed and extracted layout")
        lengths, farads = data[:, :len(LAYERS)], data[:, -1]
        layouts[name] = (lengths, farads, fit(lengths, farads))

    print("capacitance in fF/um by layout, and share of wire")
    print("layout   nets    " + "  ".join(f"{layer:>7s}" for layer in LAYERS))
    for name, (lengths, farads, per_um) in layouts.items():
        share = lengths.sum(axis=0) / lengths.sum()
        print(f"{name:8s} {len(farads):6d}  " + "  ".join(f"{value:7.4f}" for value in per_um)
              + "   share " + " ".join(f"{value:.3f}" for value in share))

    rng = numpy.random.default_rng(1)
    figures = numpy.array([per_um for _, _, per_um in layouts.values()])
    between = 100 * (figures.max(axis=0) - figures.min(axis=0)) / figures.mean(axis=0)
    print("\nspread of each layer's figure, % of its mean")
    print("within one layout (2 sd, 20 bootstrap draws):")
    for name, (lengths, farads, per_um) in layouts.items():
        draws = []
        for _ in range(20):
            index = rng.integers(0, len(farads), len(farads))
            draws.append(fit(lengths[index], farads[index]))
        spread = 200 * numpy.array(draws).std(axis=0) / per_um
        print(f"  {name:8s} " + "  ".join(f"{layer} {value:4.1f}" for layer, value in zip(LAYERS, spread)))
    print("between layouts (largest less smallest):")
    print("  " + " " * 9 + "  ".join(f"{layer} {value:4.1f}" for layer, value in zip(LAYERS, between)))

    print("\nnet capacitance as fit A predicts it on layout B, against B's own fit")
    print("fit      layout     median %   95th pct %   within 10% of extraction")
    for fit_name, (_, _, per_um) in layouts.items():
        for name, (lengths, farads, own) in layouts.items():
            predicted = lengths @ per_um
            moved = numpy.abs(predicted / (lengths @ own) - 1)
            near = numpy.mean(numpy.abs(predicted / farads - 1) < 0.10)
            print(f"{fit_name:8s} {name:8s} {100 * numpy.median(moved):9.2f} {100 * numpy.percentile(moved, 95):12.2f}"
                  f" {100 * near:14.1f}%")


if __name__ == "__main__":
    main(sys.argv[1:])
