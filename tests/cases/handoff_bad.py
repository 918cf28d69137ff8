#!/usr/bin/env python3
import os
import re
import shutil
import sys

USAGE = """usage: python3 tests/cases/handoff_bad.py HANDOFF BAD"""

SWAPPED = ("in0_data[0]", "in0_data[1]")
EMPTIED = "iwc_slice/iwc_slice_FF.spef"
EDITED = "iwc_top/iwc_top.lef"
# The top's SDC of mode func, one file a corner or one for all
SOURCING = ("iwc_top/iwc_top_func_SS.sdc", "iwc_top/iwc_top_func.sdc")
HELPER_LINES = ("source /opt/signoff/sdc.tcl\n"
                "set_input_delay 470 {*}[at_mean_arrival clk_core] -max [get_ports mem_ready]\n")


def swap_pins(source, target, names):
    text = open(source).read()
    ports = {}
    for name in names:
        pattern = re.compile(r"(  PIN " + re.escape(name) + r"\n.*?    PORT\n)(.*?)(    END\n)", re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"handoff_bad: no pin {name} in {source}")
        ports[name] = (pattern, match.group(2))
    first, second = names
    for name, other in ((first, second), (second, first)):
        pattern = ports[name][0]
        text = pattern.sub(lambda match: match.group(1) + ports[other][1] + match.group(3), text, count=1)
    with open(target, "w") as out:
        out.write(text)


def add_helper(source, target):
    """The SDC with the helper sourced and called after its design line."""
    lines = open(source).readlines()
    at = next((k for k, line in enumerate(lines) if line.startswith("current_design ")), None)
    if at is None:
        raise SystemExit(f"handoff_bad: no current_design in {source}")
    lines.insert(at + 1, HELPER_LINES)
    with open(target, "w") as out:
        out.writelines(lines)


def main(argv):
    if len(argv) != 3:
        raise SystemExit(USAGE)
    source, target = (os.path.abspath(path) for path in argv[1:])
    if not os.path.isdir(source):
        raise SystemExit(f"handoff_bad: no hand-off in {source}; run make handoff first")
    sourcing = next((path for path in SOURCING if os.path.isfile(os.path.join(source, path))), None)
    if sourcing is None:
        raise SystemExit(f"handoff_bad: no SDC of mode func for the top in {source}")
    shutil.rmtree(target, ignore_errors=True)
    for folder, _, files in os.walk(source):
        relative = os.path.relpath(folder, source)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            if path in (EMPTIED, EDITED, sourcing):
                continue
            os.symlink(os.path.join(folder, name), os.path.join(target, path))
    swap_pins(os.path.join(source, EDITED), os.path.join(target, EDITED), SWAPPED)
    open(os.path.join(target, EMPTIED), "w").close()
    add_helper(os.path.join(source, sourcing), os.path.join(target, sourcing))
    print(f"handoff_bad: {target}: {SWAPPED[0]} and {SWAPPED[1]} swapped in {EDITED}, {EMPTIED} empty, "
          f"the helper sourced and called in {sourcing}")


if __name__ == "__main__":
    main(sys.argv)
