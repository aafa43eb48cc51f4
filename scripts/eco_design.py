#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_design.py : design description of the ECO's patched copy
# ------------------------------------------------------------------------------
"""Print design.json with its RTL and testbench paths moved into the copy.

usage: eco_design.py PROJECT COPY
"""

import json
import os
import sys


def main():
    project, copy = (os.path.abspath(path) for path in sys.argv[1:3])
    with open(os.path.join(project, "design.json")) as handle:
        design = json.load(handle)
    prefix = os.path.relpath(copy, project)

    def moved(path):
        if path.split("/")[0] not in ("rtl", "tb"):
            return path
        if not os.path.exists(os.path.join(copy, path)):
            sys.exit(f"eco_design: {path} is not in the copy")
        return f"{prefix}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
