#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py  Per-layer wire capacitance and resistance fitted to an
#                  extraction of a routed database
# ============================================================================
#
# The flow estimates wires before detailed routing from one capacitance and
# one resistance per um on each routing layer (set_layer_rc). This script
# fits those values to the nets of a routed design: for each net it reads
# the routed length on each layer from the DEF and the net's total
# capacitance and the sum of its resistors from a SPEF of the same design,
# and solves the least-squares problem
#
#     C_net = sum over layers of c_layer * length_layer
#     R_net = sum over layers of r_layer * length_layer
#
# over every signal net with at least MIN_LENGTH um of wire. Vias are left
# in the fit's residual: the flow's via resistances are set separately.
#
# Usage:
#   fit_layer_rc.py DEF CORNER=SPEF [CORNER=SPEF ...] > layer_rc.tcl
#
# The output is a Tcl file of set_layer_rc commands, one per layer and
# corner, with the fit's figures as comments. It fails (exit 1) on a SPEF
# or DEF that it cannot read, on a net of the SPEF that the DEF does not
# hold, on too few nets to fit, and on a fitted value that is not positive.

import re
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
MIN_LENGTH = 20.0      # um of wire, so that pin and via terms stay small
MIN_NETS = 1000


def fail(message):
    sys.stderr.write("fit_layer_rc: " + message + "\n")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def def_lengths(path):
    """Routed length in um per layer of every net in the DEF's NETS section."""
    lengths = {}
    clocks = set()
    units = None
    current = None
    text = []
    in_nets = False

    def close():
        if current is None:
            return
        per_layer = dict.fromkeys(LAYERS, 0.0)
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", " ".join(text))
        layer = None
        previous = None
        skip_next = False
        expect_layer = False
        for token in tokens:
            if expect_layer:
                layer = token
                if layer not in per_layer:
                    fail(f"net {current}: unknown layer {layer}")
                previous = None
                expect_layer = False
                continue
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                expect_layer = True
                continue
            if token == "RECT":
                skip_next = True
                continue
            if token == "VIRTUAL":
                skip_next = "virtual"
                continue
            if not token.startswith("("):
                continue
            if layer is None:
                continue          # the net's pins, ahead of its routes
            fields = token[1:-1].split()
            if skip_next == "virtual":
                previous = None
                skip_next = False
                continue
            if skip_next:
                skip_next = False
                continue
            if len(fields) not in (2, 3):
                fail(f"net {current}: unread route point {token}")
            x, y = fields[0], fields[1]
            if previous is None:
                if "*" in (x, y):
                    fail(f"net {current}: a route starts with '*'")
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            per_layer[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
        lengths[unescape(current)] = per_layer
        if re.search(r"\+\s*USE\s+CLOCK", " ".join(text)):
            clocks.add(unescape(current))

    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if not in_nets:
                if re.match(r"NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                close()
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                close()
                current = match.group(1)
                text = [line]
            else:
                text.append(line)
    if units is None or not in_nets:
        fail(f"{path}: no UNITS or no NETS section")
    return lengths, clocks


def spef_nets(path):
    """Total capacitance (pF) and sum of resistors (ohm) per net of a SPEF."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = unescape(match.group(2))
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                current = names.get(key, unescape(key))
                nets[current] = [float(total) * c_unit, 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
                continue
            if line.startswith("*END"):
                section = None
                current = None
                continue
            if section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[current][1] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None:
        fail(f"{path}: no C_UNIT or R_UNIT")
    if not nets:
        fail(f"{path}: no D_NET")
    return nets


def fit(lengths, nets, column, names=None, merged=False, min_nets=MIN_NETS):
    rows, values = [], []
    for name, figures in nets.items():
        if name not in lengths:
            fail(f"net {name} of the SPEF is not in the DEF")
        if names is not None and name not in names:
            continue
        per_layer = lengths[name]
        if sum(per_layer.values()) < MIN_LENGTH:
            continue
        rows.append([sum(per_layer.values())] if merged else [per_layer[layer] for layer in LAYERS])
        values.append(figures[column])
    if len(rows) < min_nets:
        fail(f"only {len(rows)} nets with {MIN_LENGTH} um of wire or more")
    matrix = numpy.array(rows)
    vector = numpy.array(values)
    columns = ["all"] if merged else LAYERS
    used = [index for index in range(len(columns)) if matrix[:, index].sum() > 0]
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], vector, rcond=None)
    result = dict.fromkeys(columns)
    for index, value in zip(used, solution):
        result[columns[index]] = float(value)
    predicted = matrix[:, used] @ solution
    error = numpy.abs(predicted - vector) / numpy.maximum(vector, 1e-12)
    return result, len(rows), float(numpy.median(error)), float(numpy.percentile(error, 90))


def main():
    if len(sys.argv) < 3:
        fail("usage: fit_layer_rc.py DEF CORNER=SPEF [CORNER=SPEF ...]")
    lengths, clocks = def_lengths(sys.argv[1])
    print("# Generated by scripts/fit_layer_rc.py from")
    print(f"#   {sys.argv[1]}")
    for argument in sys.argv[2:]:
        print(f"#   {argument}")
    print("# Do not edit: run the script again on a routed database.")
    print("# Capacitance in pF per um, resistance in kohm per um (OpenROAD's units).")
    for argument in sys.argv[2:]:
        if "=" not in argument:
            fail(f"argument {argument} is not CORNER=SPEF")
        corner, path = argument.split("=", 1)
        nets = spef_nets(path)
        caps, count, c_median, c_p90 = fit(lengths, nets, 0)
        ress, _, r_median, r_p90 = fit(lengths, nets, 1)
        print()
        print(f"# Corner {corner}: {count} nets of {MIN_LENGTH:.0f} um or more;")
        print(f"# capacitance error median {100 * c_median:.1f}%, 90th percentile {100 * c_p90:.1f}%;")
        print(f"# resistance error median {100 * r_median:.1f}%, 90th percentile {100 * r_p90:.1f}%.")
        for layer in LAYERS:
            cap, res = caps[layer], ress[layer]
            if cap is None or res is None:
                print(f"# {layer}: no wire in the fit, left at the platform's value")
                continue
            if cap <= 0 or res <= 0:
                fail(f"corner {corner}, layer {layer}: fitted value not positive (C {cap}, R {res})")
            print(f"set_layer_rc -corner {corner} -layer {layer} "
                  f"-capacitance {cap:.5e} -resistance {res * 1e-3:.5e}")
        # One value per um for the estimates that know no layer (placement):
        # signal nets, and the clock nets apart, since the tree's nets keep
        # a double-spacing rule.
        for kind, names in (("signal", set(lengths) - clocks), ("clock", clocks)):
            cap, count, c_median, _ = fit(lengths, nets, 0, names, merged=True, min_nets=100)
            res, _, r_median, _ = fit(lengths, nets, 1, names, merged=True, min_nets=100)
            if cap["all"] <= 0 or res["all"] <= 0:
                fail(f"corner {corner}, {kind} nets: fitted value not positive")
            print(f"# {kind} nets, all layers: {count} nets, capacitance error median "
                  f"{100 * c_median:.1f}%, resistance error median {100 * r_median:.1f}%")
            print(f"set_wire_rc -corner {corner} -{kind} "
                  f"-capacitance {cap['all']:.5e} -resistance {res['all'] * 1e-3:.5e}")


if __name__ == "__main__":
    main()
