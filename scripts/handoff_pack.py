#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import sys

import handoff_budget
import handoff_flat
import handoff_pins
from handoff_layout import (CORNERS, FLAT_CORNERS, LEVELS, MODES, SDC_CORNERS, SPEF_CORNERS, expected_files,
                            pin_table, sdc_file)

USAGE = """usage: python3 scripts/handoff_pack.py sources SOURCES... [--layout-only]
       python3 scripts/handoff_pack.py flat-present SOURCES...
       python3 scripts/handoff_pack.py pack SOURCES... --out DIR"""

SLICE_INSTANCES = 8
RETIRED = ("iwc_slice/sdc.tcl", "iwc_top/sdc.tcl", "iwc_slice/iwc_slice_budget.tcl")


def made_by(kind):
    return {
        "final": "make signoff (iwc_slice-final, iwc_top-final)",
        "signoff": "make signoff (the sign-off run of the level)",
        "views": "make iwc_top-views",
        "flat": "make flat-timing (part of make signoff)",
        "plain": "make handoff-sdc (part of make handoff)",
        "project": "the repository",
    }[kind]


def plain_sdc(args, level, mode, corner):
    return f"{args.plain_sdc}/{level}_{mode}_{corner}.sdc"


def source_map(args, shared_sdc=()):
    """{hand-off path: (source path, made by)} for the copied files.

    A (level, mode) in shared_sdc hands off its SS file alone, as the SDC of
    every corner.
    """
    sources = {}
    finals = {"iwc_slice": args.slice_final, "iwc_top": args.top_final}
    signoffs = {"iwc_slice": args.slice_signoff, "iwc_top": args.top_signoff}
    for level in LEVELS:
        final = finals[level]
        sources[f"{level}/{level}.gds"] = (f"{final}/{level}.gds", "final")
        sources[f"{level}/{level}.v"] = (f"{final}/{level}.v", "final")
        views, kind = (final, "final") if level == "iwc_slice" else (args.top_views, "views")
        sources[f"{level}/{level}.lef"] = (f"{views}/{level}.lef", kind)
        for corner in CORNERS:
            sources[f"{level}/{level}_{corner}.lib"] = (f"{views}/{level}_{corner}.lib", kind)
        for corner in SPEF_CORNERS:
            sources[f"{level}/{level}_{corner}.spef"] = (f"{signoffs[level]}/parasitics/{corner}.spef", "signoff")
        for mode in MODES:
            if (level, mode) in shared_sdc:
                sources[sdc_file(level, mode)] = (plain_sdc(args, level, mode, SDC_CORNERS[0]), "plain")
                continue
            for corner in SDC_CORNERS:
                sources[sdc_file(level, mode, corner)] = (plain_sdc(args, level, mode, corner), "plain")
    for mode in MODES:
        for corner in FLAT_CORNERS:
            name = f"flat_{mode}_{corner}"
            sources[f"flat/{name}.txt"] = (f"{args.flat_tables}/{name}.txt", "flat")
            sources[f"flat/{name}.csv"] = (f"{args.flat_tables}/{name}.csv", "flat")
            sources[f"flat/{name}.log"] = (f"{args.flat_logs}/{name}.log", "flat")
    return sources


def read_only_sources(args):
    """Files read but not handed off as they are."""
    return {
        "iwc_slice final DEF": (f"{args.slice_final}/iwc_slice.def", "final"),
        "iwc_top final DEF": (f"{args.top_final}/iwc_top.def", "final"),
        "iwc_slice final database (read for the plain SDC)": (f"{args.slice_final}/iwc_slice.odb", "final"),
        "iwc_top final database (read for the plain SDC)": (f"{args.top_final}/iwc_top.odb", "final"),
        "iwc_slice final SPEF (flow's, read by flat timing)": (f"{args.slice_final}/iwc_slice.spef", "final"),
        "iwc_top final SPEF (flow's, read by flat timing)": (f"{args.top_final}/iwc_top.spef", "final"),
        "iwc_slice sign-off report": (f"{args.slice_signoff}/report.json", "signoff"),
        "iwc_top sign-off report": (f"{args.top_signoff}/report.json", "signoff"),
    }


