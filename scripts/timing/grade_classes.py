#!/usr/bin/python3
import argparse
import gzip
import math
import os
import re
import statistics
import sys


class InputError(Exception):
    pass


BIN = 25.0
OVERFLOW = 200.0
INPUT_GROUPS = ["pd_", "dsp_", "lr", "cd_", "reg_"]

# Registers of the window bypass that carries back-to-back commits of one SA
# from C3 to the next commit's C2 (rpl_commit and its rpl_window_shift).
LOOP_REGISTERS = [
    r"u_commit\.g_bypass\[\d+\]\.entry_(sa|window|top)\b",
    r"u_commit\.bypass_valid\b",
    r"u_commit\.c2_(hit|gathered)_(slice|top)\b",
    r"u_commit\.c3_(top|clear|set|set_index|test|late|sa|entry|fill|valid|init)\b",
    r"u_commit\.u_shift\.(middle|fine)\b",
]
LOOP = re.compile("^(" + "|".join(LOOP_REGISTERS) + ")")


def check_file(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path} is empty")


def read_tsv(path):
    check_file(path)
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in stream if line.strip()]


def read_summary(path):
    check_file(path)
    with open(path) as stream:
        return dict(line.rstrip("\n").split("\t", 1) for line in stream if line.strip())


# PATH CLASSES
def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(name):
    return name.split(".", 1)[0] if "." in name else None


def is_sram(master):
    return master.startswith("fakeram")


def port_group(port):
    for group in INPUT_GROUPS:
        if port.startswith(group):
            return group + "*"
    return "other"


def path_class(end):
    start_pin, end_pin = end["startpoint"], end["endpoint"]
    if end["start_master"] == "port":
        return port_group(start_pin) + " in"
    if end["end_master"] == "port":
        return port_group(end_pin) + " out"
    if is_sram(end["start_master"]):
        return "SRAM out"
    if is_sram(end["end_master"]):
        return "SRAM in"
    if end["end_master"].startswith("ICG") and end_pin.endswith("/ENA"):
        return "clock gate enable"
    if end_pin.endswith("/SI"):
        return "scan chain"
    if end["launch_clock"] != end["capture_clock"]:
        return "clock crossing"
    if LOOP.match(instance(start_pin)) and LOOP.match(instance(end_pin)):
        return "commit loop"
    # a register that lost its hierarchy goes with the endpoint's unit
    end_unit = unit(instance(end_pin)) or unit(instance(start_pin)) or "top"
    start_unit = unit(instance(start_pin)) or end_unit
    if start_unit != end_unit:
        return "unit crossing"
    return end_unit


def worst_per_endpoint(ends):
    worst = {}
    for end in ends:
        end["slack"] = float(end["slack_ps"])
        kept = worst.get(end["endpoint"])
        if kept is None or end["slack"] < kept["slack"]:
            worst[end["endpoint"]] = end
    for end in worst.values():
        end["class"] = path_class(end)
    return worst


def class_order(names):
    ports = [f"{group}* {side}" for side in ("in", "out") for group in INPUT_GROUPS + ["other"]]
    fixed = ["SRAM out", "SRAM in", "clock gate enable", "commit loop", "unit crossing", "clock crossing", "scan chain"]
    units = sorted(name for name in names if name.startswith("u_") or name == "top")
    rest = [name for name in units + fixed + ports if name in names]
    return rest + sorted(set(names) - set(rest))


def bin_edges(worst):
    low = math.floor(min(end["slack"] for end in worst.values()) / BIN) * BIN
    return [low + BIN * step for step in range(int((OVERFLOW - low) / BIN))]


