#!/usr/bin/env python3
import argparse
import os
import re
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR")
                    or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
WIRING = re.compile(r"[MV]\d")
TILE_UM = 20.0
THREADS = 4
EXAMPLES = 5


class CompareError(Exception):
    pass


# LAYER MAP

def layer_names(platform):
    """Kit names from the layer properties, filled in from the DEF layer map."""
    properties = platform / "KLayout" / "asap7.lyp"
    technology = platform / "KLayout" / "asap7.lyt"
    for path in (properties, technology):
        if not path.is_file():
            raise CompareError(f"no layer map at {path}")

    names = {}
    lefdef_map = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef_map):
        names[(int(layer), int(datatype))] = name

    # The kit's own names win where the two disagree (7/0 Gate, 101/0 TEXT).
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", node.findtext("source") or "")
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", node.findtext("name") or "")
        if not source or not label:
            continue
        words = label.group(1).split()
        if len(words) == 2 and words[1].lower() in PURPOSES:
            name = words[0] + PURPOSES[words[1].lower()]
        else:
            name = "_".join(words)
        names[(int(source.group(1)), int(source.group(2)))] = name

    if not names:
        raise CompareError(f"no layer names found in {properties} or {technology}")
    return names


def frozen_layers(text, names):
    by_name = {name.lower(): key for key, name in names.items()}
    layers = []
    for token in filter(None, (part.strip() for part in text.split(","))):
        numbers = re.fullmatch(r"(\d+)/(\d+)", token)
        if numbers:
            layers.append((int(numbers.group(1)), int(numbers.group(2))))
        elif token.lower() in by_name:
            layers.append(by_name[token.lower()])
        else:
            raise CompareError(f"--frozen names layer '{token}', which the layer map does not know")
    if not layers:
        raise CompareError("--frozen lists no layer")
    return layers


# READING

def load(path, top_name):
    if not path.is_file():
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path}: cannot read ({str(error).strip()})")
    top = layout.cell(top_name)
    if top is None:
        found = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise CompareError(f"{path}: no cell {top_name} (top cells: {found})")
    return layout, top


def gds_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


# SHAPES AND INSTANCES

def census(layout, top, names):
    """Flat shape counts per layer and the top cell's instances."""
    placed = {}
    unnamed = Counter()
    vias = Counter()
    below = Counter()
    wiring = {}
    for inst in top.each_inst():
        index = inst.cell_index
        below[index] += inst.size()
        if index not in wiring:
            wiring[index] = is_wiring(layout, layout.cell(index), names)
        cell_name = layout.cell_name(index)
        if wiring[index]:
            vias[cell_name] += inst.size()
            continue
        instance_name = inst.property(1)
        for trans in placements(inst):
            if instance_name is not None and inst.size() == 1:
                if instance_name in placed:
                    raise CompareError(f"instance {instance_name} is placed twice in {top.name}")
                placed[instance_name] = (cell_name, trans)
            else:
                unnamed[(cell_name, trans)] += 1

    # Flat instance counts below the top
    below[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if below[index] and index != top.cell_index():
            for inst in layout.cell(index).each_inst():
                below[inst.cell_index] += below[index] * inst.size()

    counts = {}
    for key, layer in gds_layers(layout).items():
        counts[key] = sum(number * layout.cell(index).shapes(layer).size() for index, number in below.items())
    return counts, placed, unnamed, vias


def is_wiring(layout, cell, names):
    """A via cell holds shapes on metal and via layers only."""
    used = [layout.get_info(layer) for layer in layout.layer_indexes() if not cell.bbox(layer).empty()]
    if not used:
        return False
    return all(WIRING.fullmatch(names.get((info.layer, info.datatype), "")) for info in used)


def placements(inst):
    trans = inst.dcplx_trans if inst.is_complex() else inst.trans
    if not inst.is_regular_array():
        yield str(trans)
        return
    for i in range(inst.na):
        for j in range(inst.nb):
            shifted = trans.dup()
            shifted.disp = trans.disp + inst.a * i + inst.b * j
            yield str(shifted)


def compare_instances(base, revised):
    base_placed, base_unnamed, _ = base
    revised_placed, revised_unnamed, _ = revised
    added = set(revised_placed) - set(base_placed)
    removed = set(base_placed) - set(revised_placed)
    changed = sorted(name for name in set(base_placed) & set(revised_placed)
                     if base_placed[name] != revised_placed[name])

    # An instance that keeps its cell and place under another name draws the
    # same masks, like a spare flop renamed to the register that takes it.
    by_place = {}
    for name in sorted(removed):
        by_place.setdefault(tuple(base_placed[name]), []).append(name)
    renamed = []
    for name in sorted(added):
        olds = by_place.get(tuple(revised_placed[name]))
        if olds:
            renamed.append((olds.pop(0), name))
    added -= {new for _, new in renamed}
    removed -= {old for old, _ in renamed}
    unnamed_added = revised_unnamed - base_unnamed
    unnamed_removed = base_unnamed - revised_unnamed
    return sorted(added), sorted(removed), changed, unnamed_added, unnamed_removed, renamed


# LAYER XOR

class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()
        self.tiles = 0
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, obj, dbu, clip):
        with self.lock:
            self.region.insert(obj)
            self.tiles += 1


