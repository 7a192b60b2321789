"""A copy of a netlist whose named output bits are cut from their drivers and tied low.

The equivalence run between the old and the new netlist compares every point but the outputs
that the patch already lists as changed; cut, they no longer rest on the new registers.
"""
import json
import re
import sys

source, patch_path, target = sys.argv[1:4]
text = open(source).read()
outputs = json.load(open(patch_path))["changed_outputs"]
if not outputs:
    open(target, "w").write(text)
    sys.exit(0)

declarations = []
assigns = []
for port in outputs:
    cut = "eco_cut_" + re.sub(r"\W", "_", port)
    pattern = re.compile(r"\(\s*" + re.escape(port) + r"\s*\)")
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"cut outputs: {port} is connected {len(found)} times in {source}")
    text = pattern.sub(f"({cut})", text)
    declarations.append(f"  wire {cut};")
    assigns.append(f"  assign {port} = 1'b0;")

first_wire = text.index("\n  wire ")
text = text[:first_wire] + "\n" + "\n".join(declarations) + text[first_wire:]
end = text.rindex("endmodule")
text = text[:end] + "\n".join(assigns) + "\n" + text[end:]
open(target, "w").write(text)
print(f"cut outputs: {', '.join(outputs)} tied low in {target}")
