#!/usr/bin/python3
# Deliberate test bug: the SI pin of one scan flop in the final netlist is disconnected from the
# hold buffer before it and left open, so its chain is cut there.
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.v"
text = open(path).read()

held = set(re.findall(r"^\s*\w+ hold\d+ \(\.A\([^)]*\),\s*\.Y\(([^)]*)\)\);", text, re.M))
scan = list(re.finditer(r"^\s*SDF\w+ (\S+)\s+\([^;]*?\.SI\(([^)]*)\)", text, re.M))
flops = [match for match in scan if match.group(2) in held] or scan
if not flops:
    sys.exit(f"{path}: no scan flop")

flop = flops[len(flops) // 2]
start, end = flop.span(2)
with open(path + ".tmp", "w") as target:
    target.write(text[:start] + text[end:])
os.replace(path + ".tmp", path)
print(f"{path}: SI of {flop.group(1)} left open, was {flop.group(2)}")
