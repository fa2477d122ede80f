#!/usr/bin/env python3
# Unit picture of a routed DEF

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

# Pin numpy's own threads before it loads
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np

LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|tap)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STRIPE = re.compile(r"(Metal\d|TopMetal\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
TURNED = {"E", "W", "FE", "FW"}

# Scan chains were stitched by position and cross units, so their pins carry no unit
SCAN_PINS = {"SCD", "SCE"}

# Units take these in name order, which keeps the neighbours of bilimbi_gtc's floorplan apart
UNIT_COLOURS = ["#7b3294", "#ff7f00", "#000080", "#e31a1c", "#b15928", "#33a02c", "#fb9a99",
                "#1f78b4", "#fdbf6f", "#00ced1", "#ffff33", "#c51b7d", "#b2df8a", "#01665e",
                "#cab2d6", "#8c510a", "#a6cee3", "#66c2a5", "#e7298a", "#525252"]
WRAPPER_COLOUR = "#4d4d4d"
REPAIR_COLOUR = "#b4b4b4"
CORE_COLOUR = "#f3f3f3"
STRAP_COLOUR = "#e4e4ea"
MACRO_FILL = "#ffffff"
ECO_COLOUR = "#ffffff"
SPARE_COLOUR = "#000000"
UNNAMED_COLOUR = "#e0d8c8"

WRAPPERS = "SRAM wrappers"
REPAIR = "clock and repair"
UNNAMED = "logic without unit name"


def parse_args():
    parser = argparse.ArgumentParser(description="Draw the units, macros and ECO cells of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF (FILLER_ cells are skipped)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", required=True, help="title line above the layout")
    parser.add_argument("--eco-prefix", default="eco1_", help="name prefix of the ECO's cells")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--start-def", help="DEF that the ECO started from; every other cell that it lacks is "
                        "marked as an ECO cell, the rounds' repair cells too")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--max-pins", type=int, default=40,
                        help="larger nets are not used to trace unnamed logic to its unit")
    parser.add_argument("--no-trace", action="store_true",
                        help="draw logic without a unit name as a class of its own instead of tracing it")
    parser.add_argument("--no-straps", action="store_true", help="leave out the power straps")
    parser.add_argument("--threads", type=int, default=2, help="threads for ImageMagick")
    return parser.parse_args()


def fail(message):
    print(f"picture: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"picture: {message}", flush=True)


def read_lefs(paths):
    sizes, kinds = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    kinds[macro] = words[1].rstrip(";")
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes, kinds


def section(text, name):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        fail(f"the DEF has no {name} section")
    end = text.find(f"END {name}", start.end())
    if end < 0:
        fail(f"the DEF's {name} section is not closed")
    return text[start.end():end]


def read_components(text, scale):
    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component: {statement.strip()[:80]}")
        name, master = words[1], words[2]
        if name.startswith("FILLER_") or LEFT_OUT.match(master):
            continue
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                break
        else:
            fail(f"component {name} is not placed")
        x, y, orient = float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5]
        components.append((name, master, x, y, orient))
    return components


def read_nets(text, max_pins):
    nets = []
    left_out = 0
    statement = []
    body = section(text, "NETS")
    for line in body.splitlines():
        stripped = line.strip()
        if stripped.startswith("- "):
            statement = [stripped]
        elif statement:
            statement.append(stripped)
        else:
            continue
        joined = " ".join(statement)
        cut = min((place for place in (joined.find(" +"), joined.find(";")) if place >= 0), default=-1)
        if cut < 0:
            continue
        if "USE CLOCK" in joined or "USE POWER" in joined or "USE GROUND" in joined:
            statement = []
            continue
        pins = [(instance, pin) for instance, pin in CONNECTION.findall(joined[:cut]) if instance != "PIN"]
        statement = []
        if len(pins) > max_pins:
            left_out += 1
            continue
        nets.append([instance for instance, pin in pins if pin not in SCAN_PINS])
    return nets, left_out


def read_stripes(text, scale):
    stripes = []
    previous = None
    for match in STRIPE.finditer(section(text, "SPECIALNETS")):
        width = float(match.group(2)) / scale
        x0, y0, x1, y1 = match.group(3, 4, 5, 6)
        x0, y0 = float(x0) / scale, float(y0) / scale
        x1 = x0 if x1 == "*" else float(x1) / scale
        y1 = y0 if y1 == "*" else float(y1) / scale
        stripe = (min(x0, x1) - width / 2, min(y0, y1) - width / 2,
                  max(x0, x1) + width / 2, max(y0, y1) + width / 2)
        if stripe != previous:
            stripes.append(stripe)
        previous = stripe
    return stripes


