# Scan chain rules on a placed database

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import CHAIN_COUNT, normalize, read_chains  # noqa: E402

MAX_HOP_UM = 40.0
MAX_SPREAD_PCT = 1.0
WEST_PORTS = ["scan_en", "test_mode"] + [f"scan_{side}[{index}]" for side in ("in", "out") for index in range(CHAIN_COUNT)]
REPEATER = re.compile(r"^(BUF|HB|INV)")
COPY_SUFFIX = re.compile(r"_copy_[0-9]+$")
FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^DLLx")


# Find a port by its bus name or by the escaped name of a bit-blasted netlist
def find_port(block, name):
    port = block.findBTerm(name)
    if port is None:
        port = block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    return port


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def output_of(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


# Name the clock branch of a clock pin
# The branch is the clock gate, the port or the other cell (such as the TAP clock mux) that drives the pin,
# seen through the tree's buffers and inverters. Each copy of a clock gate is a branch of its own, since
# the tree builder may hang two copies on leaves far apart (30 ps at FF in run signoff_14). The chain
# definition names the gate, which is the branch without its copy number.
def clock_branch(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return inst.getName()
        if not REPEATER.match(master):
            return net.getName()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


# Follow a scan net through repeaters to the next scan cell or scan-out port
def next_stop(net):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and normalize(bterm.getName()).startswith("scan_out["):
                stops.append(("port", bterm, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D"):
                stops.append(("cell", inst, inversions))
            elif REPEATER.match(master) and output_of(inst) is not None:
                pending.append((output_of(inst).getNet(), inversions + master.startswith("INV")))
    return stops


def center(box, dbu):
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit chain_rules.py DATABASE CHAINS")
    database, chain_file = sys.argv[1:]
    try:
        chains = read_chains(chain_file)
    except (OSError, ValueError) as error:
        sys.exit(f"check_chains: FAIL: {error}")

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_chains: FAIL: {database} holds no block")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    print(f"check_chains: {database}, {block.getName()}, die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um")
    problems = []

    # Trace each chain from its port and compare it with the definition
    summary = []
    copy_crossings = 0
    for chain in chains:
        index = chain["index"]
        port = find_port(block, f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            problems.append(f"chain {index}: no net on scan_in[{index}]")
            continue
        traced = []
        net = port.getNet()
        inversions = 0
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                where = traced[-1].getName() if traced else f"scan_in[{index}]"
                problems.append(f"chain {index}: {len(stops)} scan loads after {where}")
                break
            kind, target, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                if normalize(target.getName()) != f"scan_out[{index}]":
                    problems.append(f"chain {index}: ends on {target.getName()}")
                break
            if len(traced) > 100000 or target in traced:
                problems.append(f"chain {index}: loops at {target.getName()}")
                break
            traced.append(target)
            net = output_of(target).getNet() if output_of(target) else None
        if inversions:
            problems.append(f"chain {index}: {inversions} inverters between its scan cells")
        listed = [element["name"] for element in chain["elements"]]
        found = [normalize(inst.getName()) for inst in traced]
        if found != listed:
            first = next((position for position, (a, b) in enumerate(zip(found, listed)) if a != b),
                         min(len(found), len(listed)))
            problems.append(f"chain {index}: the database differs from the definition at position {first} "
                            f"({found[first] if first < len(found) else 'end'} against "
                            f"{listed[first] if first < len(listed) else 'end'})")

        # Measure hops and check lockups
        listed_branches = {element["name"]: element["branch"] for element in chain["elements"]}
        flops = [inst for inst in traced if FLOP.match(inst.getMaster().getName())]
        hops = []
        lockups = 0
        previous_flop = None
        latches_since = []
        for position, inst in enumerate(traced):
            if not inst.isPlaced():
                problems.append(f"chain {index}: {inst.getName()} is not placed")
                continue
            if position > 0 and traced[position - 1].isPlaced():
                (x1, y1), (x2, y2) = center(traced[position - 1].getBBox(), dbu), center(inst.getBBox(), dbu)
                hops.append((abs(x2 - x1) + abs(y2 - y1), traced[position - 1].getName(), inst.getName()))
            if LATCH.match(inst.getMaster().getName()):
                lockups += 1
                latches_since.append(inst)
                continue
            branch = clock_branch(inst.findITerm("CLK"))
            if branch is None:
                problems.append(f"chain {index}: {inst.getName()} has no clock source")
            listed_branch = listed_branches.get(normalize(inst.getName()))
            if listed_branch is not None and normalize(listed_branch) != normalize(COPY_SUFFIX.sub("", branch or "")):
                problems.append(f"chain {index}: {inst.getName()} is on {branch}, listed on {listed_branch}")
            if previous_flop is not None and branch != previous_flop[1]:
                if not latches_since and COPY_SUFFIX.sub("", branch or "") == COPY_SUFFIX.sub("", previous_flop[1] or ""):
                    copy_crossings += 1
                if not latches_since:
                    problems.append(f"chain {index}: no lockup latch between {previous_flop[0].getName()} "
                                    f"({previous_flop[1]}) and {inst.getName()} ({branch})")
                for latch in latches_since:
                    latch_branch = clock_branch(latch.findITerm("CLK"))
                    if latch_branch != previous_flop[1]:
                        problems.append(f"chain {index}: lockup {latch.getName()} is on {latch_branch}, "
                                        f"not on {previous_flop[1]} of the flop ahead")
            previous_flop = (inst, branch)
            latches_since = []
        if not traced or not LATCH.match(traced[-1].getMaster().getName()):
            problems.append(f"chain {index}: no lockup latch at scan_out[{index}]")
        longest = max(hops) if hops else (0.0, "-", "-")
        if longest[0] > MAX_HOP_UM:
            problems.append(f"chain {index}: hop of {longest[0]:.1f} um from {longest[1]} to {longest[2]}")
        summary.append((index, len(flops), lockups, longest[0]))

    # Report the chains
    print("check_chains: chain  flops  lockups  longest hop (um)")
    for index, flops, lockups, hop in summary:
        print(f"check_chains: {index:5d}  {flops:5d}  {lockups:7d}  {hop:16.1f}")
    counts = [entry[1] for entry in summary]
    if len(summary) != CHAIN_COUNT:
        problems.append(f"{len(summary)} chains traced, not {CHAIN_COUNT}")
    elif min(counts) == 0:
        problems.append("a chain holds no flop")
    else:
        spread = 100.0 * (max(counts) - min(counts)) / min(counts)
        longest = max(entry[3] for entry in summary)
        print(f"check_chains: {sum(counts)} flops, lengths {min(counts)} to {max(counts)} ({spread:.2f}%, limit "
              f"{MAX_SPREAD_PCT}%), {sum(entry[2] for entry in summary)} lockups, longest hop {longest:.1f} um "
              f"(limit {MAX_HOP_UM})")
        if spread > MAX_SPREAD_PCT:
            problems.append(f"chain lengths differ by {spread:.2f}%")

    print(f"check_chains: {copy_crossings} hops between copies of one clock gate without a lockup latch")

    # Check that every scan flop is on a chain
    on_chains = {element["name"] for chain in chains for element in chain["elements"]}
    loose = [inst.getName() for inst in block.getInsts()
             if FLOP.match(inst.getMaster().getName()) and normalize(inst.getName()) not in on_chains]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")

    # Check the test ports on the west edge
    for name in WEST_PORTS:
        bterm = find_port(block, name)
        pins = bterm.getBPins() if bterm else []
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if not boxes:
            problems.append(f"port {name} is missing or not placed")
        elif any(box.xMin() != die.xMin() for box in boxes):
            x = min(box.xMin() for box in boxes) / dbu
            problems.append(f"port {name} is not on the west edge (x = {x:.2f} um)")
    print(f"check_chains: {len(WEST_PORTS)} test ports checked for the west edge")

    for problem in problems[:40]:
        print(f"check_chains: {problem}")
    if len(problems) > 40:
        print(f"check_chains: {len(problems) - 40} more, every problem is listed in the log")
        for problem in problems:
            print(f"problem: {problem}")
    if problems:
        print(f"check_chains: FAIL: {len(problems)} problems")
        sys.exit(1)
    print("check_chains: PASS")


if __name__ == "__main__":
    main()
