#!/usr/bin/env python3
import argparse
import csv
import re
import sys

USAGE = """usage: python3 scripts/handoff_port_arcs.py --views DIR --flat DIR --tables DIR --tolerance PS --out FILE.rst"""

OUTPUT_LOAD_FF = 4.0


def liberty_groups(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indexes = {k: [float(v) for v in values.split(",")]
                   for k, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[match.group(1)] = {"variables": dict(variables), "indexes": indexes}
    return templates


def pin_group(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        start = text.find(f"pin({pin})")
    if start < 0:
        return None
    depth = 0
    for k in range(text.index("{", start), len(text)):
        if text[k] == "{":
            depth += 1
        elif text[k] == "}":
            depth -= 1
            if depth == 0:
                return text[start:k + 1]
    return None


def timing_groups(group):
    """Each timing() group of a pin: related pin, type and its tables."""
    found = []
    for match in re.finditer(r"timing\(\)\s*\{", group):
        depth = 0
        k = match.end() - 1
        for k in range(match.end() - 1, len(group)):
            if group[k] == "{":
                depth += 1
            elif group[k] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = group[match.end():k]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        tables = {}
        for table in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\s*\((.*?)\)\s*;", body, re.S):
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", table.group(3))]
            tables[table.group(1)] = (table.group(2), rows)
        found.append({"related": related.group(1).strip() if related else None,
                      "type": kind.group(1) if kind else "combinational", "tables": tables,
                      "early": "sdf_cond" in body})
    return found


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    for k in range(len(xs) - 1):
        if x <= xs[k + 1] or k == len(xs) - 2:
            x0, x1 = xs[k], xs[k + 1]
            return ys[k] + (ys[k + 1] - ys[k]) * (x - x0) / (x1 - x0)
    return ys[-1]


def table_value(templates, template, rows, at):
    """Value of a table at {variable: value}; variables not given take their first index."""
    if template == "scalar":
        return rows[0][0]
    spec = templates[template]
    names = spec["variables"]
    index_1 = spec["indexes"].get("1", [0.0])
    index_2 = spec["indexes"].get("2")
    x1 = at.get(names.get("1"), index_1[0])
    if index_2 is None:
        return interpolate(index_1, rows[0], x1)
    x2 = at.get(names.get("2"), index_2[0])
    column = [interpolate(index_2, row, x2) for row in rows]
    return interpolate(index_1, column, x1)


def liberty_arc(text, templates, port, clock, arc):
    group = pin_group(text, port)
    if group is None:
        return None, "no pin"
    wanted = {"setup": ("setup_rising",), "hold": ("hold_rising",),
              "clock_to_output_max": ("rising_edge",), "clock_to_output_min": ("rising_edge",)}[arc]
    # The timing model gives early values in groups with an sdf_cond, late
    # ones in plain groups.
    early = arc == "clock_to_output_min"
    candidates = [timing for timing in timing_groups(group)
                  if timing["related"] == clock and timing["type"] in wanted]
    if early and any(timing["early"] for timing in candidates):
        candidates = [timing for timing in candidates if timing["early"]]
    else:
        candidates = [timing for timing in candidates if not timing["early"]]
    for timing in candidates:
        if arc.startswith("clock_to_output"):
            names = ("cell_rise", "cell_fall")
            own = re.search(r"^\s*capacitance\s*:\s*([\d.]+)\s*;", group, re.M)
            load = OUTPUT_LOAD_FF + (float(own.group(1)) if own else 0.0)
            at = {"total_output_net_capacitance": load, "input_net_transition": 0.0}
        else:
            names = ("rise_constraint", "fall_constraint")
            at = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        values = [table_value(templates, *timing["tables"][name], at) for name in names if name in timing["tables"]]
        if not values:
            continue
        pick = min if arc == "clock_to_output_min" else max
        return pick(values), timing["type"]
    return None, "no arc"


def flat_run_slack(tables, corner, port):
    """The flat run's least slack of a path from or to the port, from the logs' whole-design lines."""
    found = []
    for mode in ("func",):
        path = f"{tables}/flat_{mode}_{corner}.txt"
        try:
            text = open(path).read()
        except OSError:
            continue
        for check, slack, start, end in re.findall(r"^whole design\s+(setup|hold)\s+(-?[\d.]+) ns\s+(\S+) -> (\S+)$",
                                                   text, re.M):
            if start == port or end == port:
                found.append(f"{check} {float(slack) * 1000:+.1f} ps ({mode}, to {end})")
    return "; ".join(found)


def main(argv):
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv[1:])

    rows = []
    failed = []
    for corner in ("ss", "ff"):
        text = open(f"{args.views}/iwc_top_{corner.upper()}.lib").read()
        templates = liberty_groups(text)
        flat = {}
        with open(f"{args.flat}/flat_{corner}.csv", newline="") as table:
            for row in csv.DictReader(table):
                flat.setdefault((row["port"], row["clock"], row["arc"]), {})[row["derate"]] = row
        for (port, clock, arc), by_derate in flat.items():
            value, kind = liberty_arc(text, templates, port, clock, arc)
            figure = lambda derate: float(by_derate[derate]["flat_ps"]) if by_derate.get(derate, {}).get("flat_ps") else None
            plain, derated = figure("none"), figure("sdc")
            held = derated if arc in ("setup", "hold") else plain
            difference = None
            if value is None or held is None:
                verdict = "no arc" if value is None else "no flat path"
                if value is not None or held is not None:
                    failed.append(f"{corner} {port} {arc}: {verdict}")
            else:
                difference = value - held
                verdict = "within" if abs(difference) <= args.tolerance else "OUTSIDE"
                if verdict != "within":
                    failed.append(f"{corner} {port} {arc}: {difference:+.1f} ps")
            rows.append({"corner": corner.upper(), "port": port, "clock": clock, "arc": arc, "liberty": value,
                         "plain": plain, "derated": derated, "held": "derated" if arc in ("setup", "hold") else "plain",
                         "difference": difference, "verdict": verdict,
                         "run": flat_run_slack(args.tables, corner, port)})

    heads = ["Corner", "Port", "Clock", "Arc", "Liberty", "Flat", "Flat, derated", "Diff.", "Verdict"]

    def cell(row):
        number = lambda v: "" if v is None else f"{v:.1f}"
        return [row["corner"], row["port"], row["clock"], row["arc"].replace("clock_to_output", "clk-to-out"),
                number(row["liberty"]), number(row["plain"]) + ("*" if row["held"] == "plain" else ""),
                number(row["derated"]) + ("*" if row["held"] == "derated" else ""),
                "" if row["difference"] is None else f"{row['difference']:+.1f}", row["verdict"]]

    cells = [cell(row) for row in rows]
    widths = [max(len(heads[k]), *(len(c[k]) for c in cells)) for k in range(len(heads))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip() for line in cells]
    lines += [rule, ""]
    lines.append(f"Times in ps. Tolerance {args.tolerance:g} ps, against the flat figure marked *. Liberty at"
                 f" no slew on the clock and input, and {OUTPUT_LOAD_FF:g} fF beyond an output's own net.")
    for run in dict.fromkeys((row["corner"], row["port"], row["run"]) for row in rows if row["run"]):
        lines.append(f"Flat run, {run[0]}, {run[1]}: {run[2]}.")
    lines.append("")
    lines.append(f"{len(rows) - len(failed)} of {len(rows)} arcs within the tolerance"
                 + (f"; outside: {', '.join(failed)}" if failed else ""))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"handoff: FAIL {len(failed)} port arcs outside {args.tolerance:g} ps")
        return 1
    print("handoff: PASS port arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
