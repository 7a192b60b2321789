#!/usr/bin/python3
# Deliberate test bug: the grid's M7 straps in the final DEF drawn four times as wide.
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.def"
strap = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M7 )(\d+)( \+ SHAPE STRIPE )")
widened = 0
inside = False
with open(path) as source, open(path + ".tmp", "w") as target:
    for line in source:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            inside = False
        elif inside:
            match = strap.match(line)
            if match:
                line = f"{match.group(1)}{4 * int(match.group(2))}{match.group(3)}{line[match.end():]}"
                widened += 1
        target.write(line)
os.replace(path + ".tmp", path)
print(f"{path}: {widened} M7 straps widened")
sys.exit(0 if widened else 1)
