#!/usr/bin/env python3
import csv
import os
import re

LEVELS = ("iwc_slice", "iwc_top")
CORNERS = ("SS", "TT", "FF")
SPEF_CORNERS = ("SS", "FF")
SDC_CORNERS = ("SS", "FF")
MODES = ("func", "shift")
FLAT_CORNERS = ("ss", "ff")
CONTEXTS = tuple(f"u_slice_{k}" for k in range(8))

# The edges whose pin order is handed off: the slice's spine edge, and the
# top's fabric and register edges.
PIN_EDGES = {"iwc_slice": ("west",), "iwc_top": ("south", "west")}
EDGES = ("south", "west", "north", "east")
PIN_FIELDS = ["index", "pin", "direction", "layer", "edge", "offset_um", "width_um"]

SUPPLY_USES = ("POWER", "GROUND")


def pin_table(level, edge):
    return f"{level}/{level}_pins_{edge}.csv"


def sdc_file(level, mode, corner=None):
    return f"{level}/{level}_{mode}_{corner}.sdc" if corner else f"{level}/{level}_{mode}.sdc"


def shared_sdc_in(root):
    """The (level, mode) pairs whose SDC is handed off once for every corner."""
    return {(level, mode) for level in LEVELS for mode in MODES
            if os.path.isfile(os.path.join(root, sdc_file(level, mode)))}


def expected_files(shared_sdc=()):
    """Every file of the hand-off, as (path under the hand-off, level, kind).

    A mode's SDC is one file a corner, or a single file for the (level, mode)
    pairs in shared_sdc, whose SDC is the same at every corner.
    """
    files = []
    for level in LEVELS:
        files.append((f"{level}/{level}.gds", level, "GDS, the final layout"))
        files.append((f"{level}/{level}.lef", level, "LEF abstract"))
        for corner in CORNERS:
            files.append((f"{level}/{level}_{corner}.lib", level, f"Liberty at {corner}"))
        files.append((f"{level}/{level}.v", level, "final netlist"))
        for corner in SPEF_CORNERS:
            files.append((f"{level}/{level}_{corner}.spef", level, f"SPEF at {corner}"))
        for mode in MODES:
            if (level, mode) in shared_sdc:
                files.append((sdc_file(level, mode), level, f"SDC of mode {mode}, every corner"))
                continue
            for corner in SDC_CORNERS:
                files.append((sdc_file(level, mode, corner), level, f"SDC of mode {mode} at {corner}"))
        for edge in PIN_EDGES[level]:
            files.append((pin_table(level, edge), level, f"pin order of the {edge} edge"))
    files.append(("iwc_slice/iwc_slice_budget.csv", "iwc_slice", "slice budget table"))
    files.append(("iwc_slice/iwc_slice_budget.rst", "iwc_slice", "slice budget table"))
    for mode in MODES:
        for corner in FLAT_CORNERS:
            name = f"flat/flat_{mode}_{corner}"
            files.append((f"{name}.txt", "flat", f"flat timing report, {mode} at {corner.upper()}"))
            files.append((f"{name}.csv", "flat", f"flat timing by port and context, {mode} at {corner.upper()}"))
            files.append((f"{name}.log", "flat", f"flat timing log, {mode} at {corner.upper()}"))
    files.append(("flat/flat_summary.txt", "flat", "one line per context at SS and FF"))
    files.append(("SOURCES.txt", "both", "where each part came from"))
    return files


def _edge_of(box, width, height):
    """The die edge that a pin shape touches, or None."""
    x0, y0, x1, y1 = box
    touches = []
    if x0 <= 0:
        touches.append("west")
    if x1 >= width:
        touches.append("east")
    if y0 <= 0:
        touches.append("south")
    if y1 >= height:
        touches.append("north")
    return touches[0] if len(touches) == 1 else None


def _edge_row(name, direction, layer, box, width, height, dbu):
    edge = _edge_of(box, width, height)
    x0, y0, x1, y1 = box
    if edge in ("south", "north"):
        offset, across = (x0 + x1) / 2, x1 - x0
    elif edge in ("west", "east"):
        offset, across = (y0 + y1) / 2, y1 - y0
    else:
        offset, across = None, None
    return {
        "pin": name,
        "direction": direction.lower(),
        "layer": layer,
        "edge": edge or "inside",
        "offset_um": None if offset is None else round(offset / dbu, 4),
        "width_um": None if across is None else round(across / dbu, 4),
    }


