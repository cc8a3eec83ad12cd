#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# Two GDS files are compared cell by cell. Shapes of a cell that both files hold
# are compared in place, and each place where they differ, or where an instance
# of the top cell was added, removed or moved, is then compared flat on every
# layer, so that a change hidden under a cell's own shapes does not count. The
# result is the set of masks that the change needs.


def layer_names(path):
    names = {}
    if path:
        with open(path) as stream:
            for name, layer, datatype in re.findall(r"<name>(\S+) - (\d+)/(\d+)</name>", stream.read()):
                names[(int(layer), int(datatype))] = name
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"layer diff: {path} has {len(tops)} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def texts(cell, index):
    found = set()
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        found.add((text.string, text.x, text.y))
    return found


def instances(layout, cell):
    found = {}
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.is_regular_array())
        found[key] = instance.bbox()
    return found


def compare(base_path, eco_path, names=None):
    names = names or {}
    base, base_top, base_layers = load(base_path)
    eco, eco_top, eco_layers = load(eco_path)
    if base.dbu != eco.dbu:
        raise SystemExit("layer diff: the two files have different database units")
    notes = []
    if base_top.name != eco_top.name:
        notes.append(f"top cells differ: {base_top.name} and {eco_top.name}")

    # Cells other than the top are compared whole, wherever they are placed.
    base_cells = {cell.name for cell in base.each_cell()}
    eco_cells = {cell.name for cell in eco.each_cell()}
    for name in sorted(base_cells ^ eco_cells):
        notes.append(f"cell {name} is only in the {'base' if name in base_cells else 'ECO'} file")
    for name in sorted(base_cells & eco_cells - {base_top.name}):
        base_cell, eco_cell = base.cell(name), eco.cell(name)
        for key in set(base_layers) | set(eco_layers):
            base_region = db.Region(base_cell.shapes(base_layers[key])) if key in base_layers else db.Region()
            eco_region = db.Region(eco_cell.shapes(eco_layers[key])) if key in eco_layers else db.Region()
            if not (base_region ^ eco_region).is_empty():
                notes.append(f"cell {name} differs on {key[0]}/{key[1]}")

    # Instances of the top cell.
    base_instances = instances(base, base_top)
    eco_instances = instances(eco, eco_top)
    instance_windows = db.Region()
    added = [key for key in eco_instances if key not in base_instances]
    removed = [key for key in base_instances if key not in eco_instances]
    for key in added:
        instance_windows.insert(eco_instances[key])
    for key in removed:
        instance_windows.insert(base_instances[key])

    rows = []
    for key in sorted(set(base_layers) | set(eco_layers)):
        base_index = base_layers.get(key)
        eco_index = eco_layers.get(key)
        base_local = db.Region(base_top.shapes(base_index)) if base_index is not None else db.Region()
        eco_local = db.Region(eco_top.shapes(eco_index)) if eco_index is not None else db.Region()
        base_count = base_top.shapes(base_index).size() if base_index is not None else 0
        eco_count = eco_top.shapes(eco_index).size() if eco_index is not None else 0
        windows = (base_local ^ eco_local).sized(10) + instance_windows
        base_texts = texts(base_top, base_index) if base_index is not None else set()
        eco_texts = texts(eco_top, eco_index) if eco_index is not None else set()
        text_changes = len(base_texts ^ eco_texts)
        if windows.is_empty() and not text_changes:
            rows.append((key, names.get(key, ""), base_count, eco_count, 0, 0.0, 0))
            continue

        # Flat shapes of both files within the windows.
        windows.merge()
        base_flat = db.Region()
        eco_flat = db.Region()
        if base_index is not None:
            base_flat = db.Region(db.RecursiveShapeIterator(base, base_top, base_index, windows, True))
        if eco_index is not None:
            eco_flat = db.Region(db.RecursiveShapeIterator(eco, eco_top, eco_index, windows, True))
        difference = (base_flat & windows) ^ (eco_flat & windows)
        difference.merge()
        area = difference.area() * base.dbu * base.dbu
        rows.append((key, names.get(key, ""), base_count, eco_count, difference.count(), area, text_changes))
    return rows, notes, count_by_cell(added), count_by_cell(removed)


def count_by_cell(keys):
    counts = {}
    for name, *_ in keys:
        counts[name] = counts.get(name, 0) + 1
    return counts


def print_report(rows, notes, added, removed, out=sys.stdout):
    # The streamed DEF places every via as an instance of a via cell, so new and
    # removed wiring shows here as via instances.
    print(f"top cell instances added: {sum(added.values())}, removed or moved: {sum(removed.values())}", file=out)
    for name in sorted(set(added) | set(removed)):
        print(f"  {name}: {added.get(name, 0)} added, {removed.get(name, 0)} removed", file=out)
    for note in notes:
        print(note, file=out)
    changed = [row for row in rows if row[4] or row[6]]
    print("", file=out)
    print("GDS layers that differ (shapes of the top cell itself, and the XOR of both files flat and merged):",
          file=out)
    print(f"  {'layer':8} {'name':18} {'base shapes':>12} {'ECO shapes':>12} {'XOR polygons':>13} "
          f"{'XOR area (um2)':>15} {'labels':>7}", file=out)
    for (layer, datatype), name, base_count, eco_count, polygons, area, labels in changed:
        print(f"  {f'{layer}/{datatype}':8} {name:18} {base_count:>12,} {eco_count:>12,} {polygons:>13,} "
              f"{area:>15.3f} {labels:>7}", file=out)
    if not changed:
        print("  none", file=out)
    same = [f"{name or f'{layer}/{datatype}'}" for (layer, datatype), name, *_, polygons, area, labels in rows
            if not polygons and not labels]
    print("", file=out)
    print(f"GDS layers unchanged ({len(same)}): {' '.join(same)}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Lists the GDS layers whose shapes differ between two layouts.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--layer-names", help="KLayout layer properties (.lyp) that name the layers")
    arguments = parser.parse_args()
    print_report(*compare(arguments.base, arguments.eco, layer_names(arguments.layer_names)))


if __name__ == "__main__":
    main()
