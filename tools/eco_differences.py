#!/usr/bin/env python3
"""Ends that the equivalence checker found different, a cell and pin a line.

usage: eco_differences.py REPORT_JSON
"""
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    differences = report["comparison"]["differences"]
    if not differences:
        sys.exit("eco_differences: the report lists no difference")
    for difference in differences:
        point = difference["golden"]
        if point.endswith(":data"):
            print(point[: -len(":data")], "D")
        elif ":" not in point:
            print("port", point)
        else:
            sys.exit(f"eco_differences: cannot place the point {point}")


if __name__ == "__main__":
    main()
