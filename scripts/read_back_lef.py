# LEF read-back of greywacke_psp

import argparse
import csv
import sys

import odb

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


def fail(message):
    print(f"read_back_lef: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pins", required=True, help="pin table written from the final database")
    parser.add_argument("--database", required=True, help="final database, for the outline")
    arguments = parser.parse_args()

    # Read the pin table and the outline
    try:
        with open(arguments.pins, newline="") as handle:
            pins = {row["pin"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    except (OSError, KeyError) as error:
        fail(f"pin table not read: {error}")
    design = odb.dbDatabase.create()
    odb.read_db(design, arguments.database)
    block = design.getChip().getBlock() if design.getChip() else None
    if block is None:
        fail(f"{arguments.database} holds no block")
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()

    # Read the abstract after the technology
    db = odb.dbDatabase.create()
    odb.read_lef(db, arguments.tech)
    library = odb.read_lef(db, arguments.lef)
    if library is None:
        fail(f"{arguments.lef} not read")
    master = db.findMaster(arguments.top)
    if master is None:
        fail(f"{arguments.lef} has no macro {arguments.top}")
    scale = db.getTech().getDbUnitsPerMicron()
    width, height = master.getWidth() / scale, master.getHeight() / scale
    print(f"read_back_lef: {arguments.lef}: macro {master.getName()}, class {master.getType()}, "
          f"{width:.3f} x {height:.3f} um")
    problems = []
    if abs(width - die.dx() / dbu) > 0.0005 or abs(height - die.dy() / dbu) > 0.0005:
        problems.append(f"size {width} x {height} um against the die's {die.dx() / dbu} x {die.dy() / dbu} um")

    # Compare the signal pins with the pin table, and check the supplies
    signal = 0
    supplies = {}
    for mterm in master.getMTerms():
        name = mterm.getName()
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies[name] = (mterm.getSigType(), layers, len(boxes))
            continue
        signal += 1
        row = pins.get(name)
        if row is None:
            problems.append(f"pin {name} is not in the pin table")
            continue
        if layers != [row["layer"]] or len(boxes) != 1:
            problems.append(f"pin {name} is on {' '.join(layers)} in {len(boxes)} shapes, the table gives {row['layer']}")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2 / scale
        y = (box.yMin() + box.yMax()) / 2 / scale
        if abs(x - float(row["x_um"])) > 0.0015 or abs(y - float(row["y_um"])) > 0.0015:
            problems.append(f"pin {name} sits at {x:.3f}, {y:.3f} um, the table gives {row['x_um']}, {row['y_um']}")
        if mterm.getIoType().lower() != row["direction"]:
            problems.append(f"pin {name} is {mterm.getIoType()}, the table gives {row['direction']}")
    names = {mterm.getName() for mterm in master.getMTerms()}
    for name in sorted(set(pins) - names):
        problems.append(f"pin {name} of the table is missing")
    print(f"read_back_lef: {signal} signal pins against {len(pins)} in the table")
    for name, sig_type in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in supplies:
            problems.append(f"no supply pin {name}")
            continue
        kind, layers, count = supplies[name]
        print(f"read_back_lef: supply {name}, {kind}, {count} shapes on {' '.join(layers)}")
        if kind != sig_type or layers != SUPPLY_LAYERS:
            problems.append(f"supply {name} is {kind} on {' '.join(layers)}, not {sig_type} on {' '.join(SUPPLY_LAYERS)}")

    # Count the obstructions by layer
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer().getName()
        obstructions[layer] = obstructions.get(layer, 0) + 1
    print(f"read_back_lef: obstructions: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(obstructions.items())))
    if sorted(obstructions) != sorted(SIGNAL_LAYERS):
        problems.append(f"obstructions on {' '.join(sorted(obstructions)) or 'no layer'}, "
                        f"not on {' '.join(SIGNAL_LAYERS)} alone")

    for problem in problems[:20]:
        print(f"read_back_lef: {problem}")
    if problems:
        fail(f"{len(problems)} problems in {arguments.lef}")
    print(f"read_back_lef: PASS: {arguments.lef}")


if __name__ == "__main__":
    main()
