#!/usr/bin/env python3
"""Compares the metal-only change's DEF with its start: which nets were routed again, which of
them the plan touched, and the routed length of the changed nets on each layer.

The cells, rows, pins and supply wiring must be equal, and every net whose wiring changed is
listed. A changed net that the plan did not touch is printed as 'extra', a clock net as 'clock'.
Exit 1 on a difference outside the nets, on an extra clock net, and with --long on a listed long
net that runs on other layers than the allowed ones for more than the given share.
"""
import argparse
import re
import sys

SECTION = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|NONDEFAULTRULES|BLOCKAGES|FILLS)\b")


def read_def(path):
    sections = {}
    header = []
    current = None
    lines = []
    with open(path) as def_file:
        for line in def_file:
            match = SECTION.match(line)
            if match and current is None:
                current = match.group(1)
                lines = [line]
                continue
            if current is not None:
                lines.append(line)
                if line.startswith("END " + current):
                    sections[current] = "".join(lines)
                    current = None
                continue
            if line.startswith(("ROW ", "TRACKS ", "GCELLGRID ")):
                sections.setdefault(line.split()[0], []).append(line)
            else:
                header.append(line)
    return header, sections


def nets_of(text):
    nets = {}
    for block in text.split("\n    - ")[1:]:
        block = block.split("\nEND NETS")[0]
        name = block.split()[0]
        connections, _, routing = block.partition("+ ROUTED")
        nets[name] = (connections.strip(), routing.strip())
    return nets


def layer_lengths(routing):
    lengths = {}
    for segment in re.split(r"\bNEW\b|^", routing):
        tokens = segment.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        if "RECT" in segment or len(points) < 2:
            continue
        x0, y0 = points[0]
        x1, y1 = points[1]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        lengths[layer] = lengths.get(layer, 0) + length
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--touched", required=True, help="file with one touched net a line")
    parser.add_argument("--long", default=None, help="file with one long net a line")
    parser.add_argument("--layers", nargs="*", default=["M4", "M5"])
    parser.add_argument("--share", type=float, default=0.8, help="least share of a long net on --layers")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--ignore", nargs="*", default=[], help="DEF sections left out of the comparison")
    parser.add_argument("--no-extra", action="store_true", help="fail on a changed net that the plan did not touch")
    args = parser.parse_args()

    start_header, start = read_def(args.start)
    end_header, end = read_def(args.changed)
    status = 0
    for name in sorted(set(start) | set(end)):
        if name == "NETS" or name in args.ignore:
            continue
        if start.get(name) != end.get(name):
            print(f"FAIL section {name} differs")
            status = 1
    touched = set(open(args.touched).read().split())
    long_nets = set(open(args.long).read().split()) if args.long else set()
    start_nets = nets_of(start["NETS"])
    end_nets = nets_of(end["NETS"])
    changed = []
    for name in sorted(set(start_nets) | set(end_nets)):
        if start_nets.get(name) != end_nets.get(name):
            changed.append(name)
    extra = [name for name in changed if name not in touched]
    clocks = [name for name in changed if "USE CLOCK" in (end_nets.get(name) or start_nets[name])[0]]
    print(f"nets changed: {len(changed)} ({len(changed) - len(extra)} touched by the plan, {len(extra)} extra)")
    if extra and (args.no_extra or not touched):
        print(f"FAIL {len(extra)} nets changed that the plan did not touch")
        status = 1
    for name in changed:
        kind = "touched" if name in touched else "extra"
        if name in clocks:
            kind += " clock"
        lengths = layer_lengths(end_nets.get(name, ("", ""))[1])
        before = layer_lengths(start_nets.get(name, ("", ""))[1])
        text = " ".join(f"{layer} {value / args.dbu:.1f}" for layer, value in sorted(lengths.items()))
        was = " ".join(f"{layer} {value / args.dbu:.1f}" for layer, value in sorted(before.items()))
        print(f"net\t{name}\t{kind}\tnow: {text or '-'}\tbefore: {was or '-'}")
    for name in sorted(long_nets):
        lengths = layer_lengths(end_nets.get(name, ("", ""))[1])
        total = sum(lengths.values())
        allowed = sum(value for layer, value in lengths.items() if layer in args.layers)
        share = allowed / total if total else 0.0
        verdict = "ok" if share >= args.share else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} long net {name}: {total / args.dbu:.1f} um, {100 * share:.0f}% on {'/'.join(args.layers)}")
    if clocks:
        print(f"FAIL clock nets routed again: {' '.join(clocks)}")
        status = 1
    print("Route difference:", "PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
