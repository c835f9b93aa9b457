#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
DEFAULT_MAP = os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt")

THREADS = 4
TILE_UM = 40.0
FRAME_MARGIN_UM = 1.0

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
MAP_LINE = re.compile(r"\s*(\S.*?)\s*:\s*(\d+)/(\d+)\s*")
PROPERTIES_SOURCE = re.compile(r"\s*(\d+)/(\d+)(@\d+)?\s*")
PROPERTIES_NAME = re.compile(r"\s*\d+\s*/\s*\d+\s+(.*?)\s*")


class InputError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        sys.exit(f"layer_diff: {message}")


# LAYER MAP

def read_map_lines(text, where, names):
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = MAP_LINE.fullmatch(line)
        if not match:
            raise InputError(f"{where}:{number}: not a layer map line: {line.strip()}")
        names.setdefault((int(match[2]), int(match[3])), match[1])


def read_layer_properties(path, names):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"{path}: {error}")

    for entry in root.iter("properties"):
        source = PROPERTIES_SOURCE.fullmatch(entry.findtext("source") or "")
        title = (entry.findtext("name") or "").strip()
        if not source or not title:
            continue

        # A name such as "19 / 251 M1 pin" becomes M1.PIN, as in the LEF/DEF layer map
        numbered = PROPERTIES_NAME.fullmatch(title)
        words = (numbered[1] if numbered else title).split()
        if len(words) > 1 and words[-1].lower() == "drawing":
            words = words[:-1]
        elif len(words) > 1 and words[-1].lower() in PURPOSES:
            words = words[:-2] + [f"{words[-2]}.{words[-1].upper()}"]
        names.setdefault((int(source[1]), int(source[2])), " ".join(words))