def missing(entries):
    faults = []
    for name, (path, kind) in entries:
        if not os.path.isfile(path):
            faults.append(f"handoff: missing {path} ({name}; made by {made_by(kind)})")
        elif os.path.getsize(path) == 0:
            faults.append(f"handoff: empty {path} ({name}; made by {made_by(kind)})")
    return faults


def check_sources(args, layout_only):
    entries = list(source_map(args).items()) + list(read_only_sources(args).items())
    if layout_only:
        entries = [(name, source) for name, source in entries if source[1] not in ("views", "flat", "plain")]
    faults = missing(entries)
    for fault in faults:
        print(fault)
    if faults:
        print(f"handoff: {len(faults)} source files missing or empty; make handoff rebuilds none of them")
    return not faults


def flat_present(args):
    entries = [(name, source) for name, source in source_map(args).items() if source[1] == "flat"]
    faults = missing(entries)
    for fault in faults:
        print(fault)
    return not faults


# CONSISTENCY
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_names(path):
    """Instances and scalar nets of a flat netlist, without escapes."""
    nets, instances = set(), set()
    declaration = re.compile(r"^\s*(?:wire|input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\S+?)\s*;")
    instance = re.compile(r"^\s*\S+\s+(\\\S+|[^\s(]+)\s+\(\.")
    with open(path) as text:
        for line in text:
            match = declaration.match(line)
            if match:
                if not match.group(1):
                    nets.add(match.group(2).lstrip("\\"))
                continue
            match = instance.match(line)
            if match:
                instances.add(match.group(1).lstrip("\\"))
    return nets, instances


def spef_names(path):
    names = set()
    with open(path) as text:
        in_map = False
        for line in text:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                    break
                parts = line.split()
                if len(parts) == 2:
                    names.add(parts[1].replace("\\", ""))
    return names


def check_parasitics(args, level, final, signoff, netlist, faults, notes):
    """Sign-off's extraction must be of the final layout handed off."""
    spef = f"{signoff}/parasitics/SS.spef"
    nets, instances = netlist
    names = spef_names(spef)
    lost_instances = sorted(instances - names)
    lost_nets = sorted(nets - names)
    if lost_instances or lost_nets:
        faults.append(f"handoff: {spef} is not of the final {level}: {len(lost_instances)} instances "
                      f"({', '.join(lost_instances[:4])}) and {len(lost_nets)} nets ({', '.join(lost_nets[:4])}) "
                      f"of {final}/{level}.v are not in it")
    for corner in SPEF_CORNERS[1:]:
        other = f"{signoff}/parasitics/{corner}.spef"
        if os.path.getsize(other) != os.path.getsize(spef):
            notes.append(f"{level}: {other} differs in size from SS.spef")
    report_path = f"{signoff}/report.json"
    report = json.load(open(report_path))
    inputs = report.get("inputs", {})
    def_sum = sha256(f"{final}/{level}.def")
    named = {path: value for path, value in inputs.items() if path.endswith(f"/{level}.def")}
    if not named:
        faults.append(f"handoff: {report_path} names no {level}.def among its inputs")
    elif def_sum not in named.values():
        faults.append(f"handoff: the sign-off run in {signoff} was of another layout: {', '.join(named)} has another "
                      f"sum than {final}/{level}.def; run its sign-off again, or point the hand-off at the run of "
                      f"this layout")
    notes.append(f"{level}: sign-off run {signoff} verdict {report.get('verdict')}, on the DEF handed off")
    return inputs


def check_top_inputs(args, top_inputs, faults):
    """The top's sign-off read the slice views that are handed off."""
    for name in ["iwc_slice.lef", "iwc_slice.gds"] + [f"iwc_slice_{corner}.lib" for corner in CORNERS]:
        named = {path: value for path, value in top_inputs.items() if path.endswith("/" + name)}
        if not named:
            continue
        mine = sha256(f"{args.slice_final}/{name}")
        if mine not in named.values():
            faults.append(f"handoff: the top's sign-off read another {name} than {args.slice_final}/{name}")


