"""Core outline from the synthesized netlist"""

import json
import math
import os
import sys

from openroad import Design, Tech

UTILIZATION = 0.52
ASPECT = 2.0
# The east and west margins are twice the north and south ones, so the die is 2:1 as well
MARGIN_X = 4.32
MARGIN_Y = 2.16
# The core's height is whole rows that also fall on the M4 track pitch, so macros can sit
# flush on tracks, and twice that is a whole number of sites and M5 tracks.
HEIGHT_GRID = 2.16


def scan_master(db, master):
    name = master.getName()
    if name.startswith("DFFHQN"):
        twin = db.findMaster(name.replace("DFFHQN", "SDFH", 1))
        if twin is None:
            sys.exit(f"outline: no scan twin for {name}")
        return twin
    return master


def main():
    results = os.environ["RESULTS_DIR"]
    tech = Tech()
    design = Design(tech)
    design.readDb(os.path.join(results, "1_synth.odb"))
    block = design.getBlock()
    db = design.getDb()
    dbu = block.getDbUnitsPerMicron()

    # Sum cell and macro areas
    cell_area = 0.0
    macro_area = 0.0
    macros = 0
    cells = 0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += master.getWidth() * master.getHeight() / dbu / dbu
            macros += 1
            continue
        if master.getName().startswith("DFFHQN"):
            flops += 1
        master = scan_master(db, master)
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
        cells += 1
    print(f"outline: {cells} cells ({flops} flops counted as scan flops), {cell_area:.1f} um2")
    print(f"outline: {macros} macros, {macro_area:.1f} um2")
    if macros != 18:
        sys.exit(f"outline: expected 18 macros, found {macros}")

    # Size the 2:1 core in whole steps of the height grid, nearest the target utilization
    core_area = (cell_area + macro_area) / UTILIZATION
    steps = round(math.sqrt(core_area / ASPECT) / HEIGHT_GRID)
    height = round(steps * HEIGHT_GRID, 3)
    width = round(ASPECT * height, 3)
    utilization = (cell_area + macro_area) / (width * height)
    print(f"outline: core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}%")

    # Write the make arguments and a record for the checks
    die = (0.0, 0.0, width + 2 * MARGIN_X, height + 2 * MARGIN_Y)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
    with open(os.path.join(results, "2_0_outline.txt"), "w") as out:
        out.write("DIE_AREA %s\n" % " ".join(f"{value:.3f}" for value in die))
        out.write("CORE_AREA %s\n" % " ".join(f"{value:.3f}" for value in core))
    record = {
        "cells": cells,
        "flops": flops,
        "cell_area_um2": round(cell_area, 3),
        "macros": macros,
        "macro_area_um2": round(macro_area, 3),
        "target_utilization": UTILIZATION,
        "utilization": round(utilization, 4),
        "die": die,
        "core": core,
    }
    with open(os.path.join(results, "2_0_outline.json"), "w") as out:
        json.dump(record, out, indent=2)


main()
