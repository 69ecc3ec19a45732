"""Instance input pins at layout points, for the antenna check's report.

Run by OpenROAD's Python: openroad -python -exit -no_init scripts/gate_pins.py ODB X,Y ...
Prints one line a point: the point, the input pin nearest it on the cell
that covers it, its net and the net's drivers.
"""
import sys

import odb


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
    for point in sys.argv[2:]:
        x, y = (round(float(value) * dbu) for value in point.split(","))
        found = "no cell"
        for inst in cells:
            box = inst.getBBox()
            if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
                continue
            pins = []
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    _, pin_x, pin_y = iterm.getAvgXY()
                    pins.append((abs(pin_x - x) + abs(pin_y - y), iterm))
            if not pins:
                continue
            iterm = min(pins, key=lambda entry: entry[0])[1]
            net = iterm.getNet()
            drivers = [f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"
                       for pin in net.getITerms() if pin.isOutputSignal()]
            drivers += [f"port {port.getName()}" for port in net.getBTerms()]
            found = (f"{inst.getName()}/{iterm.getMTerm().getName()} net {net.getName()} "
                     f"from {', '.join(drivers) or 'nothing'}")
            break
        print(f"{point} {found}")


main()
