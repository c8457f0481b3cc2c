"""Hold both levels to the targets that signoff does not measure.

Run under OpenROAD's Python:
    openroad -python -no_splash -exit scripts/check_targets.py --bank-floorplan 1_floorplan.odb --bank-db BANK.odb \
        --top-db TOP.odb ...
"""

import argparse
import glob
import json
import os
import re
import statistics
import subprocess
import sys

try:
    import odb
except ImportError:
    print("check_targets: FAIL no odb module, run under openroad -python")
    sys.stdout.flush()
    os._exit(1)

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-floorplan", required=True)
    parser.add_argument("--bank-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--bank-settings", default="flow/kvms_bank/settings.tcl")
    parser.add_argument("--top-settings", default="flow/kvms/settings.tcl")
    parser.add_argument("--bank-reports", default="build/kvms_bank/reports")
    parser.add_argument("--top-reports", default="build/kvms/reports")
    parser.add_argument("--bank-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--bank-sdc", default="constraints/kvms_bank.sdc")
    parser.add_argument("--top-sdc", default="constraints/kvms.sdc")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--out", default="build/checks/targets")
    parser.add_argument("--only", nargs="*", help="items to run, by name")
    # the specification's limits
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--utilization-tolerance", type=float, default=0.5)
    parser.add_argument("--channel-max", type=float, default=12.0)
    parser.add_argument("--slvt-max", type=float, default=25.0)
    parser.add_argument("--net-delay-error-max", type=float, default=5.0)
    parser.add_argument("--unit-rc-error-max", type=float, default=10.0)
    parser.add_argument("--worst-paths", type=int, default=1000)
    parser.add_argument("--extracted-wns-max", type=float, default=30.0)
    return parser.parse_args()


class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'} {name:<24} {figure}")
        sys.stdout.flush()
        self.failed |= not ok


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical(master):
    # taps, fillers and decaps have no function and are not counted as cells
    return (master.getType() in ("CORE_WELLTAP", "CORE_SPACER")
            or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")))


# bank utilization
def check_utilization(args, report):
    def percent(block):
        core = block.getCoreArea()
        used = sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
                   for i in block.getInsts() if not i.getMaster().getName().startswith(("FILLER", "DECAP")))
        return 100.0 * used / (um(block, core.dx()) * um(block, core.dy()))

    start = percent(load(args.bank_floorplan))
    now = percent(load(args.bank_db))
    ok = abs(start - args.utilization) <= args.utilization_tolerance
    report.item("bank utilization", ok,
                f"{start:.1f}% at the floorplan (target {args.utilization:g}% starting, "
                f"within {args.utilization_tolerance:g}), {now:.1f}% in {os.path.basename(args.bank_db)}")


# channels between the banks
def check_channels(top, bank_name, args, report):
    banks = sorted((i.getBBox() for i in top.getInsts() if i.getMaster().getName() == bank_name),
                   key=lambda box: box.xMin())
    if len(banks) < 2:
        report.item("channel widths", False, f"{len(banks)} instances of {bank_name}")
        return
    rows = {box.yMin() for box in banks}
    gaps = [um(top, right.xMin() - left.xMax()) for left, right in zip(banks, banks[1:])]
    ok = len(rows) == 1 and all(0 < gap <= args.channel_max for gap in gaps)
    report.item("channel widths", ok,
                f"{len(gaps)} channels between {len(banks)} banks, {min(gaps):.3f} to {max(gaps):.3f} um "
                f"(at most {args.channel_max:g})" + ("" if len(rows) == 1 else f", banks on {len(rows)} rows"))


