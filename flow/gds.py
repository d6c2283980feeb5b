# GDS stream-out and check

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db


def log(message):
    print(f"gds: {message}", flush=True)


def fail(message):
    print(f"gds: ERROR {message}", flush=True)
    sys.exit(1)


def lef_macros(lef_files):
    """Name and size in um of each macro in the LEF files."""
    macros = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = None
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    macros[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def layer_numbers(tech_file):
    """Layer and datatype of each LEF layer and its .PIN and .LABEL shapes, from the technology's map."""
    with open(tech_file) as lyt:
        text = lyt.read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not lefdef:
        fail(f"{tech_file} has no LEF/DEF layer map")
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef.group(1))}


def def_sections(def_file):
    """Design, placed components by master, unplaced count, each pin's layers and the wiring's vias."""
    with open(def_file) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (design and components and pins):
        fail(f"{def_file}: DESIGN, COMPONENTS or PINS not found")

    placed = collections.Counter()
    unplaced = 0
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if {"PLACED", "FIXED", "COVER"} & set(words):
            placed[words[2]] += 1
        else:
            unplaced += 1

    pin_layers = {}
    for statement in pins.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if not {"PLACED", "FIXED", "COVER"} & set(words):
            unplaced += 1
            continue
        layers = {words[i + 1] for i, word in enumerate(words[:-1]) if word == "LAYER"}
        pin_layers.setdefault(name, set()).update(layers)

    # Count the vias in the wiring: a name that follows a point or another via, with its DO array
    # A stack of vias at one point is written as one name after another.
    vias = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        wiring = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        words = wiring.group(1).split() if wiring else []
        after_via = False
        for i, word in enumerate(words[1:], 1):
            if (words[i - 1] != ")" and not after_via) or word in ("(", ")", "+", ";", "NEW", "MASK", "RECT",
                                                                  "VIRTUAL", "DO", "BY", "STEP") \
                    or word.lstrip("-").isdigit():
                after_via = False
                continue
            count = 1
            if words[i + 1:i + 2] == ["DO"]:
                count = int(words[i + 2]) * int(words[i + 4])
            vias[word] += count
            after_via = True
    return design.group(1), placed, unplaced, pin_layers, vias


def same_content(cell_a, cell_b):
    """True if two cells of different layouts hold the same shapes and instances."""
    def content(cell):
        layout = cell.layout()
        shapes = set()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                shapes.add((info.layer, info.datatype, str(shape)))
        instances = sorted((inst.cell.name, str(inst.cell_inst.trans), inst.size()) for inst in cell.each_inst())
        return shapes, instances
    return content(cell_a) == content(cell_b)


def import_block(layout, block_file, name, outline_layer, library):
    """Copy a hardened block's own GDS into the cell of its name, and return its outline."""
    block = db.Layout()
    block.read(block_file)
    tops = [cell.name for cell in block.top_cells()]
    if tops != [name]:
        fail(f"{block_file}: top cells {tops}, expected exactly {name}")
    if block.dbu != layout.dbu:
        fail(f"{block_file}: database unit {block.dbu} against {layout.dbu}")

    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    mapping = {}
    renamed = []

    def copy(source):
        if source.cell_index() in mapping:
            return mapping[source.cell_index()]
        if source.name == name:
            target = layout.cell(name)
            target.clear()
        elif layout.has_cell(source.name) and same_content(layout.cell(source.name), source):
            mapping[source.cell_index()] = layout.cell(source.name).cell_index()
            return mapping[source.cell_index()]
        elif source.name in library:
            fail(f"{block_file}: cell {source.name} differs from the cell library's")
        else:
            target_name = source.name
            if layout.has_cell(target_name):
                target_name = layout.unique_cell_name(f"{name}_{source.name}")
                renamed.append(f"{source.name} -> {target_name}")
            target = layout.create_cell(target_name)
        mapping[source.cell_index()] = target.cell_index()
        for index, target_index in layers.items():
            target.shapes(target_index).insert(source.shapes(index))
        for inst in source.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = copy(inst.cell)
            if inst.prop_id:
                target.insert(array, layout.properties_id(block.properties(inst.prop_id)))
            else:
                target.insert(array)
        return target.cell_index()

    copy(block.cell(name))
    for line in renamed:
        log(f"{name}: cell renamed, its content differs from the one of that name here: {line}")
    return block.cell(name).bbox_per_layer(block.layer(*outline_layer))


