#!/usr/bin/env python3
"""Reads the metal-only change's plan (eco/plan.tsv) and applies it to a Verilog netlist.

A net in the plan is either the net on INSTANCE/PIN in the start layout or a new net by name.
'apply' writes the start netlist with the plan's connections, for an equivalence check of the
plan before the layout is changed. 'summary' prints the spares used in each cluster.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"eco plan: {message}")


def read_plan(path):
    spares = []
    moves = []
    with open(path) as plan_file:
        header = plan_file.readline().rstrip("\n").split("\t")
        if header != ["kind", "cluster", "instance", "cell", "pins", "function"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(plan_file, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            kind, cluster, instance, cell, pins, function = fields
            connections = []
            for item in pins.split():
                pin, _, net = item.partition("=")
                if not pin or not net:
                    fail(f"{path} line {number}: bad connection '{item}'")
                connections.append((pin, net))
            entry = {"cluster": cluster, "instance": instance, "cell": cell, "pins": connections,
                     "function": function, "line": number}
            if kind == "spare":
                spares.append(entry)
            elif kind == "move":
                if len(connections) != 1:
                    fail(f"{path} line {number}: a move names one pin")
                moves.append(entry)
            else:
                fail(f"{path} line {number}: unknown kind '{kind}'")
    names = [entry["instance"] for entry in spares]
    if len(set(names)) != len(names):
        fail("a spare is named twice")
    return spares, moves


def parse_netlist(text):
    start = text.index("\nmodule ")
    instances = {}
    for match in INSTANCE.finditer(text, start):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(body))
        instances[name.lstrip("\\").strip()] = (cell, pins, match.span())
    return instances


def resolve(reference, instances):
    if "/" in reference:
        instance, _, pin = reference.rpartition("/")
        if instance not in instances:
            fail(f"no instance {instance} in the start netlist")
        pins = instances[instance][1]
        if pin not in pins or not pins[pin]:
            fail(f"{instance} has no connected pin {pin}")
        return pins[pin], False
    return reference, True


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def apply(args):
    spares, moves = read_plan(args.plan)
    text = open(args.netlist).read()
    instances = parse_netlist(text)
    edits = {}
    new_nets = set()
    for entry in spares:
        name = entry["instance"]
        if name not in instances:
            fail(f"spare {name} is not in the netlist")
        cell, pins, span = instances[name]
        if cell != entry["cell"]:
            fail(f"spare {name} is {cell}, the plan says {entry['cell']}")
        connections = dict(pins)
        for pin, reference in entry["pins"]:
            net, new = resolve(reference, instances)
            if new:
                new_nets.add(net)
            connections[pin] = escaped(net) if new else net
        edits[name] = connections
    for entry in moves:
        name = entry["instance"]
        if name not in instances:
            fail(f"moved pin's instance {name} is not in the netlist")
        pin, reference = entry["pins"][0]
        net, new = resolve(reference, instances)
        if new:
            new_nets.add(net)
        connections = edits.get(name, dict(instances[name][1]))
        if pin not in connections:
            fail(f"{name} has no pin {pin}")
        connections[pin] = escaped(net) if new else net
        edits[name] = connections
    pieces = []
    position = 0
    for name, connections in sorted(edits.items(), key=lambda item: instances[item[0]][2][0]):
        cell, _, (begin, end) = instances[name]
        body = ",\n    ".join(f".{pin}({net})" for pin, net in connections.items())
        pieces.append(text[position:begin])
        pieces.append(f" {cell} {escaped(name)}({body});")
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    module_end = text.index(");", text.index("\nmodule ")) + 2
    wires = "".join(f"\n wire {escaped(net)};" for net in sorted(new_nets))
    text = text[:module_end] + wires + text[module_end:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"eco plan: {len(spares)} spares and {len(moves)} moved pins applied, {len(new_nets)} new nets")


def summary(args):
    spares, moves = read_plan(args.plan)
    clusters = collections.defaultdict(list)
    for entry in spares:
        clusters[entry["cluster"]].append(entry["cell"].split("_")[0])
    for cluster in sorted(clusters):
        counts = collections.Counter(clusters[cluster])
        print(f"{cluster}\t{len(clusters[cluster])}\t" + " ".join(f"{cell} {count}" for cell, count in sorted(counts.items())))
    print(f"total\t{len(spares)} spares, {len(moves)} moved pins")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    apply_parser = commands.add_parser("apply")
    apply_parser.add_argument("plan")
    apply_parser.add_argument("netlist")
    apply_parser.add_argument("out")
    summary_parser = commands.add_parser("summary")
    summary_parser.add_argument("plan")
    args = parser.parse_args()
    {"apply": apply, "summary": summary}[args.command](args)


if __name__ == "__main__":
    main()
