#!/usr/bin/env python3
"""Points a copy of design.json at a patched copy of the sources.

Usage: eco_design.py DESIGN_JSON PREFIX
Rewrites the RTL and bench file lists of DESIGN_JSON in place, each path under PREFIX. Fails when a
listed file is missing under PREFIX.
"""
import json
import os
import sys

path, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(path))
lists = [design["files"], design["bench"]["files"], design.get("inc", []), design["bench"].get("inc", [])]
for files in lists:
    for index, name in enumerate(files):
        moved = os.path.join(prefix, name)
        if not os.path.exists(moved):
            sys.exit("eco_design: " + moved + " is missing")
        files[index] = moved
if design.get("model"):
    design["model"] = os.path.join(prefix, design["model"])
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
