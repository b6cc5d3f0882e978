#!/usr/bin/env python3
"""Design description of the patched copy, with every path under the copy's folder."""
import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc") or []]
design["bench"]["data"] = [moved(path) for path in design["bench"].get("data") or []]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