def xor_layers(base, revised, keys):
    """XOR of the merged shapes of every layer, tile by tile."""
    (base_layout, base_top), (revised_layout, revised_top) = base, revised
    base_layers = gds_layers(base_layout)
    revised_layers = gds_layers(revised_layout)

    processor = db.TilingProcessor()
    processor.dbu = base_layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    differences = {}
    for number, key in enumerate(keys):
        for side, layout, top, layers in (("a", base_layout, base_top, base_layers),
                                          ("b", revised_layout, revised_top, revised_layers)):
            layer = layers.get(key)
            if layer is None:
                layer = layout.layer(*key)
            processor.input(f"{side}{number}", top.begin_shapes_rec(layer))
        differences[key] = Difference()
        processor.output(f"x{number}", differences[key])
        processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile, false)")
    processor.execute("layer XOR")

    # Every layer must have seen every tile, or a part of the die went unchecked.
    tiles = {difference.tiles for difference in differences.values()}
    if len(tiles) != 1 or 0 in tiles:
        raise CompareError(f"the tiled XOR did not cover every layer (tiles per layer: {sorted(tiles)})")
    return differences, tiles.pop()


def text_layers(layout, top):
    found = set()
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        for key, layer in gds_layers(layout).items():
            if key not in found and any(True for _ in cell.each_shape(layer, db.Shapes.STexts)):
                found.add(key)
    return found


def labels(layout, top, key):
    layer = gds_layers(layout).get(key)
    if layer is None:
        return set()
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(layer)).each()}


# REPORT

