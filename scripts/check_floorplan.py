#!/usr/bin/env python3
"""Floorplan and scan check of a placed bilimbi_gtc."""

import argparse
import os
import re
import sys
from collections import defaultdict

WEST_PORTS = re.compile(r"^(rx_|tx_)")
EAST_PORTS = re.compile(r"^(e_|core_clk$|core_rst_n$)")
SOUTH_PORTS = re.compile(r"^(scan_clk|test_mode|scan_en|scan_in|scan_out)")
PHY_RECEIVE = re.compile(r"^rx_")
PHY_TRANSMIT = re.compile(r"^tx_")
EXCLUDED_CELLS = re.compile(r"^sg13g2_(fill|decap|tap)")
ROW_HEIGHT = 3.78
SINGLE_PORT = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TWO_PORT = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")

# DEF orientation of each macro: pins south (N), north (FS) or west (E)
MACRO_PLAN = {
    "u_reasm0": (SINGLE_PORT, "N"),
    "u_reasm1": (SINGLE_PORT, "N"),
    "u_queue0": (SINGLE_PORT, "FS"),
    "u_queue1": (SINGLE_PORT, "FS"),
    "u_queue2": (SINGLE_PORT, "N"),
    "u_queue3": (SINGLE_PORT, "N"),
    "u_stage": (TWO_PORT[0], "E"),
    "u_pid_map": (TWO_PORT[1], "E"),
}


class Report:
    def __init__(self):
        self.failures = []
        self.figures = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}", flush=True)
        if not passed:
            self.failures.append(name)

    def figure(self, name, value):
        self.figures.append((name, value))


