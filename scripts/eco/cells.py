"""Logic functions of the kit's cells, read from Liberty, for random simulation of netlists."""
import gzip
import re


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_functions(paths):
    """cell -> {output pin: Python expression over input pins, or None for a state pin}."""
    functions = {}
    for path in paths:
        cell = pin = None
        for line in _open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"\bI?Q|IQN|CLK|GCLK", text):
                    functions[cell][pin] = None
                else:
                    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions[cell][pin] = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return functions
