#!/usr/bin/env python3
"""Compare an ECO stage's count of rerouted nets with the frozen check's.

The frozen check counts a net whose wiring differs on any layer between the
start and final DEF, with touching pieces of one track joined. The stage logs
only its count, so its list is rebuilt from its edit DEF and reports, and it
must give the logged count.

usage: eco_rerouted.py START_DEF FINAL_DEF STAGE_DIR --lef TECH_LEF CELL_LEF... [--eco NAME] [--report REPORT_JSON]
"""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from multiprocessing import Pool
from pathlib import Path

PATHS = re.compile(r"\s(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+|NOSHIELD)|NEW)\s")
PATH_START = re.compile(r"\s*(\S+)( \d+)?(?: \+ SHAPE \S+| \+ MASK \d+)*([^+]*)")
TOKEN = re.compile(r"(RECT |VIRTUAL )?\(([^)]*)\)|(?:MASK|TAPERRULE) \S+|TAPER|(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTION = re.compile(r"^(VIAS|COMPONENTS|SPECIALNETS|NETS|FILLS) (\d+) ;")
KINDS = ("wire", "via", "patch")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "").replace("/", ".")


# LEF
def read_lefs(paths):
    layers, vias, outputs = [], {}, defaultdict(set)
    for path in paths:
        block = name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if not line[0].isspace():
                    block, name = (words[0], words[1]) if words[0] in ("LAYER", "VIA", "MACRO") and len(words) > 1 else (None, None)
                    if block == "VIA":
                        vias[name] = []
                elif block == "LAYER" and words[:2] in (["TYPE", "ROUTING"], ["TYPE", "CUT"]) and name not in layers:
                    layers.append(name)
                elif block == "VIA" and words[0] == "LAYER":
                    vias[name].append(words[1])
                elif block == "MACRO" and words[0] == "PIN":
                    pin = words[1]
                elif block == "MACRO" and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[name].add(pin)
    if not layers or not vias or not outputs:
        raise Unreadable("the LEF files give no layers, vias or cells")
    return layers, vias, outputs


# DEF
def joined(shapes):
    whole, last = [], {}
    for shape in sorted(shapes):
        what, x1, y1, x2, y2 = shape
        track = (what, "x", x1) if x1 == x2 else (what, "y", y1) if y1 == y2 else shape
        if track in last and whole[last[track]][3:] >= (x1, y1):
            whole[last[track]] = whole[last[track]][:3] + max(whole[last[track]][3:], (x2, y2))
        else:
            last[track] = len(whole)
            whole.append(shape)
    return whole


def wiring(net, statement, vias, layers):
    """A digest of each kind of shape, or None for a net without any."""
    rule = "".join(re.findall(r"\+ NONDEFAULTRULE (\S+)", statement))
    shapes = defaultdict(set)
    for path in PATHS.split(statement)[1:]:
        start = PATH_START.match(path)
        layer, point = start[1], None
        what = f"wire{start[2] or ''} {'' if 'TAPER' in path else rule}".strip()
        for mark, numbers, word in TOKEN.findall(start[3]):
            if word in vias:
                for name in vias[word]:
                    shapes["via", name].add((word, *point, *point))
                layer = vias[word][-1 if layer == vias[word][0] else 0]
            elif word:
                raise Unreadable(f"cannot read the wiring of {net}: {path.strip()[:80]}")
            elif mark == "RECT ":
                shapes["patch", layer].add(("patch", *(int(n) + at for n, at in zip(numbers.split(), point * 2))))
            elif numbers:
                last = point
                point = tuple(point[at] if n == "*" else int(n) for at, n in enumerate(numbers.split()[:2]))
                if last and not mark:
                    shapes["wire", layer].add((what, *min(last, point), *max(last, point)))
    if not shapes:
        return None
    digests = []
    for kind in KINDS:
        found = [(layer, joined(shapes[kind, layer])) for layer in layers if shapes.get((kind, layer))]
        digests.append(hashlib.blake2b(repr(found).encode(), digest_size=16).hexdigest() if found else None)
    return tuple(digests)


