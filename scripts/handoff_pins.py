#!/usr/bin/env python3
import sys

from handoff_layout import PIN_EDGES, def_pins, order, pin_table, write_pin_table

USAGE = """usage: python3 scripts/handoff_pins.py LEVEL FINAL.def OUT_DIR"""


def write_tables(level, def_path, out_dir):
    rows, size = def_pins(def_path)
    by_edge = order(rows)
    stray = {edge: len(edge_rows) for edge, edge_rows in by_edge.items() if edge not in PIN_EDGES[level]}
    if stray:
        raise SystemExit(f"handoff: {level} has signal pins on edges that are not handed off: {stray}")
    written = []
    for edge in PIN_EDGES[level]:
        edge_rows = by_edge.get(edge, [])
        if not edge_rows:
            raise SystemExit(f"handoff: {level} has no signal pin on its {edge} edge")
        path = f"{out_dir}/{pin_table(level, edge)}"
        write_pin_table(path, edge_rows)
        written.append((path, len(edge_rows)))
    return written, size


def main(argv):
    if len(argv) != 4:
        raise SystemExit(USAGE)
    written, size = write_tables(argv[1], argv[2], argv[3])
    for path, count in written:
        print(f"handoff: {count} pins in {path} ({size[0]} x {size[1]} um)")


if __name__ == "__main__":
    main(sys.argv)