def check_views(args, faults):
    """The top's views are no older than the layout and extraction they are written from."""
    for view in ["iwc_top.lef"] + [f"iwc_top_{corner}.lib" for corner in CORNERS]:
        path = f"{args.top_views}/{view}"
        for source in (f"{args.top_final}/iwc_top.odb", f"{args.top_final}/iwc_top.spef"):
            if os.path.getmtime(path) < os.path.getmtime(source):
                faults.append(f"handoff: {path} is older than {source}; make iwc_top-views writes it again")


def check_plain(args, faults):
    """The plain SDC is no older than the final database it was resolved on."""
    finals = {"iwc_slice": f"{args.slice_final}/iwc_slice.odb", "iwc_top": f"{args.top_final}/iwc_top.odb"}
    for level in LEVELS:
        for mode in MODES:
            for corner in SDC_CORNERS:
                path = plain_sdc(args, level, mode, corner)
                if os.path.getmtime(path) < os.path.getmtime(finals[level]):
                    faults.append(f"handoff: {path} is older than {finals[level]}; make handoff-sdc writes it again")


def shared_sdc(args):
    """The (level, mode) pairs whose plain SDC is the same at every corner, comments aside."""
    shared = set()
    for level in LEVELS:
        for mode in MODES:
            texts = set()
            for corner in SDC_CORNERS:
                with open(plain_sdc(args, level, mode, corner)) as text:
                    texts.add(tuple(line for line in text if not line.startswith("#")))
            if len(texts) == 1:
                shared.add((level, mode))
    return shared


def check_flat(args, netlists, faults):
    """Flat timing ran on the final netlists handed off, and after their extraction."""
    top_instances = len(netlists["iwc_top"][1]) - SLICE_INSTANCES
    slice_instances = len(netlists["iwc_slice"][1])
    newest = max(os.path.getmtime(path) for path in (
        f"{args.top_final}/iwc_top.v", f"{args.top_final}/iwc_top.spef",
        f"{args.slice_final}/iwc_slice.v", f"{args.slice_final}/iwc_slice.spef"))
    for mode in MODES:
        for corner in FLAT_CORNERS:
            report = open(f"{args.flat_tables}/flat_{mode}_{corner}.txt").read()
            match = re.search(r"^(\d+) cells of the top's own, (\d+) in each of (\d+) slice instances", report, re.M)
            if not match:
                faults.append(f"handoff: {args.flat_tables}/flat_{mode}_{corner}.txt gives no cell counts")
                continue
            counts = tuple(int(value) for value in match.groups())
            if counts != (top_instances, slice_instances, SLICE_INSTANCES):
                faults.append(f"handoff: flat timing {mode} at {corner} counted {counts[0]} top and {counts[1]} slice "
                              f"cells, the final netlists hold {top_instances} and {slice_instances}; "
                              f"make flat-timing runs it again")
            log = f"{args.flat_logs}/flat_{mode}_{corner}.log"
            if os.path.getmtime(log) < newest:
                faults.append(f"handoff: {log} is older than the final netlists or SPEFs; make flat-timing runs it again")


