#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources.

Reads the project's design description and writes one whose RTL, bench and
model paths point into the patched copy (for example build/eco1/src), so that
the sign-off command judges the patched RTL and bench. Everything else is
kept as it is.

usage: eco_design.py DESIGN_JSON COPY_DIR OUT_JSON
"""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, copy, out = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    moved = 0

    def into(path):
        nonlocal moved
        if not (path.startswith("rtl/") or path.startswith("tb/")):
            sys.exit(f"eco_design: {path} is neither under rtl/ nor under tb/")
        moved += 1
        return f"{copy.rstrip('/')}/{path}"

    design["files"] = [into(path) for path in design["files"]]
    design["bench"]["files"] = [into(path) for path in design["bench"]["files"]]
    design["model"] = into(design["model"])
    if moved == 0:
        sys.exit("eco_design: no path was moved")
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {moved} paths point into {copy}")


if __name__ == "__main__":
    main()
