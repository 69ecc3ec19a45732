#!/usr/bin/env python3
"""Worst setup paths of a level grouped by the RTL units of their registers."""
import argparse
import json
import re
from collections import defaultdict


def unit(pin):
    name = pin.rsplit("/", 1)[0]
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if len(parts) == 1:
        return "(level)"
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths", help="place_paths.json")
    parser.add_argument("--group", default=None, help="path group (default: every clocked group)")
    parser.add_argument("--count", type=int, default=12)
    args = parser.parse_args()
    with open(args.paths) as handle:
        checks = json.load(handle)["checks"]
    units = defaultdict(list)
    for check in checks:
        if check["path_group"] == "asynchronous" or (args.group and check["path_group"] != args.group):
            continue
        units[(unit(check["startpoint"]), unit(check["endpoint"]))].append(check)
    rows = sorted(units.items(), key=lambda item: min(check["slack"] for check in item[1]))
    print(f"{'from unit':28s} {'to unit':28s} {'paths':>5s} {'worst ns':>9s} {'levels':>6s}  worst endpoint")
    for (start, end), group in rows[:args.count]:
        worst = min(group, key=lambda check: check["slack"])
        levels = sum(1 for point in worst["source_path"] if point["pin"].endswith(("/Y", "/X", "/Q", "/Q_N")))
        print(f"{start:28s} {end:28s} {len(group):5d} {1e9 * worst['slack']:9.3f} {levels:6d}  {worst['endpoint']}")


if __name__ == "__main__":
    main()
