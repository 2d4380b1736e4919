#!/usr/bin/env python3
"""MBIST and TAP description of greywacke_psp."""

import argparse
import re
import sys


def fail(message):
    print(f"write_mbist_tap: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"missing source {path}: {error}")


def find(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        fail(f"{what} not found")
    return match


def verilog_number(text):
    match = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-F_]+)", text.strip())
    if not match:
        fail(f"cannot read the number {text}")
    return int(match.group(3).replace("_", ""), {"h": 16, "b": 2, "d": 10}[match.group(2)])


def width_of(declaration):
    match = re.search(r"\[(\d+):(\d+)\]", declaration)
    return int(match.group(1)) - int(match.group(2)) + 1 if match else 1


# Read the TAP from its RTL
def read_tap(text):
    tap = {}
    codes = {}
    for name, value in re.findall(r"localparam logic \[3:0\]\s+(\w+)\s*=\s*(4'[hb][0-9a-fA-F_]+);", text):
        codes[name] = verilog_number(value)
    selects = dict(re.findall(r"assign select_(\w+) = instruction == (\w+);", text))
    tap["ir_length"] = width_of(find(r"logic (\[\d+:\d+\])\s+instruction;", text, "instruction register").group(1))
    tap["ir_capture"] = verilog_number(find(r"state == CAPTURE_IR\) begin\s+ir_next = ([^;]+);", text,
                                            "instruction capture").group(1))
    tap["reset_instruction"] = find(r"if \(in_reset\) begin\s+instruction <= (\w+);", text,
                                    "reset instruction").group(1)
    tap["idcode"] = verilog_number(find(r"IDCODE_VALUE = ([^;]+);", text, "IDCODE value").group(1))
    history = width_of(find(r"logic (\[\d+:\d+\])\s+tms_history;", text, "TMS history").group(1))
    tap["reset_cycles"] = history + 1

    # Register lengths from the bit that TDI enters
    lengths = {select: int(bit) + 1 for select, bit in
               re.findall(r"if \(select_(\w+)\) begin\s+dr_next\[(\d+)\] = tdi;", text)}
    tap["registers"] = []
    for select, name in selects.items():
        if select not in lengths:
            fail(f"no shift length for {name}")
        tap["registers"].append({"name": name, "code": codes[name], "length": lengths[select]})
    tap["bypass_length"] = lengths.get("bypass", 0)
    if tap["bypass_length"] != 1:
        fail("BYPASS is not one bit long")

    # Field layouts
    ports = {}
    for width, name in re.findall(r"(?:input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)", text):
        ports[name] = width_of(width) if width else 1
    control_fields = []
    for port, source in re.findall(r"assign (mbist_\w+) = control(\[[^\]]+\]);", text):
        control_fields.append((source, port))
    tap["control_fields"] = sorted(control_fields, key=lambda field: int(re.findall(r"\d+", field[0])[-1]))
    status = find(r"dr_capture\[(\d+):0\] = \{([^}]+)\};", text, "status capture").group(2)
    fields = []
    low = 0
    for part in reversed([part.strip() for part in status.split(",")]):
        width = 1 if re.fullmatch(r"1'b1", part) else ports.get(part)
        if width is None:
            fail(f"status field {part} has no width")
        name = "done" if part == "1'b1" else part
        fields.append((f"[{low + width - 1}:{low}]" if width > 1 else f"[{low}]", name))
        low += width
    tap["status_fields"] = fields
    return tap


# Read the MBIST sequence from its RTL
def read_mbist(text):
    mbist = {}
    mbist["idle_cycles"] = verilog_number(find(r"IDLE_CYCLES = ([^;]+);", text, "IDLE_CYCLES").group(1)) + 1
    mbist["flush_cycles"] = verilog_number(find(r"FLUSH_END = ([^;]+);", text, "FLUSH_END").group(1)) + 1
    mbist["elements"] = verilog_number(find(r"last_element = element == ([^;]+);", text, "last element").group(1)) + 1
    single = [verilog_number(value) for value in
              re.findall(r"\(element != (3'd\d)\)", find(r"assign two_operations = ([^;]+);", text,
                                                          "two-operation elements").group(1))]
    mbist["operations"] = [1 if element in single else 2 for element in range(mbist["elements"])]
    last_address = find(r"assign last_address = ([^;]+);", text, "last address").group(1)
    mbist["words"] = max(verilog_number(value) for value in re.findall(r"address == (\d+'d\d+)", last_address)) + 1
    mbist["march_cycles"] = sum(mbist["operations"]) * mbist["words"]
    return mbist


