#!/usr/bin/env python3
import sys

if len(sys.argv) != 5 or sys.argv[3] not in ("scale", "drop"):
    sys.exit("usage: flat_spef_edit.py SPEF OUT scale FACTOR | drop EVERY")
source, target, edit, value = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# EDIT
# scale multiplies the total of each net and every value in its capacitance
# and resistance sections, coupling capacitance included. drop leaves out
# every n-th net whole.
nets = 0
edited = 0
section = None
keep = True
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            nets += 1
            keep = edit == "scale" or nets % int(value) != 0
            if edit == "scale":
                fields[2] = f"{float(fields[2]) * value:.6g}"
                line = " ".join(fields) + "\n"
            edited += edit == "scale" or not keep
        elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif edit == "scale" and section in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * value:.6g}"
            line = " ".join(fields) + "\n"
        if keep:
            out.write(line)
        if fields and fields[0] == "*END":
            keep = True

if not edited:
    sys.exit(f"{source}: no net edited")
print(f"{edited} of {nets} nets {'scaled' if edit == 'scale' else 'dropped'} into {target}")
