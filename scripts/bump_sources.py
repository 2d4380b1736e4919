# Supply feed points under the bumps

import argparse
import os
import re
import sys

BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0
NETS = ("VDD", "VSS")
FEED_LAYER = "M9"
CROSS_LAYER = "M8"

# pdngen lays the ground strap of each pair at the offset and the power strap one width and spacing later.
STRAP_ORDER = ("VSS", "VDD")

FIRST_LINE = "# Feed points under the bumps, written by scripts/bump_sources.py"


def fail(message):
    print(f"bump_sources: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"missing input {path} ({error.strerror})")


def nm(value):
    return round(float(value) * 1000)


def tcl_setting(text, name, path):
    match = re.search(rf"^\s*set\s+{name}\s+([\d.]+)\s*$", text, re.M)
    if not match:
        fail(f"{path} sets no {name}")
    return nm(match[1])


def strap_setting(text, layer, path):
    match = re.search(rf"^\s*add_pdn_stripe\s+-grid\s+core\s+-layer\s+{layer}\s+(.*)$", text, re.M)
    if not match:
        fail(f"{path} has no core stripe on {layer}")
    options = dict(re.findall(r"-(\w+)\s+([\d.]+)", match[1]))
    if not {"width", "spacing", "pitch", "offset"} <= options.keys():
        fail(f"{path}: the {layer} stripe needs -width, -spacing, -pitch and -offset")
    return {key: nm(value) for key, value in options.items()}


# Centres of each net's straps across the core, in nm
def strap_centres(strap, core_low, core_high):
    centres = {net: [] for net in NETS}
    for position, net in enumerate(STRAP_ORDER):
        centre = core_low + strap["offset"] + position * (strap["width"] + strap["spacing"])
        while centre < core_high:
            centres[net].append(centre)
            centre += strap["pitch"]
    return centres


# Keep the straps whose whole width lies under the pad
def under_pad(centres, site, width):
    reach = nm(BUMP_PAD_UM) // 2 - width // 2
    return [centre for centre in centres if abs(centre - site) <= reach]


def feed_points(floorplan_path, grid_path):
    floorplan = read(floorplan_path)
    grid = read(grid_path)
    width = tcl_setting(floorplan, "core_width", floorplan_path)
    height = tcl_setting(floorplan, "core_height", floorplan_path)
    margin = tcl_setting(floorplan, "core_margin", floorplan_path)
    vertical = strap_setting(grid, FEED_LAYER, grid_path)
    horizontal = strap_setting(grid, CROSS_LAYER, grid_path)
    die_width = width + 2 * margin
    die_height = height + 2 * margin

    # Centre the bump array on the die with every pad inside it
    pitch = nm(BUMP_PITCH_UM)
    columns = (die_width - nm(BUMP_PAD_UM)) // pitch + 1
    rows = (die_height - nm(BUMP_PAD_UM)) // pitch + 1
    origin = ((die_width - (columns - 1) * pitch) // 2, (die_height - (rows - 1) * pitch) // 2)

    # Put a point wherever a strap of the net on M9 crosses one on M8 under the pad
    # Those crossings hold the M8 to M9 vias, so each point lands on a node of the solver.
    columns_of = strap_centres(vertical, margin, margin + width)
    rows_of = strap_centres(horizontal, margin, margin + height)
    sites = []
    for row in range(rows):
        for column in range(columns):
            x = origin[0] + column * pitch
            y = origin[1] + row * pitch
            net = NETS[(row + column) % 2]
            points = [(px, py) for px in under_pad(columns_of[net], x, vertical["width"])
                      for py in under_pad(rows_of[net], y, horizontal["width"])]
            if not points:
                fail(f"the bump at ({x / 1000:g}, {y / 1000:g}) um covers no crossing of {net} straps")
            sites.append((net, x, y, points))
    return origin, columns, rows, sites


def um(value):
    return f"{value / 1000:g}"


def toml_block(origin, columns, rows, sites):
    lines = [
        FIRST_LINE,
        f"# The {BUMP_PITCH_UM:g} um bump array is centred on the die in {columns} columns and {rows} rows, with VDD at the"
        f" south-west site ({um(origin[0])}, {um(origin[1])} um).",
        f"# VDD and VSS alternate in a checkerboard. Each {BUMP_PAD_UM:g} um pad feeds its net where an {FEED_LAYER} strap"
        f" crosses an {CROSS_LAYER} strap beneath it.",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for site_net, x, y, points in sites:
            if site_net != net:
                continue
            lines.append(f"    # bump at ({um(x)}, {um(y)})")
            for px in sorted({px for px, _ in points}):
                lines.append("    " + " ".join(f'["{FEED_LAYER}", {um(px)}, {um(py)}],' for qx, py in points if qx == px))
        lines.append("]")
    return "\n".join(lines) + "\n"


# Each point of the configuration lies on an M9 special wire of its net
def check_database(config_path, database_path):
    import tomllib

    import odb

    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        fail(f"missing input {config_path} ({error.strerror})")
    sources = config.get("power", {}).get("sources", {})
    if set(sources) != set(NETS):
        fail(f"{config_path} gives power.sources for {sorted(sources)}, not for {list(NETS)}")

    if not os.path.isfile(database_path) or os.path.getsize(database_path) == 0:
        fail(f"missing database {database_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    if database.getChip() is None:
        fail(f"{database_path} holds no block")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    missed = []
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None:
            fail(f"{database_path} has no net {net_name}")
        wires = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for wire in net.getSWires() for box in wire.getWires()
                 if not box.isVia() and box.getTechLayer().getName() == FEED_LAYER]
        if not wires:
            fail(f"{net_name} has no {FEED_LAYER} strap in {database_path}")
        for layer, x, y in sources[net_name]:
            px, py = round(x * units), round(y * units)
            if layer != FEED_LAYER or not any(left <= px <= right and low <= py <= high for left, low, right, high in wires):
                missed.append(f"{net_name} {layer} ({x:g}, {y:g})")
        print(f"bump_sources: {net_name}: {len(sources[net_name])} points checked against {len(wires)} {FEED_LAYER} straps")
    if missed:
        fail(f"{len(missed)} points lie on no {FEED_LAYER} strap of their net, first {missed[0]}")


def main():
    parser = argparse.ArgumentParser(description="Feed points of the supplies under the bump array")
    parser.add_argument("--floorplan", default="flow/floorplan_settings.tcl")
    parser.add_argument("--grid", default="flow/pdn.tcl")
    parser.add_argument("--check", metavar="CONFIG", help="compare the points in CONFIG with the generated ones")
    parser.add_argument("--database", help="also test each point of CONFIG against the straps of this database")
    options = parser.parse_args()
    if options.database and not options.check:
        parser.error("--database needs --check")

    origin, columns, rows, sites = feed_points(options.floorplan, options.grid)
    block = toml_block(origin, columns, rows, sites)
    if not options.check:
        print(block, end="")
        return

    # Compare the configuration with a fresh list
    counts = {net: sum(len(points) for site_net, _, _, points in sites if site_net == net) for net in NETS}
    print(f"bump_sources: {len(sites)} bumps, " + ", ".join(f"{counts[net]} {net} points" for net in NETS))
    if block not in read(options.check):
        fail(f"the points in {options.check} differ from those of scripts/bump_sources.py: paste its output again")
    print(f"bump_sources: {options.check} holds the generated points")
    if options.database:
        check_database(options.check, options.database)
    print("bump_sources: PASS: every point is generated" + (" and lies on a strap of its net" if options.database else ""))


if __name__ == "__main__":
    main()
