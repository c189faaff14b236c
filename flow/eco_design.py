#!/usr/bin/env python3
"""design.json of a patched copy: every source and bench file is taken from the copy's folder."""
import json
import sys

design_path, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
