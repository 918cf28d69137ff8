import csv
import math
import re
import sys
from pathlib import Path

LEVELS = ("slice", "top", "flat")
MODES = ("func", "shift")
CORNERS = {"ss": "setup", "ff": "hold"}
CLASSES = (
    "slice internal",
    "slice ports",
    "spine pair 0",
    "spine pair 1",
    "spine pair 2",
    "spine pair 3",
    "drain readys",
    "fabric ports",
    "register port",
    "scan",
    "station internal",
    "top internal",
)
COLUMNS = ["level", "mode", "corner", "check", "slack_ps", "startpoint", "endpoint",
           "start_clock", "end_clock", "boundary"]
SUMMARY = ["level", "mode", "corner", "check", "class", "endpoints", "wns_ps", "tns_ps",
           "worst_startpoint", "worst_endpoint"]

FABRIC = re.compile(r"(in0|in1|llc|mem|fb)_")
SCAN = re.compile(r"scan_(in|out|en)")
REGISTER_CLOCKS = {"clk_reg", "clk_scan_reg"}


class WorklistError(Exception):
    pass


def port_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def place(name, level):
    """Where a start or end lies: a port, a slice, a station, a lockup latch or the south region."""
    if "/" not in name:
        return ("port", port_name(name))
    head = name.split("/")[0]
    if level == "slice":
        return ("slice", "iwc_slice")
    found = re.fullmatch(r"u_slice_(\d)", head)
    if found:
        return ("slice", int(found.group(1)))
    unit = head.split(".")[0]
    found = re.fullmatch(r"u_station_(\d)", unit)
    if found:
        return ("station", int(found.group(1)))
    if unit.startswith("scan_lockup_"):
        return ("lockup", unit)
    return ("south", unit)


def classify(row):
    level, mode = row["level"], row["mode"]
    start = place(row["startpoint"], level)
    end = place(row["endpoint"], level)
    ports = [where[1] for where in (start, end) if where[0] == "port"]
    crossed = [port_name(pin.split("/")[-1]) for pin in row["boundary"].split()]
    end_pin = row["endpoint"].split("/")[-1] if "/" in row["endpoint"] else ""

    # Scan before all else: a chain hop ends on a flop's scan input wherever it runs.
    if (mode == "shift" or any(SCAN.match(port) for port in ports + crossed)
            or end_pin in ("SI", "SE") or "lockup" in (start[0], end[0])):
        return "scan"

    if level == "slice":
        return "slice ports" if ports else "slice internal"

    if (any(port.startswith("reg_") for port in ports)
            or {row["start_clock"], row["end_clock"]} & REGISTER_CLOCKS):
        return "register port"
    if start[0] == "port" and start[1] in ("llc_ready", "mem_ready"):
        return "drain readys"
    if any(FABRIC.match(port) for port in ports):
        return "fabric ports"

    if "slice" in (start[0], end[0]):
        if level == "flat" and start == end:
            return "slice internal"
        return "slice ports"

    # The other ports (the resets) enter at the south region.
    kinds = {start[0], end[0]} - {"port"}
    stations = [where[1] for where in (start, end) if where[0] == "station"]
    if stations and start == end:
        return "station internal"
    if stations:
        return f"spine pair {max(stations)}"
    if kinds <= {"south"}:
        return "top internal"
    raise WorklistError(f"no class for {row['startpoint']} -> {row['endpoint']}")


def read_summary(path):
    if not path.is_file():
        raise WorklistError(f"{path} is missing")
    fields = {}
    for line in path.read_text().splitlines():
        parts = line.split(maxsplit=1)
        if len(parts) != 2:
            raise WorklistError(f"{path}: unparsed line {line!r}")
        fields[parts[0]] = parts[1]
    for key in ("level", "mode", "corner", "check", "failing_endpoints", "worst_ps"):
        if key not in fields:
            raise WorklistError(f"{path}: no {key}")
    return fields


