#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy


class InputError(Exception):
    pass


CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def check_file(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} does not exist")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path} is empty")


def plain(name):
    return name.replace("\\", "")


# SPEF
# Per net: total, ground and coupling capacitance in fF, and the sum of its resistors in ohms.
def read_spef(path):
    check_file(path, "SPEF")
    cap_scale = None
    res_scale = None
    names = {}
    nets = {}
    section = None
    net = None
    with open(path, errors="replace") as spef:
        for line in spef:
            if not line.startswith("*"):
                if net is None or not line.strip():
                    continue
                fields = line.split()
                if section == "CAP":
                    if len(fields) == 3:
                        net[1] += float(fields[2]) * cap_scale
                    elif len(fields) == 4:
                        net[2] += float(fields[3]) * cap_scale
                    else:
                        raise InputError(f"{path}: bad *CAP line: {line.strip()}")
                elif section == "RES":
                    if len(fields) != 4:
                        raise InputError(f"{path}: bad *RES line: {line.strip()}")
                    net[3] += float(fields[3]) * res_scale
                    net[4] += 1
                continue
            keyword, _, rest = line.partition(" ")
            keyword = keyword.strip()
            if keyword == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise InputError(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                fields = rest.split()
                name = fields[0]
                name = plain(names.get(name, name))
                net = [float(fields[1]) * cap_scale, 0.0, 0.0, 0.0, 0]
                nets[name] = net
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN"):
                section = keyword[1:]
            elif keyword == "*END":
                net = None
                section = None
            elif keyword == "*C_UNIT":
                value, unit = rest.split()
                if unit.upper() not in CAP_UNITS:
                    raise InputError(f"{path}: unknown capacitance unit {unit}")
                cap_scale = float(value) * CAP_UNITS[unit.upper()]
            elif keyword == "*R_UNIT":
                value, unit = rest.split()
                if unit.upper() not in RES_UNITS:
                    raise InputError(f"{path}: unknown resistance unit {unit}")
                res_scale = float(value) * RES_UNITS[unit.upper()]
            elif section is None and net is None and re.match(r"^\*\d+$", keyword):
                names[keyword] = rest.strip()
    if not nets:
        raise InputError(f"{path} holds no *D_NET")
    return nets


# LEF CUT LAYERS AND VIAS
def read_tech_lef(path):
    check_file(path, "LEF")
    kinds = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if via is None and layer is None and fields[0] == "LAYER" and len(fields) == 2:
                layer = fields[1]
            elif layer is not None and fields[0] == "TYPE":
                kinds[layer] = fields[1].rstrip(";")
            elif layer is not None and fields[0] == "END" and fields[1:] == [layer]:
                layer = None
            elif via is None and fields[0] == "VIA" and len(fields) >= 2:
                via = fields[1]
                vias[via] = [None, 0]
            elif via is not None and fields[0] == "LAYER":
                via_layer = fields[1]
            elif via is not None and fields[0] == "RECT" and kinds.get(via_layer) == "CUT":
                vias[via] = [via_layer, vias[via][1] + 1]
            elif via is not None and fields[0] == "END" and fields[1:] == [via]:
                via = None
    routing = [name for name, kind in kinds.items() if kind == "ROUTING"]
    cuts = [name for name, kind in kinds.items() if kind == "CUT"]
    if not routing or not cuts:
        raise InputError(f"{path} defines no routing or cut layers")
    return routing, cuts, vias


# DEF WIRING
# Per net: routed length on each metal in um, and vias on each cut layer counted as
# one over their number of cuts, so that a double cut weighs half.
def read_def_vias(lines, cuts, vias):
    name = None
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "-":
            name = fields[1]
            vias[name] = [None, 0]
        if name is None:
            continue
        text = " ".join(fields)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if layers and rowcol:
            vias[name] = [layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2))]
        for cut in re.findall(r"\+ RECT (\S+)", text):
            if cut in cuts:
                vias[name] = [cut, vias[name][1] + 1]
        if text.endswith(";"):
            name = None


def wire_lengths(text, scale, vias, length, via_weight):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    position = 0
    layer = None
    previous = None
    skip_points = False
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = tokens[position + 1]
            previous = None
            skip_points = False
            position += 2
            continue
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            position = close + 1
            if skip_points or layer is None:
                continue
            x = previous[0] if values[0] == "*" and previous else float(values[0])
            y = previous[1] if values[1] == "*" and previous else float(values[1])
            if previous is not None:
                length[layer] = length.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / scale
            previous = (x, y)
            continue
        if token in ("RECT", "VIRTUAL"):
            skip_points = token == "RECT"
            if token == "VIRTUAL":
                previous = None
            position += 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
            continue
        if token == "+" or token == "TAPER" or token == ";":
            if token == "+":
                layer = None
            position += 1
            continue
        if token in vias:
            cut, count = vias[token]
            if cut is not None and count > 0:
                via_weight[cut] = via_weight.get(cut, 0.0) + 1.0 / count
        position += 1