def main():
    parser = argparse.ArgumentParser(description="List the mask layers in which two GDS files of one design differ.")
    parser.add_argument("base", type=Path)
    parser.add_argument("revised", type=Path)
    parser.add_argument("--top", default="bokaro")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--frozen", help="comma-separated layer names or layer/datatype pairs")
    arguments = parser.parse_args()

    if arguments.report:
        arguments.report.unlink(missing_ok=True)
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    started = time.monotonic()
    names = layer_names(PLATFORM_DIR)
    frozen = frozen_layers(arguments.frozen, names) if arguments.frozen is not None else []

    base = load(arguments.base, arguments.top)
    revised = load(arguments.revised, arguments.top)
    if abs(base[0].dbu - revised[0].dbu) > 1e-12:
        raise CompareError(f"database units differ: {base[0].dbu} um against {revised[0].dbu} um")
    say(f"base     {arguments.base}")
    say(f"revised  {arguments.revised}")
    say(f"top cell {arguments.top}, layer names from {PLATFORM_DIR / 'KLayout'}")
    say()

    # INSTANCES
    base_counts, *base_instances = census(*base, names)
    revised_counts, *revised_instances = census(*revised, names)
    added, removed, changed, unnamed_added, unnamed_removed, renamed = compare_instances(base_instances,
                                                                                         revised_instances)
    base_total = len(base_instances[0]) + sum(base_instances[1].values())
    revised_total = len(revised_instances[0]) + sum(revised_instances[1].values())
    instances_same = not (added or removed or changed or unnamed_added or unnamed_removed)
    say(f"placed instances: {base_total} in base, {revised_total} in revised, "
        f"{len(added)} added, {len(removed)} removed, {len(changed)} moved or changed, {len(renamed)} renamed in place, "
        f"{sum(unnamed_added.values())} unnamed added, {sum(unnamed_removed.values())} unnamed removed: "
        + ("identical" if instances_same else "differ"))
    for title, group, placed in (("added", added, revised_instances[0]), ("removed", removed, base_instances[0])):
        for name in group[:EXAMPLES]:
            say(f"  {title} {name} {placed[name][0]} {placed[name][1]}")
    for old_name, new_name in renamed[:EXAMPLES]:
        say(f"  renamed {old_name} -> {new_name}")
    for name in changed[:EXAMPLES]:
        say(f"  changed {name} {' '.join(base_instances[0][name])} -> {' '.join(revised_instances[0][name])}")
    base_vias = sum(base_instances[2].values())
    revised_vias = sum(revised_instances[2].values())
    say(f"via instances: {base_vias} in base, {revised_vias} in revised, "
        f"{len(base_instances[2])} and {len(revised_instances[2])} via cells")
    say()

    # LAYERS
    keys = sorted(set(base_counts) | set(revised_counts))
    differences, tiles = xor_layers(base, revised, keys)
    dbu = base[0].dbu
    texts = text_layers(*base) | text_layers(*revised)
    say(f"{'layer':<12} {'gds':>7} {'base shapes':>12} {'revised shapes':>15} {'xor um2':>12} {'label diffs':>12}  result")
    changed_layers = []
    same_layers = []
    for key in keys:
        name = names.get(key, "-")
        area = differences[key].region.area() * dbu * dbu
        label_changes = 0
        if key in texts:
            label_changes = len(labels(*base, key) ^ labels(*revised, key))
        differs = not differences[key].region.is_empty() or label_changes > 0
        (changed_layers if differs else same_layers).append(key)
        say(f"{name:<12} {key[0]:>4}/{key[1]:<3} {base_counts.get(key, 0):>11} {revised_counts.get(key, 0):>15} "
            f"{area:>12.4f} {label_changes:>12}  {'differs' if differs else 'same'}")
        if differs and not differences[key].region.is_empty():
            box = differences[key].region.bbox()
            say(f"{'':<12} xor inside ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")

    def listing(group):
        return " ".join(names.get(key, f"{key[0]}/{key[1]}") for key in group) or "none"

    say()
    say(f"compared {len(keys)} layers in {tiles} tiles of {TILE_UM:g} um with {THREADS} threads, "
        f"{time.monotonic() - started:.0f} s")
    say(f"changed layers: {listing(changed_layers)}")
    say(f"unchanged layers: {listing(same_layers)}")

    # FROZEN LAYERS
    status = 0
    if frozen:
        broken = [key for key in frozen if key in changed_layers]
        absent = [key for key in frozen if key not in keys]
        if absent:
            say(f"frozen layers in neither file: {listing(absent)}")
        if broken or not instances_same:
            reasons = []
            if broken:
                reasons.append(f"frozen layers differ: {listing(broken)}")
            if not instances_same:
                reasons.append("placed instances differ")
            say("FROZEN FAIL: " + ", ".join(reasons))
            status = 1
        else:
            say(f"FROZEN PASS: {listing(frozen)} same, no placed instance added, removed or moved")

    if arguments.report:
        arguments.report.write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CompareError as error:
        print(f"gds_layers: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"gds_layers: stopped by {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(3)
