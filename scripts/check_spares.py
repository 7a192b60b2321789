#!/usr/bin/env python3
"""Spare cells of the final layout against the placement plan."""
import argparse
import collections
import pathlib
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB[0-9])")


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_settings(path):
    """The SPARE_ lists of the flow settings, continuation lines joined."""
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    settings = {}
    for name, value in re.findall(r"^export\s+(SPARE_\w+)\s*=\s*(.*)$", text, re.M):
        settings[name] = value.split()
    for name in ("SPARE_CELL_SUFFIX", "SPARE_TIES", "SPARE_GATES", "SPARE_HOLD_CELLS", "SPARE_FLOPS",
                 "SPARE_REG_CLK_FLOPS"):
        if not settings.get(name):
            sys.exit("FAIL %s is not in %s" % (name, path))
    return settings


def read_def(path):
    text = pathlib.Path(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("FAIL no COMPONENTS section in %s" % path)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        status, x, y, orient = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) \
            if place else ("UNPLACED", None, None, None)
        components[match.group(1).replace("\\", "")] = (match.group(2), status, x, y, orient)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("FAIL no NETS section in %s" % path)
    for entry in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[match.group(1).replace("\\", "")] = pins
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("FAIL no PINS section in %s" % path)
    for name, direction in re.findall(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?DIRECTION\s+(\w+)", section.group(1), re.S):
        ports[name.replace("\\", "")] = direction
    return components, nets, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--separate-chain", type=int, default=15)
    parser.add_argument("--separate-clock", default="reg_clk")
    parser.add_argument("--settings", required=True, help="the flow settings that name each cluster's cells")
    parser.add_argument("--eco-plan", action="append", default=[],
                        help="a metal-only change's plan of used spares and moved pins, once for each change in order")
    parser.add_argument("--start-def", action="append", default=[],
                        help="the layout that each change started from, in the same order")
    args = parser.parse_args()
    if len(args.eco_plan) != len(args.start_def):
        sys.exit("FAIL --eco-plan and --start-def go together")

    directions = read_lef_pins(args.lef)
    components, nets, ports = read_def(args.def_file)
    pins_of = collections.defaultdict(dict)
    for (master, pin), direction in directions.items():
        pins_of[master][pin] = direction
    plan = [line.split("\t") for line in pathlib.Path(args.plan).read_text().splitlines()[1:] if line]
    if not plan:
        sys.exit("FAIL the spare plan %s is empty" % args.plan)

    # CONNECTIVITY
    pin_net = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = components.get(inst, ("?",))[0]
            if directions.get((master, pin)) == "OUTPUT":
                driver[net] = (inst, pin)
    inputs_of = collections.defaultdict(list)
    for (inst, pin), net in pin_net.items():
        if inst != "PIN":
            master = components.get(inst, ("?",))[0]
            if directions.get((master, pin)) == "INPUT":
                inputs_of[inst].append((pin, net))

    def source(net, depth=0):
        """The port or cell output behind a net, through buffers and inverters."""
        while depth < 64:
            if net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return ("PIN", pin)
            master = components[inst][0]
            if not PASS_THROUGH.match(master) or len(inputs_of[inst]) != 1:
                return (inst, pin)
            net = inputs_of[inst][0][1]
            depth += 1
        return None

    def sinks(net, depth=0):
        """Ports and non-buffer cell inputs that a net reaches through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if driver.get(current) != ("PIN", pin):
                        found.append(("PIN", pin))
                    continue
                master = components[inst][0]
                if directions.get((master, pin)) != "INPUT":
                    continue
                if PASS_THROUGH.match(master) and len(inputs_of[inst]) == 1:
                    if (inst, "Y") in pin_net:
                        queue.append(pin_net[(inst, "Y")])
                else:
                    found.append((inst, pin))
        return found

    # SCAN CHAINS
    chain_of = {}
    for chain in range(64):
        port = "scan_in[%d]" % chain
        net = pin_net.get(("PIN", port))
        if net is None:
            break
        for _ in range(20000):
            heads = [(inst, pin) for inst, pin in sinks(net) if pin == "SI"]
            if len(heads) != 1:
                break
            flop = heads[0][0]
            chain_of[flop] = chain
            net = pin_net.get((flop, "QN"))
            if net is None:
                break

    # USED SPARES
    # A spare that a change uses is checked for the connections of its plan, each net given by its
    # name or as the net on a pin of the layout that the change started from. Every moved pin must
    # be on its new net. Where a later change moves a pin again, its plan holds.
    faults = []
    used = {}
    moved = {}
    for plan_path, start_def in zip(args.eco_plan, args.start_def):
        start_pin_net = {}
        for net, pins in read_def(start_def)[1].items():
            for inst, pin in pins:
                start_pin_net[(inst, pin)] = net
        rows = [line.split("\t") for line in pathlib.Path(plan_path).read_text().splitlines()[1:] if line.strip()]
        if not rows:
            sys.exit("FAIL the change's plan %s is empty" % plan_path)

        def planned_net(reference):
            if "/" not in reference:
                return reference
            inst, _, pin = reference.rpartition("/")
            net = start_pin_net.get((inst, pin))
            if net is None:
                faults.append("plan %s names %s, which has no net in its start layout" % (plan_path, reference))
            return net

        for kind, cluster, name, master, pins, function in rows:
            connections = dict(item.split("=", 1) for item in pins.split())
            if kind == "spare":
                if name in used:
                    faults.append("%s is used by two changes" % name)
                used[name] = {pin: planned_net(reference) for pin, reference in connections.items()}
            elif kind == "move":
                for pin, reference in connections.items():
                    if name in used and pin in used[name]:
                        used[name][pin] = planned_net(reference)
                    else:
                        moved[(name, pin)] = planned_net(reference)
            else:
                faults.append("plan row of unknown kind %s" % kind)
    for name, connections in used.items():
        master = components.get(name, ("?",))[0]
        for pin, direction in pins_of[master].items():
            if direction in ("INPUT", "OUTPUT") and pin not in connections:
                faults.append("%s %s is used but its pin %s is not in the plan" % (name, master, pin))
        for pin, want in connections.items():
            have = pin_net.get((name, pin))
            if have != want:
                faults.append("%s %s is on %s, planned %s" % (name, pin, have, want))
    for (name, pin), want in moved.items():
        have = pin_net.get((name, pin))
        if have != want:
            faults.append("moved pin %s %s is on %s, planned %s" % (name, pin, have, want))

    # SPARES
    # Every cluster holds the same cells, but for the reg_clk flops of the register port's clusters.
    clusters = collections.defaultdict(list)
    for name, master, x, y, orient, cluster, kind, clock in plan:
        clusters[cluster].append((name, master, int(x), int(y), kind, clock))
    settings = read_settings(args.settings)
    suffix = settings["SPARE_CELL_SUFFIX"][0]
    usual = sorted(name + suffix for key in ("SPARE_TIES", "SPARE_GATES", "SPARE_HOLD_CELLS", "SPARE_FLOPS")
                   for name in settings[key])
    register = sorted(name + suffix for name in settings["SPARE_REG_CLK_FLOPS"])
    for cluster, cells in clusters.items():
        if sorted(cell[1] for cell in cells if cell[4] != "reg_flop") != usual:
            faults.append("%s does not hold the cells of the settings" % cluster)
        if sorted(cell[1] for cell in cells if cell[4] == "reg_flop") not in ([], register):
            faults.append("%s holds other reg_clk flops than the settings" % cluster)
    if not any(cell[4] == "reg_flop" for cells in clusters.values() for cell in cells):
        faults.append("no cluster holds reg_clk flops")
    for cluster, cells in clusters.items():
        ties = {kind_name: name for name, master, x, y, kind, clock in cells if kind == "tie"
                for kind_name in [master.split("x")[0]]}
        low_net = pin_net.get((ties.get("TIELO"), "L"))
        for name, master, x, y, kind, clock in cells:
            if name not in components:
                faults.append("%s missing" % name)
                continue
            placed_master, status, placed_x, placed_y, orient = components[name]
            if placed_master != master:
                faults.append("%s is %s, planned %s" % (name, placed_master, master))
                continue
            if status != "FIXED" or (placed_x, placed_y) != (x, y):
                faults.append("%s moved to %s %s (%s)" % (name, placed_x, placed_y, status))
            if name in used:
                continue
            for pin, direction in pins_of[master].items():
                if direction not in ("INPUT", "OUTPUT"):
                    continue
                net = pin_net.get((name, pin))
                if kind == "tie":
                    others = [p for p in nets.get(net, []) if p != (name, pin)]
                    if any(not inst.startswith(cluster + "_") for inst, _ in others):
                        faults.append("%s drives logic outside its cluster" % name)
                elif kind in ("flop", "reg_flop"):
                    if pin == "D" and net != low_net:
                        faults.append("%s D is not on its cluster's low tie" % name)
                    elif pin == "SE" and source(net) != ("PIN", args.scan_enable):
                        faults.append("%s SE does not come from %s" % (name, args.scan_enable))
                    elif pin == "CLK" and source(net) != ("PIN", clock):
                        faults.append("%s CLK does not come from %s" % (name, clock))
                elif direction == "INPUT" and (net is None or net != low_net):
                    faults.append("%s %s is not on its cluster's low tie" % (name, pin))
                elif direction == "OUTPUT" and net is not None and len(nets.get(net, [])) > 1:
                    faults.append("%s %s drives %s" % (name, pin, net))
            if kind in ("flop", "reg_flop"):
                chain = chain_of.get(name)
                separate = clock == args.separate_clock
                if chain is None:
                    faults.append("%s is in no scan chain" % name)
                elif (chain == args.separate_chain) != separate:
                    faults.append("%s clocked by %s sits in chain %d" % (name, clock, chain))

    # REACH
    # Distance from each logic cell to the nearest cluster that holds each spare type, from cell
    # origin to cell origin, in um.
    logic = [(x, y) for name, (master, status, x, y, orient) in components.items()
             if x is not None and not name.startswith("spare_")
             and not re.match(r"^(TAPCELL|FILLER|DECAP|fakeram)", master)]
    places = collections.defaultdict(list)
    for name, master, x, y, kind, clock in (row[:4] + row[6:8] for row in plan):
        if name in components and kind != "tie" and name not in used:
            places[re.sub(r"_ASAP7.*", "", master)].append((int(x), int(y)))
    print("Spare reach: %d logic cells; per type the largest and 95th percentile distance to the nearest cluster"
          % len(logic))
    cache = {}
    for cell_type in sorted(places):
        key = tuple(sorted(set(places[cell_type])))
        if key not in cache:
            distances = sorted(min(abs(x - u) + abs(y - v) for u, v in key) for x, y in logic)
            cache[key] = (distances[-1] / 1000.0, distances[int(0.95 * (len(distances) - 1))] / 1000.0)
        print("Spare reach: %-10s %3d spares, largest %6.1f um, 95th percentile %6.1f um"
              % ((cell_type, len(key)) + cache[key]))

    flops = sum(1 for row in plan if row[6] in ("flop", "reg_flop"))
    if args.eco_plan:
        per_cluster = collections.Counter(row[5] for row in plan if row[0] in used)
        print("Spare check: %d spares used by the change, %d pins moved; used in each cluster: %s"
              % (len(used), len(moved), " ".join("%s %d" % item for item in sorted(per_cluster.items()))))
        unknown = sorted(set(used) - set(row[0] for row in plan))
        for name in unknown:
            faults.append("%s is used by the change but is no planned spare" % name)
    print("Spare check: %d spares in %d clusters (%d flops), %d faults" % (len(plan), len(clusters), flops, len(faults)))
    for fault in faults[:20]:
        print("FAIL %s" % fault)
    print("Spare check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
