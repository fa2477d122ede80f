#!/usr/bin/env python3
"""Figures of the ECO, from the start and final DEF and the stage logs."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);\s*$")
FILL = re.compile(r"^sg13g2_fill_")
REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_")
SITE_AREA = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name: (master, placement) and nets as name: (connections, routing, clock)."""
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[unescape(match.group(1))] = (match.group(2), match.group(3).strip())
                continue
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                head, _sep, routing = text.partition("+ ROUTED")
                name = unescape(head.split()[1])
                connections = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
                nets[name] = (connections, routing, "+ USE CLOCK" in head)
    return components, nets


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if FILL.match(master):
        return "fill"
    if master == "sg13g2_antennanp":
        return "diode"
    if REGISTER.match(master):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed release")
    parser.add_argument("--final", required=True, help="DEF of the ECO's final stage")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the areas")
    parser.add_argument("--log", action="append", default=[], help="stage log whose eco lines are quoted")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cell sizes
    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])

    print(f"figures: reading {args.start}", flush=True)
    start_cells, start_nets = read_def(args.start)
    print(f"figures: reading {args.final}", flush=True)
    final_cells, final_nets = read_def(args.final)

    # Cells added, removed and moved
    added = {}
    removed = {}
    moved = []
    for name, (master, place) in final_cells.items():
        if name not in start_cells:
            kind = kind_of(name, master)
            count, area, masters = added.get(kind, (0, 0.0, {}))
            masters[master] = masters.get(master, 0) + 1
            added[kind] = (count + 1, area + sizes.get(master, 0.0), masters)
        elif start_cells[name] != (master, place) and not FILL.match(master):
            moved.append(name)
    for name, (master, _place) in start_cells.items():
        if name not in final_cells:
            kind = kind_of(name, master)
            removed.setdefault(kind, []).append(name)

    # Nets whose pins or wires changed
    rewired = [name for name in final_nets if name in start_nets and final_nets[name][0] != start_nets[name][0]]
    rerouted = [name for name in final_nets if name in start_nets and final_nets[name][1] != start_nets[name][1]]
    new_nets = [name for name in final_nets if name not in start_nets]
    gone_nets = [name for name in start_nets if name not in final_nets]
    clock_rewired = [name for name in rewired if start_nets[name][2]]
    clock_rerouted = [name for name in rerouted if start_nets[name][2]]

    with open(args.out, "w") as out:
        out.write(f"# ECO figures of {args.final} against {args.start}\n\n")
        out.write(f"{'kind':<10} {'added':>7} {'area um2':>10} {'removed':>8}\n")
        for kind in ("register", "logic", "diode", "spare", "fill"):
            count, area, _masters = added.get(kind, (0, 0.0, {}))
            out.write(f"{kind:<10} {count:>7} {area:>10.1f} {len(removed.get(kind, [])):>8}\n")
        out.write(f"\nstart cells moved or resized {len(moved)}, fill left out\n")
        for name in moved[:20]:
            out.write(f"  moved {name}\n")
        out.write(f"nets with changed pins {len(rewired)}, with changed wires {len(rerouted)}, new {len(new_nets)},"
                  f" removed {len(gone_nets)}\n")
        out.write(f"clock nets with changed pins {len(clock_rewired)}, with changed wires {len(clock_rerouted)}\n")
        for name in sorted(set(clock_rewired) | set(clock_rerouted)):
            state = "pins and wires" if name in clock_rewired and name in clock_rerouted else \
                "pins" if name in clock_rewired else "wires"
            out.write(f"  clock net {name}: {state}\n")
        for kind in ("register", "logic", "spare"):
            if kind not in added:
                continue
            out.write(f"\n{kind} cells added by master\n")
            for master, count in sorted(added[kind][2].items()):
                out.write(f"  {master:<22} {count:>5} {count * sizes.get(master, 0.0):>9.1f} um2\n")
        for kind, names in sorted(removed.items()):
            if kind == "fill":
                continue
            out.write(f"\n{kind} cells removed\n")
            for name in sorted(names):
                out.write(f"  {name}\n")
        for path in args.log:
            out.write(f"\nfrom {path}\n")
            for line in open(path):
                if re.match(r"^eco (func|shift|SRAM|skew|nets rerouted|route markers|antenna|found|left|start cells)", line):
                    out.write(f"  {line.rstrip()}\n")
    print(f"figures: {args.out} written", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"figures: FAIL {error}")
        sys.exit(1)
