#!/usr/bin/env python3
"""Workload variant with a run of short grants."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Write the workload case with a run of DBRu-only grants of 2 bytes.")
    parser.add_argument("--count", type=int, default=2, help="grants in the run, 2 or more")
    parser.add_argument("--out", default=os.path.join(gen_cases.ROOT, "build", "probe"),
                        help="folder of the case folder")
    options = parser.parse_args()
    num_tcont = gen_cases.num_tcont_from_rtl()

    # Give each grant of the run its own T-CONT after the PLOAMu one
    if not 2 <= options.count <= num_tcont - 5:
        parser.error(f"--count must lie from 2 to {num_tcont - 5}")

    print(f"probe: building the workload with {options.count} DBRu-only grants in a row", flush=True)
    case = gen_cases.case_workload(num_tcont, dbru_only=options.count)
    os.makedirs(options.out, exist_ok=True)
    case.write(options.out)
    print(f"probe: case written to {os.path.join(options.out, case.name)}", flush=True)


if __name__ == "__main__":
    main()
