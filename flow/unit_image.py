"""Layout picture by unit"""

import math
import os
import re
import struct
import sys
import zlib

import numpy
import odb
from openroad import Design, Tech

WIDTH = 1100
MARGIN = 10
BACKGROUND = (255, 255, 255)
CORE = (236, 238, 242)
OUTLINE = (110, 114, 126)
LOGIC = (170, 174, 184)
MACRO = (45, 50, 66)
MACRO_EDGE = (215, 218, 226)
WIRE = (70, 76, 96)
TEXT = (20, 20, 24)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
UNITS = {
    "u_capture": (40, 120, 220),
    "u_predictor": (220, 60, 60),
    "u_encoder": (40, 170, 80),
    "u_fifo": (150, 90, 200),
    "u_selector": (230, 140, 20),
    "u_packer": (240, 200, 0),
    "u_buffer": (120, 200, 250),
    "u_atb": (200, 0, 140),
    "u_ahb": (120, 80, 40),
    "u_config_sync": (255, 140, 190),
    "u_status_sync": (0, 160, 150),
    "u_reset_core": (130, 170, 0),
    "u_reset_ahb": (90, 90, 0),
    "u_gate": (0, 80, 150),
}

# A pixel holds dozens of routing tracks, so the wires shade each pixel by their count,
# from WIRE_STEP for one wire towards at most WIRE_LIMIT, to keep the unit colours.
WIRE_STEP = 0.08
WIRE_LIMIT = 0.28

# The picture is written without an imaging library, so the legend has a font of its own.
# A glyph is 5 x 9 dots, one hex byte a row from the top and bit 4 on the left. The
# baseline lies below the seventh row, with the descenders and the underscore below it.
GLYPHS = {
    " ": "00 00 00 00 00 00 00 00 00",
    "_": "00 00 00 00 00 00 00 1f 00",
    ".": "00 00 00 00 00 0c 0c 00 00",
    "-": "00 00 00 00 1f 00 00 00 00",
    "(": "02 04 08 08 08 04 02 00 00",
    ")": "08 04 02 02 02 04 08 00 00",
    "0": "0e 11 13 15 19 11 0e 00 00",
    "1": "04 0c 04 04 04 04 0e 00 00",
    "2": "0e 11 01 02 04 08 1f 00 00",
    "3": "1f 02 04 02 01 11 0e 00 00",
    "4": "02 06 0a 12 1f 02 02 00 00",
    "5": "1f 10 1e 01 01 11 0e 00 00",
    "6": "06 08 10 1e 11 11 0e 00 00",
    "7": "1f 01 02 04 08 08 08 00 00",
    "8": "0e 11 11 0e 11 11 0e 00 00",
    "9": "0e 11 11 0f 01 02 0c 00 00",
    "A": "0e 11 11 1f 11 11 11 00 00",
    "M": "11 1b 15 15 11 11 11 00 00",
    "R": "1e 11 11 1e 14 12 11 00 00",
    "S": "0f 10 10 0e 01 01 1e 00 00",
    "a": "00 00 0e 01 0f 11 0f 00 00",
    "b": "10 10 16 19 11 11 1e 00 00",
    "c": "00 00 0e 10 10 11 0e 00 00",
    "d": "01 01 0d 13 11 11 0f 00 00",
    "e": "00 00 0e 11 1f 10 0e 00 00",
    "f": "06 09 08 1c 08 08 08 00 00",
    "g": "00 00 0f 11 11 11 0f 01 0e",
    "h": "10 10 16 19 11 11 11 00 00",
    "i": "04 00 0c 04 04 04 0e 00 00",
    "j": "02 00 06 02 02 02 02 12 0c",
    "k": "10 10 12 14 18 14 12 00 00",
    "l": "0c 04 04 04 04 04 0e 00 00",
    "m": "00 00 1a 15 15 15 15 00 00",
    "n": "00 00 16 19 11 11 11 00 00",
    "o": "00 00 0e 11 11 11 0e 00 00",
    "p": "00 00 1e 11 11 11 1e 10 10",
    "q": "00 00 0f 11 11 11 0f 01 01",
    "r": "00 00 16 19 10 10 10 00 00",
    "s": "00 00 0f 10 0e 01 1e 00 00",
    "t": "08 08 1c 08 08 09 06 00 00",
    "u": "00 00 11 11 11 13 0d 00 00",
    "v": "00 00 11 11 11 0a 04 00 00",
    "w": "00 00 11 11 15 15 0a 00 00",
    "x": "00 00 11 0a 04 0a 11 00 00",
    "y": "00 00 11 11 11 11 0f 01 0e",
    "z": "00 00 1f 02 04 08 1f 00 00",
}
DOT = 2
ADVANCE = 6 * DOT
TEXT_HEIGHT = 9 * DOT


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2:
        return "top"
    key = parts[1] if parts[0].startswith("g_stream[") else parts[0]
    return re.split(r"[/\[]", key)[0]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, color=TEXT):
    for index, char in enumerate(text):
        rows = [int(byte, 16) for byte in GLYPHS[char].split()]
        left = x + index * ADVANCE
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * DOT
                    pixels[top:top + DOT, left + column * DOT:left + (column + 1) * DOT] = color