def read_def(job):
    path, layers, tech_vias = job
    vias = {name: layers[min(map(layers.index, used)):max(map(layers.index, used)) + 1]
            for name, used in tech_vias.items() if set(used) <= set(layers)}
    nets, special, masters, counts = {}, set(), {}, {}
    section, text, ended = None, "", False
    try:
        with open(path) as handle:
            for line in handle:
                if section is None:
                    match = SECTION.match(line)
                    if match and match[1] == "FILLS":
                        raise Unreadable(f"{path} has fill shapes, which this script does not read")
                    if match:
                        section, text = match[1], ""
                        counts[section] = [int(match[2]), 0]
                    ended = ended or line.startswith("END DESIGN")
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS":
                    if line.lstrip().startswith("- "):
                        words = line.split()
                        masters[plain(words[1])] = words[2]
                        counts[section][1] += 1
                    continue
                text += line
                if " ;" not in line:
                    continue
                *statements, text = text.split(" ;")
                for statement in statements:
                    counts[section][1] += 1
                    if section == "VIAS":
                        used = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
                        used = [used[1], used[2]] if used else re.findall(r"\+ RECT (\S+)", statement)
                        used = [layer for layer in used if layer in layers]
                        if used:
                            vias[statement.split()[1]] = layers[min(map(layers.index, used)):max(map(layers.index, used)) + 1]
                        continue
                    head = PATHS.split(statement)[0]
                    net = plain(head.split()[1])
                    if net in nets:
                        raise Unreadable(f"{path} has the net {net} twice")
                    pins = frozenset((plain(inst), pin) for inst, pin in PIN.findall(head.split(" + ")[0]))
                    nets[net] = (pins, wiring(net, statement, vias, layers))
                    if section == "SPECIALNETS":
                        special.add(net)
    except (ValueError, TypeError, IndexError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    short = [f"{name} {found} of {declared}" for name, (declared, found) in counts.items() if declared != found]
    if not ended or "NETS" not in counts or short:
        raise Unreadable(f"{path} is cut short or not a whole DEF ({', '.join(short) or 'no END DESIGN or NETS'})")
    return {"nets": nets, "special": special, "masters": masters}


# STAGE LIST
# The edit stage lists every net on a pin of a new cell and every input net
# of a removed cell, by name, whether or not the net is left afterwards.
def stage_list(stage, start, edit, outputs, eco="eco1"):
    with open(stage / "logs" / "edit.log") as handle:
        logged = re.findall(re.escape(eco) + r": (\d+) nets rerouted", handle.read())
    lists = {}
    for name in ("added", "removed"):
        with open(stage / "reports" / f"{eco}_{name}.txt") as handle:
            lists[name] = {plain(line.split()[0]) for line in handle if line.strip()}
    if not logged or not lists["added"] or not lists["removed"]:
        raise Unreadable(f"no count of rerouted nets, added or removed cells in {stage}")
    missing = (lists["added"] - edit["masters"].keys()) | (lists["removed"] - start["masters"].keys())
    if missing:
        raise Unreadable(f"{len(missing)} added or removed cells are not in the DEFs, such as {sorted(missing)[0]}")
    listed = {net for net, (pins, _) in edit["nets"].items()
              if net not in edit["special"] and any(inst in lists["added"] for inst, _ in pins)}
    for net, (pins, _) in start["nets"].items():
        for inst, pin in pins:
            if inst in lists["removed"] and net not in start["special"]:
                master = start["masters"][inst]
                if master not in outputs:
                    raise Unreadable(f"no LEF view of {master}")
                if pin not in outputs[master]:
                    listed.add(net)
    return int(logged[-1]), listed, lists["removed"]


# CLASSES
def wires_of(side, net):
    return side["nets"][net][1] if net in side["nets"] else None


def signoff_only(net, start, edit, final, removed, outputs):
    if net in start["special"] | final["special"]:
        return "power or ground net"
    if net in start["nets"] and net not in edit["nets"] and net not in final["nets"]:
        drivers = [inst for inst, pin in start["nets"][net][0] if inst in removed and pin in outputs[start["masters"][inst]]]
        return "deleted with its removed driver" if drivers else None
    if net not in start["nets"] and net not in edit["nets"] and net in final["nets"]:
        return "made after the edit stage"
    if not (net in start["nets"] and net in edit["nets"] and net in final["nets"]):
        return None
    if not start["nets"][net][0] == edit["nets"][net][0] == final["nets"][net][0]:
        return None
    before, during, after = wires_of(start, net), wires_of(edit, net), wires_of(final, net)
    if before and after and before[0] == after[0]:
        return "neighbour, only vias or patches changed"
    if before != during:
        return "neighbour moved in the edit stage" if during == after else "neighbour moved in the edit and hold stages"
    return "neighbour moved after the edit stage"


def stage_only(net, start, final):
    before, after = wires_of(start, net), wires_of(final, net)
    if before is None and after is None:
        return "listed without wires in either layout"
    return "listed, rerouted to the same shapes" if before == after else None


def main():
    parser = argparse.ArgumentParser(description="The ECO stage's rerouted nets against the frozen check's.")
    parser.add_argument("start_def", type=Path)
    parser.add_argument("final_def", type=Path)
    parser.add_argument("stage", type=Path, help="the stage's results folder, with 6_edit.def, logs and reports")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF and cell LEFs")
    parser.add_argument("--eco", default="eco1", help="the ECO's name, which starts its log lines and lists")
    parser.add_argument("--report", type=Path, help="sign-off's report.json, whose nets_rerouted must agree")
    arguments = parser.parse_args()

    try:
        layers, vias, outputs = read_lefs(arguments.lef)
        jobs = [(path, layers, vias) for path in (arguments.start_def, arguments.stage / "6_edit.def", arguments.final_def)]
        with Pool(3) as pool:
            start, edit, final = pool.map(read_def, jobs)
        logged, listed, removed = stage_list(arguments.stage, start, edit, outputs, arguments.eco)
        recorded = None
        if arguments.report:
            with open(arguments.report) as handle:
                recorded = json.load(handle)["figures"]["nets_rerouted"]
    except (OSError, KeyError, json.JSONDecodeError, Unreadable) as error:
        sys.exit(f"eco_rerouted: {error}")

    rerouted = {net for net in start["nets"].keys() | final["nets"].keys() if wires_of(start, net) != wires_of(final, net)}
    print(f"ECO stage: {logged} nets rerouted in its log, {len(listed)} in the rebuilt list")
    print(f"frozen check's rule: {len(rerouted)} nets with changed wiring"
          + (f", {recorded} in the sign-off report" if recorded is not None else ""))
    failures = []
    if len(listed) != logged:
        failures.append(f"the rebuilt list has {len(listed)} nets and the stage's log {logged}")
    if recorded is not None and recorded != len(rerouted):
        failures.append(f"the frozen check's rule gives {len(rerouted)} nets and the report {recorded}")

    for title, nets, judge in (("in the frozen check's count only", rerouted - listed,
                                lambda net: signoff_only(net, start, edit, final, removed, outputs)),
                               ("in the stage's count only", listed - rerouted, lambda net: stage_only(net, start, final))):
        classes = defaultdict(list)
        for net in sorted(nets):
            classes[judge(net) or "no class"].append(net)
        print(f"\n{title}: {len(nets)}")
        for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
            print(f"  {len(members):5d}  {name}")
            for net in members:
                print(f"         {net}")
        if "no class" in classes:
            failures.append(f"{len(classes['no class'])} nets {title} have no class")

    if failures:
        sys.exit("eco_rerouted: " + "; ".join(failures))


if __name__ == "__main__":
    main()
