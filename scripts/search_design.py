#!/usr/bin/env python3
import json
import sys

design_path, source_dir, tests_path, out_path = sys.argv[1:5]

with open(design_path) as handle:
    design = json.load(handle)
with open(tests_path) as handle:
    tests = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
if not tests:
    sys.exit(f"{tests_path}: no bench runs")

def moved(name):
    return f"{source_dir}/{name}"

design["files"] = [moved(name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["plusargs"] = bench["plusargs"] + tests
design["model"] = moved(design["model"])

with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
