#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys

USAGE = """usage: python3 scripts/handoff_sdc_compare.py DIR LABEL... --tolerance PS --out FILE

Each LABEL (LEVEL_MODE_CORNER) has DIR/project/LABEL.csv and DIR/plain/LABEL.csv,
written by scripts/handoff_sdc_arcs.tcl from the project's SDC and the plain SDC."""

SHOWN = 5


def read_arcs(path):
    arcs = {}
    with open(path, newline="") as text:
        for row in csv.DictReader(text):
            key = (row["port"], row["direction"], row["arc"], row["edge"])
            if key in arcs:
                raise SystemExit(f"sdc compare: {path} gives {' '.join(key)} twice")
            arcs[key] = float(row["slack_ps"].replace("INF", "inf"))
    if not arcs:
        raise SystemExit(f"sdc compare: {path} holds no arcs")
    return arcs


def compare(label, project, plain, tolerance):
    """The label's summary row and its faults."""
    faults = []
    for key in sorted(set(project) - set(plain)):
        faults.append(f"{label}: {' '.join(key)} is timed with the project's SDC and not with the plain SDC")
    for key in sorted(set(plain) - set(project)):
        faults.append(f"{label}: {' '.join(key)} is timed with the plain SDC and not with the project's SDC")
    timed = unconstrained = 0
    largest, largest_key = 0.0, None
    for key in sorted(set(project) & set(plain)):
        want, have = project[key], plain[key]
        if math.isinf(want) or math.isinf(have):
            if want != have:
                faults.append(f"{label}: {' '.join(key)} has slack {want} with the project's SDC and {have} "
                              f"with the plain SDC")
            else:
                unconstrained += 1
            continue
        timed += 1
        difference = have - want
        if abs(difference) > abs(largest) or largest_key is None:
            largest, largest_key = difference, key
        if abs(difference) > tolerance:
            faults.append(f"{label}: {' '.join(key)} has slack {want:.3f} ps with the project's SDC and "
                          f"{have:.3f} ps with the plain SDC ({difference:+.3f} ps)")
    ports = len({key[0] for key in project})
    if not timed:
        faults.append(f"{label}: no arc is constrained")
    where = f"{largest_key[0]} {largest_key[2]} {largest_key[3]}" if largest else ""
    row = [label, str(ports), str(timed), str(unconstrained), f"{largest:+.6f}", where, "FAIL" if faults else "PASS"]
    return row, faults


def table(rows, header):
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main(argv):
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder")
    parser.add_argument("labels", nargs="+")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv[1:])

    rows, faults = [], []
    for label in args.labels:
        paths = [os.path.join(args.folder, side, f"{label}.csv") for side in ("project", "plain")]
        lost = [path for path in paths if not os.path.isfile(path)]
        if lost:
            faults.append(f"{label}: no arcs in {', '.join(lost)}")
            rows.append([label, "", "", "", "", "", "FAIL"])
            continue
        row, found = compare(label, read_arcs(paths[0]), read_arcs(paths[1]), args.tolerance)
        rows.append(row)
        faults += found

    header = ["Timing", "Ports", "Arcs", "Unconstrained", "Largest diff. (ps)", "At", "Verdict"]
    lines = table(rows, header)
    with open(args.out, "w") as out:
        out.write(f"Port arcs with the project's SDC and the plain SDC, tolerance {args.tolerance} ps\n\n")
        out.write("\n".join(lines) + "\n")
        if faults:
            out.write("\n" + "\n".join(faults) + "\n")
    print("\n".join(lines))
    for label in args.labels:
        mine = [fault for fault in faults if fault.startswith(label + ":")]
        for fault in mine[:SHOWN]:
            print(f"FAIL {fault}")
        if len(mine) > SHOWN:
            print(f"FAIL {label}: and {len(mine) - SHOWN} more arcs differ ({args.out})")
    timed = sum(int(row[2]) for row in rows if row[2])
    print(f"sdc compare: {timed} arcs in {len(rows)} timings, {len(faults)} differ beyond {args.tolerance} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
