#!/usr/bin/env python3
# Power parts of a sign-off run

import argparse
import math
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO_CELL = "fakeregfile_128x64"
FLOP_CELL = re.compile(r"^(ASYNC_)?DFF|^SDF")
CLOCK_GATE_CELL = re.compile(r"^ICG")

# Instances.tsv carries no net names, so the clock tree is told by the instance names that CTS
# (clkbuf, clkload, delaybuf) and the flow's clock scripts give the cells they insert on clock nets.
CLOCK_TREE_NAME = re.compile(
    r"^(clkbuf_|clkload\d|delaybuf_|clock_balance_|clock_gate_delay_|clock_repeater_|clock_split_|clock_port_|clock_share_|clock_trim_)"
    r"|_clock_(driver|buffer)$")

SRAM_GATE_NAME = re.compile(r"\.u_(read|write)_gate\.")

PARTS = [
    ("macros", "SRAM macros"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gates", "stream clock gates"),
    ("sram_gates", "SRAM clock gates"),
    ("input_hold", "SRAM input hold cells"),
    ("stream_registers", "stream registers"),
    ("other_registers", "other registers"),
    ("logic", "combinational and other cells"),
]


def fail(message):
    print(f"power_parts: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_parts: {message}", file=sys.stderr, flush=True)


def part_of(instance, cell, input_hold):
    if cell == MACRO_CELL:
        return "macros"
    if CLOCK_GATE_CELL.match(cell):
        return "sram_gates" if SRAM_GATE_NAME.search(instance) else "clock_gates"
    if instance in input_hold:
        return "input_hold"
    if CLOCK_TREE_NAME.search(instance):
        return "clock_tree"
    if FLOP_CELL.match(cell):
        return "stream_registers" if instance.startswith("g_stream[") else "other_registers"
    return "logic"


def read_table(path):
    if path.is_dir():
        path = path / "instances.tsv"
    if not path.is_file():
        fail(f"{path} does not exist")
    progress(f"reading {path}")

    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        where = {column: header.index(column) for column in COLUMNS}

        # Parse every line, failing on the first one that does not fit
        rows = []
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                values = [float(fields[where[column]]) for column in COLUMNS[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power value in {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power value that is not a finite number")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            rows.append((fields[where["instance"]], fields[where["cell"]], internal, switching, leakage, total))
            if len(rows) % 50000 == 0:
                progress(f"{len(rows)} instances read")

    if not rows:
        fail(f"{path}: no instance in the table")
    progress(f"{len(rows)} instances read")
    return path, rows


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off power run into its main parts.")
    parser.add_argument("power", type=Path, help="a power folder of a sign-off run, or its instances.tsv")
    parser.add_argument("--input-hold", type=Path,
                        help="the cells that hold the SRAM inputs, one name a line (scripts/sram_input_cells.py)")
    arguments = parser.parse_args()

    path, rows = read_table(arguments.power)

    # Read the input hold cells
    input_hold = set()
    if arguments.input_hold:
        if not arguments.input_hold.is_file():
            fail(f"{arguments.input_hold} does not exist")
        input_hold = {line.strip() for line in arguments.input_hold.read_text().splitlines() if line.strip()}
        if not input_hold:
            fail(f"{arguments.input_hold} names no cell")
        known = {row[0] for row in rows}
        absent = sorted(input_hold - known)
        if absent:
            fail(f"{len(absent)} input hold cells are not in the table, such as {absent[0]}")
        progress(f"{len(input_hold)} input hold cells read")

    # Sum each part
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in PARTS}
    for instance, cell, internal, switching, leakage, total in rows:
        entry = sums[part_of(instance, cell, input_hold)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    progress("instances sorted into parts")
    for key in ("macros", "clock_tree", "clock_gates") + (("input_hold",) if input_hold else ()):
        if sums[key][0] == 0:
            fail(f"no instance found for {dict(PARTS)[key]}")

    # Print the table in mW
    grand = [sum(entry[i] for entry in sums.values()) for i in range(5)]
    width = max(len(label) for _, label in PARTS) + 2
    print(f"Power parts of {path}")
    print(f"{'part':<{width}}{'instances':>10}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}{'share':>8}")
    for key, label in PARTS:
        count, internal, switching, leakage, total = sums[key]
        print(f"{label:<{width}}{count:>10}{internal * 1e3:>11.3f}{switching * 1e3:>11.3f}"
              f"{leakage * 1e3:>11.3f}{total * 1e3:>11.3f}{100 * total / grand[4]:>7.1f}%")
    clock = [sums["clock_tree"][i] + sums["clock_gates"][i] + sums["sram_gates"][i] for i in range(5)]
    registers = [sums["stream_registers"][i] + sums["other_registers"][i] for i in range(5)]
    for label, entry in (("clock network", clock), ("registers", registers), ("total", grand)):
        count, internal, switching, leakage, total = entry
        print(f"{label:<{width}}{count:>10}{internal * 1e3:>11.3f}{switching * 1e3:>11.3f}"
              f"{leakage * 1e3:>11.3f}{total * 1e3:>11.3f}{100 * total / grand[4]:>7.1f}%")
    print(f"Total {grand[4] * 1e3:.3f} mW, of which leakage {grand[3] * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
