#!/usr/bin/python3
"""Traces the scan chains of a routed netlist from scan_in to scan_out."""
import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)

# Cells that pass the chain on: buffers, delay cells and inverters, with their one input and output.
REPEATER = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = path.read_text()
    loads = collections.defaultdict(list)
    cells = {}
    outputs = {}
    for cell, instance, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instance = name(instance)
        pins = {pin: name(net) for pin, net in CONNECTION.findall(body)}
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads[net].append((instance, pin))
            if pin in ("QN", "Q", "Y"):
                outputs[instance] = net
    for target, source in ASSIGN.findall(text):
        loads[name(source)].append((name(target), "assign"))
    return cells, loads, outputs


def successors(net, cells, loads, outputs, end):
    """Scan inputs and the chain's output reached from a net through repeaters, with inversions."""
    found = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end:
            found.append((None, inversions))
        for instance, pin in loads.get(net, []):
            if pin == "assign":
                waiting.append((instance, inversions))
                continue
            cell = cells[instance][0]
            if pin == "SI":
                found.append((instance, inversions))
            elif REPEATER.match(cell) and instance in outputs:
                waiting.append((outputs[instance], inversions + bool(INVERTER.match(cell))))
    return found


def trace(chain, cells, loads, outputs):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    while True:
        found = successors(net, cells, loads, outputs, end)
        if len(found) != 1:
            where = flops[-1] if flops else net
            raise ValueError(f"chain {chain}: {len(found)} successors after {where}")
        instance, steps = found[0]
        if instance is None:
            return flops, inversions + steps
        if instance in flops:
            raise ValueError(f"chain {chain}: loops back to {instance}")
        flops.append(instance)
        pins = cells[instance][1]
        inversions += steps + ("QN" in pins)
        net = pins.get("QN", pins.get("Q"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cells, loads, outputs = read_netlist(pathlib.Path(args.netlist))

    rows = []
    failures = []
    for chain in range(args.chains):
        try:
            flops, inversions = trace(chain, cells, loads, outputs)
        except ValueError as error:
            failures.append(str(error))
            continue
        units = collections.Counter(flop.split(".")[0] for flop in flops)
        rows.append([str(chain), str(len(flops)), "yes" if inversions % 2 else "no",
                     " ".join(f"{unit}:{count}" for unit, count in sorted(units.items())), flops[0], flops[-1]])

    with open(args.out, "w") as file:
        file.write("chain\tflops\tinverted\tunits\tfirst\tlast\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    for row in rows:
        print(f"Scan chain {row[0]}: {row[1]} flops, inverted {row[2]}")
    total = sum(int(row[1]) for row in rows)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"Scan chains FAIL: {len(failures)} of {args.chains} chains broken")
        return 1
    print(f"Scan chains PASS: {args.chains} chains, {total} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