def read_def(path, cuts, vias):
    check_file(path, "DEF")
    scale = None
    nets = {}
    pins = {}
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("VIAS "):
                block = []
                for inner in lines:
                    if inner.startswith("END VIAS"):
                        break
                    block.append(inner)
                read_def_vias(block, cuts, vias)
            elif line.startswith("NETS "):
                break
        else:
            raise InputError(f"{path} has no NETS section")
        if scale is None:
            raise InputError(f"{path} gives no UNITS DISTANCE MICRONS")
        statement = []
        for line in lines:
            if line.startswith("END NETS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split(None, 2)
            if len(fields) < 2 or fields[0] != "-":
                continue
            name = plain(fields[1])
            routed = text.find("+ ROUTED")
            head = text if routed < 0 else text[:routed]
            length = {}
            via_weight = {}
            if routed >= 0:
                wire_lengths(text[routed + 1:], scale, vias, length, via_weight)
            nets[name] = (length, via_weight)
            pins[name] = head.count("(")
        else:
            raise InputError(f"{path}: NETS section does not end")
    if not nets:
        raise InputError(f"{path} holds no nets")
    return nets, pins


# PER-LAYER FIT
# Least squares over every net of some length: each net's capacitance or resistance as a
# sum of per-um values on each metal, per-via values on each cut layer and a per-pin term.
def fit(columns, rows, values):
    matrix = numpy.array(rows)
    vector = numpy.array(values)
    used = matrix.any(axis=0)
    coefficients = numpy.full(len(columns), float("nan"))
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], vector, rcond=None)
    coefficients[used] = solution
    residual = vector - matrix[:, used] @ solution
    spread = float(numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(numpy.abs(vector)))
    return dict(zip(columns, coefficients)), spread


