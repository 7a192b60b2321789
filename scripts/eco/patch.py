"""Functional ECO patch: the logic of the new netlist that the start layout lacks.

Both netlists are simulated on the same random values of their registers, macro outputs and
input ports. A point (register data input or output port) whose values differ, or that exists
only in the new netlist, is changed. Its fan-in cone is taken from the new netlist and copied
down to the first nets that already exist in the start layout with the same values, so logic
that the layout already has is reused. The final equivalence check proves the result.
"""
import argparse
import glob
import json
import random
import sys

import cells
import netlist

# Five slices of patterns: plain random values, and values biased towards 0 or 1 by the AND or OR
# of several random words, so that wide decodes (a register address, say) are reached too.
SLICE = 2048
BIASES = [(1, "and"), (3, "and"), (3, "or"), (6, "and"), (6, "or")]
WIDTH = SLICE * len(BIASES)
MASK = (1 << WIDTH) - 1


def simulate(design, functions, directions, seed):
    values = {}

    def leaf(key):
        generator = random.Random(f"{seed}:{key}")
        result = 0
        for index, (words, how) in enumerate(BIASES):
            value = generator.getrandbits(SLICE)
            for _ in range(words - 1):
                other = generator.getrandbits(SLICE)
                value = value & other if how == "and" else value | other
            result |= value << (index * SLICE)
        return result

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in design.assigns:
                source = design.assigns[current]
                if source in values or source.startswith(("1'", "0'")):
                    values[current] = constant(source) if source not in values else values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current.startswith(("1'b", "1'h")):
                values[current] = constant(current)
                stack.pop()
                continue
            instance, pin = design.driver[current]
            if instance is None:
                values[current] = leaf(f"port:{current}")
                stack.pop()
                continue
            cell, pins = design.instances[instance]
            expression = functions.get(cell, {}).get(pin)
            if design.is_leaf_cell(cell) or expression is None:
                state = leaf(f"reg:{instance}:{'Q' if pin in ('Q', 'QN') else pin}")
                values[current] = (~state & MASK) if pin == "QN" else state
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if n is not None and directions[cell].get(p) == "INPUT"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(expression, {}, {"v": inputs}) & MASK
            stack.pop()
        return values[net]

    return value


def constant(text):
    return MASK if text.endswith("1") else 0


def tcl_name(name):
    return "{" + name + "}"


