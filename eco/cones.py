#!/usr/bin/env python3
"""Functional patch from two synthesized netlists."""

import argparse
import random
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?|dllrq)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|clkbuf)_\d+$")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
CONSTANT = re.compile(r"^\d+'b([01]+)$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    """The RTL name of a register: synthesis may append a suffix after a dollar sign."""
    return name.split("$", 1)[0]


def read_directions(paths):
    """Output pins of every cell and macro, from LEF."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        header_end = text.index(";")
        body = text[header_end + 1:]
        self.inputs = set()
        self.outputs = set()
        for direction, _range, high, low, names in DECLARATION.findall(body):
            for name in names.split(","):
                name = plain(name)
                if high:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in outputs:
                raise ValueError(f"{path}: cell {plain(name)} has master {master}, which no LEF defines")
            name = plain(name)
            connections = {}
            for pin, value in CONNECTION.findall(pins):
                value = value.strip()
                if value.startswith("{"):
                    bits = [plain(bit) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif value:
                    connections[pin] = plain(value)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                base = pin.split("[", 1)[0]
                if pin in outputs[master] or base in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs_of = outputs

    def is_output(self, master, pin):
        return pin in self.outputs_of[master] or pin.split("[", 1)[0] in self.outputs_of[master]

    def kind(self, name):
        master = self.cells[name][0]
        if SEQUENTIAL.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "gate"
        if master.startswith("RM_"):
            return "macro"
        return "logic"


def read_functions(path):
    """Boolean function of each combinational output pin, from Liberty."""
    functions = {}
    cell = pin = None
    output = False
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\"?([\w]+)\"?\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\"?([\w\[\]]+)\"?\)", line)
        if match:
            pin, output = match.group(1), False
            continue
        if re.match(r"\s*direction\s*:\s*\"?output", line):
            output = True
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin and output and not re.search(r"\bIQN?\b", match.group(1)):
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            functions.setdefault(cell, {})[pin] = (inputs, compile(text, f"{cell}/{pin}", "eval"))
    return functions


class Cones:
    """Random simulation of a netlist, cut at registers, clock gates, macros and ports."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.masks = {}
        self.override = {}

    def source(self, net):
        """Follows buffers back to the first driver that is no buffer."""
        netlist = self.netlist
        for _depth in range(256):
            match = CONSTANT.match(net)
            if match:
                return ("const", int(match.group(1)[-1]))
            if net in netlist.inputs:
                return ("port", net)
            if net not in netlist.driver:
                return ("undriven", net)
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            if BUFFER.match(master):
                net = pins["A"]
                continue
            if master in TIE:
                return ("const", TIE[master])
            kind = netlist.kind(cell)
            if kind == "register":
                return ("register", register_key(cell), pin)
            if kind in ("gate", "macro"):
                return (kind, cell, pin)
            return ("logic", cell, pin)
        raise ValueError(f"net {net} is buffered beyond 256 levels")

    def stimulus(self, origin):
        """The same random word for the same start point in both netlists, with mixed densities."""
        generator = random.Random(repr(origin))
        quarter = self.width // 4
        words = [generator.getrandbits(quarter) for _ in range(5)]
        value = words[0] | (words[1] & words[2]) << quarter | (words[3] | words[4]) << 2 * quarter
        return value | generator.getrandbits(quarter) << 3 * quarter

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            origin = self.source(top)
            if origin[0] == "const":
                self.values[top] = self.mask if origin[1] else 0
            elif origin[0] != "logic":
                self.values[top] = self.override.get(origin, 0) if self.override else self.stimulus(origin)
            else:
                _kind, cell, pin = origin
                master, pins = self.netlist.cells[cell]
                if pin not in self.functions.get(master, {}):
                    raise ValueError(f"no function for {master}/{pin} of {cell}")
                inputs, code = self.functions[master][pin]
                pending = [pins[name] for name in inputs if pins[name] not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                scope = {name: self.values[pins[name]] for name in inputs}
                self.values[top] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


    def support_mask(self, net, index):
        """Start points behind a net as a bit mask, numbered by the shared index."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.masks:
                stack.pop()
                continue
            origin = self.source(top)
            if origin[0] == "const":
                self.masks[top] = 0
            elif origin[0] != "logic":
                self.masks[top] = 1 << index.setdefault(origin, len(index))
            else:
                master, pins = self.netlist.cells[origin[1]]
                inputs = [pins[name] for name in self.functions[master][origin[2]][0]]
                pending = [value for value in inputs if value not in self.masks]
                if pending:
                    stack.extend(pending)
                    continue
                mask = 0
                for value in inputs:
                    mask |= self.masks[value]
                self.masks[top] = mask
            stack.pop()
        return self.masks[net]

    def support(self, net, limit):
        """Start points behind a net, or None past the limit."""
        found = set()
        stack = [net]
        visited = set()
        while stack:
            top = stack.pop()
            if top in visited:
                continue
            visited.add(top)
            origin = self.source(top)
            if origin[0] == "const":
                continue
            if origin[0] != "logic":
                found.add(origin)
                if len(found) > limit:
                    return None
                continue
            master, pins = self.netlist.cells[origin[1]]
            stack.extend(pins[name] for name in self.functions[master][origin[2]][0])
        return found


def exhaustive(cones, net, support):
    """Truth table of a net over every value of its start points."""
    order = sorted(support, key=repr)
    width = 1 << len(order)
    trial = Cones(cones.netlist, cones.functions, max(width, 4))
    for index, origin in enumerate(order):
        column = 0
        for row in range(width):
            if row >> index & 1:
                column |= 1 << row
        trial.override[origin] = column
    return trial.value(net) & ((1 << width) - 1)


def endpoint_pins(netlist, cell):
    master, pins = netlist.cells[cell]
    return sorted(pin for pin in pins if not netlist.is_output(master, pin))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="cell library, for the cells' functions")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns for the comparison")
    parser.add_argument("--routed", required=True, help="netlist of the routed release, whose nets may be reused")
    parser.add_argument("--support-limit", type=int, default=12, help="most start points of a reused net")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    parser.add_argument("--summary", help="text file of the changed endpoints and registers")
    args = parser.parse_args()

    # Read both netlists
    outputs = read_directions(args.lef)
    print(f"cones: reading {args.old}", flush=True)
    old = Netlist(args.old, outputs)
    print(f"cones: reading {args.new}", flush=True)
    new = Netlist(args.new, outputs)
    print(f"cones: {len(old.cells)} cells before, {len(new.cells)} after", flush=True)

    # Pair registers, clock gates and macros by their RTL names
    def keyed(netlist):
        table = {}
        for name in netlist.cells:
            kind = netlist.kind(name)
            if kind == "logic":
                continue
            key = (kind, register_key(name) if kind == "register" else name)
            if key in table:
                raise ValueError(f"two cells share the RTL name {key[1]}: {table[key]} and {name}")
            table[key] = name
        return table

    old_keyed = keyed(old)
    new_keyed = keyed(new)
    added = sorted(key for key in new_keyed if key not in old_keyed)
    removed = sorted(key for key in old_keyed if key not in new_keyed)
    for kind, name in added + removed:
        if kind != "register":
            raise ValueError(f"{kind} {name} is added or removed, which the patch does not handle")
    for key in new_keyed.keys() & old_keyed.keys():
        old_master = old.cells[old_keyed[key]][0]
        new_master = new.cells[new_keyed[key]][0]
        if key[0] != "register" and old_master != new_master:
            raise ValueError(f"{key[1]} changes from {old_master} to {new_master}")
    print(f"cones: {len(new_keyed) - len(added)} paired, {len(added)} registers added, {len(removed)} removed")

    # Compare the cone behind every endpoint pin
    functions = read_functions(args.liberty)
    old_cones = Cones(old, functions, args.patterns)
    new_cones = Cones(new, functions, args.patterns)
    # An endpoint counts as changed where its function differs, where its old cone
    # reads a removed register and where its new cone reads an added one. The last
    # two catch a read that cancels out, which would leave an input open, and
    # differences too rare for the random patterns.
    changed = []
    index = {}
    removed_mask = 0
    added_mask = 0
    for kind, name in removed:
        for pin in ("Q", "Q_N"):
            removed_mask |= 1 << index.setdefault(("register", name, pin), len(index))
    for kind, name in added:
        for pin in ("Q", "Q_N"):
            added_mask |= 1 << index.setdefault(("register", name, pin), len(index))
    for key, new_name in sorted(new_keyed.items()):
        old_name = old_keyed.get(key)
        for pin in endpoint_pins(new, new_name):
            new_net = new.cells[new_name][1][pin]
            if old_name is None:
                changed.append((key, None, new_name, pin, new_net))
                continue
            old_net = old.cells[old_name][1].get(pin)
            if old_net is None or old_cones.value(old_net) != new_cones.value(new_net) or \
                    old_cones.support_mask(old_net, index) & removed_mask or \
                    new_cones.support_mask(new_net, index) & added_mask:
                changed.append((key, old_name, new_name, pin, new_net))
    for port in sorted(new.outputs):
        if port not in old.outputs:
            raise ValueError(f"output port {port} is new, which the patch does not handle")
        if old_cones.value(port) != new_cones.value(port) or old_cones.support_mask(port, index) & removed_mask or \
                new_cones.support_mask(port, index) & added_mask:
            changed.append((("port", port), None, None, None, port))
    if new.inputs != old.inputs:
        raise ValueError("the input ports differ, which the patch does not handle")

    # Clock pins of paired cells must keep their clock
    for key, old_name, new_name, pin, _net in changed:
        if old_name and pin in ("CLK", "A_CLK", "B_CLK"):
            raise ValueError(f"the clock of {key[1]} changes, which the patch does not handle")
    print(f"cones: {len(changed)} endpoint pins changed", flush=True)

    # Collect the new cone cells behind the changed endpoints
    # A cone net whose function a net of the routed layout already has is taken from
    # there. Random patterns find the candidates, and only those with few enough start
    # points to be compared over every input value are taken.
    print(f"cones: reading {args.routed}", flush=True)
    routed = Netlist(args.routed, outputs)
    routed_cones = Cones(routed, functions, args.patterns)
    by_value = {}
    for net, (cell, _pin) in routed.driver.items():
        master = routed.cells[cell][0]
        if routed.kind(cell) == "logic" and master in functions and not master.startswith("sg13g2_tie"):
            by_value.setdefault(routed_cones.value(net), []).append(net)
    reused = {}

    def reuse(net, origin):
        if origin in reused:
            return reused[origin]
        reused[origin] = None
        candidates = by_value.get(new_cones.value(net), [])
        support = new_cones.support(net, args.support_limit) if candidates else None
        if support is None:
            return None
        table = exhaustive(new_cones, net, support)
        equal = []
        for candidate in candidates:
            other = routed_cones.support(candidate, args.support_limit)
            if other is not None and other <= support and exhaustive(routed_cones, candidate, support) == table:
                equal.append(candidate)
        reused[origin] = sorted(equal) or None
        return reused[origin]

    cone_cells = []
    seen = set()
    pending = []
    for _key, _old_name, _new_name, pin, net in changed:
        if pin not in ("CLK",):
            pending.append(net)
    while pending:
        net = pending.pop()
        origin = new_cones.source(net)
        if origin[0] != "logic" or origin[1] in seen or reuse(net, origin):
            continue
        cell = origin[1]
        seen.add(cell)
        cone_cells.append(cell)
        master, pins = new.cells[cell]
        for pin, value in pins.items():
            if not new.is_output(master, pin):
                pending.append(value)
    cone_cells.sort()

    def new_cell_name(cell):
        return args.prefix + re.sub(r"[^A-Za-z0-9]+", "_", cell).strip("_")

    def new_net_name(cell, pin):
        return f"{new_cell_name(cell)}_{pin}"

    added_names = {new_keyed[key] for key in added}

    # Describe what drives a net in the routed database
    def reference(net):
        origin = new_cones.source(net)
        kind = origin[0]
        if kind == "logic" and reused.get(origin):
            return "nets {" + " ".join(tcl_word(name) for name in reused[origin]) + "}"
        if kind == "logic":
            return f"net {new_net_name(origin[1], origin[2])}"
        if kind == "register":
            old_name = old_keyed.get(("register", origin[1]))
            if old_name is None:
                return f"added {tcl_word(new_keyed[('register', origin[1])])} {origin[2]}"
            return f"pin {tcl_word(old_name)} {origin[2]}"
        if kind in ("gate", "macro"):
            return f"pin {tcl_word(origin[1])} {origin[2]}"
        if kind == "port":
            return f"port {tcl_word(origin[1])}"
        if kind == "const":
            return f"const {origin[1]}"
        raise ValueError(f"net {net} is undriven in the patched netlist")

    # Clock source of a new register: the first driver that is no buffer
    def clock_reference(net):
        origin = new_cones.source(net)
        if origin[0] in ("gate", "logic") and origin[1] in old.cells:
            return tcl_word(origin[1])
        if origin[0] == "gate" and origin[1] in new_keyed.values():
            return tcl_word(origin[1])
        raise ValueError(f"the clock net {net} comes from {origin}, which the release does not hold")

    # Nearby cells of the release for each new cell, to place it among them
    anchors = {cell: set() for cell in cone_cells}
    for key, old_name, new_name, pin, net in changed:
        target = old_name or (new_name if key[0] == "register" else None)
        if target is None or pin == "CLK":
            continue
        stack = [net]
        visited = set()
        while stack:
            net = stack.pop()
            origin = new_cones.source(net)
            if origin[0] != "logic" or origin[1] in visited or origin[1] not in anchors:
                continue
            visited.add(origin[1])
            if old_name:
                anchors[origin[1]].add(old_name)
            master, pins = new.cells[origin[1]]
            for input_pin, value in pins.items():
                if new.is_output(master, input_pin):
                    continue
                source = new_cones.source(value)
                if source[0] == "register" and ("register", source[1]) in old_keyed:
                    anchors[origin[1]].add(old_keyed[("register", source[1])])
                elif source[0] in ("gate", "macro"):
                    anchors[origin[1]].add(source[1])
                stack.append(value)

    # Write the edits as Tcl lists
    with open(args.out, "w") as out:
        out.write(f"# Edits from {args.old} to {args.new}\n\n")
        out.write("set eco_added {\n")
        for key in added:
            name = new_keyed[key]
            master, pins = new.cells[name]
            out.write(f"  {{{tcl_word(name)} {master} {clock_reference(pins['CLK'])} {tcl_word(pins['Q'])}}}\n")
        out.write("}\n\nset eco_removed {\n")
        for key in removed:
            out.write(f"  {tcl_word(old_keyed[key])}\n")
        out.write("}\n\nset eco_cells {\n")
        for cell in cone_cells:
            master, pins = new.cells[cell]
            connections = []
            for pin, value in sorted(pins.items()):
                if new.is_output(master, pin):
                    connections.append(f"{pin} {{net {new_net_name(cell, pin)}}}")
                else:
                    connections.append(f"{pin} {{{reference(value)}}}")
            anchor_list = " ".join(tcl_word(name) for name in sorted(anchors[cell]))
            out.write(f"  {{{new_cell_name(cell)} {master} {{{' '.join(connections)}}} {{{anchor_list}}}}}\n")
        out.write("}\n\nset eco_endpoints {\n")
        for key, old_name, new_name, pin, net in changed:
            if key[0] == "port":
                out.write(f"  {{port {tcl_word(key[1])} {{{reference(net)}}}}}\n")
            elif pin == "CLK" and old_name is None:
                continue
            else:
                target = old_name or new_name
                out.write(f"  {{pin {tcl_word(target)} {pin} {{{reference(net)}}}}}\n")
        out.write("}\n")
    print(f"cones: {len(cone_cells)} cone cells, {len(added)} registers added, {len(removed)} removed,"
          f" {args.out} written", flush=True)

    if args.summary:
        with open(args.summary, "w") as out:
            out.write(f"paired {len(new_keyed) - len(added)}\n")
            for key in added:
                out.write(f"added {key[1]} {new_keyed[key]}\n")
            for key in removed:
                out.write(f"removed {key[1]} {old_keyed[key]}\n")
            for key, old_name, new_name, pin, _net in changed:
                out.write(f"changed {key[0]} {key[1]} {pin or ''}\n")
            masters = {}
            for cell in cone_cells:
                masters[new.cells[cell][0]] = masters.get(new.cells[cell][0], 0) + 1
            for master, count in sorted(masters.items()):
                out.write(f"cone {master} {count}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"cones: FAIL {error}")
        sys.exit(1)
