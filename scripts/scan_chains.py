#!/usr/bin/env python3
"""Scan chain trace of a stitched netlist."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
FLOP = re.compile(r"^sg13g2_s?df\w*_\d+$")
SPARE = re.compile(r"^spare_")
LOCKUP = re.compile(r"^sg13g2_dllrq_\d+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf_|dlygate|and2_)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
CLOCK_PASS = re.compile(r"^sg13g2_(buf_|clkbuf_|inv_|clkinv_|dlygate)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")

# Root clock muxes and the tree that each one drives
# The divider's own mux copies the rx_pclk mux, so its flop shifts with rx_pclk.
TREE_ROOTS = {
    "u_clk_rst.u_rx_mux.u_mux": "rx_pclk",
    "divider_clock_mux": "rx_pclk",
    "u_clk_rst.u_ln_mux.u_mux": "ln_clk",
    "u_clk_rst.u_core_mux.u_mux": "core_clk",
}


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Returns the instances as name: (cell, pins) and the driver of each net."""
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
        name = net_name(name)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return instances, drivers


def trace_chain(index, instances, drivers):
    """Walks from scan_out back to scan_in and returns the flops, latches, inversions and elements."""
    net = f"scan_out[{index}]"
    flops = []
    latches = []
    inversions = 0
    elements = []
    gated = False
    visited = set()
    while True:
        if net == f"scan_in[{index}]":
            latches = [(len(flops) - behind, name) for behind, name in reversed(latches)]
            return list(reversed(flops)), latches, inversions, gated, list(reversed(elements))
        if net not in drivers:
            raise ValueError(f"chain {index}: net {net} has no driver and is not scan_in[{index}]")
        name, _pin = drivers[net]
        if name in visited:
            raise ValueError(f"chain {index}: the trace comes back to {name}")
        visited.add(name)
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            elements.append(name)
            net = pins["SCD"]
        elif LOCKUP.match(cell):
            latches.append((len(flops), name))
            elements.append(name)
            net = pins["D"]
        elif PASS_THROUGH.match(cell) or INVERTER.match(cell):
            gated |= cell.startswith("sg13g2_and2")
            inversions += bool(INVERTER.match(cell))
            net = pins["A"]
        else:
            raise ValueError(f"chain {index}: {name} ({cell}) sits in the chain")


def clock_tree(name, instances, drivers, roots):
    """Traces a flop's or latch's clock pin back to its root mux and returns the tree."""
    cell, pins = instances[name]
    net = pins.get("GATE_N" if LOCKUP.match(cell) else "CLK")
    path = [name]
    for _depth in range(64):
        if net is None:
            raise ValueError(f"the clock pin of {name} is not connected")
        if net not in drivers:
            raise ValueError(f"the clock of {name} comes from net {net}, which no cell drives")
        driver, _pin = drivers[net]
        if driver in roots:
            return roots[driver]
        driver_cell, driver_pins = instances[driver]
        if CLOCK_GATE.match(driver_cell):
            net = driver_pins.get("CLK")
        elif CLOCK_PASS.match(driver_cell):
            net = driver_pins.get("A")
        else:
            raise ValueError(f"the clock of {name} comes from {driver} ({driver_cell}), which is no root mux")
        path.append(driver)
    raise ValueError(f"the clock of {name} is traced beyond 64 levels, to {path[-1]}")


