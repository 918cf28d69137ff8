#!/usr/bin/env python3
import csv
import re
import sys

from handoff_layout import CONTEXTS, FLAT_CORNERS, MODES

USAGE = """usage: python3 scripts/handoff_flat.py TABLES_DIR LOGS_DIR OUT.txt"""


def read_rows(tables, corner):
    rows = []
    for mode in MODES:
        with open(f"{tables}/flat_{mode}_{corner}.csv", newline="") as text:
            rows += [row for row in csv.DictReader(text) if row["slack_ns"]]
    return rows


def session_verdict(logs, tables, mode, corner):
    log = open(f"{logs}/flat_{mode}_{corner}.log").read()
    report = open(f"{tables}/flat_{mode}_{corner}.txt").read()
    negative = re.search(r"^negative boundary slack: (.*)$", report, re.M)
    verdict = "PASS" if re.search(r"^flat: PASS$", log, re.M) else "FAIL"
    return verdict, negative.group(1) if negative else "not reported"


def describe(row):
    if row is None:
        return "no timed path"
    return (f"{float(row['slack_ns']) * 1000:+7.1f} ps ({row['mode']}, {row['port']}: "
            f"{row['startpoint']} -> {row['endpoint']})")


def main(argv):
    if len(argv) != 4:
        raise SystemExit(USAGE)
    tables, logs, out_path = argv[1:]
    lines = ["Flat timing of iwc_top with its eight slice instances: least boundary slack of each context",
             f"over modes {' and '.join(MODES)}, from {tables} (tables) and {logs} (logs).",
             "A boundary path is one through a pin of the slice instance; the budget holds unchanged for all eight.",
             ""]
    for mode in MODES:
        for corner in FLAT_CORNERS:
            verdict, negative = session_verdict(logs, tables, mode, corner)
            lines.append(f"session {mode} at {corner.upper()}: {verdict}; negative boundary slack: {negative}")
    failed = []
    for corner in FLAT_CORNERS:
        rows = read_rows(tables, corner)
        lines += ["", f"Corner {corner.upper()}"]
        for instance in CONTEXTS:
            mine = [row for row in rows if row["instance"] == instance]
            if not mine:
                failed.append(f"{instance} has no row at {corner}")
                continue
            least = {}
            for check in ("setup", "hold"):
                timed = [row for row in mine if row["setup_or_hold"] == check]
                least[check] = min(timed, key=lambda row: float(row["slack_ns"])) if timed else None
            lines.append(f"{corner.upper()} {instance}  setup {describe(least['setup'])}  "
                         f"hold {describe(least['hold'])}")
    if failed:
        raise SystemExit("handoff: " + "; ".join(failed))
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff: flat summary of {len(CONTEXTS)} contexts at {len(FLAT_CORNERS)} corners in {out_path}")


if __name__ == "__main__":
    main(sys.argv)
