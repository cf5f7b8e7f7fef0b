#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own sources."""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_sources.py COPY_FOLDER")
    folder = sys.argv[1].rstrip("/")
    path = os.path.join(folder, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    # move every source and testbench file into the copy
    def moved(name):
        target = os.path.join(folder, name)
        if not os.path.isfile(target):
            sys.exit(f"FAIL eco-sources: {target} is missing")
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    with open(path, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"eco-sources: {path} names {len(design['files'])} RTL files and "
          f"{len(design['bench']['plusargs'])} testbench runs in the copy")


if __name__ == "__main__":
    main()