def read_names(path):
    # Component names of a DEF, fill included
    with open(path) as handle:
        text = handle.read()
    names = set()
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component in {path}: {statement.strip()[:80]}")
        names.add(words[1])
    return names


def read_def(path, max_pins, straps):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    with open(path) as def_file:
        text = def_file.read()
    units_match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die_match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units_match or not die_match:
        fail("the DEF gives no UNITS or no rectangular DIEAREA")
    scale = float(units_match.group(1))
    die = [float(value) / scale for value in die_match.groups()]
    rows = []
    for match in ROW.finditer(text):
        x, y, across, up, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + across * step_x) / scale, (y + (up - 1) * step_y) / scale))
    components = read_components(text, scale)
    nets, big_nets = read_nets(text, max_pins)
    stripes = read_stripes(text, scale) if straps else []
    say(f"read {path}: {len(components)} components without fill, {len(nets)} nets "
        f"({big_nets} over {max_pins} pins left out), {len(stripes)} strap segments")
    return die, rows, components, nets, stripes


def place(components, sizes, kinds, rows):
    cells, macros = [], []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({name})")
        width, height = sizes[master]
        if orient in TURNED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        if kinds.get(master) == "BLOCK":
            macros.append((name, box))
        else:
            cells.append((name, box))
    if not cells:
        fail("the DEF places no standard cells")

    # Take the core from the rows and macros, one cell height over the top row
    core = None
    if rows:
        row_height = min(sizes[master][1] for name, master, x, y, orient in components
                         if kinds.get(master) != "BLOCK")
        boxes = [(left, bottom, right, top + row_height) for left, bottom, right, top in rows]
        boxes += [box for name, box in macros]
        core = tuple(function(box[side] for box in boxes) for side, function in enumerate((min, min, max, max)))
    say(f"{len(cells)} standard cells and {len(macros)} macros")
    return cells, macros, core


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(name):
    plain_name = plain(name)
    for separator in (".", "/"):
        head, found, tail = plain_name.partition(separator)
        if found and head and tail:
            return head
    return None


def trace(names, seeds, nets, labels_count):
    index = {name: number for number, name in enumerate(names)}
    labels = seeds.copy()

    # Build net and cell pairs
    pair_nets, pair_cells, weights = [], [], []
    for number, members in enumerate(nets):
        members = [index[name] for name in members if name in index]
        if len(members) < 2:
            continue
        pair_nets.extend([number] * len(members))
        pair_cells.extend(members)
        weights.extend([1.0 / (len(members) - 1)] * len(members))
    pair_nets = np.array(pair_nets, dtype=np.int64)
    pair_cells = np.array(pair_cells, dtype=np.int64)
    weights = np.array(weights)

    # Vote each unnamed cell into the unit of its labelled neighbours, round by round
    rounds = 0
    while True:
        known = labels[pair_cells] >= 0
        votes = np.bincount(pair_nets[known] * labels_count + labels[pair_cells[known]],
                            weights=weights[known], minlength=len(nets) * labels_count)
        votes = votes.reshape(len(nets), labels_count)
        open_pairs = ~known
        scores = np.zeros((len(names), labels_count))
        np.add.at(scores, pair_cells[open_pairs], votes[pair_nets[open_pairs]])
        reached = (labels < 0) & (scores.sum(axis=1) > 0)
        if not reached.any():
            break
        labels[reached] = scores[reached].argmax(axis=1)
        rounds += 1
    return labels, rounds


def coverage(boxes, classes, classes_count, height, width, pitch):
    # Spread each cell's area over the pixels it overlaps
    grid = np.zeros(classes_count * height * width)
    x0, y0, x1, y1 = (boxes[:, column] / pitch for column in range(4))
    first_column, first_row = np.floor(x0).astype(np.int64), np.floor(y0).astype(np.int64)
    span_x = int(np.max(np.ceil(x1) - first_column))
    span_y = int(np.max(np.ceil(y1) - first_row))
    for step_x in range(span_x):
        column = first_column + step_x
        overlap_x = np.clip(np.minimum(x1, column + 1) - np.maximum(x0, column), 0, None)
        for step_y in range(span_y):
            row = first_row + step_y
            overlap_y = np.clip(np.minimum(y1, row + 1) - np.maximum(y0, row), 0, None)
            area = overlap_x * overlap_y
            inside = (area > 0) & (column < width) & (row < height)
            flat = (classes[inside] * height + row[inside]) * width + column[inside]
            grid += np.bincount(flat, weights=area[inside], minlength=grid.size)
    grid = grid.reshape(classes_count, height, width)

    # Average over three by three pixels to calm the row and site pattern
    padded = np.pad(grid, ((0, 0), (1, 1), (1, 1)))
    grid = sum(padded[:, row:row + height, column:column + width] for row in range(3) for column in range(3)) / 9

    # Give every cell at least its centre pixel
    centre_column = np.minimum(((x0 + x1) / 2).astype(np.int64), width - 1)
    centre_row = np.minimum(((y0 + y1) / 2).astype(np.int64), height - 1)
    hit = np.zeros((height, width), dtype=bool)
    hit[centre_row, centre_column] = True
    return grid, hit


