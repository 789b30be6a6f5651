#!/usr/bin/env python3
import re
import sys
from collections import Counter

cell_line = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(")


def unit_of(name):
    for separator in ("/", "."):
        if separator in name:
            return name.split(separator, 1)[0]
    return "(top)"


def main(netlist):
    cells = Counter()
    registers = Counter()
    buffers = Counter()
    with open(netlist) as text:
        for line in text:
            match = cell_line.match(line)
            if not match:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            cells[unit] += 1
            if re.match(r"sg13g2_s?df", master):
                registers[unit] += 1
            if re.match(r"sg13g2_(buf|inv)_", master):
                buffers[unit] += 1
    print("unit,cells,registers,buffers_and_inverters")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit},{count},{registers[unit]},{buffers[unit]}")
    print(f"total,{sum(cells.values())},{sum(registers.values())},{sum(buffers.values())}")


if __name__ == "__main__":
    main(sys.argv[1])