def read_technology(path, names):
    technology = db.Technology()
    try:
        technology.load(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")

    # The properties file is looked up next to the .lyt, because the technology's base path is relative
    # to the flow's directory
    properties = technology.layer_properties_file
    if not properties:
        raise InputError(f"{path}: names no layer properties file")
    read_layer_properties(os.path.join(os.path.dirname(path), properties), names)

    options = technology.load_layout_options
    lefdef = options.lefdef_config
    read_map_lines(lefdef.layer_map.to_string(), f"{path} (LEF/DEF layer map)", names)


def read_layer_names(paths):
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such layer map")
        if path.endswith(".lyt"):
            read_technology(path, names)
        elif path.endswith(".lyp"):
            read_layer_properties(path, names)
        else:
            with open(path) as source:
                read_map_lines(source.read(), path, names)
    if not names:
        raise InputError(f"no layer names in {', '.join(paths)}")
    return names


# LAYOUTS

class Design:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise InputError(f"{path}: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise InputError(f"{path}: no cell {top_name}")

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Flat placement counts
        self.placements = {self.top.cell_index(): 1}
        for index in self.layout.each_cell_top_down():
            count = self.placements.get(index)
            if not count:
                continue
            for instance in self.layout.cell(index).each_inst():
                child = instance.cell_index
                self.placements[child] = self.placements.get(child, 0) + count * instance.size()

    def flat_count(self, key):
        if key not in self.layers:
            return 0
        layer = self.layers[key]
        return sum(self.layout.cell(index).shapes(layer).size() * count for index, count in self.placements.items())

    def has_texts(self, key):
        if key not in self.layers:
            return False
        layer = self.layers[key]
        for index in self.placements:
            if next(iter(self.layout.cell(index).shapes(layer).each(db.Shapes.STexts)), None) is not None:
                return True
        return False

    def shapes(self, key, flags):
        if key not in self.layers:
            return None
        iterator = self.top.begin_shapes_rec(self.layers[key])
        iterator.shape_flags = flags
        return iterator

    def empty_cell_placements(self):
        empty = [index for index in self.placements if self.layout.cell(index).is_empty()]
        found = collections.Counter()
        if not empty:
            return found
        iterator = db.RecursiveInstanceIterator(self.layout, self.top)
        iterator.targets = empty
        while not iterator.at_end():
            cell = iterator.inst_cell()
            if cell.is_empty():
                placement = (iterator.trans() * iterator.inst_trans()).to_itrans(self.layout.dbu)
                found[(cell.name, str(placement))] += 1
            iterator.next()
        return found


def check_empty_cells(base, eco):
    base_found = base.empty_cell_placements()
    eco_found = eco.empty_cell_placements()
    only_base = sorted((base_found - eco_found).elements())
    only_eco = sorted((eco_found - base_found).elements())
    if only_base or only_eco:
        listed = [f"{name} at {placement} only in {base.path}" for name, placement in only_base[:5]]
        listed += [f"{name} at {placement} only in {eco.path}" for name, placement in only_eco[:5]]
        raise InputError("cells without layout are placed differently, so the layers under them cannot be "
                         "compared: " + "; ".join(listed))
    return collections.Counter(name for name, _ in base_found.elements())


# COMPARISON

class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def compare(base, eco, keys):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = base.layout.dbu

    # Tiles start on the database grid, so that every text lies in exactly one tile's half-open box
    frame = base.top.dbbox() + eco.top.dbbox()
    frame = frame.enlarged(FRAME_MARGIN_UM, FRAME_MARGIN_UM)
    processor.frame = frame
    processor.tile_origin(frame.left, frame.bottom)
    processor.tile_size(TILE_UM, TILE_UM)

    # The processor keeps no reference to Region and Texts inputs, so they are held here until it has run
    inputs = []
    areas = {}
    texts = {}
    for number, key in enumerate(keys):
        for side, design in (("base", base), ("eco", eco)):
            iterator = design.shapes(key, db.Shapes.SRegions)
            source = db.Region() if iterator is None else iterator
            inputs.append(source)
            processor.input(f"{side}_{number}", source)
        areas[key] = Total()
        processor.output(f"area_{number}", areas[key])
        processor.queue(f"_output(area_{number}, (base_{number} ^ eco_{number}).area(_tile.bbox))")

        if not (base.has_texts(key) or eco.has_texts(key)):
            continue
        for side, design in (("base", base), ("eco", eco)):
            iterator = design.shapes(key, db.Shapes.STexts)
            collection = db.Texts() if iterator is None else db.Texts(iterator)
            inputs.append(collection)
            processor.input(f"{side}_texts_{number}", collection)
        texts[key] = Total()
        processor.output(f"texts_{number}", texts[key])

        # Each text becomes a small box holding its string, and a box without a twin of the same
        # string and place marks the text as differing
        processor.queue(f"""
            var cell = Region.new(Box.new(_tile.bbox.left, _tile.bbox.bottom,
                                          _tile.bbox.right - 1, _tile.bbox.top - 1));
            var base_boxes = base_texts_{number}.polygons(1, 0);
            var eco_boxes = eco_texts_{number}.polygons(1, 0);
            var base_only = base_boxes.not(eco_boxes, PropertyConstraint.SamePropertiesConstraint);
            var eco_only = eco_boxes.not(base_boxes, PropertyConstraint.SamePropertiesConstraint);
            _output(texts_{number}, base_texts_{number}.interacting(base_only).interacting(cell).count()
                                    + eco_texts_{number}.interacting(eco_only).interacting(cell).count())
        """)

    processor.execute("layer XOR")

    scale = base.layout.dbu ** 2
    return {key: (areas[key].value * scale, texts[key].value if key in texts else 0) for key in keys}


# REPORT

def main():
    parser = Parser(description="Compare two GDS files of one top cell, layer by layer.")
    parser.add_argument("base", help="GDS file before the change")
    parser.add_argument("eco", help="GDS file after the change")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--map", action="append", metavar="LAYERMAP",
                        help=".lyt, .lyp or 'NAME : layer/datatype' lines; can be repeated, the first name given "
                             f"to a layer is used (default {DEFAULT_MAP})")
    arguments = parser.parse_args()

    try:
        names = read_layer_names(arguments.map or [DEFAULT_MAP])

        start = time.monotonic()
        base = Design(arguments.base, arguments.top)
        eco = Design(arguments.eco, arguments.top)
        if base.layout.dbu != eco.layout.dbu:
            raise InputError(f"database units differ: {base.layout.dbu} um in {base.path}, "
                             f"{eco.layout.dbu} um in {eco.path}")

        keys = sorted(set(base.layers) | set(eco.layers))
        unnamed = [f"{key[0]}/{key[1]} ({base.flat_count(key)} shapes in base, {eco.flat_count(key)} in eco)"
                   for key in keys if key not in names]
        if unnamed:
            raise InputError(f"the layer map names no layer {', '.join(unnamed)}")

        empty_cells = check_empty_cells(base, eco)
        read_seconds = time.monotonic() - start

        start = time.monotonic()
        results = compare(base, eco, keys)
        compare_seconds = time.monotonic() - start
    except InputError as error:
        sys.exit(f"layer_diff: {error}")

    if empty_cells:
        listed = ", ".join(f"{name} x{count}" for name, count in sorted(empty_cells.items()))
        print(f"cells without layout, placed alike in both files: {listed}")

    print(f"{'layer':<12} {'gds':>7} {'base shapes':>12} {'eco shapes':>12} {'xor um2':>12} {'xor texts':>10}  result")
    changed = []
    same = []
    for key in keys:
        area, differing_texts = results[key]
        name = names[key]
        if area > 0 or differing_texts > 0:
            changed.append(name)
            result = "changed"
        else:
            same.append(name)
            result = "same"
        print(f"{name:<12} {key[0]:>3}/{key[1]:<3} {base.flat_count(key):>12} {eco.flat_count(key):>12} "
              f"{area:>12.4f} {differing_texts:>10}  {result}")

    print(f"changed layers: {', '.join(changed) or 'none'}")
    print(f"same layers: {', '.join(same) or 'none'}")
    print(f"read {read_seconds:.1f} s, compared {compare_seconds:.1f} s with {THREADS} threads", file=sys.stderr)


if __name__ == "__main__":
    main()
