#!/usr/bin/env python3
import csv
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: flat_compare.py BUDGET_BEFORE.tcl BUDGET_AFTER.tcl BEFORE_FOLDER AFTER_FOLDER OUT.csv")
budget_before, budget_after, before, after, target = sys.argv[1:]


# BUDGETS
def budget(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([a-z_]+)\*?\s+(input|output)\s+(\d+)\s*$", line)
            if match:
                found[match.group(1)] = (match.group(2), int(match.group(3)))
    if not found:
        sys.exit(f"{path} holds no budget line")
    return found


# PORT TABLES
# The worst slack of each port over both modes and every context, in ps:
# setup from the SS tables and hold from the FF tables. A port with no timed
# path (scan_en under case analysis) has an empty slack.
def worst(folder, level):
    found = {}
    for corner, check in (("ss", "setup"), ("ff", "hold")):
        for mode in ("func", "shift"):
            path = f"{folder}/{level}_{mode}_{corner}.csv"
            rows = 0
            with open(path) as handle:
                for row in csv.DictReader(handle):
                    if row["setup_or_hold"] != check:
                        continue
                    rows += 1
                    if row["slack_ns"] == "":
                        continue
                    slack = 1000 * float(row["slack_ns"])
                    key = (row["port"], check)
                    if key not in found or slack < found[key][0]:
                        found[key] = (slack, row["instance"], mode)
            if rows == 0:
                sys.exit(f"{path} holds no {check} slack")
    return found


old_budget = budget(budget_before)
new_budget = budget(budget_after)
if set(old_budget) != set(new_budget):
    sys.exit("the two budget tables name different ports")
tables = {(level, when): worst(folder, level)
          for level in ("flat", "slice") for when, folder in (("before", before), ("after", after))}

rows = []
for port, (direction, delay) in old_budget.items():
    row = {"port": port, "direction": direction, "budget_before_ps": delay, "budget_after_ps": new_budget[port][1]}
    for level in ("flat", "slice"):
        for check in ("setup", "hold"):
            for when in ("before", "after"):
                value = tables[(level, when)].get((port, check))
                row[f"{level}_{check}_{when}_ps"] = f"{value[0]:.1f}" if value else ""
            value = tables[(level, "after")].get((port, check))
            if level == "flat" and value:
                row[f"flat_{check}_after_context"] = f"{value[1]} {value[2]}"
    rows.append(row)

columns = ["port", "direction", "budget_before_ps", "budget_after_ps",
           "flat_setup_before_ps", "flat_setup_after_ps", "flat_setup_after_context",
           "flat_hold_before_ps", "flat_hold_after_ps", "flat_hold_after_context",
           "slice_setup_before_ps", "slice_setup_after_ps", "slice_hold_before_ps", "slice_hold_after_ps"]
with open(target, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns)
    writer.writeheader()
    writer.writerows(rows)

negative = [f"{row['port']} {column}" for row in rows for column in columns
            if column.endswith("after_ps") and column.startswith("flat") and row[column].startswith("-")]
for row in rows:
    print(f"{row['port']:16} {row['budget_before_ps']:>4} -> {row['budget_after_ps']:>4} ps"
          f"  flat setup {row['flat_setup_before_ps']:>7} -> {row['flat_setup_after_ps']:>7}"
          f"  hold {row['flat_hold_before_ps']:>6} -> {row['flat_hold_after_ps']:>6}")
if negative:
    sys.exit(f"flat: FAIL negative slack after the rebudget: {', '.join(negative)}")