# south-edge pin order
def check_pin_order(top, args, report):
    listed = []
    with open(args.pin_order) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                raise RuntimeError(f"unparsed line in {args.pin_order}: {line}")
            listed.append(tuple(fields))
    south = [name for edge, name in listed if edge == "south"]
    die = top.getDieArea()
    missing = []
    off_edge = []
    positions = []
    for name in south:
        bterm = top.findBTerm(name)
        pins = bterm.getBPins() if bterm is not None else []
        if not pins:
            missing.append(name)
            continue
        box = pins[0].getBBox()
        if pins[0].getPlacementStatus() == "NONE" or box.yMin() != die.yMin():
            off_edge.append(name)
        positions.append((name, (box.xMin() + box.xMax()) / 2))
    out_of_order = [f"{b} before {a}" for (a, xa), (b, xb) in zip(positions, positions[1:]) if xb <= xa]
    signal = {b.getName() for b in top.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    unlisted = sorted(signal - {name for _, name in listed})
    ok = south and not (missing or off_edge or out_of_order or unlisted)
    figure = f"{len(positions)} of {len(south)} listed pins on the south edge"
    if positions:
        figure += f", x {um(top, positions[0][1]):.3f} ({positions[0][0]}) to " \
                  f"{um(top, positions[-1][1]):.3f} um ({positions[-1][0]})"
    for label, names in (("missing", missing), ("off the edge", off_edge), ("out of order", out_of_order),
                         ("not listed", unlisted)):
        if names:
            figure += f"; {len(names)} {label}: {', '.join(names[:3])}" + (" ..." if len(names) > 3 else "")
    report.item("south pin order", ok, figure)


# SLVT share
def flavour_counts(block):
    total = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        total += 1
        slvt += master.getName().endswith("_SL")
    return slvt, total


def check_slvt(bank, top, report, args):
    bank_slvt, bank_total = flavour_counts(bank)
    top_slvt, top_total = flavour_counts(top)
    copies = sum(1 for i in top.getInsts() if i.getMaster().getName() == bank.getName())
    all_slvt = top_slvt + copies * bank_slvt
    all_total = top_total + copies * bank_total
    shares = []
    for name, slvt, total in (("bank", bank_slvt, bank_total), ("top", top_slvt, top_total),
                              ("overall", all_slvt, all_total)):
        if total == 0:
            raise RuntimeError(f"no cells counted for {name}")
        shares.append((name, slvt, total, 100.0 * slvt / total))
    ok = copies > 0 and all(share <= args.slvt_max for _, _, _, share in shares)
    report.item("SLVT share", ok, ", ".join(f"{name} {slvt} of {total} ({share:.1f}%)"
                                           for name, slvt, total, share in shares)
                + f", {copies} banks (at most {args.slvt_max:g}% each)")


# stage margins
def slack_sections(path):
    """Worst setup slack at SS of each titled section of a flow slack report."""
    if not os.path.isfile(path):
        raise RuntimeError(f"no report {path}")
    sections = {}
    title = None
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line[0].isspace():
                title = line.strip()
                continue
            match = re.match(r"\s+SS\s+setup\s+worst\s+(\S+) ps", line)
            if match and title is not None:
                try:
                    sections[title] = float(match.group(1))
                except ValueError:
                    raise RuntimeError(f"unparsed slack in {path}: {line.strip()}")
    return sections


def check_stage_margins(level, settings, reports, args, report):
    with open(settings) as handle:
        margins = re.findall(r"^\s*set\s+(\w+)_setup_margin\s+([-0-9.]+)", handle.read(), re.M)
    if not margins:
        report.item(f"stage margins {level}", False, f"no stage sets a setup margin in {settings}")
    else:
        figures = []
        ok = True
        for stage, margin in margins:
            found = sorted(glob.glob(os.path.join(reports, f"{stage}*_slack.rpt")))
            if len(found) != 1:
                raise RuntimeError(f"{len(found)} slack reports for stage {stage} in {reports}")
            sections = slack_sections(found[0])
            if "after repair" not in sections:
                raise RuntimeError(f"no SS setup line after repair in {found[0]}")
            slack = sections["after repair"]
            ok &= slack >= float(margin)
            figures.append(f"{os.path.basename(found[0])} {slack:+.1f} ps after repair (margin {margin})")
        report.item(f"stage margins {level}", ok, ", ".join(figures))


def check_extracted_wns(level, reports, args, report):
    routed = slack_sections(os.path.join(reports, "route_global_slack.rpt")).get("after repair")
    extracted = slack_sections(os.path.join(reports, "final_slack.rpt")).get("routed and extracted")
    if routed is None or extracted is None:
        raise RuntimeError(f"no SS setup slack after global route or after extraction in {reports}")
    report.item(f"extracted WNS {level}", abs(extracted - routed) <= args.extracted_wns_max,
                f"{extracted:+.1f} ps extracted against {routed:+.1f} ps at global route, "
                f"{extracted - routed:+.1f} ps (within {args.extracted_wns_max:g})")


# layer RC correlation
def routed_nets(block):
    return sum(1 for net in block.getNets() if net.getWire() is not None and not net.isSpecial())


def layer_lengths(block, layers):
    """Routed length (um) on each layer and via count of every signal net."""
    result = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        lengths = dict.fromkeys(layers, 0.0)
        vias = 0
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                if shape.shape.isVia():
                    vias += 1
                    continue
                name = shape.layer.getName()
                box = shape.shape.getBox()
                width = min(box.dx(), box.dy())
                if name in lengths:
                    lengths[name] += um(block, max(box.dx(), box.dy()) - width)
        result[net.getName().replace("\\", "")] = (lengths, vias)
    return result


def spef_nets(path):
    """Total capacitance (fF) and resistance (ohm) of every net in a SPEF file."""
    units = {"F": 1e15, "PF": 1e3, "FF": 1.0}
    cap_scale = None
    res_scale = None
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_scale = float(fields[1]) * units[fields[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = [float(fields[2]) * cap_scale, 0.0]
                nets[name] = current
                section = None
            elif key == "*END":
                current = None
                section = None
            elif section == "*NAME_MAP" and len(fields) == 2:
                names[key] = fields[1]
            elif section == "*RES" and current is not None and len(fields) == 4:
                current[1] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None or not nets:
        raise RuntimeError(f"no units or nets in {path}")
    return nets


def least_squares(rows, values):
    """Coefficients of values ~ rows by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(r[i] * r[j] for r in rows) for j in range(size)] for i in range(size)]
    vector = [sum(r[i] * v for r, v in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise RuntimeError("too few routed nets to separate the layers")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def level_rc(level):
    """The flow's estimate files of a level: the technology set-up's rc.tcl, then
    the level's own fitted values (flow/LEVEL/rc.tcl) where the flow has them."""
    files = [os.path.join(os.environ.get("TECH", "build/tech"), "rc.tcl")]
    own = os.path.join(os.path.dirname(SCRIPTS), "flow", level, "rc.tcl")
    if os.path.isfile(own):
        files.append(own)
    return files


def estimate_values(rc_files):
    """Per-layer unit resistance (ohm/um) and capacitance (fF/um) of the flow's estimates,
    each file read in order, a sourced file where it is sourced, as the flow reads them."""
    values = {}

    def read(path):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*source\s+(\S+)", line)
                if match:
                    read(match.group(1))
                    continue
                match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)(.*)", line)
                if match:
                    entry = values.setdefault(match.group(1), {})
                    resistance = re.search(r"-resistance\s+(\S+)", match.group(2))
                    capacitance = re.search(r"-capacitance\s+(\S+)", match.group(2))
                    if resistance:
                        entry["r"] = float(resistance.group(1)) * 1000.0
                    if capacitance:
                        entry["c"] = float(capacitance.group(1))

    for path in rc_files:
        read(path)
    return values


def signal_layers(settings):
    with open(settings) as handle:
        text = handle.read()
    low = re.search(r"^\s*set\s+min_routing_layer\s+M(\d+)", text, re.M)
    high = re.search(r"^\s*set\s+max_routing_layer\s+M(\d+)", text, re.M)
    span = re.search(r"^\s*set\s+signal_layers\s+\{M(\d+)\s+M(\d+)\}", text, re.M)
    if low and high:
        first, last = int(low.group(1)), int(high.group(1))
    elif span:
        first, last = int(span.group(1)), int(span.group(2))
    else:
        raise RuntimeError(f"no signal routing layers in {settings}")
    return [f"M{n}" for n in range(first, last + 1)]


def run_paths(level, db, sdc, spef, out, worst):
    """The worst setup paths with extracted parasitics, then the same endpoints on the estimate."""
    os.makedirs(out, exist_ok=True)
    files = {}
    for source in ("extracted", "estimate"):
        target = os.path.join(out, f"{level}_{source}_paths.txt")
        environment = dict(os.environ, LEVEL=level, IN=db, SDC=sdc, TECH=os.environ.get("TECH", "build/tech"),
                           PARASITICS=source, SPEF=spef, PATHS=target, WORST=str(worst),
                           RC_FILES=" ".join(level_rc(level)),
                           ENDPOINTS=os.path.join(out, f"{level}_endpoints.txt"))
        with open(os.path.join(out, f"{level}_{source}.log"), "w") as log:
            result = subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(SCRIPTS, "rc_paths.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
        if result.returncode != 0 or not os.path.isfile(target):
            raise RuntimeError(f"path report with {source} parasitics failed, see {out}/{level}_{source}.log")
        files[source] = target
    return files


POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def stage_delays(path):
    """Delay of each net's stage on the reported paths (ps): the driver's arc and
    the wire to the load on the path, keyed by both pins and the load's edge."""
    stages = {}
    points = None
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("Delay") and "Description" in line:
                points = []
                continue
            if points is None:
                continue
            if "data arrival time" in line:
                for index, (pin, delay, _, cell) in enumerate(points[:-1]):
                    load, wire, edge, _ = points[index + 1]
                    instance = pin.rsplit("/", 1)[0] if "/" in pin else None
                    if instance is None and cell != "in":
                        continue
                    if instance is not None and load.rsplit("/", 1)[0] == instance:
                        continue
                    arc = delay if cell == "in" or (index > 0 and points[index - 1][0].rsplit("/", 1)[0] == instance) \
                        else 0.0
                    stages[(pin, load, edge)] = (arc + wire, wire)
                points = None
                continue
            match = POINT.match(line)
            if match:
                delay, _, edge, pin, cell = match.groups()
                points.append((pin, float(delay), edge, cell))
    if not stages:
        raise RuntimeError(f"no path points in {path}")
    return stages


def routed_inputs(block, db, spef):
    if routed_nets(block) == 0:
        raise RuntimeError(f"{os.path.basename(db)} is not routed, no signal net has wires")
    if not os.path.isfile(spef):
        raise RuntimeError(f"no SPEF {spef}")


def check_net_delay(level, block, db, sdc, spef, args, report):
    routed_inputs(block, db, spef)

    # net delays on the worst paths
    # A net's delay is taken with its driver's arc, because the wire arcs alone
    # are mostly under a picosecond on this kit and their ratios mean little.
    files = run_paths(level, db, sdc, spef, args.out, args.worst_paths)
    extracted = stage_delays(files["extracted"])
    estimated = stage_delays(files["estimate"])
    common = [key for key in extracted if key in estimated and extracted[key][0] > 0]
    if len(common) < 100:
        raise RuntimeError(f"{len(common)} net stages found under both parasitics")
    errors = [abs(estimated[k][0] - extracted[k][0]) / extracted[k][0] * 100.0 for k in common]
    wire_errors = [abs(estimated[k][1] - extracted[k][1]) for k in common]
    median = statistics.median(errors)
    report.item(f"net delay {level}", median <= args.net_delay_error_max,
                f"median error {median:.1f}% over {len(common)} nets of the {args.worst_paths} worst setup paths "
                f"(at most {args.net_delay_error_max:g}%), wire alone {statistics.median(wire_errors):.2f} ps, "
                f"{len(extracted) - len(common)} nets not on both")


def fit_rows(block, spef):
    """The layers with wires, and one row of per-layer length (um) and via
    count for each routed signal net of at least 5 um found in the SPEF, with
    its total capacitance and resistance."""
    lengths = layer_lengths(block, [layer.getName() for layer in block.getTech().getLayers()
                                    if layer.getType() == "ROUTING"])
    parasitics = spef_nets(spef)
    fitted = [name for name in next(iter(lengths.values()))[0]
              if sum(per_layer[name] for per_layer, _ in lengths.values()) > 0]
    rows, caps, resistances = [], [], []
    for name, (per_layer, vias) in lengths.items():
        if name not in parasitics or sum(per_layer.values()) < 5.0:
            continue
        rows.append([per_layer[layer] for layer in fitted] + [vias])
        caps.append(parasitics[name][0])
        resistances.append(parasitics[name][1])
    if len(rows) < 10 * len(fitted):
        raise RuntimeError(f"{len(rows)} routed nets matched in {spef}")
    return fitted, rows, caps, resistances


def check_layer_rc(level, block, db, spef, settings, args, report):
    routed_inputs(block, db, spef)

    # unit R and C of each layer, fitted over the routed nets
    # Every layer with wires takes part in the fit, M1 pin access too, but only
    # the level's signal layers are held to the estimates.
    layers = signal_layers(settings)
    fitted, rows, caps, resistances = fit_rows(block, spef)
    missing = [layer for layer in layers if layer not in fitted]
    if missing:
        raise RuntimeError(f"no wires on {', '.join(missing)}")
    unit_c = dict(zip(fitted, least_squares([row[:-1] for row in rows], caps)))
    unit_r = dict(zip(fitted, least_squares(rows, resistances)[:-1]))
    estimate = estimate_values(level_rc(level))
    figures = []
    ok = True
    for layer in layers:
        resistance = unit_r[layer]
        capacitance = unit_c[layer]
        if layer not in estimate or "r" not in estimate[layer] or "c" not in estimate[layer]:
            raise RuntimeError(f"no estimate of {layer} in {', '.join(level_rc(level))}")
        r_error = (estimate[layer]["r"] - resistance) / resistance * 100.0
        c_error = (estimate[layer]["c"] - capacitance) / capacitance * 100.0
        ok &= abs(r_error) <= args.unit_rc_error_max and abs(c_error) <= args.unit_rc_error_max
        figures.append(f"{layer} R {resistance:.1f} ohm/um ({r_error:+.0f}%), C {capacitance:.3f} fF/um ({c_error:+.0f}%)")
    report.item(f"layer RC {level}", ok, f"{len(rows)} nets; " + ", ".join(figures)
                + f" (estimate within {args.unit_rc_error_max:g}%)")
    with open(os.path.join(args.out, f"{level}_layers.json"), "w") as handle:
        json.dump({"layers": fitted, "unit_r": unit_r, "unit_c": unit_c, "nets": len(rows)}, handle, indent=1)


ITEMS = ["utilization", "channels", "pins", "slvt", "margins", "rc"]


def main():
    args = parse_args()
    report = Report()
    selected = args.only or ITEMS
    steps = []
    bank = top = None

    def databases():
        nonlocal bank, top
        if bank is None:
            bank = load(args.bank_db)
            top = load(args.top_db)
        return bank, top

    if "utilization" in selected:
        steps.append(("bank utilization", lambda: check_utilization(args, report)))
    if "channels" in selected:
        steps.append(("channel widths", lambda: check_channels(databases()[1], databases()[0].getName(), args, report)))
    if "pins" in selected:
        steps.append(("south pin order", lambda: check_pin_order(databases()[1], args, report)))
    if "slvt" in selected:
        steps.append(("SLVT share", lambda: check_slvt(*databases(), report, args)))
    if "margins" in selected:
        steps.append(("stage margins kvms_bank", lambda: check_stage_margins(
            "kvms_bank", args.bank_settings, args.bank_reports, args, report)))
        steps.append(("extracted WNS kvms_bank", lambda: check_extracted_wns(
            "kvms_bank", args.bank_reports, args, report)))
        steps.append(("stage margins kvms", lambda: check_stage_margins(
            "kvms", args.top_settings, args.top_reports, args, report)))
        steps.append(("extracted WNS kvms", lambda: check_extracted_wns("kvms", args.top_reports, args, report)))
    if "rc" in selected:
        for level, index, db, sdc, spef, settings in (
                ("kvms_bank", 0, args.bank_db, args.bank_sdc, args.bank_spef, args.bank_settings),
                ("kvms", 1, args.top_db, args.top_sdc, args.top_spef, args.top_settings)):
            steps.append((f"net delay {level}", lambda level=level, index=index, db=db, sdc=sdc, spef=spef:
                          check_net_delay(level, databases()[index], db, sdc, spef, args, report)))
            steps.append((f"layer RC {level}", lambda level=level, index=index, db=db, spef=spef, settings=settings:
                          check_layer_rc(level, databases()[index], db, spef, settings, args, report)))

    print(f"check_targets: {args.bank_db} and {args.top_db}")
    os.makedirs(args.out, exist_ok=True)
    for name, step in steps:
        try:
            step()
        except Exception as error:  # an item that cannot run fails
            report.item(name, False, f"{type(error).__name__}: {error}")
    print("check_targets:", "FAIL" if report.failed else "PASS")
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
