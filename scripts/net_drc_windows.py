"""DRC windows that the routed wires of given nets cross, and which of them sign-off DRC runs have judged.

Run with KLayout's Python. The die is cut into the grid of windows of drc_windows.py, which also
reads the window of each clip of a run. The DRC markers of a run must fall in its windows.
"""
import argparse
import json
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import drc_windows

TOKEN = re.compile(r"\([^)]*\)|\S+")
EDGE_UM = 0.001


def read_def(path, wanted):
    """Units, die box and, for each wanted net, the boxes of its wire pieces, vias and patches in DEF units."""
    units, die, pieces = None, None, {}
    entry, in_nets = None, False
    with open(path) as def_file:
        for line in def_file:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                entry = [] if name in wanted else None
                if entry is not None:
                    pieces[name] = entry
            if entry is not None:
                entry.append(line)
    if units is None or die is None:
        raise SystemExit(f"net drc windows: {path} has no UNITS or DIEAREA")
    return units, die, {name: wire_boxes("".join(lines)) for name, lines in pieces.items()}


def wire_boxes(text):
    boxes = []
    for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        path = path.split(" + ")[0].split(";")[0]
        last, drawn = None, True
        words = TOKEN.findall(path)[1:]
        position = 0
        while position < len(words):
            word = words[position]
            if word.startswith("("):
                values = word.strip("()").split()
                point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                if last is not None and drawn:
                    boxes.append((min(last[0], point[0]), min(last[1], point[1]), max(last[0], point[0]), max(last[1], point[1])))
                last, drawn = point, True
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = map(int, words[position + 1].strip("()").split())
                boxes.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                position += 1
            elif word == "VIRTUAL":
                drawn = False
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                position += 1
            elif word != "TAPER" and last is not None:
                boxes.append((last[0], last[1], last[0], last[1]))  # via
            position += 1
    return boxes


class Grid:
    def __init__(self, die, units, columns, rows):
        self.left, self.bottom = die[0] / units, die[1] / units
        self.width = (die[2] - die[0]) / units / columns
        self.height = (die[3] - die[1]) / units / rows
        self.columns, self.rows = columns, rows

    def of_point(self, x, y):
        column = min(self.columns - 1, max(0, math.floor((x - self.left) / self.width)))
        row = min(self.rows - 1, max(0, math.floor((y - self.bottom) / self.height)))
        return row * self.columns + column

    def of_box(self, x0, y0, x1, y1):
        first, last = self.of_point(x0, y0), self.of_point(x1, y1)
        return {row * self.columns + column
                for row in range(first // self.columns, last // self.columns + 1)
                for column in range(first % self.columns, last % self.columns + 1)}


def judged_windows(folder, grid):
    """Windows of a sign-off drc folder whose deck ran to its end, and how its markers fall on the grid."""
    clips = sorted(folder.glob("window*.gds"), key=lambda clip: int(re.sub(r"\D", "", clip.stem)))
    if not clips:
        raise SystemExit(f"net drc windows: no clips in {folder}")
    markers = folder / "violations.txt"
    if not markers.exists():
        raise SystemExit(f"net drc windows: {folder} has no violations.txt, so its run ended before a verdict")
    for clip in clips:
        log = clip.with_suffix(".log")
        if not log.exists() or "DECK FINISHED" not in log.read_text(errors="replace"):
            raise SystemExit(f"net drc windows: the deck did not finish on {clip}")
    windows = [drc_windows.window_of(clip, grid.columns, grid.rows) for clip in clips]
    if len(set(windows)) != len(windows):
        raise SystemExit(f"net drc windows: {folder} has two clips on one window")

    # Markers on the grid
    # Sign-off counts a marker only where it touches its own window, so on the grid read from
    # the DEF every marker must touch one of the windows that drc_windows.py read from the clips.
    reached, outside = set(), 0
    for line in markers.read_text().splitlines():
        x0, y0, x1, y1 = map(float, line.split()[1:5])
        touched = grid.of_box(x0 - EDGE_UM, y0 - EDGE_UM, x1 + EDGE_UM, y1 + EDGE_UM) & set(windows)
        reached |= touched
        outside += not touched
    return set(windows), reached, outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="DEF of the changed layout")
    parser.add_argument("--nets", required=True, help="file with one net a line")
    parser.add_argument("runs", nargs="*", type=pathlib.Path, help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=29)
    parser.add_argument("--rows", type=int, default=24)
    parser.add_argument("--expect", type=pathlib.Path, help="JSON of window lists that the runs must give, in order")
    parser.add_argument("--json", type=pathlib.Path, help="writes the crossed and judged windows")
    args = parser.parse_intermixed_args()

    wanted = set(open(args.nets).read().split())
    if not wanted:
        raise SystemExit(f"net drc windows: {args.nets} names no net")
    units, die, boxes = read_def(args.def_path, wanted)
    missing = sorted(wanted - set(boxes))
    if missing:
        raise SystemExit(f"net drc windows: {len(missing)} nets are not in {args.def_path}: {' '.join(missing[:5])}")
    unrouted = sorted(name for name, found in boxes.items() if not found)
    if unrouted:
        print(f"Nets with no wire: {' '.join(unrouted)}")
    grid = Grid(die, units, args.columns, args.rows)
    total = args.columns * args.rows
    crossed = {}
    for name, found in boxes.items():
        for x0, y0, x1, y1 in found:
            for window in grid.of_box(x0 / units, y0 / units, x1 / units, y1 / units):
                crossed.setdefault(window, set()).add(name)
    if not crossed:
        raise SystemExit(f"net drc windows: no net of {args.nets} has a wire in {args.def_path}")
    pieces = sum(len(found) for found in boxes.values())
    print(f"Changed nets: {len(boxes)} nets, {pieces} wire pieces and vias, crossing {len(crossed)} of {total} windows "
          f"({grid.width:.3f} by {grid.height:.3f} um)")

    judged, lists = set(), []
    status = 0
    for folder in args.runs:
        windows, reached, outside = judged_windows(folder, grid)
        lists.append(sorted(windows))
        judged |= windows
        print(f"Judged: {folder}: {len(windows)} windows, {len(windows & set(crossed))} of the {len(crossed)} crossed; "
              f"markers reach {len(reached)} of its windows, {outside} lie outside them")
        if outside:
            print(f"FAIL window numbering: {outside} markers of {folder} lie outside its windows")
            status = 1
    if args.runs:
        share = 100.0 * len(judged & set(crossed)) / len(crossed)
        print(f"Judged in all: {len(judged)} of {total} windows, {len(judged & set(crossed))} of the "
              f"{len(crossed)} crossed ({share:.1f}%)")
        print("Crossed without a verdict:", " ".join(str(window) for window in sorted(set(crossed) - judged)) or "none")

    if args.expect:
        expected = list(json.loads(args.expect.read_text()).items())
        if len(expected) != len(lists):
            print(f"FAIL window numbering: {args.expect} has {len(expected)} lists for {len(lists)} runs")
            status = 1
        for (key, windows), found in zip(expected, lists):
            if sorted(windows) != found:
                print(f"FAIL window numbering: {key} differs in {len(set(windows) ^ set(found))} windows")
                status = 1
        if not status:
            print(f"ok   window numbering: every run gives its list in {args.expect}")
    if args.json:
        args.json.write_text(json.dumps({
            "crossed": {str(window): sorted(names) for window, names in sorted(crossed.items())},
            "judged": sorted(judged),
        }, indent=1))
    return status


if __name__ == "__main__":
    sys.exit(main())
