#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

# TARGETS
SLVT_SHARE = 32.0        # the specification's, percent of cells per level
UTILIZATION = 53.0       # the specification's, routed slice
UTILIZATION_BAND = 5.0   # the same band below the target as the floorplan check

SLVT = re.compile(r"_ASAP7_75t_SL$")


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LEF
def read_lefs(paths):
    """Size and class of every macro, and the size of every site, in microns."""
    masters = {}
    sites = {}
    for path in paths:
        current = None
        kind = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                current = words[1]
                kind = words[0]
                if kind == "MACRO":
                    masters[current] = {"class": "", "size": None}
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current and kind == "MACRO" and words[0] == "CLASS":
                masters[current]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif current and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[current]["size"] = size
                else:
                    sites[current] = size
    return masters, sites


# DEF
def read_def(path):
    """Units, rows, components and whether any signal net has wires."""
    design = {"units": None, "rows": [], "components": [], "routed": False}
    declared = None
    ended = False
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    declared = int(words[1])
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                if "ROUTED" in words:
                    design["routed"] = True
                continue
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise Unreadable(f"{path}: component line {' '.join(statement[:6])} not understood")
                design["components"].append((statement[1], statement[2]))
                statement = []
    if design["units"] is None or not design["components"]:
        raise Unreadable(f"{path}: no units or no components")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    if section is not None or len(design["components"]) != declared:
        raise Unreadable(f"{path}: {len(design['components'])} components read of {declared}, or a section left open")
    return design


def core_area(design, sites):
    """Area of the rows' bounding box, which is the core."""
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        site = row[2]
        if site not in sites:
            raise Unreadable(f"row {row[1]} stands on site {site}, which no LEF defines")
        x, y = int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = (int(row[11]), int(row[12])) if len(row) > 12 and row[10] == "STEP" else (0, 0)
        width, height = sites[site]
        x1 = x + (count_x - 1) * step_x + width * units
        y1 = y + (count_y - 1) * step_y + height * units
        boxes.append((x, y, x1, y1))
    if not boxes:
        raise Unreadable("the DEF has no rows")
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return (x1 - x0) * (y1 - y0) / units ** 2


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Targets of one level that sign-off does not measure.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--utilization", action="store_true", help="check utilization against the slice's target")
    options = parser.parse_args()

    results = []
    try:
        masters, sites = read_lefs(options.lef)
        design = read_def(options.def_file)
        unknown = sorted({master for _, master in design["components"] if master not in masters})
        if unknown:
            raise Unreadable(f"{len(unknown)} masters in the DEF are in no LEF, such as {unknown[0]}")

        # CELL COUNTS
        # Fill and decap cells (CORE SPACER) and well taps are left out of the
        # SLVT share, which counts the level's own logic cells, not its blocks.
        logic = 0
        slvt = 0
        cell_area = 0.0
        macro_area = 0.0
        for _, name in design["components"]:
            master = masters[name]
            width, height = master["size"]
            if master["class"].startswith("BLOCK"):
                macro_area += width * height
                continue
            if master["class"] == "CORE SPACER":
                continue
            cell_area += width * height
            if master["class"] == "CORE WELLTAP":
                continue
            logic += 1
            slvt += bool(SLVT.search(name))
        if not logic:
            raise Unreadable("the DEF has no logic cells")

        # SLVT SHARE
        share = 100.0 * slvt / logic
        results.append((f"{options.level}_slvt_share", f"{share:.1f}%", f"{SLVT_SHARE:.0f}%",
                        share <= SLVT_SHARE, f"{slvt} of {logic} cells"))

        # UTILIZATION
        # Cells with taps, and macros, over the core. Only a routed DEF gives
        # the figure itself, and a placed one is flagged as an estimate. The
        # figure is compared in whole percent, as the specification gives it.
        if options.utilization:
            core = core_area(design, sites)
            utilization = 100.0 * (cell_area + macro_area) / core
            stage = "routed" if design["routed"] else "placed, an estimate"
            ok = UTILIZATION - UTILIZATION_BAND <= round(utilization) <= UTILIZATION
            results.append((f"{options.level}_utilization", f"{utilization:.1f}%",
                            f"{UTILIZATION - UTILIZATION_BAND:.0f}%..{UTILIZATION:.0f}%", ok,
                            f"{stage}: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core:.0f} um2"))
    except (Unreadable, OSError, ValueError, IndexError, TypeError) as error:
        print(f"TARGET {options.level} unreadable - - FAIL ({error})")
        return 1

    for name, value, limit, ok, note in results:
        print(f"TARGET {name} {value} {limit} {'PASS' if ok else 'FAIL'} ({note})")
    return 0 if all(result[3] for result in results) else 1


if __name__ == "__main__":
    sys.exit(main())