def histogram(worst):
    edges = bin_edges(worst)
    rows = {}
    for end in worst.values():
        counts = rows.setdefault(end["class"], [0] * (len(edges) + 1))
        if end["slack"] >= OVERFLOW:
            counts[-1] += 1
        else:
            counts[int((end["slack"] - edges[0]) // BIN)] += 1
    return edges, rows


def class_figures(worst):
    figures = {}
    for end in worst.values():
        entry = figures.setdefault(end["class"], {"endpoints": 0, "failing": 0, "wns": end["slack"], "tns": 0.0})
        entry["endpoints"] += 1
        entry["wns"] = min(entry["wns"], end["slack"])
        if end["slack"] < 0:
            entry["failing"] += 1
            entry["tns"] += end["slack"]
    return figures


# EXPANDED PATHS
PIN_LINE = re.compile(r"^\s*((?:-?\d+\.\d+|\d+)(?:\s+-?\d+\.\d+)*)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$")
VALUE_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+?)\s*$")


def read_paths(path):
    check_file(path)
    with open(path) as stream:
        text = stream.read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = [parse_path(block) for block in blocks if block.lstrip().startswith("Startpoint:")]
    return paths


def parse_path(block):
    lines = block.splitlines()
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (.+)$", block, re.M).group(1).strip()
    slack = float(re.search(r"^\s+(-?\d+\.\d+)\s+slack \(", block, re.M).group(1))
    launch, data, capture, values = [], [], [], {}
    section = "launch"
    capture_edge = None
    for line in lines:
        if "data arrival time" in line and section != "capture":
            section = "capture"
            continue
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(word) for word in match.group(1).split()]
            point = {"pin": match.group(3), "cell": match.group(4), "delay": numbers[-2],
                     "time": numbers[-1], "driver": len(numbers) == 5}
            if section == "capture":
                capture.append(point)
            elif section == "launch" and point["pin"] == start:
                section = "data"
                data.append(point)
            elif section == "launch":
                launch.append(point)
                if point["pin"].startswith(start + "/"):
                    section = "data"
            else:
                data.append(point)
            continue
        match = VALUE_LINE.match(line)
        if match:
            label = match.group(3)
            if section == "capture" and label.startswith("clock ") and label.endswith("(rise edge)"):
                capture_edge = float(match.group(2))
            elif label in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                           "output external delay", "input external delay", "max_delay"):
                values[label] = float(match.group(1))
    if not data:
        raise InputError(f"path from {start} has no data section")
    return finish_path(start, group, slack, launch, data, capture, capture_edge, values)


def finish_path(start, group, slack, launch, data, capture, capture_edge, values):
    start_time = data[0]["time"] - data[0]["delay"] if data[0]["pin"] == start else launch[-1]["time"]
    cells = [point for point in data if point["driver"]]
    cell_delay = sum(point["delay"] for point in cells)
    wire_delay = sum(point["delay"] for point in data if not point["driver"])
    arrival = data[-1]["time"]
    if abs(start_time + cell_delay + wire_delay - arrival) > 0.05:
        raise InputError(f"path from {start}: cell and wire delays do not add up to the arrival")
    path = {"start": start, "end": data[-1]["pin"], "group": group, "slack": slack,
            "cell": cell_delay, "wire": wire_delay, "arrival": arrival,
            "depth": len(cells) - 1, "cells": [point["cell"] for point in cells],
            "delays": [point["delay"] for point in cells],
            "buffers": sum(1 for point in cells[1:] if re.match(r"(BUF|INV|HB)", point["cell"])),
            "crpr": values.get("clock reconvergence pessimism", 0.0),
            "skew": None, "unshared_late": None, "unshared_early": None, "common": None}

    # clock arrivals, none on a bound that ignores the tree
    if not launch or not capture or capture_edge is None:
        return path
    path["launch_arrival"] = launch[-1]["time"]
    path["capture_arrival"] = capture[-1]["time"] - capture_edge
    path["skew"] = path["capture_arrival"] - path["launch_arrival"]
    launch_times = {point["pin"]: point["time"] for point in launch}
    for point in capture:
        if point["pin"] in launch_times:
            path["common"] = point["pin"]
            path["common_launch"] = launch_times[point["pin"]]
            path["common_capture"] = point["time"] - capture_edge
    return path


def add_derate(path, late, early):
    if path.get("common") is None:
        return
    # the common point must account for the timer's own credit
    spread = path["common_launch"] - path["common_capture"]
    if path["crpr"] > 0 and abs(spread - path["crpr"]) > 0.5:
        raise InputError(f"{path['end']}: {spread:.1f} ps between the clocks at {path['common']}, CRPR {path['crpr']:.1f} ps")
    below_launch = path["launch_arrival"] - path["common_launch"]
    below_capture = path["capture_arrival"] - path["common_capture"]
    path["unshared_late"] = below_launch * (1.0 - 1.0 / late)
    path["unshared_early"] = below_capture * (1.0 / early - 1.0)


