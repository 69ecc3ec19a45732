#!/usr/bin/env python3
"""Nets of the placed head that must pass an SRAM through the side channels."""
import os
import re
import sys
from collections import Counter

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", *sys.argv])


def unit(name):
    parts = re.sub(r"\\?\[\d+\\?\]", "", name).split(".")
    if len(parts) < 2:
        return "(level)" if "$" in name else "(logic)"
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


# An SRAM blocks Metal1 to Metal4 and Metal5 runs east-west, so a net with pins
# both north and south of an SRAM row has to go round it.
def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/head/place.odb"
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: -inst.getBBox().yMin())
    rows = []
    for sram in srams:
        box = sram.getBBox()
        rows.append((sram.getName(), box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    counts = {name: Counter() for name, *_ in rows}
    detours = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        points = []
        driver = None
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            if iterm.isOutputSignal():
                driver = inst.getName()
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
                    driver = driver or bterm.getName()
        if len(points) < 2:
            continue
        for name, x1, x2, y1, y2 in rows:
            above = [point for point in points if point[1] > y2]
            below = [point for point in points if point[1] < y1]
            if above and below:
                counts[name][unit(driver or net.getName())] += 1
                inside = [point for point in points if x1 < point[0] < x2]
                if inside:
                    reach = max(min(point[0] - x1, x2 - point[0]) for point in inside) / dbu
                    detours.append((reach, name, net.getName()))
    for name, *_ in rows:
        total = sum(counts[name].values())
        units = ", ".join(f"{key} {value}" for key, value in counts[name].most_common(6))
        print(f"{name}: {total} nets pass it ({units})")
    detours.sort(reverse=True)
    print("nets with a pin furthest from a channel (um to the nearer channel):")
    for reach, name, net in detours[:10]:
        print(f"  {reach:7.1f}  {name}  {net}")


if __name__ == "__main__":
    main()