# PACKING
def copy(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.isfile(target) and not os.path.islink(target):
        a, b = os.stat(source), os.stat(target)
        if a.st_size == b.st_size and int(a.st_mtime) == int(b.st_mtime):
            return False
    shutil.copy2(source, target)
    return True


def pack(args):
    if not check_sources(args, layout_only=False):
        return 1
    faults, notes = [], []
    netlists = {"iwc_slice": netlist_names(f"{args.slice_final}/iwc_slice.v"),
                "iwc_top": netlist_names(f"{args.top_final}/iwc_top.v")}
    check_parasitics(args, "iwc_slice", args.slice_final, args.slice_signoff, netlists["iwc_slice"], faults, notes)
    top_inputs = check_parasitics(args, "iwc_top", args.top_final, args.top_signoff, netlists["iwc_top"], faults,
                                  notes)
    check_top_inputs(args, top_inputs, faults)
    check_views(args, faults)
    check_plain(args, faults)
    check_flat(args, netlists, faults)
    for fault in faults:
        print(fault)
    if faults:
        print(f"handoff: {len(faults)} sources are not of the final layouts; nothing was packed")
        return 1

    out = args.out
    shared = shared_sdc(args)
    for level in LEVELS:
        for mode in MODES:
            form = "is the same at SS and FF and handed off once" if (level, mode) in shared else "differs by corner"
            notes.append(f"{level}: the plain SDC of mode {mode} {form}")
    sources = source_map(args, shared)

    # An earlier packing may have left SDCs of another form, or the helper and
    # budget that they sourced, so those go first.
    stale = list(RETIRED)
    for level in LEVELS:
        for mode in MODES:
            stale += [sdc_file(level, mode, corner) for corner in (None,) + SDC_CORNERS]
    for path in stale:
        if path not in sources and os.path.lexists(f"{out}/{path}"):
            os.remove(f"{out}/{path}")
    copied = current = 0
    for target, (source, kind) in sources.items():
        if copy(source, f"{out}/{target}"):
            copied += 1
        else:
            current += 1
    print(f"handoff: {copied} files copied, {current} already up to date")

    for level, definition in (("iwc_slice", f"{args.slice_final}/iwc_slice.def"),
                              ("iwc_top", f"{args.top_final}/iwc_top.def")):
        written, size = handoff_pins.write_tables(level, definition, out)
        for path, count in written:
            print(f"handoff: {count} pins in {path}")
    handoff_budget.main(["handoff_budget.py", f"{args.constraints}/iwc_slice_budget.tcl",
                         f"{args.constraints}/iwc_slice_func.sdc", f"{args.constraints}/iwc_slice_shift.sdc",
                         f"{out}/{pin_table('iwc_slice', 'west')}", f"{out}/iwc_slice/iwc_slice_budget.csv",
                         f"{out}/iwc_slice/iwc_slice_budget.rst"])
    handoff_flat.main(["handoff_flat.py", args.flat_tables, args.flat_logs, f"{out}/flat/flat_summary.txt"])

    listed = expected_files(shared)
    generated = {path for path, _, _ in listed} - set(sources)
    with open(f"{out}/SOURCES.txt", "w") as text:
        text.write("Sources of this hand-off (scripts/handoff_pack.py)\n\n")
        for key, value in vars(args).items():
            if key not in ("command", "layout_only"):
                text.write(f"{key:14} {value}\n")
        text.write("\n" + "\n".join(notes) + "\n")
        text.write("\nSPEF: sign-off's own extraction of each final layout (SIGNOFF/parasitics/SS.spef and FF.spef).\n"
                   "Liberty of the top: written from the flow's extraction of the same layout (make iwc_top-views),\n"
                   f"as the slice's are. SDC: {args.constraints}/LEVEL_MODE.sdc read on the final database and SPEF at\n"
                   "each corner, with the reference registers of the port delays picked there, and written back\n"
                   "as plain SDC (make handoff-sdc).\n")
    with open(f"{out}/MANIFEST.csv", "w", newline="") as manifest:
        writer = csv.writer(manifest)
        writer.writerow(["file", "level", "what", "source", "bytes", "sha256"])
        for path, level, what in listed:
            if path in sources:
                origin = sources[path][0]
            else:
                origin = "written by make handoff"
            full = f"{out}/{path}"
            writer.writerow([path, level, what, origin, os.path.getsize(full), sha256(full)])
    print(f"handoff: {len(listed)} files listed in {out}/MANIFEST.csv; {len(generated)} written here")
    for note in notes:
        print(f"handoff: {note}")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["sources", "flat-present", "pack"])
    for name in ("slice-final", "top-final", "top-views", "slice-signoff", "top-signoff", "flat-tables",
                 "flat-logs", "constraints", "plain-sdc"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--out")
    parser.add_argument("--layout-only", action="store_true")
    args = parser.parse_args(argv[1:])
    if args.command == "sources":
        return 0 if check_sources(args, args.layout_only) else 1
    if args.command == "flat-present":
        return 0 if flat_present(args) else 1
    if not args.out:
        parser.error("pack needs --out")
    return pack(args)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
