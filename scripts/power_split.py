# Workload power by class and by unit
# Usage: power_split.py SIGNOFF_OUT DETAIL_DIR [LIMITS_TOML]
# SIGNOFF_OUT is the folder of a sign-off run with its power check, and DETAIL_DIR holds what
# scripts/power_detail.tcl wrote from that run. The memories count exactly their power under [power] in
# the limits, as in sign-off.

import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

HOLD = re.compile(r"^hold\d+$")
REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL)")
LATCH = re.compile(r"^(DLL|DHL)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLASSES = ["SRAMs", "clock buffers and gates", "register clock pins", "registers", "hold cells", "other logic"]
# Share of clocked cycles in which a register's output changes, below which it reloads its own value
RELOAD_SHARES = [0.01, 0.1, 0.5]


def fail(message):
    print(f"power_split: FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


def read_table(path, columns):
    lines = read_lines(path)
    if not lines or lines[0].split("\t")[:len(columns)] != columns:
        fail(f"{path} does not begin with the columns {', '.join(columns)}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(lines[0].split("\t")):
            fail(f"unparsed line in {path}: {line}")
        rows.append(fields)
    return rows


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: power_split.py SIGNOFF_OUT DETAIL_DIR [LIMITS_TOML]")
    out, detail = Path(sys.argv[1]), Path(sys.argv[2])
    registers_path, units_path = detail / "registers.tsv", detail / "units.tsv"
    limits_path = Path(sys.argv[3] if len(sys.argv) == 4 else "signoff/greywacke_psp.limits.toml")
    power_dir = out / "power"

    # Sign-off's instances, groups and figures
    print(f"power_split: reading {power_dir}")
    instances = {}
    for name, cell, internal, switching, leakage, total in read_table(power_dir / "instances.tsv", ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        instances[name] = {"cell": cell, "internal": float(internal), "switching": float(switching), "leakage": float(leakage), "total": float(total)}
    if not instances:
        fail(f"{power_dir / 'instances.tsv'} lists no instance")
    groups = {}
    for line in read_lines(power_dir / "clocks.log"):
        if match := re.match(r"^GROUP (\w+) (\S+)$", line):
            groups[match[2]] = match[1]
    if "clock" not in groups.values():
        fail(f"{power_dir / 'clocks.log'} names no clock instance")
    if not (report_path := out / "report.json").is_file():
        fail(f"{report_path} is missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path} holds no power figure")
    macro_mw = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{limits_path} gives no macro_mw under [power]")

    # Registers with their clock-pin power
    print(f"power_split: reading {registers_path}")
    registers = {}
    for name, cell, branch, internal, switching, leakage, total, clock_internal in read_table(
            registers_path, ["instance", "cell", "branch", "internal_w", "switching_w", "leakage_w", "total_w", "clock_internal_w"]):
        if name not in instances or abs(float(total) - instances[name]["total"]) > 1e-9:
            fail(f"{name} in {registers_path} does not match sign-off's instance")
        registers[name] = {"cell": cell, "branch": branch, "clock": float(clock_internal)}
    if not registers:
        fail(f"{registers_path} lists no register")
    units = dict(read_table(units_path, ["instance", "unit"]))
    if strange := [name for name in units if name not in instances]:
        fail(f"{units_path} names {len(strange)} instances that sign-off does not, such as {strange[0]}")

    def unit_of(name):
        return units.get(name) or ("(clock tree)" if groups.get(name) == "clock" else "(no unit)")

    # Class of each instance's power, as internal, switching, leakage and fixed watts
    by_class = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    by_kind = defaultdict(lambda: defaultdict(float))
    macros = 0
    for name, row in instances.items():
        kinds = [row["internal"], row["switching"], row["leakage"], 0.0]
        if row["cell"] in macro_mw:
            parts = {"SRAMs": [*kinds[:3], macro_mw[row["cell"]] / 1e3]}
            macros += 1
        elif name in registers:
            clock = registers[name]["clock"]
            parts = {"register clock pins": [clock, 0.0, 0.0, 0.0], "registers": [row["internal"] - clock, *kinds[1:]]}
        elif groups.get(name) == "clock":
            parts = {"clock buffers and gates": kinds}
        elif HOLD.match(name):
            parts = {"hold cells": kinds}
        elif REGISTER.match(row["cell"]):
            fail(f"register {name} is not in {registers_path}")
        else:
            parts = {"other logic": kinds}
        for part, values in parts.items():
            by_class[part] += sum(values)
            by_unit[unit_of(name)][part] += sum(values)
            for kind, watts in zip(("internal", "switching", "leakage", "fixed"), values):
                by_kind[part][kind] += watts
    total = sum(by_class.values())
    print(f"power_split: {len(instances)} instances, {len(registers)} registers, {macros} memories, {total * 1e3:.2f} mW")

    # Hold the split to sign-off's own figures
    if abs(total * 1e3 - figures["power_mw"]) > 0.01:
        fail(f"the classes add up to {total * 1e3:.3f} mW and sign-off gives {figures['power_mw']:.3f} mW")
    signed_clock = sum(row["total"] for name, row in instances.items() if groups.get(name) == "clock")
    if "clock_power_mw" in figures and abs(signed_clock * 1e3 - figures["clock_power_mw"]) > 0.01:
        fail(f"the clock group adds up to {signed_clock * 1e3:.3f} mW and sign-off gives {figures['clock_power_mw']:.3f} mW")
    print(f"power_split: total {total * 1e3:.2f} mW and clock group {signed_clock * 1e3:.2f} mW equal sign-off's figures")

    # Power by class
    rows = []
    for part in CLASSES:
        kinds = by_kind[part]
        rows.append([part, milliwatts(by_class[part]), f"{100 * by_class[part] / total:.1f}",
                     milliwatts(kinds["internal"]), milliwatts(kinds["switching"]), milliwatts(kinds["leakage"]),
                     milliwatts(kinds["fixed"]) if part == "SRAMs" else ""])
    rows.append(["total", milliwatts(total), "100.0", *(milliwatts(sum(by_kind[part][kind] for part in CLASSES)) for kind in ("internal", "switching", "leakage")),
                 milliwatts(by_kind["SRAMs"]["fixed"])])
    print_table("Power by class (mW)", ["Class", "Power", "Share %", "Internal", "Switching", "Leakage", "Fixed"], rows)

    # Power by unit, the ten largest and the rest
    ranked = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    pseudo = [unit for unit in ranked if unit.startswith("(") and unit != "(top module)"]
    shown = [unit for unit in ranked if unit not in pseudo][:10]
    rest = [unit for unit in ranked if unit not in shown and unit not in pseudo]
    short = {"SRAMs": "SRAMs", "clock buffers and gates": "Clock tree", "register clock pins": "Clock pins",
             "registers": "Registers", "hold cells": "Hold", "other logic": "Logic"}
    rows = []
    for label, members in [*((unit, [unit]) for unit in shown), (f"{len(rest)} other units", rest), *((unit, [unit]) for unit in pseudo)]:
        parts = {part: sum(by_unit[unit][part] for unit in members) for part in CLASSES}
        rows.append([label, milliwatts(sum(parts.values())), *(milliwatts(parts[part]) for part in CLASSES)])
    print_table("Power by unit (mW)", ["Unit", "Power", *(short[part] for part in CLASSES)], rows)

    # Registers that reload their own value, from the workload's activity
    annotate = re.search(r'^set ::so::annotate "(.*)"$', (power_dir / "power.tcl").read_text(), re.M)
    if not annotate:
        fail(f"{power_dir / 'power.tcl'} names no activity file")
    activity_path = Path(annotate[1].replace("\\", ""))
    print(f"\npower_split: reading {activity_path}")
    toggles = {}
    for line in read_lines(activity_path):
        if line.startswith("set "):
            match = ACTIVITY.match(line)
            if not match:
                fail(f"unparsed line in {activity_path}: {line}")
            toggles[match[1].replace("\\", "")] = float(match[2])
    if "core_clk" not in toggles:
        fail(f"{activity_path} gives no activity for core_clk")
    full_rate = toggles["core_clk"]
    print(f"power_split: core_clk toggles {full_rate:.4g} times a second")

    flops, latches = [], []
    for name, register in registers.items():
        clock = toggles.get(f"{name}.CLK")
        output = toggles.get(f"{name}.QN", toggles.get(f"{name}.Q"))
        if clock is None or output is None:
            fail(f"the activity file has no clock or output pin of {name}")
        entry = (name, register, clock, output)
        (latches if LATCH.match(register["cell"]) else flops).append(entry)
    running = [entry for entry in flops if entry[2] > 0]
    print(f"power_split: {len(flops)} flops, {len(running)} with a running clock, {len(latches)} latches")

    rows = []
    for share in RELOAD_SHARES:
        found = [entry for entry in running if entry[3] < share * entry[2] / 2]
        rows.append([f"under {100 * share:g}%", str(len(found)), f"{100 * len(found) / len(flops):.1f}",
                     milliwatts(sum(entry[1]["clock"] for entry in found)),
                     f"{100 * sum(entry[2] for entry in found) / len(found) / full_rate:.1f}" if found else "",
                     str(sum(entry[1]["branch"].startswith("port ") for entry in found))])
    print_table("Flops with a running clock whose output changes in few of their clocked cycles",
                ["Output changes", "Flops", "Share of flops %", "Clock-pin mW", "Mean clock activity %", "Ungated"], rows)

    # Reloading flops by unit and by clock gate
    # The tree stage splits a gate into copies (gate_copy_N), which are counted with their gate here. A bank
    # is a register's name without its indices.
    reloading = [entry for entry in running if entry[3] < RELOAD_SHARES[0] * entry[2] / 2]
    groupings = (("unit", lambda entry: unit_of(entry[0]), "Unit"),
                 ("clock gate", lambda entry: re.sub(r"_copy_\d+$", "", entry[1]["branch"]), "Clock gate or root"),
                 ("register bank", lambda entry: re.sub(r"\[\d+\]", "[]", entry[0]), "Register bank"))
    for label, key, column in groupings:
        totals = defaultdict(lambda: [0, 0, 0.0, 0.0, 0])
        for entry in flops:
            totals[key(entry)][0] += 1
            totals[key(entry)][3] += entry[2]
        for entry in reloading:
            totals[key(entry)][1] += 1
            totals[key(entry)][2] += entry[1]["clock"]
            totals[key(entry)][4] += entry[1]["branch"].startswith("port ")
        ranked = sorted((group for group in totals if totals[group][1]), key=lambda group: -totals[group][2])

        def row(name, groups):
            flops_in, found, watts, activity, ungated = (sum(totals[group][column] for group in groups) for column in range(5))
            return [name, str(flops_in), str(found), str(ungated), f"{watts * 1e6:.1f}", f"{100 * activity / flops_in / full_rate:.1f}"]
        rows = [row(group, [group]) for group in ranked[:12]]
        if ranked[12:]:
            rows.append(row(f"{len(ranked[12:])} more", ranked[12:]))
        print_table(f"Flops that reload their value in over 99% of their clocked cycles, by {label}",
                    [column, "Flops", "Reloading", "Ungated", "Their clock pins uW", "Clock activity %"], rows)
    print("\npower_split: done")


if __name__ == "__main__":
    main()
