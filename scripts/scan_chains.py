#!/usr/bin/env python3
"""Scan chain trace of a stitched netlist."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
LOCKUP = re.compile(r"^sg13g2_dllrq_\d+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf_|dlygate|and2_)")
INVERTER = re.compile(r"^sg13g2_inv_")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")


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
    """Walks from scan_out back to scan_in and returns the flops, latches and inversions."""
    net = f"scan_out[{index}]"
    flops = []
    latches = []
    inversions = 0
    gated = False
    visited = set()
    while True:
        if net == f"scan_in[{index}]":
            latches = [(len(flops) - behind, name) for behind, name in reversed(latches)]
            return list(reversed(flops)), latches, inversions, gated
        if net not in drivers:
            raise ValueError(f"chain {index}: net {net} has no driver and is not scan_in[{index}]")
        name, _pin = drivers[net]
        if name in visited:
            raise ValueError(f"chain {index}: the trace comes back to {name}")
        visited.add(name)
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            net = pins["SCD"]
        elif LOCKUP.match(cell):
            latches.append((len(flops), name))
            net = pins["D"]
        elif PASS_THROUGH.match(cell) or INVERTER.match(cell):
            gated |= cell.startswith("sg13g2_and2")
            inversions += bool(INVERTER.match(cell))
            net = pins["A"]
        else:
            raise ValueError(f"chain {index}: {name} ({cell}) sits in the chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--lengths", help="file to write each chain's length and inversion into, one a line")
    args = parser.parse_args()

    # Read the netlist
    print(f"scan: reading {args.netlist}", flush=True)
    instances, drivers = read_netlist(args.netlist)
    scan_flops = {name for name, (cell, _pins) in instances.items() if SCAN_FLOP.match(cell)}
    print(f"scan: {len(instances)} instances, {len(scan_flops)} scan flops", flush=True)

    # Trace every chain
    failures = []
    seen = {}
    lengths = []
    for index in range(args.chains):
        try:
            flops, latches, inversions, gated = trace_chain(index, instances, drivers)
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

    # Every scan flop sits on exactly one chain
    missing = scan_flops - set(seen)
    if missing:
        failures.append("scan_chain_cover")
        print(f"scan: FAIL {len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    print(f"scan: {len(seen)} of {len(scan_flops)} scan flops on {args.chains} chains")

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
