#!/usr/bin/env python3
"""Count the EBR address, enable and write-enable pins that a flip-flop drives straight."""

import argparse
import json
import re
import sys
from collections import Counter

PIN = re.compile(r"^(AD[AB])[0-9]+$|^(CE[AB]|WE[AB])$")
DATA_PIN = re.compile(r"^DI[AB][0-9]+$")
FLIP_FLOPS = {"TRELLIS_FF"}
RAM_UNITS = ("sl_wire_matcher", "sl_strip_matcher", "sl_merge")


class Design:
    def __init__(self, modules):
        # Keep the modules of the design, and leave the cell library out
        self.modules = {name: module for name, module in modules.items()
                        if "blackbox" not in module.get("attributes", {})}
        modules = self.modules
        self.parents = {}
        for name, module in modules.items():
            for cell_name, cell in module.get("cells", {}).items():
                if cell["type"] in modules:
                    self.parents.setdefault(cell["type"], []).append((name, cell_name))
        self.drivers = {}
        for name, module in modules.items():
            table = {}
            for port_name, port in module.get("ports", {}).items():
                if port["direction"] == "input":
                    for index, bit in enumerate(port["bits"]):
                        table[bit] = ("port", port_name, index)
            for cell_name, cell in module.get("cells", {}).items():
                directions = cell.get("port_directions", {})
                for port_name, bits in cell["connections"].items():
                    if directions.get(port_name) == "output" or self.child_output(cell["type"], port_name):
                        for index, bit in enumerate(bits):
                            table[bit] = ("cell", cell_name, port_name, index)
            self.drivers[name] = table

    def child_output(self, kind, port_name):
        module = self.modules.get(kind)
        return module is not None and module["ports"].get(port_name, {}).get("direction") == "output"

    # Follow a net bit across the module boundaries to the cell type that drives it
    def driver(self, module_name, bit, depth=0):
        if isinstance(bit, str):
            return "constant"
        if depth > 50:
            return "unresolved"
        found = self.drivers[module_name].get(bit)
        if found is None:
            return "undriven"
        if found[0] == "port":
            parents = self.parents.get(module_name, [])
            if len(parents) != 1:
                return "unresolved"
            parent, cell_name = parents[0]
            parent_bit = self.modules[parent]["cells"][cell_name]["connections"][found[1]][found[2]]
            return self.driver(parent, parent_bit, depth + 1)
        _, cell_name, port_name, index = found
        kind = self.modules[module_name]["cells"][cell_name]["type"]
        if kind in self.modules:
            child_bit = self.modules[kind]["ports"][port_name]["bits"][index]
            return self.driver(kind, child_bit, depth + 1)
        return kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist of sl_top")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if a RAM pin of a matcher or merge "
                        "unit is driven straight by a flip-flop")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = Design(json.load(handle)["modules"])

    counts = {True: Counter(), False: Counter()}
    rams = {True: 0, False: 0}
    units = Counter()
    kinds = Counter()
    data_pins = 0
    for module_name, module in design.modules.items():
        inside = module_name.startswith(RAM_UNITS)
        for cell in module.get("cells", {}).values():
            if cell["type"] != "DP16KD":
                continue
            rams[inside] += 1
            if inside:
                units[next(unit for unit in RAM_UNITS if module_name.startswith(unit))] += 1
            for port_name, bits in cell["connections"].items():
                match = PIN.match(port_name)
                if inside and DATA_PIN.match(port_name) and design.driver(module_name, bits[0]) in FLIP_FLOPS:
                    data_pins += 1
                if not match:
                    continue
                kind = design.driver(module_name, bits[0])
                kinds[kind] += 1
                if kind in FLIP_FLOPS:
                    counts[inside][match.group(1) or match.group(2)] += 1

    print(f"check_ebr_drivers: {rams[True]} DP16KD in the matchers and merge units, {rams[False]} elsewhere")
    print("check_ebr_drivers: drivers of the address, enable and write-enable pins: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for inside, label in ((True, "matchers and merge units"), (False, "other units")):
        pins = counts[inside]
        detail = ", ".join(f"{pin} {pins[pin]}" for pin in sorted(pins)) or "none"
        print(f"check_ebr_drivers: {label}: {sum(pins.values())} pins driven straight by a flip-flop ({detail})")
    print(f"check_ebr_drivers: matchers and merge units: {data_pins} write data pins driven straight by a flip-flop "
          "(not checked here)")
    if "unresolved" in kinds or "undriven" in kinds:
        sys.exit("check_ebr_drivers: FAIL, some pin drivers could not be traced")

    # Fail on a unit without RAMs, because a renamed unit would otherwise pass with nothing checked
    missing = [unit for unit in RAM_UNITS if units[unit] == 0]
    if missing:
        sys.exit(f"check_ebr_drivers: FAIL, no DP16KD found in {', '.join(missing)}")
    failed = sum(counts[True].values()) > 0
    if failed != arguments.expect_fail:
        print("check_ebr_drivers: FAIL" + (", no matcher RAM pin is driven straight" if arguments.expect_fail else ""))
        sys.exit(2)
    print("check_ebr_drivers: PASS" + (" (failed as expected)" if arguments.expect_fail else ""))


if __name__ == "__main__":
    main()
