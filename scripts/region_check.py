#!/usr/bin/env python3
# Placed sites against the placement regions
import argparse
import contextlib
import io
import json
import os
import re
import sys

SITE = re.compile(r"^X(\d+)/Y(\d+)/\S+$")


class CheckError(Exception):
    pass


class CellAttributes:
    def __init__(self):
        self.attributes = {}

    def setAttr(self, name, value):
        self.attributes[str(name)] = str(value)


class Pair:
    def __init__(self, first, second):
        self.first = first
        self.second = second


class Net:
    def __init__(self, driver):
        self.driver = Pair(None, None)
        self.driver.cell = Pair(None, None)
        self.driver.cell.name = driver


class Cell:
    def __init__(self, name, cell_type="", ports=None):
        self.first = name
        self.second = CellAttributes()
        self.second.type = cell_type
        self.second.ports = [Pair(port, Pair(None, None)) for port in ports or {}]
        for port in self.second.ports:
            port.second.net = None if ports[port.first] is None else Net(ports[port.first])


# Stand-in for the nextpnr context that records the regions of a pre-place script
class RegionRecorder:
    def __init__(self, cells):
        self.cells = [Cell(name, cell["type"], cell["drivers"]) for name, cell in cells.items()]
        self.regions = {}
        self.constraints = []

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        if name in self.regions:
            raise CheckError(f"region {name} is created twice")
        self.regions[name] = (int(x0), int(y0), int(x1), int(y1))

    def constrainCellToRegion(self, cell, region):
        self.constraints.append((str(cell), str(region)))

    def __getattr__(self, name):
        raise CheckError(f"the pre-place script calls ctx.{name}, which this check does not model")


def routed_cells(path):
    if not os.path.exists(path):
        raise CheckError(f"no routed netlist at {path}")
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = [module for module in modules.values() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules, one expected")
    cells = tops[0].get("cells", {})

    # Give each input port of a cell the cell that drives its first bit, as the nextpnr nets do
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    result = {}
    for name, cell in cells.items():
        ports = {}
        for port, bits in cell.get("connections", {}).items():
            ports[port] = drivers.get(bits[0]) if bits else None
        result[name] = {"site": cell.get("attributes", {}).get("NEXTPNR_BEL", ""), "type": cell.get("type", ""),
                        "drivers": ports}
    return result


# Run the pre-place script against the routed cell names, as nextpnr runs it before placement
def read_regions(script, names):
    if not os.path.exists(script):
        raise CheckError(f"no pre-place script at {script}")
    with open(script) as handle:
        source = handle.read()
    recorder = RegionRecorder(names)
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            exec(compile(source, script, "exec"), {"ctx": recorder, "__name__": "__preplace__"})
    except CheckError:
        raise
    except Exception as error:
        raise CheckError(f"{script} stopped on the routed netlist: {error}")
    for line in output.getvalue().splitlines():
        print(f"region_check: {line}")
    pinned = {cell.first: cell.second.attributes["BEL"] for cell in recorder.cells if "BEL" in cell.second.attributes}
    return recorder.regions, recorder.constraints, pinned


def main():
    parser = argparse.ArgumentParser(description="Compare every cell that the pre-place script constrains with its "
                                     "region on the routed netlist")
    parser.add_argument("run", help="run folder with routed.json, or a routed netlist")
    parser.add_argument("--preplace", default="flow/preplace.py", help="pre-place script that defines the regions")
    arguments = parser.parse_args()
    routed = arguments.run if arguments.run.endswith(".json") else os.path.join(arguments.run, "routed.json")

    # Read the placed sites and the regions
    try:
        print(f"region_check: reading {routed}")
        cells = routed_cells(routed)
        sites = {name: cell["site"] for name, cell in cells.items()}
        regions, constraints, pinned = read_regions(arguments.preplace, cells)
        print(f"region_check: {len(regions)} region(s) and {len(constraints)} constrained cell(s) in {arguments.preplace}")
        if not regions or not constraints:
            raise CheckError(f"{arguments.preplace} defines no region or constrains no cell")
    except CheckError as error:
        print(f"region_check: FAIL, {error}")
        sys.exit(1)

    # Compare each constrained cell with its region, whose bounds nextpnr includes
    failures = 0
    print(f"{'Cell':44s} {'Region':16s} {'x':>9s} {'y':>9s}  {'Site':24s} Result")
    for name, region in constraints:
        bounds = regions.get(region)
        site = sites.get(name)
        found = SITE.match(site or "")
        if bounds is None:
            result = "NO SUCH REGION"
        elif site is None:
            result = "MISSING"
        elif not site:
            result = "UNPLACED"
        elif not found:
            result = "UNPARSED SITE"
        else:
            x, y = int(found.group(1)), int(found.group(2))
            inside = bounds[0] <= x <= bounds[2] and bounds[1] <= y <= bounds[3]
            result = "inside" if inside else "OUTSIDE"
            if inside and name in pinned and site != pinned[name]:
                result = f"NOT AT {pinned[name]}"
        x_range = f"{bounds[0]}..{bounds[2]}" if bounds else "-"
        y_range = f"{bounds[1]}..{bounds[3]}" if bounds else "-"
        print(f"{name:44s} {region:16s} {x_range:>9s} {y_range:>9s}  {site or '-':24s} {result}")
        failures += result != "inside"
    print()
    if failures:
        print(f"region_check: FAIL, {failures} of {len(constraints)} constrained cell(s) outside their region or not placed")
        sys.exit(2)
    print(f"region_check: every one of {len(constraints)} constrained cell(s) lies inside its region")


if __name__ == "__main__":
    main()
