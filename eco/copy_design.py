#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own files."""

import json
import sys

copy = sys.argv[1].rstrip("/")
path = f"{copy}/design.json"
design = json.load(open(path))

# Prefix the RTL, bench and data paths with the copy's folder
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["inc"] = [f"{copy}/{name}" for name in design["inc"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["inc"] = [f"{copy}/{name}" for name in bench["inc"]]
bench["data"] = [f"{copy}/{name}" for name in bench["data"]]

# Read the cases of the copy, since the bench runs from the project's root
bench["plusargs"] = [f"{args} +cases={copy}/tests/cases" for args in bench["plusargs"]]

# Name the copy's reference model, since its patch changes it too
design["model"] = f"{copy}/{design['model']}"

json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
print(f"copy_design: {path} names {len(design['files'])} RTL files under {copy}")