def write_tcl(patch, new, path, directions):
    """The patch as Tcl lists for the layout script. A net is old:NAME (in the start layout) or
    new:NAME (made by the patch)."""
    outputs = set(patch["changed_outputs"])

    def reference(net):
        if net in patch["reused_nets"]:
            return "old:" + patch["reused_nets"][net]
        return "new:" + new_net_name(net, outputs)

    lines = ["# ECO patch written by scripts/eco/patch.py; do not edit", "set eco_cells {"]
    for instance in sorted(patch["instances"]):
        entry = patch["instances"][instance]
        is_register = instance in patch["added_registers"]
        name = instance if is_register else "eco" + instance.strip("_").join(["_", ""])
        pins = []
        for pin, net in sorted(entry["pins"].items()):
            if net is None:
                continue
            if is_register and pin == "CLK":
                continue
            pins += [pin, reference(net)]
        lines.append("  {" + " ".join([tcl_name(name), entry["cell"], "{" + " ".join(tcl_name(p) for p in pins) + "}"]) + "}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in patch["changed_registers"]:
        lines.append("  {" + tcl_name(register) + " " + tcl_name(reference(patch["register_data"][register])) + "}")
    lines.append("}")
    lines.append("set eco_outputs {")
    for port in patch["changed_outputs"]:
        lines.append("  {" + tcl_name(port) + " " + tcl_name(reference(port)) + "}")
    lines.append("}")
    lines.append("set eco_clock_peers {")
    for register, names in sorted(patch["clock_peers"].items()):
        lines.append("  {" + tcl_name(register) + " {" + " ".join(tcl_name(n) for n in names) + "}}")
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


def new_net_name(net, outputs):
    if net in outputs:
        return "eco_" + net.replace("[", "_").replace("]", "")
    return "eco" + net.strip("_").join(["_net_", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesised netlist of the new RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-cells", nargs="*", default=[], help="physical cells of the start netlist")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = netlist.read_lef_directions(args.lef)
    functions = cells.read_functions(args.liberty)
    start = netlist.Netlist(args.start, directions)
    new = netlist.Netlist(args.new, directions)
    start_value = simulate(start, functions, directions, args.seed)
    new_value = simulate(new, functions, directions, args.seed)

    # CHANGED POINTS
    def data_pins(design):
        points = {}
        for name, (cell, pins) in design.instances.items():
            if cell.startswith(netlist.SEQUENTIAL[:2]):
                points[name] = pins["D"]
        return points

    start_registers = data_pins(start)
    new_registers = data_pins(new)
    added = sorted(set(new_registers) - set(start_registers))
    removed = sorted(set(start_registers) - set(new_registers))
    changed = sorted(r for r in new_registers if r in start_registers
                     and new_value(new_registers[r]) != start_value(start_registers[r]))
    outputs = sorted(o for o in new.outputs if not o.startswith("scan_out")
                     and new_value(o) != start_value(o))

    # NETS OF THE START LAYOUT BY VALUE
    # A net driven by a hold or delay cell is taken only where no other net has the value.
    by_value = {}
    for net, (instance, pin) in start.driver.items():
        if instance is not None and start.instances[instance][0].split("_")[0] in args.ignore_cells:
            continue
        delayed = instance is not None and start.instances[instance][0].startswith("HB")
        known = by_value.get(start_value(net))
        if known is None or (known[1] and not delayed):
            by_value[start_value(net)] = (net, delayed)

    # CONES
    copied, reused, stack = {}, {}, []
    for register in added + changed:
        stack.append(new_registers[register])
    stack += outputs
    roots = set(stack)
    while stack:
        net = stack.pop()
        if net in copied or net in reused:
            continue
        instance, pin = new.driver.get(net, (None, net))
        if net in new.assigns:
            raise SystemExit(f"patch: assigned net {net} is not handled")
        is_new_register = instance in added
        match = by_value.get(new_value(net))
        if not is_new_register and net not in roots and match is not None:
            reused[net] = match[0]
            continue
        if instance is None:
            raise SystemExit(f"patch: port {net} has no net of the same value in the start layout")
        cell, pins = new.instances[instance]
        if new.is_leaf_cell(cell) and not is_new_register:
            raise SystemExit(f"patch: register {instance} has no net of the same value in the start layout")
        copied[net] = instance
        if is_new_register:
            stack.append(pins["D"])
            continue
        for other, other_net in pins.items():
            if other_net is not None and directions[cell].get(other) == "INPUT":
                stack.append(other_net)

    instances = {}
    for net, instance in copied.items():
        cell, pins = new.instances[instance]
        instances[instance] = {"cell": cell, "pins": pins}
    patch = {
        "added_registers": added,
        "removed_registers": removed,
        "changed_registers": changed,
        "changed_outputs": outputs,
        "instances": instances,
        "reused_nets": reused,
        "register_data": {r: new_registers[r] for r in added + changed},
    }
    # CLOCK BRANCHES
    # Each new register goes on the clock net of registers that share its gated clock in the
    # new netlist and that the start layout has; the layout stitches it beside the nearest.
    peers = {}
    for register in added:
        clock = new.instances[register][1]["CLK"]
        peers[register] = sorted(instance for instance, pin in new.loads.get(clock, [])
                                 if pin == "CLK" and instance in start_registers)
        if not peers[register]:
            raise SystemExit(f"patch: register {register} has no clock peer in the start layout")
    patch["clock_peers"] = peers

    json.dump(patch, open(args.out, "w"), indent=1, sort_keys=True)
    write_tcl(patch, new, args.out.rsplit(".", 1)[0] + ".tcl", directions)
    gates = sum(1 for i in instances if i not in added)
    print(f"Patch: {len(added)} registers added, {len(removed)} removed, {len(changed)} changed, "
          f"{len(outputs)} outputs changed; {gates} gates copied, {len(reused)} nets reused")
    for name in added:
        print(f"Patch: added register {name}")
    for name in changed:
        print(f"Patch: changed register {name}")
    for name in removed:
        print(f"Patch: removed register {name}")
    for name in outputs:
        print(f"Patch: changed output {name}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
