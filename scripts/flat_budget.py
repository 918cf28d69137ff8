#!/usr/bin/env python3
import csv
import gzip
import math
import os
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: flat_budget.py BUDGET.tcl BITS_FOLDER PERIOD_PS OUT.csv")
budget_file, folder, period, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
STEP = 5  # ps, the grain of the proposed budget

# BUDGET AS IT STANDS
budget = {}
with open(budget_file) as handle:
    for line in handle:
        match = re.match(r"\s*([a-z_]+)\*?\s+(input|output)\s+(\d+)\s*$", line)
        if match:
            budget[match.group(1)] = (match.group(2), float(match.group(3)))
if not budget:
    sys.exit(f"{budget_file} holds no budget line")


# BIT TABLES
# The worst slack of each bit and check over the contexts, in ps, with the
# context that has it.
def worst_bits(name, check):
    found = {}
    path = f"{folder}/{name}"
    if not os.path.exists(path) and os.path.exists(path + ".gz"):
        path += ".gz"
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        for row in csv.DictReader(handle):
            if row["setup_or_hold"] != check:
                continue
            slack = 1000 * float(row["slack_ns"])
            key = (row["port"], row["bit"])
            if key not in found or slack < found[key][0]:
                found[key] = (slack, row["instance"])
    if not found:
        sys.exit(f"{folder}/{name} holds no {check} slack")
    return found


alone_setup = worst_bits("slice_func_ss_bits.csv", "setup")
flat_setup = worst_bits("flat_func_ss_bits.csv", "setup")
alone_hold = worst_bits("slice_func_ff_bits.csv", "hold")
flat_hold = worst_bits("flat_func_ff_bits.csv", "hold")

# PROPOSAL
# A bit's top side needs the port's delay less what the slice alone spares
# beyond the bit's worst context. The bit's flat slack is then split evenly,
# so each side keeps half of it against later layout changes. The port's top
# side gets the most that any bit asks for, rounded up to the grain, and the
# slice the rest of the period. A port untimed at SS in either run keeps its
# delay.
rows = []
for port, (direction, delay) in budget.items():
    row = {"port": port, "direction": direction, "budget_ps": f"{delay:.0f}"}
    needs = []
    for key in flat_setup:
        if key[0] == port and key in alone_setup:
            flat, instance = flat_setup[key]
            need = delay + alone_setup[key][0] - flat
            needs.append((need + max(flat, 0.0) / 2, need, key[1], instance))
    if needs:
        asked, need, bit, instance = max(needs)
        proposed = STEP * math.ceil(asked / STEP)
        spare = min(alone_setup[(port, needed_bit)][0] for _, _, needed_bit, _ in needs)
        flat = min(flat_setup[(port, needed_bit)][0] for _, _, needed_bit, _ in needs)
        row.update({
            "top_need_ps": f"{need:.1f}",
            "top_asked_ps": f"{asked:.1f}",
            "worst_bit": bit,
            "worst_context": instance,
            "proposed_ps": f"{proposed:.0f}",
            "change_ps": f"{proposed - delay:+.0f}",
            "slice_share_ps": f"{period - proposed:.0f}",
            "slice_alone_setup_ps": f"{spare:.1f}",
            "slice_setup_after_ps": f"{spare - (proposed - delay):.1f}",
            "flat_setup_ps": f"{flat:.1f}",
        })
    else:
        row.update({"proposed_ps": f"{delay:.0f}", "change_ps": "+0"})
    holds = [value for key, value in flat_hold.items() if key[0] == port]
    if holds:
        slack, instance = min(holds)
        row["flat_hold_ff_ps"] = f"{slack:.1f}"
        row["hold_context"] = instance
    holds = [value[0] for key, value in alone_hold.items() if key[0] == port]
    if holds:
        row["slice_alone_hold_ff_ps"] = f"{min(holds):.1f}"
    rows.append(row)

columns = ["port", "direction", "budget_ps", "top_need_ps", "top_asked_ps", "worst_bit", "worst_context", "proposed_ps",
           "change_ps", "slice_share_ps", "slice_alone_setup_ps", "slice_setup_after_ps", "flat_setup_ps",
           "slice_alone_hold_ff_ps", "flat_hold_ff_ps", "hold_context"]
with open(target, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns)
    writer.writeheader()
    writer.writerows(rows)

for row in rows:
    print(f"{row['port']:16} {row['direction']:6} {row['budget_ps']:>4} -> {row['proposed_ps']:>4} ps"
          f"  (top needs {row.get('top_need_ps', 'no path'):>6} at {row.get('worst_bit', '-')}"
          f" in {row.get('worst_context', '-')})")
