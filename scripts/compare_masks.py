# Mask layers changed by a layout ECO

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SOURCE = re.compile(r"(?:\S+\s+)?(\d+)/(\d+)(?:@\d+)?$")
METAL = re.compile(r"(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")

# Purposes and marker layers that no mask is made from
NON_MASK_PURPOSES = {"label", "pin", "net", "boundary", "text", "nofill", "noqrc", "lvs", "res", "iprobe", "diffprb"}
MARKER_LAYERS = {"prBoundary", "TEXT", "Recog", "DigiBnd", "SRAM", "NoRCX", "NoDRC", "NoMetFiller"}

BASE_CHANGED = 1
CANNOT_COMPARE = 2


class CannotCompare(Exception):
    pass


def log(text):
    print(f"compare_masks: {text}", flush=True)


def digest(parts):
    hasher = hashlib.blake2b(digest_size=20)
    for part in parts:
        hasher.update(part.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def read_layer_map(path, extra):
    """Kit names by (layer, datatype), from a KLayout layer properties file."""
    if not os.path.isfile(path):
        raise CannotCompare(f"layer map {path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CannotCompare(f"layer map {path} is unreadable: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        name = (entry.findtext("name") or "").strip()
        if not source or "*" in source:
            continue
        match = SOURCE.match(source)
        if not match or not name:
            raise CannotCompare(f"layer map {path} has an entry '{name}' with source '{source}' that cannot be read")
        names.setdefault((int(match[1]), int(match[2])), name)
    if not names:
        raise CannotCompare(f"layer map {path} names no layers")
    for text in extra:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", text)
        if not match:
            raise CannotCompare(f"--extra-layer {text} is not LAYER/DATATYPE=NAME")
        number = (int(match[1]), int(match[2]))
        if number in names:
            raise CannotCompare(f"--extra-layer {text}: the layer map already names {number[0]}/{number[1]} {names[number]}")
        names[number] = match[3]
    return names


def layer_class(name):
    return "metal/via" if METAL.match(name.partition(".")[0]) else "base"


def layer_kind(name):
    layer, _, purpose = name.partition(".")
    return "non-mask" if layer in MARKER_LAYERS or purpose in NON_MASK_PURPOSES else "mask"


def read_layout(label, path, top_name):
    if not os.path.isfile(path):
        raise CannotCompare(f"{label} layout {path} is missing")
    log(f"reading {label} {path}")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotCompare(f"{label} layout {path} is unreadable: {error}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top_name]:
        raise CannotCompare(f"{label} layout {path} has top cells {', '.join(tops) or 'none'}, not {top_name} alone")
    log(f"read {label} in {time.time() - start:.1f} s")
    return layout


def shape_key(shape):
    if shape.is_box():
        return "b" + shape.box.to_s()
    if shape.is_path():
        return "w" + shape.path.to_s()
    if shape.is_polygon() or shape.is_simple_polygon():
        return "p" + shape.polygon.to_s()
    if shape.is_text():
        return "t" + shape.text.to_s()
    return "o" + shape.to_s()


def placement_key(instance):
    trans = instance.cplx_trans
    key = f"{trans.disp.x},{trans.disp.y},{trans.angle!r},{int(trans.is_mirror())},{trans.mag!r}"
    if instance.is_regular_array():
        key += f";{instance.a.x},{instance.a.y},{instance.b.x},{instance.b.y},{instance.na},{instance.nb}"
    return key


class Tree:
    """Per-layer digests of every cell below the top cell of one layout.

    A cell's digest on a layer covers its own shapes on that layer and the
    placements of its children that hold that layer, each child by its own
    digest on that layer rather than by its name. Equal digests on a layer
    therefore mean equal flat geometry on that layer.
    """

    def __init__(self, label, layout, top_name):
        self.layout = layout
        self.top = layout.cell(top_name)
        self.indexes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.indexes[(info.layer, info.datatype)] = index
        self.numbers = {index: number for number, index in self.indexes.items()}
        self.placements = {}
        self.deep = {}
        self.group_digests = {}
        self.shapes = 0
        self.instances = 0

        start = time.time()
        cells = set(self.top.called_cells()) | {self.top.cell_index()}
        for cell_index in layout.each_cell_bottom_up():
            if cell_index in cells:
                self.add_cell(layout.cell(cell_index))
        log(f"hashed {label}: {len(cells)} cells, {self.shapes} shapes, {self.instances} instances in {time.time() - start:.1f} s")

    def add_cell(self, cell):
        own = {}
        for index in self.layout.layer_indexes():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            keys = sorted(shape_key(shape) for shape in shapes.each())
            self.shapes += len(keys)
            own[self.numbers[index]] = digest(keys)

        placements = collections.defaultdict(list)
        for instance in cell.each_inst():
            placements[instance.cell_index].append(placement_key(instance))
            self.instances += 1
        for keys in placements.values():
            keys.sort()
        self.placements[cell.cell_index()] = placements

        layers = set(own)
        for child in placements:
            layers.update(self.deep[child])
        deep = {}
        for number in layers:
            groups = collections.defaultdict(list)
            for child in placements:
                if number in self.deep[child]:
                    groups[self.deep[child][number]].append(child)
            parts = ["own " + own.get(number, "")]
            for child_digest in sorted(groups):
                parts.append(child_digest + " " + self.group_digest(cell.cell_index(), groups[child_digest]))
            deep[number] = digest(parts)
        self.deep[cell.cell_index()] = deep

    def group_digest(self, parent, children):
        """Digest of the placements of children that are equal on one layer."""
        key = (parent, tuple(sorted(children)))
        if key not in self.group_digests:
            if len(children) == 1:
                keys = self.placements[parent][children[0]]
            else:
                keys = sorted(key for child in children for key in self.placements[parent][child])
            self.group_digests[key] = digest(keys)
        return self.group_digests[key]

    def layer_digests(self):
        return self.deep[self.top.cell_index()]

    def own_keys(self, number):
        index = self.indexes.get(number)
        if index is None:
            return collections.Counter()
        return collections.Counter(shape_key(shape) for shape in self.top.shapes(index).each())

    def placement_pairs(self, number):
        """Top-level placements that hold a layer, each as (child digest, placement)."""
        pairs = collections.Counter()
        for child, keys in self.placements[self.top.cell_index()].items():
            child_digest = self.deep[child].get(number)
            if child_digest is not None:
                pairs.update((child_digest, key) for key in keys)
        return pairs

    def boxes(self, number, own_only, pairs_only):
        """Boxes around the top's own shapes and placements that the other layout lacks."""
        index = self.indexes.get(number)
        boxes, children = [], collections.Counter()
        if index is None:
            return boxes, children
        if own_only:
            for shape in self.top.shapes(index).each():
                if shape_key(shape) in own_only:
                    boxes.append(shape.bbox().enlarged(1, 1))
        if pairs_only:
            child_digests = {child_digest for child_digest, _ in pairs_only}
            for instance in self.top.each_inst():
                child_digest = self.deep[instance.cell_index].get(number)
                if child_digest in child_digests and (child_digest, placement_key(instance)) in pairs_only:
                    boxes.append(instance.bbox_per_layer(index).enlarged(1, 1))
                    children[instance.cell.name] += 1
        return boxes, children

    def flat(self, number, window):
        """Flat polygons and texts of a layer inside a window."""
        index = self.indexes.get(number)
        if index is None:
            return db.Region(), collections.Counter()
        polygons = db.Region(db.RecursiveShapeIterator(self.layout, self.top, index, window, False)) & db.Region(window)
        texts = collections.Counter()
        iterator = db.RecursiveShapeIterator(self.layout, self.top, index, window, False)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            texts[(text.string, text.x, text.y)] += 1
            iterator.next()
        return polygons, texts


def windows(boxes, size):
    """Square windows of a grid that cover a set of boxes."""
    found = set()
    for box in boxes:
        if box.empty():
            continue
        for column in range(box.left // size, box.right // size + 1):
            for row in range(box.bottom // size, box.top // size + 1):
                found.add((row, column))
    return [db.Box(column * size, row * size, (column + 1) * size, (row + 1) * size) for row, column in sorted(found)]


def compare_layer(release, eco, number, window_size):
    """Exact comparison of one layer whose digests differ.

    The flat geometry of the two layouts can differ only where a top-level
    shape or placement of one has no equal in the other. Both layouts are
    flattened and compared window by window over the boxes around those, and
    the search stops at the first window that differs. Flattening the whole
    layer instead takes minutes on a layer that runs through the SRAMs.
    """
    release_keys, eco_keys = release.own_keys(number), eco.own_keys(number)
    release_pairs, eco_pairs = release.placement_pairs(number), eco.placement_pairs(number)
    release_boxes, release_children = release.boxes(number, release_keys - eco_keys, release_pairs - eco_pairs)
    eco_boxes, eco_children = eco.boxes(number, eco_keys - release_keys, eco_pairs - release_pairs)
    notes = []
    shapes = (sum((release_keys - eco_keys).values()), sum((eco_keys - release_keys).values()))
    if any(shapes):
        notes.append(f"top shapes: {shapes[0]} only in release, {shapes[1]} only in ECO")
    for child in sorted(set(release_children) | set(eco_children))[:5]:
        notes.append(f"placements of {child}: {release_children[child]} only in release, {eco_children[child]} only in ECO")

    # Compare the windows until one differs
    boxes = release_boxes + eco_boxes
    dbu = release.layout.dbu
    todo = windows(boxes, int(round(window_size / dbu)))
    log(f"  {len(boxes)} changed shapes and placements in {len(todo)} windows")
    for count, window in enumerate(todo, 1):
        release_polygons, release_texts = release.flat(number, window)
        eco_polygons, eco_texts = eco.flat(number, window)
        difference = release_polygons ^ eco_polygons
        texts = sum(((release_texts - eco_texts) + (eco_texts - release_texts)).values())
        if not difference.is_empty():
            box = difference.bbox()
            notes.append(f"area differs first within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f}) um, window {count} of {len(todo)}")
            return True, notes
        if texts:
            notes.append(f"{texts} texts differ first in window {count} of {len(todo)}")
            return True, notes
        if count % 500 == 0:
            log(f"  {count} of {len(todo)} windows equal")
    notes.append("shapes differ in form but cover the same area")
    return False, notes


def compare(arguments):
    names = read_layer_map(arguments.layer_map, arguments.extra_layer)
    release_layout = read_layout("release", arguments.release, arguments.top)
    eco_layout = read_layout("ECO", arguments.eco, arguments.top)
    if release_layout.dbu != eco_layout.dbu:
        raise CannotCompare(f"database units differ: {release_layout.dbu} um in release, {eco_layout.dbu} um in ECO")
    release = Tree("release", release_layout, arguments.top)
    eco = Tree("ECO", eco_layout, arguments.top)

    # Name every layer that holds shapes
    release_digests, eco_digests = release.layer_digests(), eco.layer_digests()
    numbers = sorted(set(release_digests) | set(eco_digests))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in numbers if (layer, datatype) not in names]
    if unnamed:
        raise CannotCompare(f"layers {', '.join(unnamed)} hold shapes but {arguments.layer_map} does not name them")

    # Compare the layers whose digests differ
    start = time.time()
    rows = []
    for number in numbers:
        name = names[number]
        differs, notes = False, []
        if release_digests.get(number) != eco_digests.get(number):
            log(f"comparing {name} {number[0]}/{number[1]}")
            differs, notes = compare_layer(release, eco, number, arguments.window)
        rows.append((name, number, layer_class(name), layer_kind(name), differs, notes))
    log(f"compared {len(numbers)} layers in {time.time() - start:.1f} s")
    return rows


def write_report(arguments, rows):
    lines = [f"release {arguments.release}", f"ECO     {arguments.eco}", ""]
    lines.append(f"{'layer':<24} {'gds':<8} {'class':<10} {'kind':<9} result")
    for name, (layer, datatype), category, kind, differs, notes in rows:
        lines.append(f"{name:<24} {f'{layer}/{datatype}':<8} {category:<10} {kind:<9} {'differs' if differs else 'same'}")
        lines.extend(f"    {note}" for note in notes)

    def listed(selected):
        return ", ".join(f"{name} {layer}/{datatype}" for name, (layer, datatype), *_ in selected) or "none"

    changed = [row for row in rows if row[4]]
    masks = [row for row in changed if row[2] == "metal/via" and row[3] == "mask"]
    others = [row for row in changed if row[2] == "metal/via" and row[3] == "non-mask"]
    base = [row for row in changed if row[2] == "base"]
    lines += ["", f"masks to re-cut: {listed(masks)}", f"non-mask metal and via datatypes changed: {listed(others)}", f"base layers changed: {listed(base)}"]
    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
        log(f"wrote {arguments.report}")
    return base, masks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--top", default="barometer")
    parser.add_argument("--report")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    parser.add_argument("--window", type=float, default=50.0, help="window size in um for the exact comparison")
    parser.add_argument("--extra-layer", action="append", default=[], metavar="LAYER/DATATYPE=NAME")
    arguments = parser.parse_args()

    # Remove an old report, so that a failed run leaves none
    if arguments.report and os.path.exists(arguments.report):
        os.remove(arguments.report)

    start = time.time()
    try:
        rows = compare(arguments)
        base, masks = write_report(arguments, rows)
    except (CannotCompare, OSError, RuntimeError) as error:
        log(f"FAIL cannot compare: {error}")
        sys.exit(CANNOT_COMPARE)
    elapsed = time.time() - start
    if base:
        log(f"FAIL base layers differ: {', '.join(row[0] for row in base)} ({elapsed:.1f} s)")
        sys.exit(BASE_CHANGED)
    log(f"PASS {len(masks)} metal and via masks differ ({elapsed:.1f} s)")


main()
