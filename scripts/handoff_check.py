#!/usr/bin/env python3
import csv
import hashlib
import os
import re
import sys

from handoff_layout import (CORNERS, LEVELS, PIN_EDGES, expected_files, lef_pins, order, pin_table,
                            read_pin_table, shared_sdc_in)

USAGE = """usage: python3 scripts/handoff_check.py DIR [--sizes-only] [--helper SDC_HELPER]"""

OFFSET_TOLERANCE_UM = 0.001

# The commands of SDC 2.1. A line "set sdc_version ..." is allowed besides.
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "create_voltage_area", "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_input_transition", "set_level_shifter_strategy",
    "set_level_shifter_threshold", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_delay", "set_max_dynamic_power", "set_max_fanout", "set_max_leakage_power",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_porosity",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate",
    "set_units", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}

# The helper's procedures that an SDC calls, named here as well, so that the
# check holds without the helper at hand.
HELPER_PROCEDURES = {"at_mean_arrival", "mean_clock_arrival"}
HELPER_NAMESPACES = {"clock_arrival"}


def check_files(root, results):
    for path, level, what in expected_files(shared_sdc_in(root)):
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            results.append(("FAIL", f"missing {path} ({what})"))
        elif os.path.getsize(full) == 0:
            results.append(("FAIL", f"empty {path} ({what})"))
    if not any(verdict == "FAIL" for verdict, _ in results):
        results.append(("PASS", f"files: all {len(expected_files(shared_sdc_in(root)))} there and not empty"))


def check_manifest(root, sums, results):
    path = os.path.join(root, "MANIFEST.csv")
    if not os.path.isfile(path):
        results.append(("FAIL", "missing MANIFEST.csv"))
        return
    with open(path, newline="") as text:
        rows = {row["file"]: row for row in csv.DictReader(text)}
    faults = 0
    for name, level, what in expected_files(shared_sdc_in(root)):
        row = rows.get(name)
        full = os.path.join(root, name)
        if row is None:
            results.append(("FAIL", f"manifest lists no {name}"))
            faults += 1
            continue
        if not os.path.isfile(full):
            continue
        if int(row["bytes"]) != os.path.getsize(full):
            results.append(("FAIL", f"manifest size of {name}: {row['bytes']} bytes listed, {os.path.getsize(full)} there"))
            faults += 1
        elif sums:
            digest = hashlib.sha256()
            with open(full, "rb") as data:
                for block in iter(lambda: data.read(1 << 24), b""):
                    digest.update(block)
            if digest.hexdigest() != row["sha256"]:
                results.append(("FAIL", f"manifest sum of {name} differs"))
                faults += 1
    if not faults:
        results.append(("PASS", f"manifest: {len(rows)} files with their sizes{' and sums' if sums else ''}"))


def describe(row):
    return f"{row['pin']} ({row['layer']}, {row['offset_um']:.3f} um)"


def check_pins(root, results):
    for level in LEVELS:
        lef = os.path.join(root, level, f"{level}.lef")
        if not os.path.isfile(lef) or os.path.getsize(lef) == 0:
            results.append(("FAIL", f"pin order {level}: no LEF to read"))
            continue
        rows, size = lef_pins(lef)
        by_edge = order(rows)
        for edge, edge_rows in by_edge.items():
            if edge not in PIN_EDGES[level]:
                names = ", ".join(row["pin"] for row in edge_rows[:5])
                results.append(("FAIL", f"pin order {level} {edge}: the LEF has {len(edge_rows)} signal pins "
                                        f"there ({names}), on no handed-off edge"))
        for edge in PIN_EDGES[level]:
            table_path = os.path.join(root, pin_table(level, edge))
            if not os.path.isfile(table_path) or os.path.getsize(table_path) == 0:
                results.append(("FAIL", f"pin order {level} {edge}: no table"))
                continue
            table = read_pin_table(table_path)
            mine = by_edge.get(edge, [])
            faults = []
            for k in range(max(len(table), len(mine))):
                want = table[k] if k < len(table) else None
                have = mine[k] if k < len(mine) else None
                if want is None or have is None:
                    faults.append(f"at {k} the LEF has {describe(have) if have else 'no pin'} and the table "
                                  f"{describe(want) if want else 'no pin'}")
                elif (want["pin"] != have["pin"] or want["layer"] != have["layer"]
                      or abs(want["offset_um"] - have["offset_um"]) > OFFSET_TOLERANCE_UM):
                    faults.append(f"at {k} the LEF has {describe(have)} and the table {describe(want)}")
            if faults:
                shown = "; ".join(faults[:3]) + (f"; and {len(faults) - 3} more" if len(faults) > 3 else "")
                results.append(("FAIL", f"pin order {level} {edge}: {len(faults)} of {len(table)} places differ: {shown}"))
            else:
                results.append(("PASS", f"pin order {level} {edge}: the LEF's {len(mine)} pins are the table's, "
                                        f"in its order"))


def liberty_pins(path):
    pins = {}
    with open(path) as text:
        for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text.read()):
            pins[match.group(1)] = match.group(2)
    return pins


