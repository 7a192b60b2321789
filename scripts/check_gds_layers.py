"""Fails where the GDS has a shape on a layer above M7. Run with KLayout's Python:
$PYTHON_EXE scripts/check_gds_layers.py GDS KIT_LYT, where KIT_LYT is the kit's own technology
file, whose layer map still names M8, M9 and the vias and pads above M7."""
import re
import sys

import klayout.db as db

TOP_LAYER = 7


def layers_above(lyt_path):
    text = open(lyt_path).read()
    above = {}
    for name, number in re.findall(r"'(\w+) : (\d+)/\d+'", text):
        match = re.fullmatch(r"([MV])(\d+)", name)
        level = int(match.group(2)) if match else None
        if match and (level > TOP_LAYER or (match.group(1) == "V" and level >= TOP_LAYER)):
            above[int(number)] = name
        elif name.lower().startswith("pad"):
            above[int(number)] = name
    return above


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_gds_layers.py GDS KIT_LYT")
    gds, lyt = sys.argv[1:]
    above = layers_above(lyt)
    if not above:
        print(f"FAIL gds_layers   no layer above M7 found in {lyt}")
        return 1
    layout = db.Layout()
    layout.read(gds)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in above:
            continue
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            found[f"{above[info.layer]} ({info.layer}/{info.datatype})"] = shapes
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        print(f"FAIL gds_layers   {len(tops)} top cells: {', '.join(tops[:5])}")
        return 1
    top = layout.top_cell()
    detail = ", ".join(f"{name}: {count} shapes" for name, count in sorted(found.items()))
    if found:
        print(f"FAIL gds_layers   {top.name}: {detail}")
        return 1
    names = ", ".join(sorted(set(above.values())))
    print(f"ok   gds_layers   {top.name}: no shape on {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