def classify(cells, macros, nets, added, tracing):
    # Name the classes
    wrapper_units = {unit_of(name) for name, box in macros} - {None}
    names = [name for name, box in cells]
    units = sorted({unit_of(name) for name in names if not plain(name).startswith(added)} - {None} - wrapper_units)
    labels = units + [WRAPPERS, REPAIR] + ([] if tracing else [UNNAMED])
    wrapper_label, repair_label = len(units), len(units) + 1
    if len(units) > len(UNIT_COLOURS):
        fail(f"{len(units)} units but only {len(UNIT_COLOURS)} colours")
    colours = UNIT_COLOURS[:len(units)] + [WRAPPER_COLOUR, REPAIR_COLOUR] + ([] if tracing else [UNNAMED_COLOUR])

    # Seed the units from the cell names
    seeds = []
    for name in names:
        unit = None if plain(name).startswith(added) else unit_of(name)
        if unit in wrapper_units:
            seeds.append(wrapper_label)
        elif unit:
            seeds.append(units.index(unit))
        else:
            seeds.append(-1)
    seeds = np.array(seeds, dtype=np.int64)
    unnamed = np.array([number for number, name in enumerate(names)
                        if SYNTHESIS_NAME.match(name) or plain(name).startswith(added)], dtype=np.int64)
    say(f"{int((seeds >= 0).sum())} cells named by unit, {len(unnamed)} without a unit name")

    # Trace unnamed logic to its unit
    classes = np.where(seeds >= 0, seeds, repair_label)
    if tracing:
        traced, rounds = trace(names, seeds, nets, len(labels))
        found = unnamed[traced[unnamed] >= 0]
        say(f"traced {len(found)} of {len(unnamed)} in {rounds} rounds")
    else:
        traced = np.full(len(names), -1)
        traced[unnamed] = len(labels) - 1
        found = unnamed
    classes[found] = traced[found]

    # Leave out ECO and spare cells that reach no unit, such as unused spares, because their markers show them
    added_cells = np.array([plain(name).startswith(added) for name in names])
    idle = added_cells & (traced < 0)
    classes[idle] = -1
    say(f"{int(idle.sum())} ECO and spare cells reach no unit and are only marked, "
        f"{len(unnamed) - len(found) - int(idle.sum())} other cells stay in {REPAIR}")
    return labels, colours, classes


def label_size(label, along, across):
    return min(13.0, 0.9 * along / (0.62 * len(label)), 0.6 * across)


def legend_row(x, y, width, symbol, text, count=None):
    row = symbol + ["stroke none", "fill #000000", "font-size 12", f"text {x + 24},{y + 11} {quote(text)}"]
    if count is not None:
        row += ["text-anchor end", f"text {x + width - 20},{y + 11} '{count:,}'", "text-anchor start"]
    return row


