#!/usr/bin/env python3
"""Copy of the metal patch's description without the first spare gate that
it takes; prints that gate's name. Usage: unlist.py DESCRIPTION COPY"""

import json
import sys

source, copy = sys.argv[1:3]
with open(source) as handle:
    patch = json.load(handle)

spares = [gate for gate in patch["gates"] if gate.get("site") != "freed"]
if not spares:
    sys.exit(f"unlist: {source} takes no spare gate")
patch["gates"].remove(spares[0])

with open(copy, "w") as handle:
    json.dump(patch, handle, indent=1)
print(spares[0]["instance"])
