"""Cell, clock tree and hold buffer counts"""

# Run with openroad -python: count_cells.py DATABASE --spares LIST [--hold-limit N] [--write-summary FILE],
# or count_cells.py --summary FILE for a bad case

import argparse
import collections
import re
import sys

LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
TREE_CELL = re.compile(r"^(BUF|CKINV|INV|HB)")
# The resizer names every buffer of a hold repair holdN, at every stage and in the ECO rounds.
HOLD_BUFFER = re.compile(r"^hold\d+$")


def fail(message):
    print(f"count_cells: FAIL {message}", flush=True)
    sys.exit(1)


def read_spares(path):
    names = set()
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 3:
                    fail(f"{path}:{number}: line not understood: {line.strip()}")
                names.add(fields[0])
    except OSError as error:
        fail(f"cannot read the spare list {path}: {error}")
    return names


def count_database(path, spares):
    from openroad import Design, Tech

    print(f"count_cells: reading {path}", flush=True)
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        fail(f"{path} holds no block")
    # A placed database has no tree cells or hold buffers yet, which count as zero
    counts = collections.Counter({key: 0 for key in ("cells", "tree_cells", "hold_buffers", "registers", "macros", "spares")})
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
        # Spares are neither hold buffers, tree cells nor registers
        if name in spares:
            counts["spares"] += 1
            continue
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
    if counts["spares"] != len(spares):
        fail(f"{len(spares) - counts['spares']} of {len(spares)} listed spares are not placed cells of {path}")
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
    parser.add_argument("--spares", help="spare list written by the flow, needed with a database")
    args = parser.parse_args()

    # Count the database or read a summary
    if args.summary:
        counts = read_summary(args.summary)
    elif args.database and args.spares:
        counts = count_database(args.database, read_spares(args.spares))
    elif args.database:
        fail("no spare list for the database")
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
    print(f"count_cells: PASS, {counts['hold_buffers']} hold buffers within {args.hold_limit}, "
          f"{counts['spares']} spare cells counted apart", flush=True)


if __name__ == "__main__":
    main()
