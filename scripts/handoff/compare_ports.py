#!/usr/bin/python3
"""Compares the port slacks of the block model with flat timing and with sign-off."""
import argparse
import pathlib
import re
import sys

# Interfaces in the order of the interface document; the first pattern that matches a port wins.
INTERFACES = [
    ("pd_valid, pd_data", "input", r"pd_(valid|data\[\d+\])"),
    ("pd_ready", "output", r"pd_ready"),
    ("dsp_valid, dsp_data", "output", r"dsp_(valid|data\[\d+\])"),
    ("dsp_ready", "input", r"dsp_ready"),
    ("lrN_valid, lrN_data", "input", r"lr\d_(valid|data\[\d+\])"),
    ("cd_valid, cd_data", "output", r"cd_(valid|data\[\d+\])"),
    ("cd_ready", "input", r"cd_ready"),
    ("reg_* inputs", "input", r"reg_(req|write|addr\[\d+\]|wdata\[\d+\])"),
    ("reg_ack, reg_rdata", "output", r"reg_(ack|rdata\[\d+\])"),
    ("core_rst_n, reg_rst_n", "input", r"(core|reg)_rst_n"),
    ("scan_en, test_mode", "input", r"scan_en|test_mode"),
    ("scan_in", "input", r"scan_in\[\d+\]"),
    ("scan_out", "output", r"scan_out\[\d+\]"),
]
SOURCES = ["signoff", "reference", "flat", "model"]
HEADINGS = {
    "signoff": "sign-off",
    "reference": "flat, pin",
    "flat": "flat, SDC",
    "model": "model, SDC",
}


def interface(port):
    for name, _, pattern in INTERFACES:
        if re.fullmatch(pattern, port):
            return name
    return None


def read_ports(path):
    slacks = {}
    lines = path.read_text().splitlines()
    for line in lines[1:]:
        port, _, setup, hold = line.split("\t")
        slacks[port] = {
            "setup": None if setup == "-" else float(setup),
            "hold": None if hold == "-" else float(hold),
        }
    return slacks


def read_signoff(path):
    """Output ports as endpoints, input ports as the start of an endpoint's worst path (ns)."""
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        side = "setup" if fields[1] == "max" else "hold"
        value = float(fields[4]) * 1000.0
        for port in (fields[5], fields[6]) if fields[3] == "1" else (fields[6],):
            if interface(port) is None:
                continue
            entry = slacks.setdefault(port, {"setup": None, "hold": None})
            if entry[side] is None or value < entry[side]:
                entry[side] = value
    return slacks


def worst(slacks, ports, side):
    values = [slacks[port][side] for port in ports if port in slacks and slacks[port][side] is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:+.1f}"


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with the ports_*_MODE_CORNER.tsv files")
    parser.add_argument("--signoff", default="", help="sign-off output folder; left out if missing")
    parser.add_argument("--signoff-1ghz", default="", help="the same for the 1 GHz grade, whose modes end in _1ghz")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps that a model slack may exceed the flat one")
    parser.add_argument("--exempt", nargs="*", default=[], help="ports left out of the tolerance, with the reason in the caller")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reports = pathlib.Path(args.reports)

    rows = []
    failures = []
    notes = []
    for mode in args.modes:
        for corner in args.corners:
            data = {}
            for source in ["reference", "flat", "model"]:
                path = reports / f"ports_{source}_{mode}_{corner}.tsv"
                if not path.exists():
                    sys.exit(f"compare: {path} is missing")
                data[source] = read_ports(path)
            folder, signoff_mode = args.signoff, mode
            if mode.endswith("_1ghz"):
                folder, signoff_mode = args.signoff_1ghz, mode[:-len("_1ghz")]
            signoff = pathlib.Path(folder) / "timing" / signoff_mode / corner / "sta.tsv"
            if folder and not signoff.exists():
                sys.exit(f"compare: {signoff} is missing; run sign-off first or leave its folder out")
            data["signoff"] = read_signoff(signoff) if folder else {}

            extremes = {"optimistic": (0.0, ""), "pessimistic": (0.0, "")}
            for port, model in data["model"].items():
                if port in args.exempt:
                    continue
                flat = data["flat"].get(port)
                if flat is None:
                    failures.append(f"{mode} {corner} {port}: no flat timing")
                    continue
                for side in ("setup", "hold"):
                    if (model[side] is None) != (flat[side] is None):
                        failures.append(f"{mode} {corner} {port} {side}: model {text(model[side])}, flat {text(flat[side])}")
                        continue
                    if model[side] is None:
                        continue
                    gap = model[side] - flat[side]
                    kind = "optimistic" if gap > 0 else "pessimistic"
                    if abs(gap) > abs(extremes[kind][0]):
                        extremes[kind] = (gap, f"{port} {side}")
                    if gap > args.tolerance:
                        failures.append(f"{mode} {corner} {port} {side}: model {model[side]:+.1f}, flat {flat[side]:+.1f}")
            notes.append(f"{mode} {corner}: model at most {extremes['optimistic'][0]:+.1f} ps "
                         f"({extremes['optimistic'][1] or 'no port'}) and at least {extremes['pessimistic'][0]:+.1f} ps "
                         f"({extremes['pessimistic'][1] or 'no port'}) from flat timing")

            for name, _, _ in INTERFACES:
                ports = [port for port in data["flat"] if interface(port) == name]
                for side in ("setup", "hold"):
                    values = [worst(data[source], ports, side) for source in SOURCES]
                    if all(value is None for value in values[1:]):
                        continue
                    rows.append([mode, corner, name, side] + [text(value) for value in values])

    headings = ["mode", "corner", "ports", "check"] + [HEADINGS[source] for source in SOURCES]
    report = table(rows, headings)
    pathlib.Path(args.out).write_text(report + "\n\n" + "\n".join(notes) + "\n")
    print(report)
    for note in notes:
        print(note)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"Read-back FAIL: {len(failures)} port slacks of the model over {args.tolerance} ps above flat timing, or missing")
        return 1
    exempt = f" ({' '.join(args.exempt)} left out)" if args.exempt else ""
    print(f"Read-back PASS: no port slack of the model more than {args.tolerance} ps above flat timing{exempt}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
