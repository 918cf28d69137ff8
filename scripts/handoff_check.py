#!/usr/bin/env python3
import csv
import hashlib
import os
import re
import sys

from handoff_layout import (CORNERS, LEVELS, PIN_EDGES, expected_files, lef_pins, order, pin_table,
                            read_pin_table)

USAGE = """usage: python3 scripts/handoff_check.py DIR [--sizes-only]"""

OFFSET_TOLERANCE_UM = 0.001


def check_files(root, results):
    for path, level, what in expected_files():
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            results.append(("FAIL", f"missing {path} ({what})"))
        elif os.path.getsize(full) == 0:
            results.append(("FAIL", f"empty {path} ({what})"))
    if not any(verdict == "FAIL" for verdict, _ in results):
        results.append(("PASS", f"files: all {len(expected_files())} there and not empty"))


def check_manifest(root, sums, results):
    path = os.path.join(root, "MANIFEST.csv")
    if not os.path.isfile(path):
        results.append(("FAIL", "missing MANIFEST.csv"))
        return
    with open(path, newline="") as text:
        rows = {row["file"]: row for row in csv.DictReader(text)}
    faults = 0
    for name, level, what in expected_files():
        row = rows.get(name)
        full = os.path.join(root, name)
        if row is None:
            results.append(("FAIL", f"manifest lists no {name}"))
            faults += 1
            continue
        if not os.path.isfile(full):
            continue
        if int(row["bytes"]) != os.path.getsize(full):
            results.append(("FAIL", f"manifest size of {name}: {row['bytes']} bytes listed, {os.path.getsize(full)} there"))
            faults += 1
        elif sums:
            digest = hashlib.sha256()
            with open(full, "rb") as data:
                for block in iter(lambda: data.read(1 << 24), b""):
                    digest.update(block)
            if digest.hexdigest() != row["sha256"]:
                results.append(("FAIL", f"manifest sum of {name} differs"))
                faults += 1
    if not faults:
        results.append(("PASS", f"manifest: {len(rows)} files with their sizes{' and sums' if sums else ''}"))


def describe(row):
    return f"{row['pin']} ({row['layer']}, {row['offset_um']:.3f} um)"


def check_pins(root, results):
    for level in LEVELS:
        lef = os.path.join(root, level, f"{level}.lef")
        if not os.path.isfile(lef) or os.path.getsize(lef) == 0:
            results.append(("FAIL", f"pin order {level}: no LEF to read"))
            continue
        rows, size = lef_pins(lef)
        by_edge = order(rows)
        for edge, edge_rows in by_edge.items():
            if edge not in PIN_EDGES[level]:
                names = ", ".join(row["pin"] for row in edge_rows[:5])
                results.append(("FAIL", f"pin order {level} {edge}: the LEF has {len(edge_rows)} signal pins "
                                        f"there ({names}), on no handed-off edge"))
        for edge in PIN_EDGES[level]:
            table_path = os.path.join(root, pin_table(level, edge))
            if not os.path.isfile(table_path) or os.path.getsize(table_path) == 0:
                results.append(("FAIL", f"pin order {level} {edge}: no table"))
                continue
            table = read_pin_table(table_path)
            mine = by_edge.get(edge, [])
            faults = []
            for k in range(max(len(table), len(mine))):
                want = table[k] if k < len(table) else None
                have = mine[k] if k < len(mine) else None
                if want is None or have is None:
                    faults.append(f"at {k} the LEF has {describe(have) if have else 'no pin'} and the table "
                                  f"{describe(want) if want else 'no pin'}")
                elif (want["pin"] != have["pin"] or want["layer"] != have["layer"]
                      or abs(want["offset_um"] - have["offset_um"]) > OFFSET_TOLERANCE_UM):
                    faults.append(f"at {k} the LEF has {describe(have)} and the table {describe(want)}")
            if faults:
                shown = "; ".join(faults[:3]) + (f"; and {len(faults) - 3} more" if len(faults) > 3 else "")
                results.append(("FAIL", f"pin order {level} {edge}: {len(faults)} of {len(table)} places differ: {shown}"))
            else:
                results.append(("PASS", f"pin order {level} {edge}: the LEF's {len(mine)} pins are the table's, "
                                        f"in its order"))


def liberty_pins(path):
    pins = {}
    with open(path) as text:
        for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text.read()):
            pins[match.group(1)] = match.group(2)
    return pins


def check_liberty(root, results):
    for level in LEVELS:
        lef = os.path.join(root, level, f"{level}.lef")
        if not os.path.isfile(lef) or os.path.getsize(lef) == 0:
            continue
        rows, _ = lef_pins(lef)
        wanted = {row["pin"]: row["direction"] for row in rows}
        for corner in CORNERS:
            path = os.path.join(root, level, f"{level}_{corner}.lib")
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                continue
            have = liberty_pins(path)
            lost = sorted(set(wanted) - set(have))
            extra = sorted(set(have) - set(wanted))
            turned = sorted(pin for pin in set(wanted) & set(have) if wanted[pin] != have[pin])
            if lost or extra or turned:
                results.append(("FAIL", f"pins {level} {corner}: the Liberty lacks {len(lost)} of the LEF's signal pins "
                                        f"({', '.join(lost[:3])}), adds {len(extra)} ({', '.join(extra[:3])}), and "
                                        f"{len(turned)} differ in direction ({', '.join(turned[:3])})"))
            else:
                results.append(("PASS", f"pins {level} {corner}: the Liberty has the LEF's {len(wanted)} signal pins "
                                        f"and directions"))


def main(argv):
    args = [arg for arg in argv[1:] if not arg.startswith("--")]
    if len(args) != 1:
        raise SystemExit(USAGE)
    root = args[0]
    results = []
    check_files(root, results)
    check_manifest(root, "--sizes-only" not in argv, results)
    check_pins(root, results)
    check_liberty(root, results)
    for verdict, text in results:
        print(f"{verdict} {text}")
    failed = sum(verdict == "FAIL" for verdict, _ in results)
    passed = len(results) - failed
    print(f"handoff check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
