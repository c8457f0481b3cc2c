"""Spread of the fitted unit R and C of each routing layer (a report, not a check).

check_targets.py fits each layer's unit R and C over a level's routed nets
against its extracted SPEF (least squares, no intercept). This script repeats
that fit on the same rows and resamples the nets (bootstrap, fixed seed) to
give each layer's 5th and 95th percentile, and the ordinary least-squares
standard error. A layer that carries little wire has a wide interval.

Run under openroad -python: --db ROUTED.odb --spef LEVEL_SS.spef --out FILE.
It fails when it cannot read the inputs or fit the layers.
"""
import argparse
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_targets  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    # the same rows as check_targets.check_layer_rc
    fitted, rows, caps, resistances = check_targets.fit_rows(block, args.spef)
    wires = numpy.array(rows)
    values = {"C": (wires[:, :-1], numpy.array(caps)), "R": (wires, numpy.array(resistances))}
    random = numpy.random.default_rng(args.seed)
    count = len(rows)
    draws = [random.integers(0, count, count) for _ in range(args.samples)]
    lines = [f"layer_fit_interval: {args.db} against {args.spef}, {count} nets, "
             f"{args.samples} resamples (seed {args.seed})",
             "layer  wire_um   quantity  fit       se        p5        p95"]
    for quantity, (matrix, target) in values.items():
        fit = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
        residual = target - matrix @ fit
        variance = residual @ residual / (count - matrix.shape[1])
        error = numpy.sqrt(numpy.diag(variance * numpy.linalg.inv(matrix.T @ matrix)))
        samples = numpy.array([numpy.linalg.lstsq(matrix[index], target[index], rcond=None)[0]
                               for index in draws])
        for column, layer in enumerate(fitted):
            low, high = numpy.percentile(samples[:, column], [5, 95])
            lines.append(f"{layer:6s} {wires[:, column].sum():9.0f} {quantity} ({'fF/um' if quantity == 'C' else 'ohm/um'})"
                         f" {fit[column]:9.4f} {error[column]:9.4f}"
                         f" {low:9.4f} {high:9.4f}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
