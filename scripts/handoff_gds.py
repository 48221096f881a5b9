#!/usr/bin/env python3
# ==============================================================================
# handoff_gds.py : read-back of a hand-off GDS in KLayout
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    """SIZE of a macro in a LEF file, in um."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not found:
        raise ValueError(f"no SIZE of {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description="read back a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--lef", help="abstract whose SIZE the top cell must match")
    parser.add_argument("--child", help="cell expected under the top, as NAME:COUNT")
    arguments = parser.parse_args()

    name = f"handoff_check gds {arguments.top}"
    failures = []

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"{name}: FAIL top cells {tops}, expected [{arguments.top}]")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    layers = len(layout.layer_indexes())
    print(f"{name}: {arguments.gds.split('/')[-1]} read, top cell {top.name}, "
          f"box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"{box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {layers} layers")

    # Outline against the abstract
    if arguments.lef:
        width, height = lef_size(arguments.lef, arguments.top)
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
            failures.append(f"box {box.width():.3f} x {box.height():.3f} um, LEF SIZE {width:.3f} x {height:.3f} um")
        else:
            print(f"{name}: box matches the LEF SIZE {width:.3f} x {height:.3f} um")

    # Partition placed with its own layout
    if arguments.child:
        child_name, count = arguments.child.split(":")
        child = layout.cell(child_name)
        if child is None:
            failures.append(f"no cell {child_name}")
        else:
            placed = sum(1 for instance in top.each_inst() if instance.cell_index == child.cell_index())
            used = [layer for layer in layout.layer_indexes() if not child.begin_shapes_rec(layer).at_end()]
            child_box = child.dbbox()
            print(f"{name}: {placed} placements of {child_name}, {child_box.width():.3f} x {child_box.height():.3f} um, "
                  f"shapes on {len(used)} layers")
            if placed != int(count):
                failures.append(f"{placed} placements of {child_name}, {count} expected")
            if not used:
                failures.append(f"{child_name} is empty")

    # Cells without shapes, such as macros that have no layout of their own
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name)
    if empty:
        print(f"{name}: cells without shapes: {' '.join(empty)}")

    if failures:
        print(f"{name}: FAIL {'; '.join(failures)}")
        return 1
    print(f"{name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
