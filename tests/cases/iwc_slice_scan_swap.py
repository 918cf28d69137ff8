#!/usr/bin/env python3
import re
import sys

netlist, description, target = sys.argv[1:4]

# STAGES
# Stage 1000 of chain 0 and stage 2000 of chain 1, counted from scan_in
chains = []
with open(description) as handle:
    for line in handle:
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.strip())
flops = [chains[0][1000], chains[1][2000]]

# SWAP
with open(netlist) as handle:
    text = handle.read()
pins = []
for flop in flops:
    name = re.escape(flop)
    instance = re.search(r"\s\\?" + name + r"\s+\((.*?)\);", text, re.S)
    if not instance:
        sys.exit(f"case: no instance {flop}")
    pin = re.search(r"\.SI\(([^()]*)\)", instance.group(1))
    pins.append((instance.start(1) + pin.start(1), instance.start(1) + pin.end(1), pin.group(1)))
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(pins)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
with open(target, "w") as out:
    out.write(text)

print(f"case: SI of {flops[0]} (chain 0) and {flops[1]} (chain 1) swapped")