def stream(args):
    start = time.time()
    for path in [args.def_file, args.tech] + args.lef + args.gds + [b.split("=", 1)[1] for b in args.block]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Read the DEF with the technology's options
    # The .lyt names its LEFs relative to the DEF's folder, and a LEF that is not found costs the vias with
    # only a warning. The LEFs are given here with absolute paths, and none is picked up beside the DEF.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.def_file} has no design {args.top}")
    log(f"read {args.def_file}: {top.child_instances()} instances and vias, {time.time() - start:.1f} s")

    # Empty the masters, so that each takes its layout from a GDS alone
    macros = lef_macros(args.lef)
    masters = sorted({inst.cell.name for inst in top.each_inst() if inst.cell.name in macros})
    for name in masters:
        layout.cell(name).clear()

    # Read the cell libraries
    from_def = {cell.name for cell in layout.each_cell()}
    for path in args.gds:
        layout.read(path)
    library = ({cell.name for cell in layout.each_cell()} - from_def) | set(masters)

    # Merge each hardened block, held to the size of the abstract that the level was placed with
    numbers = layer_numbers(args.tech)
    for name, path in (block.split("=", 1) for block in args.block):
        if name not in masters:
            fail(f"block {name} is not placed in {args.top}")
        outline = import_block(layout, path, name, numbers["DIEAREA"], library - {name})
        width, height = macros[name]
        size = (round(outline.width() * layout.dbu, 3), round(outline.height() * layout.dbu, 3))
        at_origin = (outline.left, outline.bottom) == (0, 0)
        if outline.empty() or not at_origin or size != (round(width, 3), round(height, 3)):
            fail(f"{path}: die area {outline.to_dtype(layout.dbu)} um, against the LEF's SIZE {width} BY {height} "
                 "at the origin")
        log(f"merged {path} as {name}, outline {size[0]} x {size[1]} um")

    # Drop the library cells that are not used
    while True:
        others = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
        if not others:
            break
        layout.delete_cells(others)

    # Require a layout for every master
    # The DEF reader leaves a master as a ghost cell, which is not written: an empty fake cell is made an
    # ordinary one, so that its references don't dangle.
    allowed = set(args.empty)
    missing = [name for name in masters if layout.cell(name).is_empty() and name not in allowed]
    for name in masters:
        if layout.cell(name).is_empty() and name in allowed:
            layout.cell(name).ghost_cell = False
            log(f"{name}: no layout, written as an empty cell (listed as an empty fake cell)")
    if missing:
        fail(f"{len(missing)} masters have no GDS: {' '.join(missing)}")

    # Draw each top-level pin on its metal's drawing layer as well
    # The DEF reader puts a pin on the .PIN datatype alone, and the DRC deck and a trace of the metal read
    # the drawing datatype only. Where the router's wire covers part of a pin, its label could sit off metal.
    added = 0
    for name, (layer, datatype) in numbers.items():
        if not name.endswith(".PIN"):
            continue
        drawing = numbers.get(name[:-4])
        pin_index = layout.find_layer(layer, datatype)
        if drawing is None or pin_index is None:
            continue
        drawing_index = layout.layer(*drawing)
        pins = db.Region(top.shapes(pin_index))
        pins.merged_semantics = False
        uncovered = pins - db.Region(top.begin_shapes_rec(drawing_index))
        for polygon in pins.interacting(uncovered).each():
            top.shapes(drawing_index).insert(polygon)
            added += 1
    log(f"drew {added} pin shapes on their metal")

    # Write, and keep the GDS only once it passes its check
    partial = os.path.splitext(args.out)[0] + ".partial.gds"
    layout.write(partial)
    log(f"wrote {partial}: {time.time() - start:.1f} s")
    passed = False
    try:
        passed = check(args, partial)
    finally:
        if not passed:
            os.remove(partial)
    if not passed:
        fail(f"check failed, {args.out} not written")
    os.replace(partial, args.out)
    log(f"wrote {args.out}")


