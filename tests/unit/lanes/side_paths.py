#!/usr/bin/env python3
"""Registers of one side of sl_lanes that feed the other side within one cycle."""
import json
import re
import sys

COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_DPR16X4"}


def side_of(name):
    # A segment lane sits on the side of its reserved lane's pins
    match = re.match(r"\\?side\[(\d)\]\.", name) or re.match(r"\\?reserved\[(\d)\]\.segment\.", name)
    return int(match.group(1)) if match else None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: side_paths.py netlist.json top")
    netlist = json.load(open(sys.argv[1]))
    module = netlist["modules"].get(sys.argv[2])
    if module is None:
        sys.exit(f"side_paths: no module {sys.argv[2]} in {sys.argv[1]}")
    cells = module["cells"]

    # Find the driver of every bit
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name

    # Walk back from every side register through logic to the registers that feed it
    registers = 0
    crossings = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or side_of(name) is None:
            continue
        registers += 1
        stack = [bit for port, bits in cell["connections"].items()
                 if cell["port_directions"].get(port) == "input" for bit in bits]
        seen = set()
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in seen:
                continue
            seen.add(source)
            if cells[source]["type"] in COMBINATIONAL:
                stack.extend(bit for port, bits in cells[source]["connections"].items()
                             if cells[source]["port_directions"].get(port) == "input" for bit in bits)
            elif side_of(source) is not None and side_of(source) != side_of(name):
                crossings.append((source, name))

    print(f"side_paths: {registers} side registers, {len(crossings)} fed from the other side in one cycle")
    for source, sink in crossings[:20]:
        print(f"  {source} -> {sink}")
    sys.exit(1 if crossings or registers == 0 else 0)


if __name__ == "__main__":
    main()
