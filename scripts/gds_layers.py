#!/usr/bin/env python3
# Mask layers that differ between two streams

import argparse
import re
import sys

import klayout.db as db


def say(text):
    print(f"layers: {text}")


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# name the GDS layers from the layer map of the technology file
def layer_names(path):
    with open(path) as handle:
        pairs = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", handle.read())
    names = {}
    for name, layer, datatype in pairs:
        names.setdefault((int(layer), int(datatype)), name)
    return names


ROUTING = re.compile(r"^(M|V)\d+(\.|$)")


# shapes and placements of every cell, by layer
# A cell whose shapes are all on metal and via layers (a via) counts its
# placements on those layers. Every other cell's placements are base layers.
def contents(path, top, names):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        fail(f"{path} has no cell {top}")
    shapes = {}
    cell_layers = {}
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            found = [str(shape) for shape in cell.shapes(index).each()]
            if found:
                shapes.setdefault(key, {})[cell.name] = sorted(found)
                cell_layers.setdefault(cell.name, set()).add(key)
    routing_only = {name for name, keys in cell_layers.items()
                    if all(ROUTING.match(names.get(key, "")) for key in keys)}
    placements = {}
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            child = instance.cell.name
            place = f"{cell.name}: {child} {instance.cplx_trans}"
            if child in routing_only:
                for key in cell_layers[child]:
                    shapes.setdefault(key, {}).setdefault(f"{cell.name} vias", []).append(place)
            else:
                placements.setdefault(cell.name, []).append(place)
    for key in shapes:
        for cell in shapes[key]:
            shapes[key][cell].sort()
    for cell in placements:
        placements[cell].sort()
    return shapes, placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layer-map", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.layer_map)
    before_shapes, before_places = contents(arguments.before, arguments.top, names)
    after_shapes, after_places = contents(arguments.after, arguments.top, names)
    say(f"{arguments.before} against {arguments.after}")

    # compare the cell placements, which hold the base layers of every cell
    moved = [name for name in sorted(set(before_places) | set(after_places))
             if before_places.get(name) != after_places.get(name)]
    for name in moved[:10]:
        say(f"cell {name} places other cells differently")
    say(f"{len(set(before_places) | set(after_places))} cells that place others, {len(moved)} with changed placements"
        " of cells other than vias")

    # compare the shapes of each layer, cell by cell
    changed = []
    print(f"{'layer':>8} {'name':<10} {'shapes before':>14} {'shapes after':>13} {'removed':>8} {'added':>8}")
    for key in sorted(set(before_shapes) | set(after_shapes)):
        before = before_shapes.get(key, {})
        after = after_shapes.get(key, {})
        removed = added = 0
        for cell in set(before) | set(after):
            old = before.get(cell, [])
            new = after.get(cell, [])
            if old != new:
                old_set = set(old)
                new_set = set(new)
                removed += len(old_set - new_set)
                added += len(new_set - old_set)
        total_before = sum(len(shapes) for shapes in before.values())
        total_after = sum(len(shapes) for shapes in after.values())
        name = names.get(key, "")
        print(f"{key[0]:>5}/{key[1]:<2} {name:<10} {total_before:>14} {total_after:>13} {removed:>8} {added:>8}")
        if removed or added:
            changed.append(f"{name or 'unnamed'} {key[0]}/{key[1]}")
    say(f"{len(changed)} layers differ: {', '.join(changed) if changed else 'none'}")
    if moved:
        fail(f"{len(moved)} cells place other cells differently, so more than metal and via layers changed")
    say("PASS")


if __name__ == "__main__":
    main()