def rgb(colour):
    return [int(colour[place:place + 2], 16) for place in (1, 3, 5)]


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def main():
    args = parse_args()
    started = time.time()

    # Read the cell sizes and the DEF
    sizes, kinds = read_lefs(args.lef)
    say(f"{len(sizes)} cell and macro sizes from {len(args.lef)} LEFs")
    die, rows, components, nets, stripes = read_def(args.def_file, args.max_pins, not args.no_straps)
    cells, macros, core = place(components, sizes, kinds, rows)

    # Sort the cells into units
    labels, colours, classes = classify(cells, macros, nets, (args.eco_prefix, args.spare_prefix), not args.no_trace)
    counts = np.bincount(classes[classes >= 0], minlength=len(labels))
    for label, count in zip(labels, counts):
        say(f"  {label:<24} {count:>7,}")

    # Find the ECO and spare cells
    spares = [box for name, box in cells if plain(name).startswith(args.spare_prefix)]
    if args.start_def:
        start_names = read_names(args.start_def)
        ecos = [box for name, box in cells
                if name not in start_names and not plain(name).startswith(args.spare_prefix)]
        eco_label = "ECO cell (added)"
    else:
        ecos = [box for name, box in cells if plain(name).startswith(args.eco_prefix)]
        eco_label = f"ECO cell ({args.eco_prefix}*)"
    say(f"{len(ecos)} ECO cells, {len(spares)} spare cells ({args.spare_prefix})")

    # Lay out the picture
    margin, title_height, legend_width, footer = 12, 34, 250, 30
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    plot_width = args.width - legend_width - 3 * margin
    if plot_width < 400:
        fail(f"a width of {args.width} pixels leaves no room for the layout")
    pitch = die_width / plot_width
    plot_height = int(np.ceil(die_height / pitch))
    legend_height = 6 + 22 + 18 * len(labels) + 8 + 18 * (4 + bool(stripes) + bool(core)) + 36
    height = max(title_height + plot_height + footer, title_height + legend_height) + margin
    left, top = margin, title_height

    def to_pixels(x, y):
        return left + (x - die[0]) / pitch, top + plot_height - (y - die[1]) / pitch

    # Paint the core and the straps
    canvas = np.full((height, args.width, 3), 255, dtype=np.uint8)
    plot = np.full((plot_height, plot_width, 3), 255, dtype=np.uint8)
    lower = np.array(die[:2] * 2)
    if core:
        x0, y0, x1, y1 = ((np.array(core) - lower) / pitch).round().astype(int)
        plot[plot_height - y1:plot_height - y0, x0:x1] = rgb(CORE_COLOUR)
    for stripe in stripes:
        x0, y0, x1, y1 = (np.array(stripe) - lower) / pitch
        x0, y0 = int(np.floor(x0)), int(np.floor(y0))
        x1, y1 = max(int(np.ceil(x1)), x0 + 1), max(int(np.ceil(y1)), y0 + 1)
        plot[max(plot_height - y1, 0):plot_height - y0, max(x0, 0):x1] = rgb(STRAP_COLOUR)

    # Paint each pixel in the class with the most cell area
    painted = classes >= 0
    boxes = np.array([box for name, box in cells])[painted] - lower
    grid, hit = coverage(boxes, classes[painted], len(labels), plot_height, plot_width, pitch)
    total = grid.sum(axis=0)
    winner = grid.argmax(axis=0)
    filled = hit | (total >= 0.15)
    palette = np.array([rgb(colour) for colour in colours], dtype=np.uint8)
    plot[::-1][filled] = palette[winner][filled]
    canvas[top:top + plot_height, left:left + plot_width] = plot
    say(f"painted {int(filled.sum())} of {plot_width * plot_height} pixels at {pitch:.2f} um a pixel")

    # Draw outlines, macros, markers, legend and title
    drawing = ["font DejaVu-Sans", "stroke-antialias 1", "text-antialias 1"]
    x0, y0 = to_pixels(die[0], die[1])
    x1, y1 = to_pixels(die[2], die[3])
    drawing += ["fill none", "stroke #000000", "stroke-width 1.5", f"rectangle {x0:.1f},{y1:.1f} {x1:.1f},{y0:.1f}"]
    if core:
        x0, y0 = to_pixels(core[0], core[1])
        x1, y1 = to_pixels(core[2], core[3])
        drawing += ["stroke #808080", "stroke-width 1", "stroke-dasharray 4 3",
                    f"rectangle {x0:.1f},{y1:.1f} {x1:.1f},{y0:.1f}", "stroke-dasharray none"]
    for name, box in macros:
        x0, y0 = to_pixels(box[0], box[1])
        x1, y1 = to_pixels(box[2], box[3])
        # Shorten the name to its unit where the full one would need a font under 9 pixels
        along, across = max(x1 - x0, y0 - y1), min(x1 - x0, y0 - y1)
        label = plain(name)
        if label_size(label, along, across) < 9 and unit_of(name):
            label = unit_of(name)
        size = label_size(label, along, across)
        drawing += ["fill " + MACRO_FILL, "stroke #202020", "stroke-width 1.5",
                    f"rectangle {x0:.1f},{y1:.1f} {x1:.1f},{y0:.1f}",
                    "stroke none", "fill #202020", f"font-size {size:.1f}", "text-anchor middle"]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        if (y0 - y1) > (x1 - x0):
            drawing += ["push graphic-context", f"translate {centre_x + 0.35 * size:.1f},{centre_y:.1f}", "rotate -90",
                        f"text 0,0 {quote(label)}", "pop graphic-context"]
        else:
            drawing += [f"text {centre_x:.1f},{centre_y + 0.35 * size:.1f} {quote(label)}"]
    drawing += ["text-anchor start"]
    for box in spares:
        x, y = to_pixels((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        drawing += ["fill " + SPARE_COLOUR, "stroke #ffffff", "stroke-width 1",
                    f"rectangle {x - 3.5:.1f},{y - 3.5:.1f} {x + 3.5:.1f},{y + 3.5:.1f}"]
    for box in ecos:
        x, y = to_pixels((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        drawing += ["fill " + ECO_COLOUR, "stroke #000000", "stroke-width 2",
                    f"circle {x:.1f},{y:.1f} {x + 4:.1f},{y:.1f}"]

    # Add a scale bar under the die
    bar = 500.0
    x0, y0 = to_pixels(die[0], die[1])
    y0 += 14
    drawing += ["stroke #000000", "stroke-width 2", f"line {x0:.1f},{y0:.1f} {x0 + bar / pitch:.1f},{y0:.1f}",
                "stroke none", "fill #000000", "font-size 12", f"text {x0 + bar / pitch + 6:.1f},{y0 + 4:.1f} '{bar:.0f} um'"]

    # Write the legend
    x = left + plot_width + margin + 4
    y = top + 6
    drawing += ["font-size 13", "fill #000000", "stroke none", f"text {x},{y + 8} 'cells by unit'"]
    y += 22
    for label, colour, count in zip(labels, colours, counts):
        swatch = ["stroke #404040", "stroke-width 0.5", "fill " + colour, f"rectangle {x},{y} {x + 16},{y + 12}"]
        drawing += legend_row(x, y, legend_width, swatch, label, count)
        y += 18
    y += 8
    rows = [
        (lambda y: ["stroke #202020", "stroke-width 1.5", "fill " + MACRO_FILL, f"rectangle {x},{y} {x + 16},{y + 12}"],
         "SRAM macro", len(macros)),
        (lambda y: ["fill " + ECO_COLOUR, "stroke #000000", "stroke-width 2", f"circle {x + 8},{y + 6} {x + 12},{y + 6}"],
         eco_label, len(ecos)),
        (lambda y: ["fill " + SPARE_COLOUR, "stroke #ffffff", "stroke-width 1",
                    f"rectangle {x + 4.5},{y + 2.5} {x + 11.5},{y + 9.5}"],
         f"spare cell ({args.spare_prefix}*)", len(spares)),
    ]
    if stripes:
        rows.append((lambda y: ["stroke none", "fill " + STRAP_COLOUR, f"rectangle {x},{y + 4} {x + 16},{y + 8}"],
                     "power straps", None))
    rows.append((lambda y: ["fill none", "stroke #000000", "stroke-width 1.5", f"line {x},{y + 6} {x + 16},{y + 6}"],
                 f"die {die_width:,.2f} x {die_height:,.2f} um", None))
    if core:
        rows.append((lambda y: ["fill none", "stroke #808080", "stroke-width 1", "stroke-dasharray 4 3",
                                f"line {x},{y + 6} {x + 16},{y + 6}", "stroke-dasharray none"],
                     f"core {core[2] - core[0]:,.2f} x {core[3] - core[1]:,.2f} um", None))
    for symbol, text, count in rows:
        drawing += legend_row(x, y, legend_width, symbol(y), text, count)
        y += 18
    if not args.no_trace:
        drawing += ["fill #606060", "font-size 11", f"text {x},{y + 16} 'logic without a unit name takes'",
                    f"text {x},{y + 30} 'the unit of its net neighbours'"]

    # Write the title
    drawing += ["fill #000000", "font-size 16", f"text {left},{top - 12} {quote(args.title)}"]

    # Hand the raster and the drawing to ImageMagick
    output = os.path.abspath(args.out)
    os.makedirs(os.path.dirname(output), exist_ok=True)
    if os.path.exists(output):
        os.remove(output)
    with tempfile.TemporaryDirectory() as scratch:
        raster = os.path.join(scratch, "plot.ppm")
        with open(raster, "wb") as ppm:
            ppm.write(f"P6 {args.width} {height} 255\n".encode())
            ppm.write(canvas.tobytes())
        # ImageMagick's security policy on this machine bars -draw @file, so the raster goes in
        # as the first primitive of an MVG file instead
        script = os.path.join(scratch, "drawing.mvg")
        with open(script, "w") as mvg:
            mvg.write(f"viewbox 0 0 {args.width} {height}\nimage over 0,0 0,0 {quote(raster)}\n")
            mvg.write("\n".join(drawing) + "\n")
        command = ["convert", "-limit", "thread", str(args.threads), "MVG:" + script,
                   "-strip", "PNG24:" + output]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(output):
            fail(f"convert failed: {result.stderr.strip()[:400]}")
    say(f"wrote {output}: {args.width} x {height} pixels, {os.path.getsize(output):,} bytes, "
        f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