# Read the order of the memories in the masks
def read_memories(top, queue):
    ways = int(find(r"parameter int TRACKER_WAYS = (\d+)", top, "TRACKER_WAYS").group(1))
    find(r"assign macro_fail = \{queue_fail, way_fail\};", top, "fail mask order")
    memories = [(way, f"snoop_tracker.g_way[{way}].ram.macro", "fakeregfile_128x64", "tracker way", 128)
                for way in range(min(ways, 8))]
    for block, macro, use, words in (("g_header", "fakeregfile_64x64", "queue header", 64),
                                     ("g_data", "fakeram7_64x256", "queue data", 64)):
        select = find(rf"{block}\b.*?\.mbist_select\s*\(mbist_select\[([^\]]+)\]\)", queue,
                      f"select bit of {block}", re.S).group(1)
        offset = int(re.match(r"(?:(\d+)\s*\+\s*)?half", select).group(1) or 0)
        for half, part in enumerate(("low", "high")):
            memories.append((8 + offset + half, f"order_queue.{block}[{half}].ram.macro", macro,
                             f"{use} {part}", words))
    return sorted(memories)


# Compare with the interface specification
def check_interface(text, tap, mbist, memories):
    problems = []
    section = find(r"\nTAP\n---\n(.*?)\nMBIST\n-----\n(.*?)\nResets\n", text, "sections TAP and MBIST", re.S)
    tap_text, mbist_text = section.group(1), section.group(2)
    table = {row[0]: row for row in re.findall(r"^(\w+)\s+4'h([0-9A-F])\s+(\d+)\s", tap_text, re.M)}
    for register in tap["registers"]:
        row = table.get(register["name"])
        if row is None:
            problems.append(f"{register['name']} is not in the interface's TAP table")
        elif (int(row[1], 16), int(row[2])) != (register["code"], register["length"]):
            problems.append(f"{register['name']} is 4'h{row[1]}, {row[2]} bits in the interface, "
                            f"4'h{register['code']:X}, {register['length']} bits in the RTL")
    for name, fields in (("MBIST_CTRL", tap["control_fields"]), ("MBIST_STATUS", tap["status_fields"])):
        row = find(rf"^{name}\s.*$", tap_text, f"{name} in the interface", re.M).group(0)
        stated = re.findall(r"\[\d+(?::\d+)?\]", row)
        if stated != [bits for bits, _ in fields]:
            problems.append(f"{name} has the fields {' '.join(stated)} in the interface, "
                            f"{' '.join(bits for bits, _ in fields)} in the RTL")
    idcode = find(r"IDCODE\s+4'h\w\s+\d+\s+\w+\s+32'h([0-9A-F_]+)", tap_text, "IDCODE in the interface").group(1)
    if int(idcode.replace("_", ""), 16) != tap["idcode"]:
        problems.append(f"the interface gives IDCODE 32'h{idcode}, the RTL 32'h{tap['idcode']:08X}")
    capture = find(r"captures 4'b([01]{4})", tap_text, "instruction capture in the interface").group(1)
    if int(capture, 2) != tap["ir_capture"]:
        problems.append(f"the interface captures 4'b{capture}, the RTL 4'b{tap['ir_capture']:04b}")
    if f"{tap['ir_length']}-bit instruction register" not in tap_text:
        problems.append(f"the interface does not give a {tap['ir_length']}-bit instruction register")
    for bits, name in re.findall(r"^(\d+(?:, \d+| to \d+)?)\s+(.+?)\s*$", mbist_text, re.M):
        numbers = [int(value) for value in re.findall(r"\d+", bits)]
        span = range(numbers[0], numbers[-1] + 1)
        uses = [memory[3] for memory in memories if memory[0] in span]
        kind = "tracker way" if "tracker" in name else "queue header" if "header" in name else "queue data"
        if len(uses) != len(span) or any(not use.startswith(kind) for use in uses):
            problems.append(f"bits {bits} are {name} in the interface, {', '.join(uses)} in the RTL")
    cycles = mbist["idle_cycles"] + mbist["march_cycles"] + mbist["flush_cycles"]
    stated = find(r"took ([\d,]+) ``core_clk`` cycles", mbist_text, "run length in the interface").group(1)
    if int(stated.replace(",", "")) != cycles:
        problems.append(f"the interface gives a run of {stated} cycles, the RTL {cycles}")
    return problems