def ratio(left, right):
    return right / left if left else float("nan")


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--names", default="left,right")
    parser.add_argument("--sample", type=int, default=6, help="nets per layer class")
    parser.add_argument("--min-length", type=float, default=5.0, help="um, for the fit")
    parser.add_argument("--dominant", type=float, default=0.7)
    parser.add_argument("left")
    parser.add_argument("right")
    args = parser.parse_args()
    left_name, right_name = args.names.split(",")
    for path in (args.left, args.right):
        check_file(path, "SPEF")

    routing, cuts, vias = read_tech_lef(args.lef)
    wiring, pins = read_def(args.def_file, cuts, vias)
    left = read_spef(args.left)
    right = read_spef(args.right)

    common = sorted(set(left) & set(right) & set(wiring))
    if len(common) < 100:
        raise InputError(f"only {len(common)} nets are in both SPEFs and the DEF")
    # A wire on a layer that the LEF lacks (M8 on a trimmed stack) is kept and listed last.
    drawn = {layer for net in common for layer in wiring[net][0]}
    metals = [layer for layer in routing if layer in drawn] + sorted(drawn - set(routing))
    cut_layers = [cut for cut in cuts if any(cut in wiring[net][1] for net in common)]

    # TOTALS
    print(f"Nets: {left_name} {len(left)}, {right_name} {len(right)}, DEF {len(wiring)}, in all three {len(common)}")
    for side, nets in ((left_name, left), (right_name, right)):
        missing = sorted(set(wiring) - set(nets))
        if missing:
            print(f"In the DEF, not in {side}: {len(missing)} nets, such as {' '.join(missing[:6])}")
    print(f"Metals with wires: {' '.join(metals)}")
    print()
    rows = []
    for label, index in (("Total C, pF", 0), ("Ground C, pF", 1), ("Coupling C, pF", 2), ("Sum of R, kohm", 3)):
        scale = 1e-3
        total_left = sum(left[net][index] for net in common) * scale
        total_right = sum(right[net][index] for net in common) * scale
        rows.append([label, f"{total_left:.2f}", f"{total_right:.2f}", f"{ratio(total_left, total_right):.3f}"])
    per_net = sorted(ratio(left[net][0], right[net][0]) for net in common if left[net][0] > 0)
    rows.append(["Median net C ratio", "", "", f"{per_net[len(per_net) // 2]:.3f}"])
    print_table(["Figure", left_name, right_name, f"{right_name}/{left_name}"], rows)

    # FIT BY LAYER
    columns = metals + cut_layers + ["pin"]
    rows = []
    selected = []
    for net in common:
        length, via_weight = wiring[net]
        if sum(length.values()) < args.min_length:
            continue
        rows.append([length.get(m, 0.0) for m in metals] + [via_weight.get(c, 0.0) for c in cut_layers] + [pins[net]])
        selected.append(net)
    if len(selected) < len(columns) * 10:
        raise InputError(f"only {len(selected)} nets are long enough to fit")
    fits = {}
    for side, nets in ((left_name, left), (right_name, right)):
        for label, index in (("C", 0), ("Cg", 1), ("Cc", 2), ("R", 3)):
            fits[side, label] = fit(columns, rows, [nets[net][index] for net in selected])
    print(f"Fit over {len(selected)} nets of {args.min_length} um or more. "
          f"RMS residual over mean: " + ", ".join(
              f"{side} {label} {fits[side, label][1]:.2f}" for side in (left_name, right_name) for label in ("C", "R")))
    print()
    table = []
    for metal in metals:
        total = sum(wiring[net][0].get(metal, 0.0) for net in common) / 1000.0
        cells = [metal, f"{total:.1f}"]
        for label, unit in (("C", 1e3), ("Cg", 1e3), ("Cc", 1e3), ("R", 1.0)):
            value_left = fits[left_name, label][0][metal] * unit
            value_right = fits[right_name, label][0][metal] * unit
            cells += [f"{value_left:.1f}", f"{value_right:.1f}"]
            if label in ("C", "R"):
                cells.append(f"{ratio(value_left, value_right):.2f}")
        table.append(cells)
    header = ["Metal", "Length mm"]
    for label, unit in (("C", "aF/um"), ("Cg", "aF/um"), ("Cc", "aF/um"), ("R", "ohm/um")):
        header += [f"{label} {left_name}", f"{label} {right_name}"]
        if label in ("C", "R"):
            header.append("ratio")
    print_table(header, table)
    table = []
    for cut in cut_layers:
        count = sum(wiring[net][1].get(cut, 0.0) for net in common)
        table.append([cut, f"{count:.0f}", f"{fits[left_name, 'R'][0][cut]:.1f}", f"{fits[right_name, 'R'][0][cut]:.1f}"])
    print_table(["Cut", "Single-cut equivalent vias", f"R {left_name}, ohm", f"R {right_name}, ohm"], table)

    # CLASSES BY MAIN METAL
    classes = {}
    for net in common:
        length = wiring[net][0]
        total = sum(length.values())
        if total < args.min_length:
            continue
        metal, share = max(length.items(), key=lambda item: item[1])
        key = metal if share / total >= args.dominant else "mixed"
        classes.setdefault(key, []).append(net)
    table = []
    for key in metals + ["mixed"]:
        nets = classes.get(key, [])
        if not nets:
            continue
        sums = [sum(side[net][index] for net in nets) for side in (left, right) for index in (0, 1, 2, 3)]
        table.append([key, len(nets), f"{sums[0] / 1e3:.2f}", f"{sums[4] / 1e3:.2f}", f"{ratio(sums[0], sums[4]):.3f}",
                      f"{sums[2] / sums[0]:.2f}", f"{sums[6] / sums[4]:.2f}", f"{ratio(sums[3], sums[7]):.3f}"])
    print(f"Nets of {args.min_length} um or more by the metal that holds {args.dominant:.0%} of their length")
    print()
    print_table(["Class", "Nets", f"C {left_name} pF", f"C {right_name} pF", "C ratio",
                 f"Cc share {left_name}", f"Cc share {right_name}", "R ratio"], table)

    # SAMPLE NETS
    table = []
    for key in metals + ["mixed"]:
        nets = sorted(classes.get(key, []), key=lambda net: -sum(wiring[net][0].values()))[:args.sample]
        for net in nets:
            length = wiring[net][0]
            total = sum(length.values())
            mix = " ".join(f"{m}:{100 * length[m] / total:.0f}" for m in metals if length.get(m, 0.0) / total >= 0.05)
            vias_total = sum(wiring[net][1].values())
            shown = net if len(net) <= 40 else net[:18] + ".." + net[-20:]
            table.append([shown, f"{total:.1f}", mix, f"{vias_total:.0f}",
                          f"{left[net][0]:.2f}", f"{right[net][0]:.2f}", f"{ratio(left[net][0], right[net][0]):.3f}",
                          f"{left[net][1]:.2f}", f"{right[net][1]:.2f}", f"{left[net][2]:.2f}", f"{right[net][2]:.2f}",
                          f"{left[net][3]:.0f}", f"{right[net][3]:.0f}"])
    print_table(["Net", "um", "Metal %", "Vias", f"C {left_name}", f"C {right_name}", "ratio",
                 f"Cg {left_name}", f"Cg {right_name}", f"Cc {left_name}", f"Cc {right_name}",
                 f"R {left_name}", f"R {right_name}"], table)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError) as error:
        print(f"compare_spef: {error}", file=sys.stderr)
        sys.exit(1)
