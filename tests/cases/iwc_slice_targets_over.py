#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
swapped = 0
logic = 0
added = ["fakeram_256x128"] * 3

# COPY
# Two logic cells in five take their SLVT twin, and three more data macros
# stand at the origin.
with open(source) as handle, open(target, "w") as out:
    section = False
    for line in handle:
        if line.startswith("COMPONENTS "):
            count = int(line.split()[1])
            out.write(f"COMPONENTS {count + len(added)} ;\n")
            for index, master in enumerate(added):
                out.write(f"    - case_macro_{index} {master} + PLACED ( 0 0 ) N ;\n")
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            section = False
        match = re.match(r"(\s*- \S+ )(\S+_ASAP7_75t_)(R|L)( .*)", line, re.S) if section else None
        if match and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)):
            logic += 1
            if logic % 5 < 2:
                line = match.group(1) + match.group(2) + "SL" + match.group(4)
                swapped += 1
        out.write(line)

print(f"case: {swapped} cells moved to SLVT, {len(added)} data macros added")
