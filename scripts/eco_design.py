#!/usr/bin/env python3
"""Write the design file of the metal fix, whose RTL and testbench come from a patched copy."""
import json
import sys

design_path, sources = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))


def moved(path):
    if path.startswith(("rtl/", "tb/")) or path == "tb":
        return f"{sources}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
json.dump(design, sys.stdout, indent=2)
print()