# THRESHOLD VOLTAGES
# Middle entry of every cell_rise and cell_fall table, averaged per cell, gives
# each cell's SLVT delay as a share of its LVT or RVT delay.
def read_delays(paths):
    delays = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            table = None
            reading = False
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif re.match(r"\s*cell_(rise|fall)\s*\(", line):
                    table = None
                    reading = True
                elif cell and "values" in line and table is None and reading:
                    table = []
                if table is not None:
                    for row in re.findall(r"\"([^\"]+)\"", line):
                        table.append([float(value) for value in row.split(",")])
                    if ");" in line:
                        delays.setdefault(cell, []).append(table[len(table) // 2][len(table[0]) // 2 - 1])
                        table = None
                        reading = False
    return {cell: statistics.mean(values) for cell, values in delays.items()}


def vt_of(cell):
    if cell.endswith("_SL"):
        return "SLVT"
    if cell.endswith("_L"):
        return "LVT"
    if cell.endswith("_R"):
        return "RVT"
    return "other"


def slvt_ratios(delays):
    ratios = {}
    for cell, delay in delays.items():
        if vt_of(cell) in ("LVT", "RVT"):
            fast = cell.rsplit("_", 1)[0] + "_SL"
            if fast in delays and delay > 0:
                ratios[cell] = delays[fast] / delay
    return ratios


def vt_gain(path, ratios, typical):
    gain = 0.0
    for cell, delay in zip(path["cells"], path["delays"]):
        if vt_of(cell) in typical:
            gain += delay * (1.0 - ratios.get(cell, typical[vt_of(cell)]))
    return gain


# VERDICTS
# Remedies that would close a failing path on their own, first match wins:
# tree      the clock costs the path at least what is missing (skew after CRPR),
#           and either the tree is that much out of balance or the capture
#           register's next stage has room for a later clock
# placement half the wire delay covers what is missing
# Vt        half the estimated SLVT gain covers it
# synthesis the whole SLVT gain plus a tenth of the cell delay covers it
# RTL       none of these
def remedies(path):
    missing = -path["slack"]
    found = []
    if path["skew"] is not None:
        cost = -(path["skew"] + path["crpr"])
        balance = cost - (path["unshared_late"] or 0.0) - (path["unshared_early"] or 0.0)
        room = path.get("next_slack")
        if cost >= missing and (balance >= missing or (room is not None and room >= missing)):
            found.append("tree")
    if path["wire"] / 2 >= missing:
        found.append("placement")
    if path["vt_gain"] / 2 >= missing:
        found.append("Vt")
    if path["vt_gain"] + 0.1 * path["cell"] >= missing:
        found.append("synthesis")
    return found


VERDICT_ORDER = ["tree", "placement", "Vt", "synthesis", "RTL"]


def family(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+", "", name))


# REPORTS
def rst_table(header, rows):
    table = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def optional(value, form):
    return "-" if value is None else form.format(value)


def latency_rows(pins):
    groups = {}
    for pin in pins:
        kind = "SRAM" if is_sram(pin["master"]) else "register"
        groups.setdefault((pin["clock"], kind), []).append(pin)
    rows = []
    for (clock, kind), members in sorted(groups.items()):
        for side in ("late", "early"):
            values = [float(pin[side + "_ps"]) for pin in members]
            rows.append([clock, kind, side, len(values), f"{min(values):.1f}", f"{statistics.mean(values):.1f}",
                         f"{max(values):.1f}", f"{max(values) - min(values):.1f}"])
    return rows


def calibrate(arguments):
    summary = read_summary(os.path.join(arguments.folder, "summary.tsv"))
    worst = worst_per_endpoint(read_tsv(os.path.join(arguments.folder, "ends.tsv")))
    timer = float(summary["setup_wns_ps"])
    listed = min(end["slack"] for end in worst.values())
    print(f"Calibration: {summary['sdc']} at {summary['corner']}, worst setup {timer:+.2f} ps "
          f"(endpoint list {listed:+.2f} ps), expected {arguments.expect_wns:+.2f} ps")
    failures = []
    if abs(listed - timer) > 0.01:
        failures.append("the endpoint list and the timer disagree")
    if abs(timer - arguments.expect_wns) > arguments.tolerance:
        failures.append(f"off by {timer - arguments.expect_wns:+.2f} ps, more than {arguments.tolerance} ps")
    for failure in failures:
        print(f"Calibration FAIL: {failure}")
    if not failures:
        print("Calibration PASS")
    return 1 if failures else 0


def classes(arguments):
    folder = arguments.folder
    summary = read_summary(os.path.join(folder, "summary.tsv"))
    worst = worst_per_endpoint(read_tsv(os.path.join(folder, "ends.tsv")))
    threshold = arguments.path_slack
    paths = {}
    for path in read_paths(os.path.join(folder, "paths.rpt")):
        kept = paths.get(path["end"])
        if kept is None or path["slack"] < kept["slack"]:
            paths[path["end"]] = path

    # consistency of the three outputs
    below = {name for name, end in worst.items() if end["slack"] < threshold}
    if set(paths) != below:
        raise InputError(f"paths.rpt holds {len(paths)} endpoints, the endpoint list {len(below)} below {threshold} ps")
    for name, path in paths.items():
        if abs(path["slack"] - worst[name]["slack"]) > 0.01:
            raise InputError(f"{name}: slack {path['slack']} in paths.rpt, {worst[name]['slack']} in the list")
    failing = [end for end in worst.values() if end["slack"] < 0]
    tns = sum(end["slack"] for end in failing)
    if abs(tns - float(summary["setup_tns_ps"])) > 0.05 * max(1.0, abs(tns)):
        raise InputError(f"TNS {tns:.1f} ps from the list, {summary['setup_tns_ps']} ps from the timer")

    libraries = [os.path.join(arguments.nldm, name) for name in sorted(os.listdir(arguments.nldm))
                 if re.search(r"_(AO|INVBUF|OA|SIMPLE)_(LVT|RVT|SLVT)_SS_nldm_2\d+\.lib\.gz$", name)]
    libraries += [os.path.join(arguments.seq, name) for name in sorted(os.listdir(arguments.seq))
                  if re.search(r"_SEQ_(LVT|RVT|SLVT)_SS_nldm_\d+\.lib$", name)]
    ratios = slvt_ratios(read_delays(libraries))
    typical = {vt: statistics.median(ratio for cell, ratio in ratios.items() if vt_of(cell) == vt)
               for vt in ("LVT", "RVT")}
    next_slack = {row["endpoint"]: None if row["next_slack_ps"] == "-" else float(row["next_slack_ps"])
                  for row in read_tsv(os.path.join(folder, "next_stage.tsv"))}

    for name, path in paths.items():
        path["class"] = worst[name]["class"]
        path["next_slack"] = next_slack.get(name)
        add_derate(path, arguments.late, arguments.early)
        path["vt_gain"] = vt_gain(path, ratios, typical)
        path["slvt"] = sum(1 for cell in path["cells"] if vt_of(cell) == "SLVT")
        if path["slack"] < 0:
            path["remedies"] = remedies(path)
            path["verdict"] = (path["remedies"] + ["RTL"])[0]

    out = []
    out.append(f"Worst setup {float(summary['setup_wns_ps']):+.1f} ps, TNS {tns:.1f} ps, "
               f"{len(failing)} failing endpoints of {len(worst)}; SLVT delay as a share of LVT {typical['LVT']:.3f}, "
               f"of RVT {typical['RVT']:.3f} (medians over {len(ratios)} cells)")

    edges, rows = histogram(worst)
    figures = class_figures(worst)
    names = class_order(list(rows))
    header = ["Class"] + [f"{edge:+.0f}" for edge in edges] + [f">={OVERFLOW:.0f}", "All", "Fail", "WNS", "TNS"]
    table = []
    for name in names:
        entry = figures[name]
        table.append([name] + [count or "." for count in rows[name]] +
                     [entry["endpoints"], entry["failing"], f"{entry['wns']:+.1f}", f"{entry['tns']:.1f}"])
    out.append("\nHISTOGRAM\n" + rst_table(header, table))

    ranked = sorted(paths.values(), key=lambda path: path["slack"])
    table = []
    for number, path in enumerate(ranked[:20], 1):
        unshared = None if path["unshared_late"] is None else path["unshared_late"] + path["unshared_early"]
        table.append([number, f"{path['slack']:+.1f}", family(path["end"]).replace("[*]", ""), path["class"],
                      f"{path['cell']:.0f}", f"{path['wire']:.0f}", optional(path["skew"], "{:+.1f}"),
                      f"{path['crpr']:.1f}", optional(unshared, "{:.1f}"), path["depth"], path["slvt"],
                      f"{path['vt_gain']:.0f}", optional(path["next_slack"], "{:.0f}"),
                      path.get("verdict", "-")])
    out.append("\nWORST PATHS\n" + rst_table(
        ["#", "Slack", "Endpoint", "Class", "Cell", "Wire", "Skew", "CRPR", "Unshared", "Depth", "SLVT",
         "Vt gain", "Next", "Verdict"], table))
    table = [[number, path["end"], path["start"]] for number, path in enumerate(ranked[:20], 1)]
    out.append("\nWORST PATH NAMES\n" + rst_table(["#", "Endpoint", "Startpoint"], table))

    failing_paths = [path for path in ranked if path["slack"] < 0]
    table = []
    for name in VERDICT_ORDER:
        members = [path for path in failing_paths if path["verdict"] == name]
        alone = [path for path in failing_paths if name in path["remedies"]]
        if members or alone:
            table.append([name, len(members), optional(min((path["slack"] for path in members), default=None), "{:+.1f}"),
                          f"{sum(path['slack'] for path in members):.1f}", len(alone)])
    out.append("\nVERDICTS\n" + rst_table(["Verdict", "Endpoints", "WNS", "TNS", "Closes alone"], table))

    groups = {}
    for path in failing_paths:
        groups.setdefault((family(path["start"]), family(path["end"])), []).append(path)
    table = []
    for (start, end), members in sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1])):
        table.append([end, start, members[0]["class"], len(members),
                      f"{min(path['slack'] for path in members):+.1f}", f"{sum(path['slack'] for path in members):.1f}",
                      f"{min(path['depth'] for path in members)}-{max(path['depth'] for path in members)}",
                      ", ".join(sorted({path["verdict"] for path in members}))])
    out.append("\nFAILING FAMILIES\n" + rst_table(
        ["Endpoint", "Startpoint", "Class", "Endpoints", "WNS", "TNS", "Depth", "Verdicts"], table))

    pins = read_tsv(os.path.join(folder, "clock_pins.tsv"))
    out.append("\nCLOCK LATENCY\n" + rst_table(
        ["Clock", "Sinks", "Side", "Pins", "Min", "Mean", "Max", "Spread"], latency_rows(pins)))

    with open(os.path.join(folder, "paths.tsv"), "w") as stream:
        columns = ["slack", "end", "start", "class", "cell", "wire", "skew", "crpr", "unshared_late",
                   "unshared_early", "depth", "buffers", "slvt", "vt_gain", "next_slack", "verdict", "common"]
        stream.write("\t".join(columns) + "\n")
        for path in ranked:
            stream.write("\t".join("-" if path.get(column) is None else
                                   f"{path[column]:.3f}" if isinstance(path[column], float) else str(path[column])
                                   for column in columns) + "\n")
    text = "\n".join(out) + "\n"
    with open(os.path.join(folder, "classes.txt"), "w") as stream:
        stream.write(text)
    print(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("calibrate")
    check.add_argument("folder")
    check.add_argument("--expect-wns", type=float, required=True)
    check.add_argument("--tolerance", type=float, default=0.5)
    table = commands.add_parser("classes")
    table.add_argument("folder")
    table.add_argument("--path-slack", type=float, default=25.0)
    table.add_argument("--nldm", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    table.add_argument("--seq", default="build/signoff/rpl_engine/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM")
    table.add_argument("--late", type=float, default=1.05)
    table.add_argument("--early", type=float, default=0.95)
    arguments = parser.parse_args()
    try:
        return calibrate(arguments) if arguments.command == "calibrate" else classes(arguments)
    except InputError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
