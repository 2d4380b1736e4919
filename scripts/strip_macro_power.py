# SRAM views without internal power

import os
import re
import sys

GROUP = re.compile(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", re.M)
LEAKAGE = re.compile(r"^[ \t]*cell_leakage_power\s*:\s*[\d.eE+-]+\s*;[ \t]*\n", re.M)


def fail(message):
    print(f"strip_macro_power: FAIL: {message}")
    sys.exit(1)


# Find the brace that closes the group opened at start, past strings and comments
def group_end(text, start, name):
    depth = 0
    index = start
    while index < len(text):
        if text.startswith("/*", index):
            index = text.find("*/", index + 2)
            if index < 0:
                break
            index += 2
            continue
        char = text[index]
        if char == '"':
            index = text.find('"', index + 1)
            if index < 0:
                break
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail(f"{name}: an internal_power group at offset {start} is never closed")


def strip(path):
    name = os.path.basename(path)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing view {path}")
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*library\s*\(", text, re.M):
        fail(f"{name} is not a Liberty library")

    # Cut each internal_power group with its whole lines
    starts = [match.start() for match in GROUP.finditer(text)]
    if not starts:
        fail(f"{name} has no internal_power group, so it is not the kit's SRAM view")
    kept = []
    position = 0
    for start in starts:
        end = group_end(text, start, name)
        if end < position:
            fail(f"{name}: internal_power groups are nested")
        if text.startswith("\n", end):
            end += 1
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    stripped = "".join(kept)

    # Drop the leakage as well
    # Every fake SRAM view of the kit states the same 128.9 uW whatever its size, so it is a placeholder, and
    # the specification's power already covers the whole macro.
    stripped, leakages = LEAKAGE.subn("", stripped)

    if "internal_power" in stripped:
        fail(f"{name} still holds internal power after the cut")
    if stripped.count("timing()") != text.count("timing()"):
        fail(f"{name} lost a timing group in the cut")
    header = f"/* {name} without internal power or leakage, written by scripts/strip_macro_power.py */\n"
    plural = "" if leakages == 1 else "s"
    print(f"strip_macro_power: {name}: {len(starts)} internal_power groups and {leakages} cell_leakage_power line{plural} removed")
    return name, header + stripped


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_macro_power.py OUTPUT_DIR VIEW.lib...")
    folder = sys.argv[1]
    views = [strip(path) for path in sys.argv[2:]]

    # Write every copy only once all views have been read
    os.makedirs(folder, exist_ok=True)
    for name, text in views:
        target = os.path.join(folder, name)
        with open(target + ".new", "w") as handle:
            handle.write(text)
        os.replace(target + ".new", target)
    print(f"strip_macro_power: PASS: {len(views)} views written to {folder}")


if __name__ == "__main__":
    main()