def check_lockups(index, elements, instances, drivers, roots):
    """Prints a MISS line for each change of tree along a chain that has no lockup latch of the launching tree."""
    misses = 0
    position = 0
    launch = None
    latch = None
    for name in elements:
        tree = clock_tree(name, instances, drivers, roots)
        if LOCKUP.match(instances[name][0]):
            latch = (name, tree)
            continue
        if launch is not None and tree != launch[1]:
            if latch is None:
                print(f"MISS chain_clocks chain {index} position {position}: {launch[1]} to {tree}"
                      f" without a lockup latch ({launch[0]} to {name})")
                misses += 1
            elif latch[1] != launch[1]:
                print(f"MISS chain_clocks chain {index} position {position}: {launch[1]} to {tree}"
                      f" through lockup latch {latch[0]} of {latch[1]}")
                misses += 1
        position += 1
        launch = (name, tree)
        latch = None
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--lengths", help="file to write each chain's length and inversion into, one a line")
    args = parser.parse_args()

    # Read the netlist
    print(f"scan: reading {args.netlist}", flush=True)
    try:
        instances, drivers = read_netlist(args.netlist)
    except (OSError, UnicodeDecodeError) as error:
        print(f"MISS scan_netlist {args.netlist} cannot be read: {error}")
        return 1
    roots = {name: tree for name, tree in TREE_ROOTS.items() if name in instances}
    if "divider_clock_mux" in roots:
        print("scan: the divider has a clock mux of its own, counted with rx_pclk")
    absent = sorted({tree for name, tree in TREE_ROOTS.items()} - set(roots.values()))
    if absent:
        print(f"MISS chain_clocks no root mux for {' '.join(absent)} in {args.netlist}")
        return 1
    scan_flops = {name for name, (cell, _pins) in instances.items() if SCAN_FLOP.match(cell)}
    print(f"scan: {len(instances)} instances, {len(scan_flops)} scan flops", flush=True)

    # Trace every chain
    failures = []
    seen = {}
    lengths = []
    for index in range(args.chains):
        try:
            flops, latches, inversions, gated, elements = trace_chain(index, instances, drivers)
        except ValueError as error:
            print(f"scan: FAIL {error}")
            failures.append(f"scan_chain_{index}")
            lengths.append((0, 0))
            continue
        for flop in flops:
            if flop in seen:
                failures.append(f"scan_chain_{index}")
                print(f"scan: FAIL {flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index
        unenabled = [flop for flop in flops if instances[flop][1].get("SCE") in (None, "1'b0", "1'b1")]
        if unenabled:
            failures.append(f"scan_chain_{index}")
            print(f"scan: FAIL chain {index}: {len(unenabled)} flops without scan enable, first {unenabled[0]}")
        if not gated:
            print(f"scan: note chain {index} reaches scan_out[{index}] without its test_mode gate")
        lengths.append((len(flops), inversions % 2))
        hops = ", ".join(f"after flop {position}" for position, _name in latches) or "none"
        print(f"scan: chain {index} {len(flops)} flops, {inversions} inverters, lockup latches {hops}")

        # Check every change of clock tree for its lockup latch
        try:
            trees = [clock_tree(name, instances, drivers, roots) for name in flops]
            changes = sum(first != second for first, second in zip(trees, trees[1:]))
            print(f"scan: chain {index} clock trees {' '.join(sorted(set(trees)))}, {changes} changes", flush=True)
            if check_lockups(index, elements, instances, drivers, roots):
                failures.append(f"chain_clocks_{index}")
        except ValueError as error:
            print(f"MISS chain_clocks chain {index}: {error}")
            failures.append(f"chain_clocks_{index}")

    # Every flop of any type sits on exactly one chain, spare flops aside
    # A flop that was never swapped for its scan twin is on no chain either, so
    # flops are counted by cell type, not by scan type alone.
    flops = {name: cell for name, (cell, _pins) in instances.items() if FLOP.match(cell)}
    spares = {name for name in flops if SPARE.match(name)}
    missing = set(flops) - spares - set(seen)
    if missing:
        failures.append("scan_chain_cover")
        kinds = sorted({flops[name] for name in missing})
        print(f"scan: FAIL {len(missing)} flops on no chain ({', '.join(kinds)}), first {sorted(missing)[0]}")
    print(f"scan: {len(seen)} of {len(scan_flops)} scan flops and {len(flops) - len(spares)} flops of every type "
          f"on {args.chains} chains, {len(spares)} spare flops left off")

    if args.lengths:
        with open(args.lengths, "w") as out:
            out.writelines(f"{length} {inverted}\n" for length, inverted in lengths)
    if failures:
        print(f"scan: trace FAIL {' '.join(sorted(set(failures)))}")
        return 1
    print("scan: trace PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
