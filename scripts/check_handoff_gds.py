#!/usr/bin/env python3
# Merged GDS check

import re
import sys

import klayout.db as db

# Macros that have no layout in the kit; their outline comes from the LEF alone
EMPTY_ALLOWED = re.compile(r"^(fakeram.*|fakeregfile.*|thermal_droop_sensor)$")


def fail(message):
    print(f"handoff-gds: FAIL {message}", flush=True)
    sys.exit(1)


def content(cell):
    """Shapes per layer and child instances per cell name, below one cell."""
    shapes = {}
    layout = cell.layout()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def main():
    if len(sys.argv) < 5:
        fail("usage: check_handoff_gds.py TOP.gds TOP PARTITION.gds PARTITION [CELL.lef ...]")
    top_gds, top_name, part_gds, part_name = sys.argv[1:5]
    kit_cells = set()
    for lef in sys.argv[5:]:
        kit_cells.update(re.findall(r"^MACRO\s+(\S+)", open(lef).read(), re.M))

    top = db.Layout()
    top.read(top_gds)
    part = db.Layout()
    part.read(part_gds)
    print(f"handoff-gds: {top_gds}: {top.cells()} cells; {part_gds}: {part.cells()} cells", flush=True)

    top_cell = top.cell(top_name)
    if top_cell is None:
        fail(f"no cell {top_name} in {top_gds}")
    merged = top.cell(part_name)
    own = part.cell(part_name)
    if merged is None:
        fail(f"no cell {part_name} in {top_gds}")
    if own is None:
        fail(f"no cell {part_name} in {part_gds}")

    # The partition is placed in the top and holds exactly its own GDS's shapes and instances
    placed = content(top_cell)[1].get(part_name, 0)
    if placed == 0:
        fail(f"{top_name} places no {part_name}")
    merged_shapes, merged_children = content(merged)
    own_shapes, own_children = content(own)
    if merged_shapes != own_shapes or merged_children != own_children:
        fail(f"{part_name} in {top_gds} differs from {part_gds}: {sum(merged_shapes.values())} against "
             f"{sum(own_shapes.values())} shapes, {sum(merged_children.values())} against {sum(own_children.values())} instances")
    if merged.bbox() != own.bbox():
        fail(f"{part_name} outline {merged.bbox()} in {top_gds} against {own.bbox()}")
    print(f"handoff-gds: {part_name} placed {placed} times, {sum(own_children.values())} instances and "
          f"{sum(own_shapes.values())} shapes as in its own GDS", flush=True)

    # Every cell used below the top has a layout, but for the macros that the kit leaves empty
    used = set()
    for index in top_cell.called_cells():
        used.add(top.cell(index).name)
    empty = sorted(name for name in used
                   if top.cell(name).bbox().empty() and not EMPTY_ALLOWED.match(name))
    if empty:
        fail(f"{len(empty)} cells without layout, such as {', '.join(empty[:5])}")
    if kit_cells:
        kit_used = sorted(used & kit_cells)
        if not kit_used:
            fail("no standard cell of the kit is merged")
        print(f"handoff-gds: {len(kit_used)} standard cells of the kit merged, each with its layout", flush=True)
    print(f"handoff-gds: PASS {top_name}, {len(used)} cells below the top", flush=True)


main()
