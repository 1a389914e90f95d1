#!/usr/bin/env python3
import json
import sys

design_path, source_dir, tests_path, out_path = sys.argv[1:5]

with open(design_path) as handle:
    design = json.load(handle)
runs = list(design["bench"]["plusargs"])
with open(tests_path) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        action, _, plusargs = line.partition(" ")
        if action == "add" and plusargs not in runs:
            runs.append(plusargs)
        elif action == "drop" and plusargs in runs:
            runs.remove(plusargs)
        else:
            sys.exit(f"{tests_path}:{number}: cannot {action} {plusargs}")

def moved(name):
    return f"{source_dir}/{name}"

design["files"] = [moved(name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["plusargs"] = runs
design["model"] = moved(design["model"])

with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
