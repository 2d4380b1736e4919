#!/usr/bin/env python3
"""GDS read-back of greywacke_psp."""

import argparse
import re
import sys

import klayout.db as kdb

REQUIRED = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]


def fail(message):
    print(f"read_back_gds: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="abstract whose SIZE the outline must match")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose components the top cell must place")
    parser.add_argument("--layers", required=True, help="KLayout layer properties that name the GDS layers")
    arguments = parser.parse_args()

    # Read the expected outline, instance count and layer names
    try:
        with open(arguments.lef) as handle:
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
        with open(arguments.def_file) as handle:
            components = None
            for line in handle:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    components = int(match.group(1))
                    break
        with open(arguments.layers) as handle:
            properties = handle.read()
    except OSError as error:
        fail(f"missing input: {error}")
    if size is None or components is None:
        fail("no SIZE in the abstract or no COMPONENTS in the DEF")
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", properties):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)", source)
        drawing = re.search(r"(\S+)\s+drawing\b", name)
        if match and drawing:
            names[(int(match.group(1)), int(match.group(2)))] = drawing.group(1)

    # Load the layout
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"{arguments.gds} not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    print(f"read_back_gds: {arguments.gds}: {layout.cells()} cells, top cells {', '.join(tops)}")
    problems = []
    if tops != [arguments.top]:
        problems.append(f"the top cells are {', '.join(tops) or 'none'}, not {arguments.top} alone")
    top = layout.cell(arguments.top)
    if top is None:
        print(f"read_back_gds: {problems[0]}")
        fail(f"no cell {arguments.top} in {arguments.gds}")

    # Count the layers that hold shapes
    present = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            present.append(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    print(f"read_back_gds: {len(present)} layers with shapes: {' '.join(sorted(present))}")
    missing = [name for name in REQUIRED if name not in present]
    if missing:
        problems.append(f"no shapes on {' '.join(missing)}")

    # Compare the outline and the placed cells
    box = top.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    print(f"read_back_gds: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"abstract {width:.3f} x {height:.3f} um")
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        problems.append(f"shapes reach outside the abstract's {width} x {height} um")
    if box.width() < 0.99 * width or box.height() < 0.99 * height:
        problems.append(f"the layout spans {box.width():.3f} x {box.height():.3f} um of {width} x {height}")
    instances = sum(1 for instance in top.each_inst()
                    if not layout.cell(instance.cell_index).name.startswith("VIA"))
    print(f"read_back_gds: {instances} cell instances in {arguments.top}, {components} components in the DEF")
    if instances != components:
        problems.append(f"{instances} cell instances against {components} components in {arguments.def_file}")

    for problem in problems:
        print(f"read_back_gds: {problem}")
    if problems:
        fail(f"{len(problems)} problems in {arguments.gds}")
    print(f"read_back_gds: PASS: {arguments.gds}")


if __name__ == "__main__":
    main()