def order(rows):
    """Rows by edge, each in order along its edge (west to east, south to north)."""
    by_edge = {}
    for row in rows:
        by_edge.setdefault(row["edge"], []).append(row)
    for edge in by_edge:
        by_edge[edge].sort(key=lambda row: (row["offset_um"] if row["offset_um"] is not None else 0, row["pin"]))
        for index, row in enumerate(by_edge[edge]):
            row["index"] = index
    return by_edge


def def_pins(path):
    """Signal pins of a DEF with their edge, layer and offset, and the die size in um.

    Only the head of the file up to END PINS is read. A pin with several
    shapes is an error: every signal pin of both levels has one.
    """
    dbu = 1000.0
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as text:
        for line in text:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            stripped = line.strip()
            match = re.match(r"- (\S+) \+ NET (\S+)(.*)", stripped)
            if match:
                current = {"pin": match.group(1), "shapes": [], "place": None, "use": "SIGNAL",
                           "direction": "INPUT"}
                rest = match.group(3)
                use = re.search(r"\+ USE (\S+)", rest)
                if use:
                    current["use"] = use.group(1)
                direction = re.search(r"\+ DIRECTION (\S+)", rest)
                if direction:
                    current["direction"] = direction.group(1)
                pins.append(current)
                continue
            layer = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
            if layer and current is not None:
                current["shapes"].append((layer.group(1), [int(layer.group(k)) for k in range(2, 6)]))
                continue
            place = re.match(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
            if place and current is not None:
                current["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
    if die is None or not in_pins:
        raise ValueError(f"{path}: no DIEAREA or no PINS section")
    if die[0] != 0 or die[1] != 0:
        raise ValueError(f"{path}: the die does not start at the origin")
    width, height = die[2], die[3]
    rows = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1 or pin["place"] is None:
            raise ValueError(f"{path}: pin {pin['pin']} has {len(pin['shapes'])} shapes")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        px, py, orient = pin["place"]
        if orient != "N":
            raise ValueError(f"{path}: pin {pin['pin']} is placed {orient}; only N is read")
        box = (px + x0, py + y0, px + x1, py + y1)
        rows.append(_edge_row(pin["pin"], pin["direction"], layer, box, width, height, dbu))
    return rows, (width / dbu, height / dbu)


def lef_pins(path):
    """Signal pins of a LEF abstract (one macro) with their edge, layer and offset, and its size."""
    size = None
    pins = []
    current = None
    layer = None
    in_obs = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("SIZE "):
                numbers = re.findall(r"[-\d.]+", stripped)
                size = (float(numbers[0]), float(numbers[1]))
            elif stripped == "OBS":
                in_obs = True
            elif in_obs and stripped == "END":
                in_obs = False
            elif stripped.startswith("PIN "):
                current = {"pin": stripped.split()[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
                pins.append(current)
            elif current is not None and stripped == f"END {current['pin']}":
                current = None
            elif current is not None and stripped.startswith("DIRECTION "):
                current["direction"] = stripped.split()[1]
            elif current is not None and stripped.startswith("USE "):
                current["use"] = stripped.split()[1]
            elif stripped.startswith("LAYER "):
                layer = stripped.split()[1]
            elif current is not None and not in_obs and stripped.startswith("RECT "):
                numbers = [float(value) for value in re.findall(r"-?[\d.]+", stripped)]
                current["shapes"].append((layer, numbers[:4]))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    dbu = 1000.0
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    rows = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            rows.append({"pin": pin["pin"], "direction": pin["direction"].lower(), "layer": "several",
                         "edge": "inside", "offset_um": None, "width_um": None})
            continue
        layer_name, numbers = pin["shapes"][0]
        box = tuple(round(value * dbu) for value in numbers)
        rows.append(_edge_row(pin["pin"], pin["direction"], layer_name, box, width, height, dbu))
    return rows, size


def write_pin_table(path, rows):
    with open(path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=PIN_FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row[field] for field in PIN_FIELDS})


def read_pin_table(path):
    with open(path, newline="") as text:
        rows = list(csv.DictReader(text))
    for row in rows:
        row["index"] = int(row["index"])
        row["offset_um"] = float(row["offset_um"])
        row["width_um"] = float(row["width_um"])
    return rows
