#!/usr/bin/env python3
import re
import sys

USAGE = """usage: python3 tests/cases/handoff_sdc_delay.py SDC COPY PORT PS"""


def main(argv):
    if len(argv) != 5:
        raise SystemExit(USAGE)
    source, target, port, added = argv[1], argv[2], argv[3], float(argv[4])
    line = re.compile(r"^(set_input_delay )(\S+)( .* -max .*\[get_ports \{" + re.escape(port) + r"\}\])$", re.M)
    text = open(source).read()
    found = line.findall(text)
    if len(found) != 1:
        raise SystemExit(f"handoff_sdc_delay: {len(found)} setup input delays of {port} in {source}, not one")
    before = float(found[0][1])
    text = line.sub(lambda match: f"{match.group(1)}{before + added:.6f}{match.group(3)}", text)
    with open(target, "w") as out:
        out.write(text)
    print(f"handoff_sdc_delay: {target}: setup input delay of {port} {before:g} ps, now {before + added:g} ps")


if __name__ == "__main__":
    main(sys.argv)