def main():
    # Check the inputs
    results = os.environ.get("RESULTS_DIR")
    stage = os.environ.get("IMAGE_STAGE", "6_final")
    image = os.environ.get("IMAGE_FILE")
    if not results or not image:
        sys.exit("unit_image: RESULTS_DIR and IMAGE_FILE must be set")
    database = os.path.join(results, f"{stage}.odb")
    if not os.path.isfile(database):
        sys.exit(f"unit_image: {database} is missing")
    if not os.path.isdir(os.path.dirname(os.path.abspath(image))):
        sys.exit(f"unit_image: the folder of {image} is missing")

    # Read the database
    print(f"unit_image: reading {database}", flush=True)
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        sys.exit(f"unit_image: {database} holds no block")
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    die_width = WIDTH - 2 * MARGIN
    scale = die_width / die.dx()
    die_height = int(round(die.dy() * scale))

    # Sort the instances
    cells = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        if master.isBlock():
            macros.append(inst)
        elif not master.getName().startswith(PHYSICAL):
            cells.append(inst)
    print(f"unit_image: {len(cells)} placed cells, {len(macros)} macros, die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um", flush=True)
    if not cells or not macros:
        sys.exit("unit_image: the database has no placed cells or no placed macros")

    # Give each cell the unit of the first register or macro that it feeds
    unit = {}
    visited = set()
    sinks = [inst for inst in cells if inst.getMaster().isSequential()] + macros
    for sink in sinks:
        owner = unit_of(sink.getName())
        unit[sink.getId()] = owner
        stack = [iterm.getNet() for iterm in sink.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        while stack:
            net = stack.pop()
            if net.getId() in visited:
                continue
            visited.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                driver = iterm.getInst()
                if driver.getId() in unit or driver.getMaster().isSequential():
                    continue
                unit[driver.getId()] = owner
                stack += [pin.getNet() for pin in driver.getITerms() if pin.isInputSignal() and pin.getNet()]

    # Count the cells of each unit
    counts = {}
    for inst in cells:
        owner = unit.get(inst.getId())
        key = owner if owner in UNITS else "other"
        counts[key] = counts.get(key, 0) + 1
    print("unit_image: cells by unit " + ", ".join(f"{name} {counts[name]}" for name in list(UNITS) + ["other"] if name in counts), flush=True)
    outputs = sum(1 for inst in cells if inst.getId() not in unit)
    unknown = sorted(set(unit.values()) - set(UNITS))
    print(f"unit_image: {outputs} cells feed no register or macro and are drawn as other logic", flush=True)
    if unknown:
        print("unit_image: units without a colour, drawn as other logic: " + ", ".join(unknown), flush=True)

    def box_pixels(box):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(die_width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(die_height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
        return x0, x1, y0, y1

    # Draw the core and the cells
    layout = numpy.empty((die_height, die_width, 3), numpy.float32)
    layout[:] = BACKGROUND
    x0, x1, y0, y1 = box_pixels(block.getCoreArea())
    layout[y0:y1, x0:x1] = CORE
    for inst in cells:
        x0, x1, y0, y1 = box_pixels(inst.getBBox())
        layout[y0:y1, x0:x1] = UNITS.get(unit.get(inst.getId()), LOGIC)

    # Shade the signal wires
    density = numpy.zeros((die_height, die_width), numpy.float32)
    segments = 0
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                x0, x1, y0, y1 = box_pixels(box)
                if box.getDX() >= box.getDY():
                    density[(y0 + y1 - 1) // 2, x0:x1] += 1
                else:
                    density[y0:y1, (x0 + x1 - 1) // 2] += 1
                segments += 1
    print(f"unit_image: {segments} wire segments", flush=True)
    alpha = (WIRE_LIMIT * (1 - numpy.exp(-density * WIRE_STEP / WIRE_LIMIT)))[:, :, None]
    layout = layout * (1 - alpha) + numpy.array(WIRE, numpy.float32) * alpha

    # Draw the macros over the wires
    for inst in macros:
        x0, x1, y0, y1 = box_pixels(inst.getBBox())
        layout[y0:y1, x0:x1] = MACRO_EDGE
        layout[y0 + 1:y1 - 1, x0 + 1:x1 - 1] = MACRO

    # Outline the die
    layout[0, :] = OUTLINE
    layout[-1, :] = OUTLINE
    layout[:, 0] = OUTLINE
    layout[:, -1] = OUTLINE

    # Lay out the legend
    entries = [(name, UNITS[name]) for name in UNITS if name in counts]
    if "other" in counts:
        entries.append(("other logic", LOGIC))
    entries.append(("SRAM macro", MACRO))
    if segments:
        entries.append(("routing", WIRE))
    swatch = 7 * DOT
    column_width = swatch + 8 + ADVANCE * max(len(name) for name, _ in entries) + 24
    columns = die_width // column_width
    row_height = TEXT_HEIGHT + 8
    rows = math.ceil((len(entries) + 1) / columns)
    legend_top = MARGIN + die_height + 14
    height = legend_top + rows * row_height + MARGIN
    pixels = numpy.empty((height, WIDTH, 3), numpy.uint8)
    pixels[:] = BACKGROUND
    pixels[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width] = numpy.rint(layout).astype(numpy.uint8)

    # Draw the legend entries
    for index, (name, color) in enumerate(entries):
        left = MARGIN + (index % columns) * column_width
        top = legend_top + (index // columns) * row_height
        box = pixels[top:top + swatch, left:left + swatch]
        if name == "SRAM macro":
            box[:] = MACRO_EDGE
            box[1:-1, 1:-1] = MACRO
        elif name == "routing":
            line = numpy.rint(numpy.array(CORE) * (1 - WIRE_LIMIT) + numpy.array(WIRE) * WIRE_LIMIT)
            box[:] = CORE
            box[1::4, :] = line
            box[:, 1::4] = line
        else:
            box[:] = color
        draw_text(pixels, left + swatch + 8, top, name)

    # Draw the scale bar in the last place of the legend
    left = MARGIN + (len(entries) % columns) * column_width
    top = legend_top + (len(entries) // columns) * row_height
    room = (column_width - 24 - ADVANCE * 6) / (dbu * scale)
    microns = max(length for length in (1, 2, 5, 10, 20, 50, 100) if length <= room)
    bar = int(round(microns * dbu * scale))
    pixels[top:top + swatch, left] = TEXT
    pixels[top:top + swatch, left + bar - 1] = TEXT
    pixels[top + swatch // 2 - 2:top + swatch // 2 + 2, left:left + bar] = TEXT
    draw_text(pixels, left + bar + 8, top, f"{microns} um")

    # Write the picture
    write_png(image, pixels)
    other = counts.get("other", 0)
    print(f"unit_image: {stage}.odb drawn to {image} ({WIDTH} x {height}), {other} of {len(cells)} cells in other logic", flush=True)


main()