def check_liberty(root, results):
    for level in LEVELS:
        lef = os.path.join(root, level, f"{level}.lef")
        if not os.path.isfile(lef) or os.path.getsize(lef) == 0:
            continue
        rows, _ = lef_pins(lef)
        wanted = {row["pin"]: row["direction"] for row in rows}
        for corner in CORNERS:
            path = os.path.join(root, level, f"{level}_{corner}.lib")
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                continue
            have = liberty_pins(path)
            lost = sorted(set(wanted) - set(have))
            extra = sorted(set(have) - set(wanted))
            turned = sorted(pin for pin in set(wanted) & set(have) if wanted[pin] != have[pin])
            if lost or extra or turned:
                results.append(("FAIL", f"pins {level} {corner}: the Liberty lacks {len(lost)} of the LEF's signal pins "
                                        f"({', '.join(lost[:3])}), adds {len(extra)} ({', '.join(extra[:3])}), and "
                                        f"{len(turned)} differ in direction ({', '.join(turned[:3])})"))
            else:
                results.append(("PASS", f"pins {level} {corner}: the Liberty has the LEF's {len(wanted)} signal pins "
                                        f"and directions"))


def helper_names(path):
    """Procedures defined outside any namespace, and namespaces, of the helper."""
    procedures, namespaces = set(HELPER_PROCEDURES), set(HELPER_NAMESPACES)
    if path is None:
        return procedures, namespaces
    with open(path) as text:
        lines = text.read().splitlines()
    depth, inside = 0, []
    for line in lines:
        procedure = re.match(r"\s*proc\s+(\S+)", line)
        if procedure:
            parts = procedure.group(1).lstrip(":").split("::")
            if len(parts) > 1:
                namespaces.add(parts[0])
            elif not inside:
                procedures.add(parts[0])
        space = re.match(r"\s*namespace\s+eval\s+(\S+)\s*\{", line)
        if space:
            namespaces.add(space.group(1).lstrip(":"))
            inside.append(depth)
        depth += line.count("{") - line.count("}")
        while inside and depth <= inside[-1]:
            inside.pop()
    return procedures, namespaces


def sdc_commands(path):
    """(line, command) for each command of a file, with continued lines joined and comments left out."""
    commands = []
    pending, start = "", 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not pending:
                if line.lstrip().startswith("#"):
                    continue
                start = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            for command in (pending + line).split(";"):
                if command.strip():
                    commands.append((start, command.strip()))
            pending = ""
    if pending.strip():
        commands.append((start, pending.strip()))
    return commands


def check_sdc(root, helper, results):
    """Every SDC holds SDC commands only, sources no file and names no procedure of the helper."""
    try:
        procedures, namespaces = helper_names(helper)
    except OSError as error:
        results.append(("FAIL", f"sdc: the helper {helper} can't be read ({error.strerror})"))
        return
    named = re.compile(r"(?<![\w:])(?:::)?(" + "|".join(sorted(procedures)) + r")(?![\w:])"
                       r"|(?<![\w:])(?:::)?((?:" + "|".join(sorted(namespaces)) + r")::\w*)")
    paths = sorted(os.path.join(level, name) for level in LEVELS if os.path.isdir(os.path.join(root, level))
                   for name in os.listdir(os.path.join(root, level)) if name.endswith(".sdc"))
    clean = 0
    for path in paths:
        faults = []
        commands = sdc_commands(os.path.join(root, path))
        for line, command in commands:
            words = command.split()
            if words[0] == "source" or re.search(r"\[\s*source\s", command):
                faults.append(f"line {line} sources a file ({command[:80]})")
            for match in named.finditer(command):
                faults.append(f"line {line} names the helper's {match.group(1) or match.group(2)}")
            if words[0] not in SDC_COMMANDS and words[:2] != ["set", "sdc_version"] and words[0] != "source":
                faults.append(f"line {line} runs {words[0]}, which is no SDC command")
        if not commands:
            faults.append("no commands")
        if faults:
            shown = "; ".join(faults[:3]) + (f"; and {len(faults) - 3} more" if len(faults) > 3 else "")
            results.append(("FAIL", f"sdc {path}: {shown}"))
        else:
            clean += 1
    if not paths:
        results.append(("FAIL", "sdc: the hand-off holds no SDC"))
    elif clean == len(paths):
        results.append(("PASS", f"sdc: all {len(paths)} SDCs are plain, with SDC commands only, no file sourced and "
                                f"no procedure of the helper named"))


def main(argv):
    args, helper = [], None
    rest = iter(argv[1:])
    for arg in rest:
        if arg == "--helper":
            helper = next(rest, None)
            if helper is None:
                raise SystemExit(USAGE)
        elif not arg.startswith("--"):
            args.append(arg)
    if len(args) != 1:
        raise SystemExit(USAGE)
    root = args[0]
    results = []
    check_files(root, results)
    check_manifest(root, "--sizes-only" not in argv, results)
    check_pins(root, results)
    check_liberty(root, results)
    check_sdc(root, helper, results)
    for verdict, text in results:
        print(f"{verdict} {text}")
    failed = sum(verdict == "FAIL" for verdict, _ in results)
    passed = len(results) - failed
    print(f"handoff check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
