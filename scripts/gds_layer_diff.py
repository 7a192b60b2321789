"""Compares two GDS files layer by layer, flattened from their top cells, and fails where a base layer differs."""
import argparse
import collections
import hashlib
import re
import sys
import time
from xml.etree import ElementTree

import klayout.db as db

METAL = re.compile(r"(M|V)(\d+)\b")


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if source:
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
            names[int(source[1]), int(source[2])] = name
    return names


def is_metal(name):
    match = METAL.match(name)
    return bool(match) and not (match[1] == "V" and int(match[2]) == 0)


def placement(array):
    text = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        text += f" {array.a} {array.b} {array.na} {array.nb}"
    return text


class Side:
    """One GDS file, its standard cells told apart from its via cells and wiring."""

    def __init__(self, path, metal_layers):
        start = time.time()
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"FAIL gds_diff   {path} has {len(tops)} top cells")
        self.top = tops[0]
        self.layers, self.known = {}, {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[info.layer, info.datatype] = index

        # Device cells
        # A cell with a shape on any layer other than metal and vias holds devices. Its metal, such
        # as the first metal inside a standard cell, counts with the cell and not with the wiring.
        base = [index for key, index in self.layers.items() if key not in metal_layers]
        device = set()
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            if any(not cell.shapes(index).is_empty() for index in base):
                device.add(cell_index)
        device.discard(self.top.cell_index())
        self.device = set(device)
        for cell_index in device:
            self.device.update(self.layout.cell(cell_index).called_cells())

        # Placements in the top cell
        self.places = collections.defaultdict(list)
        for instance in self.top.each_inst():
            self.places[instance.cell_index].append(placement(instance.cell_inst))
        for places in self.places.values():
            places.sort()
        self.occurrences = collections.Counter({self.top.cell_index(): 1})
        for cell_index in self.layout.each_cell_top_down():
            if self.occurrences[cell_index]:
                for instance in self.layout.cell(cell_index).each_inst():
                    self.occurrences[instance.cell_index] += self.occurrences[cell_index] * instance.size()
        placed = sum(len(places) for places in self.places.values())
        print(f"read {path}: {placed} placements in {self.top.name}, {len(self.device)} device cells, "
              f"{time.time() - start:.0f} s", flush=True)

    def digests(self, index):
        """Digest of each cell's shapes on one layer, its children's included; empty where it has none."""
        if index in self.known:
            return self.known[index]
        digest = self.known[index] = {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            if cell_index == self.top.cell_index():
                continue
            parts = [str(shape) for shape in cell.shapes(index).each()]
            for instance in cell.each_inst():
                if digest.get(instance.cell_index):
                    parts.append(f"{digest[instance.cell_index]} {placement(instance.cell_inst)}")
            digest[cell_index] = hashlib.sha1("\n".join(sorted(parts)).encode()).hexdigest() if parts else ""
        return digest

    def groups(self, index, in_cells):
        """Placed cells that reach the layer, by digest, each with its sorted placements."""
        found = collections.defaultdict(list)
        if index is not None:
            for cell_index, digest in self.digests(index).items():
                if digest and (cell_index in self.device) == in_cells:
                    found[digest].extend(self.places.get(cell_index, []))
        return {digest: sorted(places) for digest, places in found.items() if places}

    def own_shapes(self, index):
        if index is None:
            return collections.Counter()
        return collections.Counter(str(shape) for shape in self.top.shapes(index).each())

    def shape_count(self, index, in_cells):
        if index is None:
            return 0
        return sum(self.layout.cell(cell_index).shapes(index).size() * count
                   for cell_index, count in self.occurrences.items()
                   if cell_index != self.top.cell_index() and (cell_index in self.device) == in_cells) + \
            (0 if in_cells else self.top.shapes(index).size())

    def boxes(self, index, shapes, placed):
        """Boxes of the given own shapes and placements (digest, placement) of the top cell."""
        found = []
        if shapes:
            found += [shape.bbox() for shape in self.top.shapes(index).each() if str(shape) in shapes]
        if placed:
            digest = self.digests(index)
            for instance in self.top.each_inst():
                if (digest.get(instance.cell_index), placement(instance.cell_inst)) in placed:
                    found.append(instance.bbox())
        return found

    def region(self, index, in_cells, window):
        if index is None:
            return db.Region(), []
        shapes = db.RecursiveShapeIterator(self.layout, self.top, index, window, False)
        if in_cells:
            shapes.unselect_all_cells()
            shapes.select_cells(list(self.device))
        else:
            shapes.select_all_cells()
            shapes.unselect_cells(list(self.device))
        labels = sorted(str(text) for text in db.Texts(shapes).each())
        return db.Region(shapes) & window, labels


def compare(before, after, key, in_cells):
    """Shape counts, and (XOR area in um2, labels differ) or None where the part of the layer is equal."""
    index_before, index_after = before.layers.get(key), after.layers.get(key)
    counts = (before.shape_count(index_before, in_cells), after.shape_count(index_after, in_cells))
    if counts == (0, 0):
        return counts, None

    # Items of the top cell that differ
    shapes = collections.Counter()
    if not in_cells:
        own_before, own_after = before.own_shapes(index_before), after.own_shapes(index_after)
        shapes = (own_before - own_after) + (own_after - own_before)
    groups_before, groups_after = before.groups(index_before, in_cells), after.groups(index_after, in_cells)
    placed = set()
    for digest in set(groups_before) | set(groups_after):
        places_before, places_after = groups_before.get(digest, []), groups_after.get(digest, [])
        if places_before != places_after:
            places_before, places_after = collections.Counter(places_before), collections.Counter(places_after)
            placed |= {(digest, place) for place in (places_before - places_after) + (places_after - places_before)}
    if not shapes and not placed and counts[0] == counts[1]:
        return counts, None

    # Flat XOR where they differ
    # Outside the boxes of the items that differ, both flat layers are made of the same items, so
    # their XOR is empty there by construction and need not be computed over the whole die.
    window = db.Region()
    for side, index in ((before, index_before), (after, index_after)):
        if index is not None:
            for box in side.boxes(index, shapes, placed):
                window.insert(box)
    window.merge()
    region_before, labels_before = before.region(index_before, in_cells, window)
    region_after, labels_after = after.region(index_after, in_cells, window)
    area = (region_before ^ region_after).area() * before.layout.dbu ** 2
    return counts, (area, labels_before != labels_after)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the start layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp)")
    args = parser.parse_args()

    names = layer_names(args.layers)
    metal_layers = {key for key, name in names.items() if is_metal(name)}
    if not metal_layers:
        print(f"FAIL gds_diff   {args.layers} names no metal layer")
        return 1
    before = Side(args.before, metal_layers)
    after = Side(args.after, metal_layers)
    if before.top.name != after.top.name:
        print(f"FAIL gds_diff   top cells differ: {before.top.name} and {after.top.name}")
        return 1
    if before.layout.dbu != after.layout.dbu:
        print(f"FAIL gds_diff   database units differ: {before.layout.dbu} and {after.layout.dbu} um")
        return 1

    print(f"{'layer':<24} {'part':<7} {'verdict':<8} {'shapes before':>14} {'shapes after':>14} {'XOR um2':>12}")
    failed, cut = [], {}
    for key in sorted(set(before.layers) | set(after.layers)):
        name = names.get(key) or "unnamed"
        label = f"{name} {key[0]}/{key[1]}"
        for in_cells in (True, False):
            counts, difference = compare(before, after, key, in_cells)
            if counts == (0, 0):
                continue
            part = "cells" if in_cells else "top"
            if difference is None:
                print(f"{label:<24} {part:<7} {'equal':<8} {counts[0]:>14} {counts[1]:>14} {0.0:>12.4f}", flush=True)
                continue
            area, labels = difference
            verdict = "differs" if area or labels or counts[0] != counts[1] else "same"
            note = " labels differ" if labels else ""
            print(f"{label:<24} {part:<7} {verdict:<8} {counts[0]:>14} {counts[1]:>14} {area:>12.4f}{note}", flush=True)
            if verdict == "same":
                continue
            if key in metal_layers and not in_cells:
                cut[name.split()[0]] = True
            else:
                failed.append(f"{label} ({part})")

    if failed:
        print(f"FAIL gds_diff   base layers differ: {', '.join(failed)}")
        return 1
    print(f"ok   gds_diff   only metal and via layers differ: {' '.join(cut) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
