#!/usr/bin/env python3
"""Utilization and cell count of a placed bilimbi_gtc."""

import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|tap)")
SPARE = re.compile(r"^spare_")


def read_sizes(lef_paths):
    """Returns the width, height and class of each LEF macro and site."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    """Returns the DEF's units, core area from its rows, and the master of each component."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # Take the core as the bounding box of the rows
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise ValueError(f"{path} has no rows")
    return units, rows, re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text.split("COMPONENTS", 2)[1], re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--limit", type=float, default=52.0, help="target utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target in points")
    parser.add_argument("--cells", type=int, default=69000, help="planned standard cells of the routed layout")
    parser.add_argument("--cells-tolerance", type=float, default=10.0, help="allowed distance from the planned cells in percent")
    args = parser.parse_args()

    print(f"utilization: reading {args.def_file}", flush=True)
    sizes = read_sizes(args.lef)
    units, rows, components = read_def(args.def_file)

    # Sum the core rows
    site_widths = {}
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sizes:
            raise SystemExit(f"utilization: FAIL site {site} is in no LEF given")
        site_width, site_height, _kind = sizes[site]
        site_widths[site] = site_width
        x, y = float(x) / units, float(y) / units
        width = max(int(count_x) * float(step_x) / units, site_width)
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high, y_high = max(x_high, x + width), max(y_high, y + site_height)
    core_area = (x_high - x_low) * (y_high - y_low)

    # Sum the cells that count
    cell_area = 0.0
    macro_area = 0.0
    left_out = 0.0
    spare_area = 0.0
    cells = macros = spares = 0
    unknown = set()
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, kind = sizes[master]
        area = width * height
        if kind == "BLOCK":
            macro_area += area
            macros += 1
        elif PHYSICAL_ONLY.match(master):
            left_out += area
        elif SPARE.match(name):
            spare_area += area
            spares += 1
        else:
            cell_area += area
            cells += 1
    if unknown:
        print(f"utilization: FAIL masters in no LEF given: {' '.join(sorted(unknown))}")
        return 1

    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilization: core {x_high - x_low:.2f} x {y_high - y_low:.2f} um, {core_area:.0f} um2")
    print(f"utilization: {cells} standard cells {cell_area:.0f} um2, {macros} macros {macro_area:.0f} um2, "
          f"fill, tap and decap left out {left_out:.0f} um2")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    print(f"FIGURE placed_cells {cells}")

    # Count the spare cells apart, since they serve later metal-only changes
    with_spares = 100.0 * (cell_area + spare_area + macro_area) / core_area
    print(f"utilization: {spares} spare cells {spare_area:.0f} um2 "
          f"({100.0 * spare_area / cell_area if cell_area else 0.0:.2f}% of the standard-cell area) counted apart, "
          f"{with_spares:.2f}% with them")
    print(f"FIGURE spare_cells {spares}")
    print(f"FIGURE spare_area_um2 {spare_area:.0f}")
    missed = []
    if abs(utilization - args.limit) > args.tolerance:
        missed.append(f"utilization {utilization:.2f}")
    print(f"utilization: {utilization:.2f}% against {args.limit:.0f}% +- {args.tolerance:.1f}: "
          f"{'MISS' if missed else 'PASS'}")

    # Count the standard cells against the plan
    cells_missed = abs(cells - args.cells) > args.cells * args.cells_tolerance / 100.0
    if cells_missed:
        missed.append(f"placed_cells {cells}")
    print(f"utilization: {cells} placed cells against {args.cells} +- {args.cells_tolerance:.0f}%: "
          f"{'MISS' if cells_missed else 'PASS'}")
    for miss in missed:
        print(f"MISS {miss}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