def read_session(folder, level, mode, corner):
    session = f"{level}_{mode}_{corner}"
    summary = read_summary(folder / f"{session}.txt")
    check = CORNERS[corner]
    if (summary["level"], summary["mode"], summary["corner"], summary["check"]) != (level, mode, corner, check):
        raise WorklistError(f"{session}.txt is for another session")
    path = folder / f"{session}.csv"
    if not path.is_file():
        raise WorklistError(f"{path} is missing")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise WorklistError(f"{path}: header {reader.fieldnames}, expected {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                raise WorklistError(f"{path}:{number}: {len(COLUMNS)} fields expected")
            if (row["level"], row["mode"], row["corner"], row["check"]) != (level, mode, corner, check):
                raise WorklistError(f"{path}:{number}: row of another session")
            try:
                row["slack"] = float(row["slack_ps"])
            except ValueError:
                raise WorklistError(f"{path}:{number}: slack {row['slack_ps']!r} is not a number") from None
            if not math.isfinite(row["slack"]) or row["slack"] > 0:
                raise WorklistError(f"{path}:{number}: slack {row['slack']} ps is not negative")
            if not row["startpoint"] or not row["endpoint"]:
                raise WorklistError(f"{path}:{number}: no startpoint or endpoint")
            rows.append(row)
    ends = [row["endpoint"] for row in rows]
    if len(set(ends)) != len(ends):
        raise WorklistError(f"{path}: an endpoint is listed twice")
    if len(rows) != int(summary["failing_endpoints"]):
        raise WorklistError(f"{path}: {len(rows)} rows, the session counted {summary['failing_endpoints']}")
    return rows


def summarize(folder):
    table = []
    for level in LEVELS:
        for mode in MODES:
            for corner, check in CORNERS.items():
                rows = read_session(folder, level, mode, corner)
                groups = {}
                for row in rows:
                    try:
                        name = classify(row)
                    except WorklistError as error:
                        raise WorklistError(f"{level}_{mode}_{corner}.csv: {error}") from None
                    groups.setdefault(name, []).append(row)
                for name in CLASSES:
                    if name not in groups:
                        continue
                    members = groups[name]
                    worst = min(members, key=lambda row: row["slack"])
                    table.append({
                        "level": level, "mode": mode, "corner": corner, "check": check, "class": name,
                        "endpoints": len(members),
                        "wns_ps": f"{worst['slack']:.1f}",
                        "tns_ps": f"{sum(row['slack'] for row in members):.1f}",
                        "worst_startpoint": worst["startpoint"], "worst_endpoint": worst["endpoint"],
                    })
                if not rows:
                    table.append({
                        "level": level, "mode": mode, "corner": corner, "check": check, "class": "none",
                        "endpoints": 0, "wns_ps": "", "tns_ps": "", "worst_startpoint": "", "worst_endpoint": "",
                    })
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grade_worklist.py ENDS_FOLDER SUMMARY_CSV")
    folder, output = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        table = summarize(folder)
    except WorklistError as error:
        print(f"worklist: FAIL {error}")
        sys.exit(1)

    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=SUMMARY)
        writer.writeheader()
        writer.writerows(table)

    print(f"{'level':5} {'mode':5} {'corner':6} {'check':5} {'class':14} {'ends':>5} {'wns_ps':>8} {'tns_ps':>9}  worst path")
    for row in table:
        path = f"{row['worst_startpoint']} -> {row['worst_endpoint']}" if row["endpoints"] else ""
        print(f"{row['level']:5} {row['mode']:5} {row['corner']:6} {row['check']:5} {row['class']:14} "
              f"{row['endpoints']:>5} {row['wns_ps']:>8} {row['tns_ps']:>9}  {path}")
    total = sum(row["endpoints"] for row in table)
    print(f"worklist: {total} failing endpoints in {len(LEVELS) * len(MODES) * len(CORNERS)} sessions, "
          f"summary in {output}")


if __name__ == "__main__":
    main()
