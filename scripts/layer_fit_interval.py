"""Spread of the fitted unit R and C of each routing layer (a report, not a check).

check_targets.py fits each layer's unit R and C over a level's routed nets
against its extracted SPEF (least squares, no intercept). This script repeats
that fit on the same rows and resamples the nets (bootstrap, fixed seed) to
give each layer's 5th and 95th percentile, and the ordinary least-squares
standard error. A layer that carries little wire has a wide interval.

With --blocks off it fits only the nets with no wire reaching more than
0.5 um inside a block instance (a bank, at the top), and with --blocks on
only the nets with such a wire, and it reports how many nets it left out:
wires over a block have other neighbours, and other capacitance, than those
off it. Where no net has such a wire (the top keeps its wires off the
banks), --blocks on writes that count and no fit, since there is no row to
fit.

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


def nets_over_blocks(block, depth=0.5):
    """Names (as check_targets.layer_lengths gives them) of the signal nets
    with a wire shape reaching more than depth um inside a block instance."""
    margin = int(depth * block.getDbUnitsPerMicron())
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    inner = [(box.xMin() + margin, box.yMin() + margin, box.xMax() - margin, box.yMax() - margin) for box in boxes]
    names = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        over = False
        while not over and iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                box = shape.shape.getBox()
                if any(box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1
                       for x0, y0, x1, y1 in inner):
                    over = True
                    break
        if over:
            names.add(net.getName().replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", choices=("all", "off", "on"), default="all",
                        help="fit all nets, or only those with no wire (off) or with wire (on) over a block instance")
    args = parser.parse_args()
    if not os.path.isfile(args.spef):
        raise SystemExit(f"layer_fit_interval: no SPEF {args.spef}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    # the same rows as check_targets.check_layer_rc, or a part of them with
    # --blocks
    scope = "all nets"
    if args.blocks != "all":
        over = nets_over_blocks(block)
        every = check_targets.layer_lengths
        keep = (lambda name: name not in over) if args.blocks == "off" else (lambda name: name in over)
        check_targets.layer_lengths = lambda blk, layers: {
            name: value for name, value in every(blk, layers).items() if keep(name)}
        scope = (f"nets {'off' if args.blocks == 'off' else 'over'} the blocks "
                 f"({len(over)} signal nets have wire over a block)")
        if args.blocks == "on" and not over:
            text = f"layer_fit_interval: {args.db} against {args.spef}, {scope}, 0 nets, no fit\n"
            with open(args.out, "w") as handle:
                handle.write(text)
            sys.stdout.write(text)
            return
    fitted, rows, caps, resistances = check_targets.fit_rows(block, args.spef)
    wires = numpy.array(rows)
    values = {"C": (wires[:, :-1], numpy.array(caps)), "R": (wires, numpy.array(resistances))}
    random = numpy.random.default_rng(args.seed)
    count = len(rows)
    draws = [random.integers(0, count, count) for _ in range(args.samples)]
    lines = [f"layer_fit_interval: {args.db} against {args.spef}, {scope}, {count} nets, "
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
