#!/usr/bin/env python3
"""Cell models with a clock-to-output delay."""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\w+).*?^endmodule", re.M | re.S)
STORAGE = re.compile(r"\bihp_(dff|latch)\w*\s*\(")
OUTPUT_BUFFER = re.compile(r"^(\s*)(buf|not)(\s*\((Q|Q_N),)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the PDK's standard-cell Verilog")
    parser.add_argument("target", help="the copy to write, outside the repository")
    parser.add_argument("--delay", default="0.1", help="delay in ns on every flop and latch output")
    args = parser.parse_args()

    # Delay the outputs of every storage cell
    # The PDK's models have zero delay, so a flop behind more clock buffers than the
    # flop before it may sample the new value, depending on event order. A delay on Q
    # keeps every capture ahead of every launch.
    changed = []

    def delay_outputs(match):
        text = match.group(0)
        if not STORAGE.search(text):
            return text
        text, count = OUTPUT_BUFFER.subn(rf"\1\2 #({args.delay})\3", text)
        if count:
            changed.append(match.group(1))
        return text

    text = MODULE.sub(delay_outputs, open(args.source).read())
    with open(args.target, "w") as out:
        out.write(text)
    print(f"cell models: {len(changed)} storage cells get a {args.delay} ns output delay in {args.target}")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