def read_settings(path):
    """Reads the plain values of a settings file of set and setting lines."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^\s*(?:set|setting)\s+(\w+)\s+(\{.*?\}|\S+)\s*$", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        settings[match.group(1)] = value
    for name in ("CORE_UTILIZATION", "LINE_REGION_WIDTH", "MACRO_PLACE_HALO", "MACRO_CHANNEL_MIN"):
        if os.environ.get(name):
            settings[name] = os.environ[name]
    return settings


def read_lef(paths):
    """Returns the size of each master and the direction of each of its pins."""
    sizes, directions = {}, {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, directions


def read_def(path):
    """Reads the parts of a DEF that the checks need, in microns."""
    design = {
        "components": {}, "pins": {}, "rows": [], "nets": defaultdict(list),
        "pin_nets": {}, "special": [], "die": None,
    }
    section = None
    units = 1000.0
    statement = ""
    special_net = None
    for raw in open(path):
        line = raw.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif line.startswith("ROW "):
            words = line.split()
            x, y = float(words[3]) / units, float(words[4]) / units
            count, step = int(words[7]), float(words[11]) / units
            design["rows"].append((x, y, x + count * step))
        elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "SPECIALNETS":
            name = re.match(r"- (\S+)", line)
            if name:
                special_net = name.group(1)
            for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? ((?:\( [-\d*]+ [-\d*]+(?: [-\d*]+)? \) ?)+)(\w*)",
                                    line):
                layer, width = wire.group(1), float(wire.group(2)) / units
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", wire.group(3))
                if len(points) == 2 and not wire.group(4):
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["special"].append(
                        (special_net, layer, width, float(x1) / units, float(y1) / units,
                         float(x2) / units, float(y2) / units))
        elif section:
            statement += " " + line
            if not line.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if match:
                    name = match.group(1).replace("\\", "")
                    design["components"][name] = (match.group(2), float(match.group(3)) / units,
                                                  float(match.group(4)) / units, match.group(5))
                else:
                    match = re.match(r"\s*- (\S+) (\S+)", statement)
                    design["components"][match.group(1).replace("\\", "")] = (match.group(2), None, None, None)
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) .*?\+ LAYER (\w+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
                use = re.search(r"\+ USE (\w+)", statement)
                if match:
                    design["pins"][match.group(1)] = (match.group(2), float(match.group(3)) / units,
                                                      float(match.group(4)) / units,
                                                      use.group(1) if use else "SIGNAL")
                else:
                    name = re.match(r"\s*- (\S+)", statement).group(1)
                    design["pins"][name] = (None, None, None, use.group(1) if use else "SIGNAL")
            elif section == "NETS":
                name = re.match(r"\s*- (\S+)", statement).group(1)
                for owner, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
                    if owner == "PIN":
                        design["pin_nets"][pin] = name
                    else:
                        design["nets"][name].append((owner.replace("\\", ""), pin))
            statement = ""
    return design


def macro_box(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(first, second):
    """Returns the clear distance between two boxes, negative where they overlap."""
    dx = max(second[0] - first[2], first[0] - second[2])
    dy = max(second[1] - first[3], first[1] - second[3])
    return max(dx, dy)


def overlap(first, second):
    """Tells whether two boxes share area, to within the manufacturing grid."""
    grid = 0.005
    return (first[0] < second[2] - grid and second[0] < first[2] - grid
            and first[1] < second[3] - grid and second[1] < first[3] - grid)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    report = Report()
    settings = read_settings(arguments.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in (SINGLE_PORT,) + TWO_PORT]
    sizes, directions = read_lef(lefs)
    print(f"check_floorplan: reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    components = design["components"]

    halo = float(settings["MACRO_PLACE_HALO"])
    channel_min = float(settings["MACRO_CHANNEL_MIN"])
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + ROW_HEIGHT)
    die = design["die"]

    # Utilization over the core
    macros = {name: c for name, c in components.items() if sizes.get(c[0]) and c[0].startswith("RM_")}
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                    if not c[0].startswith("RM_") and not EXCLUDED_CELLS.match(c[0]))
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    report.figure("core_um", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}")
    report.figure("aspect", f"{(core[2] - core[0]) / (core[3] - core[1]):.3f}")
    report.figure("cell_area_um2", f"{cell_area:.0f}")
    report.figure("macro_area_um2", f"{macro_area:.0f}")
    report.figure("utilization_pct", f"{utilization:.1f}")
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.1f}% against {target:.0f} +- {tolerance:.0f}%")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.check("outline", abs(aspect - 1.5) < 0.01, f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, {aspect:.3f}:1")

    # Macros by wrapper
    boxes = {}
    for wrapper, (master, orientation) in MACRO_PLAN.items():
        name = wrapper + ".u_macro"
        component = components.get(name)
        if not component or component[1] is None:
            report.check("macro " + wrapper, False, "missing or unplaced")
            continue
        box = macro_box(component, sizes)
        boxes[wrapper] = box
        inside = box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.01 and box[2] <= core[2] + 0.01 and box[3] <= core[3] + 0.01
        report.check("macro " + wrapper, component[0] == master and component[3] == orientation and inside,
                     f"{component[0]} {component[3]} at ({box[0]:.2f}, {box[1]:.2f}), expected {orientation} inside the core")
    report.check("macro count", len(macros) == len(MACRO_PLAN), f"{len(macros)} macros")

    if len(boxes) == len(MACRO_PLAN):
        names = sorted(boxes)
        overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
        report.check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")

        # Channels between macros and to the core edge
        narrow = []
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                distance = gap(boxes[first], boxes[second])
                # Abutted macros count as a channel of zero: their edge shapes break the
                # kit's spacing rules
                if distance < channel_min:
                    narrow.append(f"{first}-{second} {distance:.1f}")
            box = boxes[first]
            for edge, distance in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                                   ("east", core[2] - box[2]), ("north", core[3] - box[3])):
                if halo < distance < channel_min:
                    narrow.append(f"{first}-{edge} {distance:.1f}")
        report.check("macro channels", not narrow, "none under %.0f um" % channel_min if not narrow else ", ".join(narrow))

        # Edges and rows
        north = all(core[3] - boxes[w][3] <= halo for w in ("u_reasm0", "u_reasm1"))
        south = all(boxes[w][1] - core[1] <= halo for w in ("u_queue0", "u_queue1"))
        report.check("reassembly on north", north, "u_reasm0..1 at the north edge")
        report.check("queues on south", south, "u_queue0..1 at the south edge")
        queue_channel = boxes["u_queue2"][1] - boxes["u_queue0"][3]
        low, high = (float(v) for v in settings["QUEUE_CHANNEL_RANGE"].split())
        aligned = abs(boxes["u_queue0"][0] - boxes["u_queue2"][0]) < 0.5 and abs(boxes["u_queue1"][0] - boxes["u_queue3"][0]) < 0.5
        opening = [w for w, b in boxes.items() if not w.startswith("u_queue")
                   and b[1] < boxes["u_queue2"][1] and b[3] > boxes["u_queue0"][3]
                   and boxes["u_queue0"][0] - channel_min < b[2] <= boxes["u_queue0"][0] + 0.5]
        report.figure("queue_channel_um", f"{queue_channel:.1f}")
        report.check("queue channel", low <= queue_channel <= high and aligned and not opening,
                     f"{queue_channel:.1f} um between the rows, 2x2 aligned {aligned}, west end open {not opening}")

        line_edge = core[0] + float(settings["LINE_REGION_WIDTH"])
        column = boxes["u_stage"][0] == boxes["u_pid_map"][0] and boxes["u_stage"][0] >= line_edge
        report.check("two-port column", column and boxes["u_pid_map"][1] > boxes["u_stage"][3],
                     f"at x {boxes['u_stage'][0]:.2f}, line region ends at {line_edge:.2f}, u_pid_map north of u_stage")

        # Halos
        intruders = []
        for name, component in components.items():
            if name in macros or component[1] is None:
                continue
            width, height = sizes.get(component[0], (0, 0))
            cell = (component[1], component[2], component[1] + width, component[2] + height)
            for wrapper, box in boxes.items():
                if overlap(cell, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                    intruders.append(f"{name} near {wrapper}")
        report.check("macro halos", not intruders,
                     f"no cell within {halo:.0f} um" if not intruders else f"{len(intruders)} cells, first {intruders[0]}")

        # Density of the line region against the core region
        column_east = boxes["u_stage"][2] + halo

        def region_density(x_low, x_high):
            free = 0.0
            for x1, y, x2 in design["rows"]:
                free += max(0.0, min(x2, x_high) - max(x1, x_low)) * ROW_HEIGHT
            used = 0.0
            for name, component in components.items():
                if name in macros or component[1] is None or EXCLUDED_CELLS.match(component[0]):
                    continue
                width, height = sizes[component[0]]
                if x_low <= component[1] + width / 2 < x_high:
                    used += width * height
            return used / free if free else 0.0

        line_density = region_density(core[0], line_edge)
        core_density = region_density(column_east, core[2])
        ratio = line_density / core_density if core_density else float("inf")
        limit = float(settings["LINE_DENSITY_RATIO_MAX"])
        report.figure("line_density_pct", f"{100 * line_density:.1f}")
        report.figure("core_density_pct", f"{100 * core_density:.1f}")
        report.check("region density", ratio < limit,
                     f"line {100 * line_density:.1f}% against core {100 * core_density:.1f}%, ratio {ratio:.2f} under {limit:.1f}")

        # Supply straps over the macros
        def straps(net, layer, box, axis_low, axis_high, vertical):
            found = []
            for owner, wire_layer, width, x1, y1, x2, y2 in design["special"]:
                if owner != net or wire_layer != layer:
                    continue
                if vertical and x1 == x2 and min(y1, y2) < box[3] and max(y1, y2) > box[1] \
                        and axis_low <= x1 - width / 2 and x1 + width / 2 <= axis_high:
                    found.append(x1)
                if not vertical and y1 == y2 and min(x1, x2) < box[2] and max(x1, x2) > box[0] \
                        and axis_low <= y1 - width / 2 and y1 + width / 2 <= axis_high:
                    found.append(y1)
            return found

        vdd_band = [float(v) for v in settings["TURNED_VDD_BAND"].split()]
        array_band = [float(v) for v in settings["TURNED_ARRAY_BAND"].split()]
        for wrapper in ("u_stage", "u_pid_map"):
            box = boxes[wrapper]
            vdd = straps("VDD", "TopMetal1", box, box[0] + vdd_band[0], box[0] + vdd_band[1], True)
            array = straps("VDD", "TopMetal1", box, box[0] + array_band[0], box[0] + array_band[1], True)
            ground = straps("VSS", "TopMetal1", box, box[0], box[2], True)
            report.check("straps " + wrapper, bool(vdd and array and ground),
                         f"TopMetal1 VDD {len(vdd)} over VDD!, {len(array)} over the array band, VSS {len(ground)}")
        for wrapper in sorted(w for w in boxes if MACRO_PLAN[w][0] == SINGLE_PORT):
            box = boxes[wrapper]
            vdd = straps("VDD", "Metal5", box, box[1], box[3], False)
            ground = straps("VSS", "Metal5", box, box[1], box[3], False)
            report.check("straps " + wrapper, bool(vdd and ground), f"Metal5 VDD {len(vdd)}, VSS {len(ground)}")

    # Pin sides and layers
    sides = {}
    misplaced = []
    for name, (layer, x, y, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if x is None:
            misplaced.append(name + " unplaced")
            continue
        side = {True: "west"}.get(x <= 1.0) or ("east" if x >= die[2] - 1.0 else "south" if y <= 1.0 else "north" if y >= die[3] - 1.0 else "inside")
        sides[name] = (side, x, y)
        expected = "west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name) else "south" if SOUTH_PORTS.match(name) else None
        if side != expected:
            misplaced.append(f"{name} on {side}")
        if layer not in (settings["IO_PLACER_H"], settings["IO_PLACER_V"]):
            misplaced.append(f"{name} on {layer}")
    report.check("pin sides", not misplaced and bool(sides),
                 f"{len(sides)} signal pins" if not misplaced else ", ".join(misplaced[:6]))
    receive = [y for name, (side, x, y) in sides.items() if PHY_RECEIVE.match(name)]
    transmit = [y for name, (side, x, y) in sides.items() if PHY_TRANSMIT.match(name)]
    report.check("PHY pin groups", bool(receive and transmit) and min(receive) > max(transmit),
                 "rx group north of the tx group on the west edge")
    order = sorted((name for name in sides if sides[name][0] == "west"), key=lambda n: -sides[n][2])
    print("      PHY pin order, north to south: " + " ".join(order), flush=True)

    # Routing layers
    top_layers = {layer for _, layer, *_ in design["special"]} | {p[0] for p in design["pins"].values() if p[0]}
    supply_pins = {p[0] for p in design["pins"].values() if p[3] in ("POWER", "GROUND")}
    report.check("routing layers",
                 settings["MIN_ROUTING_LAYER"] == "Metal2" and settings["MAX_ROUTING_LAYER"] == "Metal5"
                 and "TopMetal2" not in top_layers and supply_pins == {"TopMetal1"},
                 f"signals {settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']}, supply pins on "
                 f"{'/'.join(sorted(l for l in supply_pins if l))}, TopMetal2 {'used' if 'TopMetal2' in top_layers else 'unused'}")

    # Scan flops swapped
    twins = dict(zip(settings["SCAN_TWINS"].split()[0::2], settings["SCAN_TWINS"].split()[1::2]))
    plain = [name for name, c in components.items() if c[0] in twins]
    scan_flops = {name for name, c in components.items() if c[0] in twins.values()}
    report.figure("scan_flops", len(scan_flops))
    report.check("scan flops swapped", not plain and bool(scan_flops),
                 f"{len(scan_flops)} scan flops, {len(plain)} plain flops")

    # Chains from scan_in to scan_out
    pin_of = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            pin_of[(owner, pin)] = net
    clock_gate = settings["SCAN_CLOCK_GATE_CELL"]
    lockup_cell = settings["SCAN_LOCKUP_CELL"]
    gate_cell = settings["SCAN_OUT_GATE_CELL"]
    first_stage = re.compile(settings["SCAN_SYNC_FIRST_STAGE"])

    def driver(net):
        for owner, pin in design["nets"].get(net, []):
            master = components[owner][0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                return owner, master
        return None, None

    def clock_root(owner, pin):
        for _ in range(64):
            net = pin_of.get((owner, pin))
            if net is None:
                return None
            owner, master = driver(net)
            if owner is None:
                return net
            if master == clock_gate:
                pin = "CLK"
            elif re.match(r"^sg13g2_(buf|inv)_", master):
                pin = "A"
            else:
                return owner
        return None

    def chain_loads(net):
        """Scan inputs and lockup latches that a net reaches through buffers alone."""
        found, pending, visited = [], [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for owner, pin in design["nets"].get(current, []):
                master = components[owner][0]
                if (master in twins.values() and pin == "SCD") or (master == lockup_cell and pin == "D"):
                    found.append((owner, pin))
                elif re.match(r"^sg13g2_buf_", master) and pin == "A" and pin_of.get((owner, "X")):
                    pending.append(pin_of[(owner, "X")])
        return found

    def port_reach(net):
        """Output ports that a net reaches through buffers and the test-mode gate."""
        ports, pending, visited = set(), [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            ports |= {port for port, pin_net in design["pin_nets"].items() if pin_net == current}
            for owner, pin in design["nets"].get(current, []):
                master = components[owner][0]
                if (re.match(r"^sg13g2_buf_", master) and pin == "A") or (master == gate_cell and pin == "A"):
                    if pin_of.get((owner, "X")):
                        pending.append(pin_of[(owner, "X")])
        return ports

    chains = []
    chain_count = int(settings["SCAN_CHAINS"])
    seen = set()
    faults = []
    for index in range(chain_count):
        net = design["pin_nets"].get(f"scan_in[{index}]")
        links, lockups, changes, root, latched = [], 0, 0, None, False
        while net is not None:
            loads = chain_loads(net)
            if len(loads) != 1:
                if len(loads) > 1:
                    faults.append(f"chain {index} forks at net {net}")
                break
            owner, pin = loads[0]
            if components[owner][0] == lockup_cell:
                lockups += 1
                latched = True
                net = pin_of.get((owner, "Q"))
                continue
            this_root = clock_root(owner, "CLK")
            if root is not None and this_root != root:
                changes += 1
                if not latched:
                    faults.append(f"chain {index} changes tree at {owner} without a lockup latch")
            latched = False
            root = this_root
            links.append((owner, lockups))
            seen.add(owner)
            net = pin_of.get((owner, "Q"))
        reaches_port = net is not None and f"scan_out[{index}]" in port_reach(net)
        if not links or not reaches_port:
            faults.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        elif first_stage.search(links[-1][0]):
            faults.append(f"chain {index} ends on a synchronizer first stage {links[-1][0]}")
        chains.append((len(links), lockups, changes))
    missing = len(scan_flops - seen)
    lengths = [c[0] for c in chains]
    report.figure("chain_lengths", " ".join(str(n) for n in lengths))
    report.figure("lockup_latches", sum(c[1] for c in chains))
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report.check("scan chains", not faults and not missing and balanced,
                 f"{chain_count} chains of {min(lengths)} to {max(lengths)} flops, {sum(c[1] for c in chains)} lockups, "
                 f"{missing} flops outside any chain" + ("; " + "; ".join(faults[:3]) if faults else ""))

    print("      figures: " + ", ".join(f"{name}={value}" for name, value in report.figures), flush=True)
    if report.failures:
        print(f"check_floorplan: FAIL ({', '.join(report.failures)})", flush=True)
        return 1
    print("check_floorplan: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
