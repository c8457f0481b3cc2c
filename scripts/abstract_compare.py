"""The bank's Liberty abstract against its flat netlist at the boundary: wrapper, table and a faulty abstract.

    python3 scripts/abstract_compare.py wrapper --netlist build/kvms_bank/final/kvms_bank.v --out OUT/kvms_bank_boundary
    python3 scripts/abstract_compare.py table --results OUT --corners SS FF --threshold 2
    python3 scripts/abstract_compare.py fault --lib IN.lib --out OUT.lib --pins 'req_addr[0]' --setup -40
"""

import argparse
import filecmp
import os
import re
import sys

WRAPPER = "kvms_bank_boundary"
INSTANCE = "u_bank"


def parse_args():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", default="kvms_bank")
    wrapper.add_argument("--out", required=True, help="path of the netlist and SPEF without extension")

    table = commands.add_parser("table")
    table.add_argument("--results", required=True)
    table.add_argument("--corners", nargs="+", default=["SS", "FF"])
    table.add_argument("--threshold", type=float, default=2.0)
    table.add_argument("--listed", type=int, default=12, help="optimistic ports printed per group and check")

    fault = commands.add_parser("fault")
    fault.add_argument("--lib", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--pins", nargs="+", required=True)
    fault.add_argument("--setup", type=float, required=True, help="ps added to each setup value of the pins")
    return parser.parse_args()


def module_ports(netlist, module):
    """(direction, name, bits) of each port of the module, in declaration order."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\s*\(.*?\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        sys.exit(f"abstract_compare: no module {module} in {netlist}")
    ports = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(1), re.M):
        if direction == "inout":
            sys.exit(f"abstract_compare: inout port {name} in {module}")
        if high:
            step = 1 if int(low) <= int(high) else -1
            bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
        else:
            bits = [name]
        ports.append((direction, name, high, low, bits))
    if not ports:
        sys.exit(f"abstract_compare: no ports in module {module} of {netlist}")
    return ports


def write_wrapper(args):
    ports = module_ports(args.netlist, args.module)
    lines = [f"module {WRAPPER} ({', '.join(port[1] for port in ports)});"]
    for direction, name, high, low, _ in ports:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _, _, _ in ports)
    lines += [f"  {args.module} {INSTANCE} (", f"    {connections});", "endmodule", ""]
    with open(args.out + ".v", "w") as handle:
        handle.write("\n".join(lines))

    # Each port joins its bank pin through a net of no length.
    spef = [
        '*SPEF "ieee 1481-1999"', f'*DESIGN "{WRAPPER}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "abstract_compare.py"',
        '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
        "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    bits = [(direction, bit) for direction, _, _, _, names in ports for bit in names]
    spef += [f"{bit} {'I' if direction == 'input' else 'O'}" for direction, bit in bits]
    spef.append("")
    for direction, bit in bits:
        mark = "I" if direction == "input" else "O"
        spef += [f"*D_NET {bit} 0", "*CONN", f"*P {bit} {mark}", f"*I {INSTANCE}:{bit} {mark}", "*CAP", f"1 {bit} 0",
                 "*RES", f"1 {bit} {INSTANCE}:{bit} 0.001", "*END", ""]
    with open(args.out + ".spef", "w") as handle:
        handle.write("\n".join(spef))
    print(f"abstract_compare: {WRAPPER} with {len(bits)} port bits of {args.module}")


def read_view(path):
    """{(port, check): value} and the port's direction, from one session's figures."""
    if not os.path.isfile(path):
        sys.exit(f"abstract_compare: FAIL no figures in {path}")
    values = {}
    directions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("input", "output"):
                sys.exit(f"abstract_compare: FAIL unparsed line {number} of {path}: {line.rstrip()}")
            direction, port = fields[0], fields[1]
            directions[port] = direction
            for label, value in (fields[2:4], fields[4:6]):
                try:
                    values[(port, label)] = float(value)
                except ValueError:
                    sys.exit(f"abstract_compare: FAIL {port} {label} is not timed in {path}")
    if not values:
        sys.exit(f"abstract_compare: FAIL no ports in {path}")
    return values, directions


def optimism(check, abstract, flat):
    """How far the abstract is on the optimistic side of the flat bank, in ps."""
    if check in ("setup", "hold"):
        return abstract - flat
    if check == "max":
        return flat - abstract
    return abstract - flat


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_key(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def write_table(args):
    rows = []
    for corner in args.corners:
        abstract, directions = read_view(os.path.join(args.results, f"abstract_{corner}.txt"))
        flat, flat_directions = read_view(os.path.join(args.results, f"flat_{corner}.txt"))
        if directions != flat_directions:
            missing = sorted(set(directions) ^ set(flat_directions))
            sys.exit(f"abstract_compare: FAIL the views differ in their ports at {corner}: {' '.join(missing[:10])}")
        sdc = [os.path.join(args.results, f"{view}_{corner}.sdc") for view in ("abstract", "flat")]
        if not all(os.path.isfile(path) for path in sdc) or not filecmp.cmp(*sdc, shallow=False):
            sys.exit(f"abstract_compare: FAIL the views were not timed with the same constraints at {corner}")
        for port, check in sorted(abstract, key=lambda key: (port_key(key[0]), key[1])):
            rows.append((corner, port, directions[port], check, abstract[(port, check)], flat[(port, check)],
                         optimism(check, abstract[(port, check)], flat[(port, check)])))

    table = os.path.join(args.results, "table.txt")
    with open(table, "w") as handle:
        handle.write("# Optimism is positive where the abstract is optimistic: a larger slack at an input,\n")
        handle.write("# an earlier latest or a later earliest arrival at an output. Times in ps.\n")
        handle.write(f"{'corner':<7}{'port':<18}{'check':<7}{'abstract':>10}{'flat':>10}{'optimism':>10}\n")
        for corner, port, _, check, abstract_value, flat_value, over in rows:
            handle.write(f"{corner:<7}{port:<18}{check:<7}{abstract_value:>10.1f}{flat_value:>10.1f}{over:>10.1f}\n")

    groups = {}
    for row in rows:
        key = (row[0], group_of(row[1]), row[3])
        if key not in groups or row[6] > groups[key][6]:
            groups[key] = row
    counts = {}
    for row in rows:
        key = (row[0], group_of(row[1]), row[3])
        counts[key] = counts.get(key, 0) + 1

    summary = [f"{'corner':<7}{'group':<11}{'check':<7}{'ports':>6}{'worst optimism':>16}  {'at port':<16}"
               f"{'abstract':>10}{'flat':>10}"]
    for key in sorted(groups, key=lambda key: (args.corners.index(key[0]), key[1], key[2])):
        corner, group, check = key
        _, port, _, _, abstract_value, flat_value, over = groups[key]
        summary.append(f"{corner:<7}{group:<11}{check:<7}{counts[key]:>6}{over:>16.1f}  {port:<16}"
                       f"{abstract_value:>10.1f}{flat_value:>10.1f}")

    optimistic = [row for row in rows if row[6] > args.threshold]
    listing = []
    shown = {}
    for corner, port, _, check, abstract_value, flat_value, over in sorted(
            optimistic, key=lambda row: (args.corners.index(row[0]), group_of(row[1]), row[3], -row[6])):
        key = (corner, group_of(port), check)
        shown[key] = shown.get(key, 0) + 1
        line = f"optimistic {corner} {port} {check} abstract {abstract_value:.1f} flat {flat_value:.1f} by {over:.1f}"
        if shown[key] <= args.listed:
            listing.append(line)
        elif shown[key] == args.listed + 1:
            listing.append(f"optimistic {corner} {group_of(port)} {check}: "
                           f"{sum(1 for row in optimistic if (row[0], group_of(row[1]), row[3]) == key) - args.listed}"
                           " more in the table")
    with open(os.path.join(args.results, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary + [""] + listing) + "\n")
    print("\n".join(summary))
    print("\n".join(listing))
    print(f"abstract_compare: table of {len(rows)} port checks in {table}")
    if optimistic:
        print(f"abstract_compare: FAIL {len(optimistic)} port checks where the abstract is optimistic "
              f"by more than {args.threshold:g} ps, worst {max(row[6] for row in optimistic):.1f} ps")
        sys.exit(1)
    print(f"abstract_compare: PASS no port check where the abstract is optimistic by more than {args.threshold:g} ps")


def write_fault(args):
    with open(args.lib) as handle:
        lines = handle.read().split("\n")
    pins = set(args.pins)
    pin = None
    setup = False
    changed = 0
    for number, line in enumerate(lines):
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            setup = False
        if re.match(r"^\s*timing_type\s*:\s*setup_", line):
            setup = pin in pins
        elif re.match(r"^\s*timing_type\s*:", line):
            setup = False
        # a scalar or a table over the input's transition
        match = re.match(r'^(\s*values\(")(-?[0-9.]+(?:,\s*-?[0-9.]+)*)("\);.*)$', line)
        if setup and match:
            moved = [f"{float(value) + args.setup:.5f}" for value in match.group(2).split(",")]
            lines[number] = f"{match.group(1)}{', '.join(moved)}{match.group(3)}"
            changed += 1
    if changed != 2 * len(pins):
        sys.exit(f"abstract_compare: changed {changed} setup values in {args.lib}, expected a rise and a fall per pin")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"abstract_compare: {args.out} with the setup of {' '.join(sorted(pins))} moved by {args.setup:g} ps")


def main():
    args = parse_args()
    {"wrapper": write_wrapper, "table": write_table, "fault": write_fault}[args.command](args)


if __name__ == "__main__":
    main()
