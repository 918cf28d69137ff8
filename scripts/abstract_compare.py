#!/usr/bin/env python3
"""Compare the outline and pins of two LEF abstracts of one block.

usage: abstract_compare.py REFERENCE.lef CANDIDATE.lef MACRO

Passes only when both give the macro the same size and the same pins, each
with the same direction, use, layers and shapes.
"""
import re
import sys


def fail(message):
    sys.exit(f"abstract: FAIL {message}")


def read(path, macro):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[0] == "SIZE":
            match = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", line.strip())
            if not match:
                fail(f"{path}:{number}: unread size '{line.strip()}'")
            size = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
        elif pin is not None and words[:2] == ["END", pin]:
            pin = None
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            try:
                box = tuple(round(float(value), 4) for value in words[1:5])
            except ValueError:
                fail(f"{path}:{number}: unread shape '{line.strip()}'")
            pins[pin]["shapes"].add((layer, box))
    if not inside:
        fail(f"{path} holds no macro {macro}")
    if size is None or not pins:
        fail(f"{path}: macro {macro} has {'no size' if size is None else 'no pin'}")
    return size, pins


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    reference, candidate, macro = sys.argv[1:]
    size_a, pins_a = read(reference, macro)
    size_b, pins_b = read(candidate, macro)
    faults = []
    if size_a != size_b:
        faults.append(f"size {size_b[0]} x {size_b[1]} um, not {size_a[0]} x {size_a[1]}")
    for name in sorted(set(pins_a) - set(pins_b)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins_b) - set(pins_a)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                faults.append(f"pin {name} {key} {b[key]}, not {a[key]}")
        if a["shapes"] != b["shapes"]:
            moved = sorted(b["shapes"] - a["shapes"])[:2]
            faults.append(f"pin {name} shapes differ ({len(a['shapes'])} against {len(b['shapes'])}, "
                          f"first new: {moved})")
    for fault in faults:
        print(f"abstract: FAIL {fault}")
    if faults:
        sys.exit(1)
    shapes = sum(len(pin["shapes"]) for pin in pins_a.values())
    print(f"abstract: PASS {macro} {size_a[0]} x {size_a[1]} um, {len(pins_a)} pins, {shapes} shapes as in {reference}")


if __name__ == "__main__":
    main()
