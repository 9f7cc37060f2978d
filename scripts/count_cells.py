"""Cell, clock tree and hold buffer counts"""

# Run with openroad -python: count_cells.py DATABASE [--hold-limit N] [--write-summary FILE],
# or count_cells.py --summary FILE for a bad case

import argparse
import collections
import re
import sys

LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
TREE_CELL = re.compile(r"^(BUF|CKINV|INV)")
# The resizer names every buffer of a hold repair holdN, at every stage and in the ECO rounds.
HOLD_BUFFER = re.compile(r"^hold\d+$")


def fail(message):
    print(f"count_cells: FAIL {message}", flush=True)
    sys.exit(1)


def count_database(path):
    from openroad import Design, Tech

    print(f"count_cells: reading {path}", flush=True)
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        fail(f"{path} holds no block")
    counts = collections.Counter()
    hold_masters = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            counts["macros"] += 1
            continue
        if master.getType() not in LOGIC_TYPES:
            counts["physical"] += 1
            continue
        counts["cells"] += 1
        name = inst.getName()
        if HOLD_BUFFER.match(name):
            counts["hold_buffers"] += 1
            hold_masters[master.getName()] += 1
        output = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if TREE_CELL.match(master.getName()) and output and output[0].getSigType() == "CLOCK":
            counts["tree_cells"] += 1
        elif name.startswith("clkload"):
            counts["tree_dummy_loads"] += 1
        if master.isSequential():
            counts["clock_gates" if master.getName().startswith("ICG") else "registers"] += 1
    for master, count in sorted(hold_masters.items()):
        counts[f"hold_{master}"] = count
    return counts


def read_summary(path):
    counts = collections.Counter()
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                key, value = line.split()
                counts[key] = int(value)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?")
    parser.add_argument("--summary")
    parser.add_argument("--hold-limit", type=int, default=2550)
    parser.add_argument("--write-summary")
    args = parser.parse_args()

    # Count the database or read a summary
    if args.summary:
        counts = read_summary(args.summary)
    elif args.database:
        counts = count_database(args.database)
    else:
        fail("no database and no summary")
    for key in ("cells", "tree_cells", "hold_buffers", "registers", "macros"):
        if key not in counts:
            fail(f"no {key} count")
    for key, value in sorted(counts.items()):
        print(f"count_cells: {key} {value}", flush=True)
    if args.write_summary:
        with open(args.write_summary, "w") as handle:
            handle.write(f"# Cell counts of {args.database or args.summary}, written by scripts/count_cells.py\n")
            for key, value in sorted(counts.items()):
                handle.write(f"{key} {value}\n")

    # Judge the hold buffers
    if counts["cells"] == 0 or counts["registers"] == 0:
        fail("no placed cell or register")
    if counts["hold_buffers"] > args.hold_limit:
        fail(f"hold buffers {counts['hold_buffers']} over {args.hold_limit}")
    print(f"count_cells: PASS, {counts['hold_buffers']} hold buffers within {args.hold_limit}", flush=True)


if __name__ == "__main__":
    main()