def tck_scan(length, instruction=False):
    """TCK cycles of one scan from Run-Test/Idle back to Run-Test/Idle."""
    return length + (6 if instruction else 5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("output")
    arguments = parser.parse_args()

    tap = read_tap(read(f"{arguments.rtl}/tap_controller.sv"))
    mbist = read_mbist(read(f"{arguments.rtl}/mbist_controller.sv"))
    memories = read_memories(read(f"{arguments.rtl}/greywacke_psp.sv"), read(f"{arguments.rtl}/order_queue.sv"))
    if len(memories) != 12:
        fail(f"{len(memories)} memories found, not 12")
    print(f"write_mbist_tap: {len(tap['registers'])} instructions, {len(memories)} memories, "
          f"March C- of {sum(mbist['operations'])} operations a word on {mbist['words']} words")

    # Core cycles of a run, from the synchronized start edge
    run_cycles = mbist["idle_cycles"] + mbist["march_cycles"] + mbist["flush_cycles"]
    clear_cycles = 128
    registers = {register["name"]: register for register in tap["registers"]}
    control = registers["MBIST_CTRL"]
    status = registers["MBIST_STATUS"]
    all_macros = (1 << 13) - 1
    control_code = f"4'h{control['code']:X}"
    status_code = f"4'h{status['code']:X}"
    all_code = f"13'h{all_macros:04X}"
    tck_ns = 20.0
    core_ns = 0.8888
    wait_tck = -(-(run_cycles + clear_cycles + 3) * core_ns // tck_ns) + 2

    lines = [
        "Greywacke-PSP MBIST and TAP description",
        "",
        "Generated by scripts/write_mbist_tap.py from rtl/tap_controller.sv, rtl/mbist_controller.sv,",
        "rtl/greywacke_psp.sv and rtl/order_queue.sv, and checked against the Greywacke-PSP interface,",
        "sections TAP and MBIST. Do not edit. Bit 0 of every register shifts in and out first.",
        "",
        "TAP",
        f"  standard                 IEEE 1149.1, no TRST",
        f"  TAP reset                {tap['reset_cycles']} TCK cycles with TMS high (Test-Logic-Reset)",
        f"  instruction register     {tap['ir_length']} bits, captures {tap['ir_capture']:0{tap['ir_length']}b}, "
        f"{tap['reset_instruction']} after a TAP reset",
        f"  IDCODE                   32'h{tap['idcode'] >> 16:04X}_{tap['idcode'] & 0xFFFF:04X} "
        f"(version {tap['idcode'] >> 28:X}, part {(tap['idcode'] >> 12) & 0xFFFF:04X}, "
        f"manufacturer {(tap['idcode'] >> 1) & 0x7FF:03X}, bit 0 set)",
        "",
        "  instruction    code   length",
    ]
    for register in sorted(tap["registers"], key=lambda register: register["code"]):
        lines.append(f"  {register['name']:<14} 4'h{register['code']:X}   {register['length']:>3}")
    lines.append(f"  {'BYPASS':<14} other  {tap['bypass_length']:>3}   (every code not listed, 4'hF included)")
    lines += ["", "  MBIST_CTRL, read and write, loaded in Update-DR"]
    names = {"mbist_start": "start", "mbist_select": "memory select mask"}
    for bits, port in tap["control_fields"]:
        lines.append(f"    {bits:<8} {names.get(port, port)}")
    lines += ["", "  MBIST_STATUS, read only, valid while done is 1"]
    names = {"mbist_fail": "fail mask", "mbist_first_fail_address": "first failing word address"}
    for bits, field in tap["status_fields"]:
        lines.append(f"    {bits:<8} {names.get(field, field)}")

    lines += ["", "Memories in the select and fail masks", "",
              "  bit  use                 macro                 words  instance"]
    for bit, instance, macro, use, words in memories:
        lines.append(f"  {bit:>3}  {use:<19} {macro:<21} {words:>5}  {instance}")

    lines += [
        "",
        "MBIST",
        f"  algorithm                March C-, {mbist['elements']} elements, "
        f"{' + '.join(str(count) for count in mbist['operations'])} = {sum(mbist['operations'])} operations a word, "
        f"all selected memories in parallel",
        f"  words                    {mbist['words']} (a 64-word memory ignores the addresses above 63)",
        f"  idle wait                {mbist['idle_cycles']} core cycles with the queues empty",
        f"  March C-                 {mbist['march_cycles']} core cycles",
        f"  flush                    {mbist['flush_cycles']} core cycles",
        f"  run                      {run_cycles} core cycles from the synchronized start edge to done",
        f"  tracker clear            {clear_cycles} core cycles after the run",
        "",
        "Run sequence (TCK 20 ns, core_clk 888.8 ps, TAP in Run-Test/Idle between steps)",
        "",
        "  step                                          TCK cycles   core cycles  TDI value            expected TDO",
        f"  1 TAP reset after core reset, to Run-Test/Idle{tap['reset_cycles'] + 1:>10}   {'':>11}  {'':<20} low",
        f"  2 read IDCODE (32-bit scan)                   {tck_scan(32):>10}   {'':>11}  {'0':<20} "
        f"32'h{tap['idcode']:08X}",
        f"  3 select MBIST_CTRL (4-bit scan)              {tck_scan(tap['ir_length'], True):>10}   {'':>11}  "
        f"{control_code:<20} {tap['ir_capture']:04b}",
        f"  4 write start and all 12 select bits          {tck_scan(control['length']):>10}   {'':>11}  "
        f"{all_code:<20} previous MBIST_CTRL",
        f"  5 wait in Run-Test/Idle                       {int(wait_tck):>10}   {run_cycles + clear_cycles + 3:>11}  "
        f"{'':<20} (3 synchronizer cycles, run, clear)",
        f"  6 select MBIST_STATUS (4-bit scan)            {tck_scan(tap['ir_length'], True):>10}   {'':>11}  "
        f"{status_code:<20} {tap['ir_capture']:04b}",
        f"  7 read MBIST_STATUS (20-bit scan)             {tck_scan(status['length']):>10}   {'':>11}  "
        f"{'0':<20} 20'h00001 on a clean run",
        f"  8 select MBIST_CTRL and write 0               "
        f"{tck_scan(tap['ir_length'], True) + tck_scan(control['length']):>10}   {'':>11}  {'0':<20} "
        f"13'h{all_macros:04X}",
        "",
        "  Each scan runs Select-DR-Scan (and Select-IR-Scan for an instruction), Capture, Shift for the",
        "  register's length, Exit1, Update and back to Run-Test/Idle: length + 5 TCK cycles for a data",
        "  register and length + 6 for the instruction register. Done crosses to TCK through two stages, so",
        "  step 7 reads done as 0 when it comes less than 3 TCK cycles after the run ends; read it again then.",
        "  A failing memory sets its bit of the fail mask, and the first failing address is the word address of",
        "  the first failure of the lowest-numbered memory that failed in that cycle. Step 8 clears the start",
        "  bit, so that the next run can start on a new rising edge.",
    ]
    # Compare with the interface
    interface = read(arguments.interface)
    problems = check_interface(interface, tap, mbist, memories)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"write_mbist_tap: run of {run_cycles} core cycles, description written to {arguments.output}")
    for problem in problems:
        print(f"write_mbist_tap: {problem}")
    if problems:
        fail(f"{len(problems)} differences from {arguments.interface}")
    print(f"write_mbist_tap: PASS: the RTL agrees with {arguments.interface}")


if __name__ == "__main__":
    main()
