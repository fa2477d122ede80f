#!/usr/bin/env python3
"""Design description of the patched copy, with its paths taken from the project root."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design.json of the patched copy")
parser.add_argument("--root", required=True, help="folder of the copy, relative to the project root")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Read the copy's own description
with open(options.source) as handle:
    design = json.load(handle)

# Point every file of the copy at its place under the root
def moved(path):
    return os.path.join(options.root, path)

design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])

# Give each run its case folder in the copy
plusargs = []
for entry in bench["plusargs"]:
    words = entry.split()
    names = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
    if len(names) != 1:
        raise SystemExit(f"design_json: run '{entry}' names no single test")
    if not any(word.startswith("+case_dir=") for word in words):
        words.append(f"+case_dir={moved('tests/cases/' + names[0])}")
    plusargs.append(" ".join(words))
bench["plusargs"] = plusargs

with open(options.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_json: {len(design['files'])} RTL files and {len(plusargs)} runs under {options.root}")
