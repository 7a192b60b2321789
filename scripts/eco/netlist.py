"""Flat gate-level Verilog netlists: instances, pin directions from LEF, fan-in cones."""
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs, self.outputs = set(), set()
        self.instances = {}  # name -> (cell, {pin: net})
        self.driver = {}     # net -> (instance or None for a port, pin)
        self.loads = {}      # net -> [(instance, pin)]
        self.assigns = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                for kind, nets in [(words[0], words[1])]:
                    width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", nets, re.S)
                    names = []
                    if width:
                        high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
                        for base in rest.split(","):
                            base = unescape(base)
                            names += [f"{base}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        names = [unescape(n) for n in nets.split(",")]
                    if kind == "input":
                        self.inputs.update(names)
                    elif kind == "output":
                        self.outputs.update(names)
                continue
            if words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[unescape(left)] = unescape(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"netlist: cannot read statement: {statement[:120]}")
            cell, name, pins_text = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins_text, re.S):
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = unescape(net) if net else None
            self.instances[name] = (cell, pins)
            if cell not in directions:
                raise SystemExit(f"netlist: no LEF for cell {cell}")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions[cell].get(pin)
                if direction is None:
                    raise SystemExit(f"netlist: cell {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net in self.inputs:
            self.driver[net] = (None, net)

    def is_leaf_cell(self, cell):
        return cell.startswith(SEQUENTIAL) or cell.startswith("fakeram")

    def cone(self, nets):
        """Combinational instances behind the nets, and the leaves (register or macro pins, ports, constants)."""
        cells, leaves, seen = set(), set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.assigns:
                stack.append(self.assigns[net])
                continue
            if re.match(r"^\d+'[bh][01xz]+$", net):
                leaves.add(("const", net))
                continue
            if net not in self.driver:
                raise SystemExit(f"netlist: net {net} has no driver")
            instance, pin = self.driver[net]
            if instance is None:
                leaves.add(("port", net))
                continue
            cell, pins = self.instances[instance]
            if self.is_leaf_cell(cell):
                leaves.add((instance, pin))
                continue
            cells.add(instance)
            for other, other_net in pins.items():
                if other_net is not None and (instance, other) not in [self.driver.get(other_net)]:
                    stack.append(other_net)
        return cells, leaves