def check(args, path):
    """Hold a GDS to its DEF, and return True if it passes."""
    start = time.time()
    errors = []
    layout = db.Layout()
    layout.read(path)
    design, placed, unplaced, pin_layers, vias = def_sections(args.def_file)

    # Check the top cell
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(args.top)
    if tops != [args.top] or design != args.top or top is None:
        print(f"gds: ERROR top cells {tops} and DEF design {design}, expected {args.top}")
        return False

    # Check that every master is defined and placed as in the DEF
    allowed = set(args.empty)
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and not cell.is_ghost_cell() and cell.name not in allowed]
    if ghosts:
        errors.append(f"{len(ghosts)} instanced cells are not defined: {' '.join(sorted(ghosts)[:20])}")
    if empty:
        errors.append(f"{len(empty)} cells are empty: {' '.join(sorted(empty)[:20])}")
    if unplaced:
        errors.append(f"{unplaced} components or pins of the DEF are not placed, and the DEF reader skips them")
    instances = collections.Counter()
    for inst in top.each_inst():
        instances[inst.cell.name] += inst.size()
    for master in sorted(set(placed) | (set(instances) - {f"VIA_{via}" for via in vias})):
        if placed[master] != instances[master]:
            errors.append(f"{master}: {instances[master]} instances in the GDS, {placed[master]} placed in the DEF")

    # Count the wiring's vias
    # The DEF reader drops a via whose LEF it cannot find, with no more than a warning.
    for via in sorted(vias):
        if instances[f"VIA_{via}"] != vias[via]:
            errors.append(f"via {via}: {instances[f'VIA_{via}']} in the GDS, {vias[via]} in the DEF")

    # Find each pin's label, inside the pin and on drawn metal
    numbers = layer_numbers(args.tech)
    found = set()
    for lef_layer in sorted({layer for layers in pin_layers.values() for layer in layers}):
        if not {lef_layer, f"{lef_layer}.PIN", f"{lef_layer}.LABEL"} <= set(numbers):
            errors.append(f"{lef_layer}: no drawing, .PIN or .LABEL layer in the technology's map")
            continue
        indexes = {kind: layout.find_layer(*numbers[lef_layer + kind]) for kind in ("", ".PIN", ".LABEL")}
        if None in indexes.values():
            errors.append(f"{lef_layer}: drawing, pin or label layer missing from the GDS")
            continue
        labels = top.begin_shapes_rec(indexes[".LABEL"])
        labels.max_depth = 0
        texts = db.Texts(labels)
        drawn = db.Region(top.begin_shapes_rec(indexes[""]))
        pins = db.Region(top.shapes(indexes[".PIN"]))
        for text in texts.not_interacting(drawn).each():
            errors.append(f"label {text.string} on {lef_layer} is off the drawn metal at {text.position()}")
        for text in texts.not_interacting(pins).each():
            errors.append(f"label {text.string} on {lef_layer} is outside its pin at {text.position()}")
        found.update((text.string, lef_layer) for text in texts.each())
    unlabelled = sorted(name for name, layers in pin_layers.items()
                        if not any((name, layer) in found for layer in layers))
    if unlabelled:
        errors.append(f"{len(unlabelled)} pins have no label on their layer: {' '.join(unlabelled[:20])}")

    for error in errors[:50]:
        print(f"gds: ERROR {error}")
    cells = layout.cells()
    log(f"check {path}: top {top.name}, {cells} cells, {sum(placed.values())} instances of "
        f"{len(placed)} masters, {sum(vias.values())} vias, {len(found)} pin labels for {len(pin_layers)} pins, "
        f"empty cells {' '.join(sorted(c.name for c in layout.each_cell() if c.is_empty())) or 'none'}, "
        f"{os.path.getsize(path) / 1e6:.1f} MB, {time.time() - start:.1f} s")
    if errors:
        print(f"gds: ERROR check failed with {len(errors)} errors")
        return False
    log("check passed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Stream a level's DEF to GDS, or check a streamed GDS")
    parser.add_argument("command", choices=["stream", "check"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--out", required=True, help="GDS to write, or to check")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--gds", nargs="*", default=[], help="cell libraries")
    parser.add_argument("--block", nargs="*", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--empty", nargs="*", default=[], help="masters that may have no layout")
    args = parser.parse_args()
    if args.command == "stream":
        stream(args)
    elif not check(args, args.out):
        sys.exit(1)


if __name__ == "__main__":
    main()
