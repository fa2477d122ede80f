#!/usr/bin/env python3
"""Workload variant with a run of short grants."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402

# Lengths of a mixed run, taken in turn
MIXED_LENGTHS = (2, 6, 3, 10, 4, 8, 5, 2, 6)
LONGEST_LENGTH = 11


def run_lengths(length, count):
    if length == "mixed":
        return [MIXED_LENGTHS[index % len(MIXED_LENGTHS)] for index in range(count)]
    return [int(length)] * count


def dbru_only(options):
    return (options.length == "2" and options.place == "ploamu" and not options.fec
            and options.layout == "full")


def case_name(options):
    if dbru_only(options):
        name = f"workload_dbru{options.count}"
    else:
        name = f"workload_run{options.count}_len{options.length}_{options.place}"
        name += "_fec" if options.fec else ""
        name += "" if options.layout == "full" else f"_{options.layout}"
    return name + "_odd" if options.odd else name


def main():
    parser = argparse.ArgumentParser(
        description="Write the workload case with a run of contiguous short grants.")
    parser.add_argument("--count", type=int, default=2, help="grants in the run")
    parser.add_argument("--length", default="2",
                        help=f"bytes of each grant of the run, 2 to {LONGEST_LENGTH}, or mixed")
    parser.add_argument("--place", choices=gen_cases.SHORT_RUN_PLACES, default="ploamu",
                        help="after the PLOAMu grant, first in the burst, or between two fill grants")
    parser.add_argument("--fec", action="store_true", help="FEC on every grant of the run")
    parser.add_argument("--odd", action="store_true",
                        help="start the run on an odd byte of the burst, by one more byte in the grant "
                             "before it or in the preamble")
    parser.add_argument("--lean", dest="layout", action="store_const", const="lean", default="full",
                        help="leave out T-CONT 5 and fill with two T-CONTs, which makes room for a longer run")
    parser.add_argument("--bare", dest="layout", action="store_const", const="bare",
                        help="keep only the run, the PLOAMu grant before it and the fill grants around it")
    parser.add_argument("--over-map-limit", action="store_true",
                        help="allow more than 2 x NUM_TCONT grants of ours in the map, "
                             "beyond what the block is built for")
    parser.add_argument("--out", default=os.path.join(gen_cases.ROOT, "build", "probe"),
                        help="folder of the case folder")
    parser.add_argument("--where", action="store_true",
                        help="print the case folder that these options give and stop")
    options = parser.parse_args()
    if options.length != "mixed" and not (options.length.isdigit()
                                          and 2 <= int(options.length) <= LONGEST_LENGTH):
        parser.error(f"--length must be mixed or lie from 2 to {LONGEST_LENGTH}")
    if options.count < 1:
        parser.error("--count must be 1 or more")
    folder = os.path.join(options.out, case_name(options))
    if options.where:
        print(os.path.relpath(folder))
        return

    # Build the run and the case around it
    num_tcont = gen_cases.num_tcont_from_rtl()
    kind = "FEC" if options.fec else "DBRu"
    size = "mixed lengths" if options.length == "mixed" else f"{options.length} bytes"
    print(f"probe: building the workload with {options.count} {kind} grants of {size} in a row, "
          f"place {options.place}, layout {options.layout}" + (", odd start" if options.odd else ""),
          flush=True)
    try:
        run = gen_cases.short_run(run_lengths(options.length, options.count), options.place, options.fec)
        note = (f"The sustained workload with a run of {options.count} {kind} grants of {size}, "
                f"place {options.place}, layout {options.layout}")
        case = gen_cases.case_workload(num_tcont, run=run, place=options.place, odd=options.odd,
                                       layout=options.layout, name=case_name(options), note=note,
                                       map_limit=not options.over_map_limit)
        os.makedirs(options.out, exist_ok=True)
        case.write(options.out)
    except ValueError as error:
        print(f"probe: not built: {error}", flush=True)
        sys.exit(2)

    burst = case.model.bursts[0]
    lengths = [own.grant.sstop - own.grant.sstart + 1 for own in burst.grants]
    print(f"probe: burst of {len(lengths)} grants, {' '.join(str(length) for length in lengths)} bytes, "
          f"run from byte {case.run_byte}", flush=True)
    print(f"probe: case written to {folder}", flush=True)


if __name__ == "__main__":
    main()
