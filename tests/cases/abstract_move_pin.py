#!/usr/bin/env python3
"""Copy a LEF with the shapes of one pin moved along the edge by one step."""
import sys

if len(sys.argv) != 5:
    sys.exit("usage: abstract_move_pin.py IN.lef OUT.lef PIN STEP_UM")
source, target, pin, step = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
moved = 0
inside = False
lines = []
for line in open(source):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif words[:2] == ["END", pin]:
        inside = False
    elif inside and words and words[0] == "RECT":
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        line = f"        RECT  {x1 + step:.3f} {y1:.3f} {x2 + step:.3f} {y2:.3f} ;\n"
        moved += 1
    lines.append(line)
if not moved:
    sys.exit(f"abstract_move_pin: no shape of {pin} in {source}")
open(target, "w").writelines(lines)
print(f"abstract_move_pin: {moved} shapes of {pin} moved by {step} um")
