#!/usr/bin/env python3
# Capture kinds of the clock-domain crossings in a netlist
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cdc_report import CheckError, clock_names, list_table  # noqa: E402

COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "$_TBUF_", "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_MUX_"}
IGNORED = {"$scopeinfo", "$specify2", "$specify3"}

# Clocked cells: clock pin, then the inputs and outputs that belong to it
CLOCKED = {
    "TRELLIS_FF": [("CLK", r"DI|M|CE|LSR", r"Q")],
    "DP16KD": [("CLKA", r"(ADA|DIA|CSA)\d+|CEA|OCEA|WEA|RSTA", r"DOA\d+"),
               ("CLKB", r"(ADB|DIB|CSB)\d+|CEB|OCEB|WEB|RSTB", r"DOB\d+")],
    "PDPW16KD": [("CLKW", r"(ADW|DI|BE|CSW)\d+|CEW", r""),
                 ("CLKR", r"(ADR|CSR)\d+|CER|OCER|RST", r"DO\d+")],
    "TRELLIS_DPR16X4": [("WCK", r"WAD\d*|DI\d*|WRE", r"")],
    "IDDRX1F": [("SCLK", r"RST", r"Q[01]")],
    "IDDRX2F": [("SCLK", r"RST|ALIGNWD", r"Q[0-3]")],
    "ODDRX1F": [("SCLK", r"D[01]|RST", r"")],
    "ODDRX2F": [("SCLK", r"D[0-3]|RST", r"")],
}
MEMORY_OUTPUT = {"TRELLIS_DPR16X4": ("DO", "RAD")}
WRITE_ENABLES = {"DP16KD": {"CLKA": "WEA", "CLKB": "WEB"}, "PDPW16KD": {"CLKW": "CEW"}}

# Clock primitives: clock outputs with the clock inputs they come from, status outputs, control inputs
CLOCK_OUTPUTS = {
    "EHXPLLL": r"CLKOP|CLKOS\d?|CLKINTFB",
    "CLKDIVF": r"CDIVX",
    "ECLKSYNCB": r"ECLKO",
    "ECLKBRIDGECS": r"ECSOUT",
    "OSCG": r"OSC",
    "DCCA": r"CLKO",
    "DCSC": r"DCSOUT",
}
CLOCK_INPUTS = {"CLKDIVF": r"CLKI", "ECLKSYNCB": r"ECLKI", "ECLKBRIDGECS": r"CLK[01]", "DCCA": r"CLKI",
                "DCSC": r"CLK[01]"}
STATUS_OUTPUTS = {"EHXPLLL": r"LOCK|INTLOCK"}
CONTROL_INPUTS = {
    "EHXPLLL": r"RST|STDBY|PHASE\w+|ENCLK\w+|PLLWAKESYNC",
    "CLKDIVF": r"RST|ALIGNWD",
    "ECLKSYNCB": r"STOP",
    "ECLKBRIDGECS": r"SEL",
    "DCCA": r"CE",
    "DCSC": r"SEL\d|MODESEL",
}
PASS_THROUGH = {"DELAYF": ("Z", r"A"), "DELAYG": ("Z", r"A")}
PIN_SINKS = {"USRMCLK": r"USRMCLKI|USRMCLKTS"}
DELAYF_CONTROLS = r"LOADN|MOVE|DIRECTION"

KINDS = ("two flops", "Gray", "held", "related clock", "interface", "clock control", "stopped clock", "output",
         "gearing cell")
CHECKED = {"two flops", "Gray", "held", "related clock", "interface", "clock control", "stopped clock"}
NEEDS_ASSERTION = {"Gray", "held", "stopped clock"}
STAGES_AFTER_SYNCHRONIZER = 3


def clocked_groups(cell):
    # A block RAM port of 36 bits writes through the data inputs of both ports
    groups = CLOCKED[cell["type"]]
    if cell["type"] != "DP16KD":
        return groups
    width = {side: int(cell["parameters"].get(f"DATA_WIDTH_{side}", "0"), 2) for side in "AB"}
    writes = {side: any(bit != "0" for bit in cell["connections"].get(f"WE{side}", ["0"])) for side in "AB"}
    (clock_a, inputs_a, outputs_a), (clock_b, inputs_b, outputs_b) = groups
    if width["A"] == 36 and writes["A"]:
        inputs_a, inputs_b = inputs_a + r"|DIB\d+", inputs_b.replace("DIB|", "")
    elif width["B"] == 36 and writes["B"]:
        inputs_b, inputs_a = inputs_b + r"|DIA\d+", inputs_a.replace("DIA|", "")
    return [(clock_a, inputs_a, outputs_a), (clock_b, inputs_b, outputs_b)]


def matches(pattern, port):
    return bool(pattern) and re.fullmatch(pattern, port) is not None


# flatten the netlist

class Design:
    def __init__(self, path):
        with open(path) as handle:
            netlist = json.load(handle)
        modules = netlist.get("modules")
        if not modules:
            raise CheckError(f"{path} has no modules")
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top modules")
        self.modules = modules
        self.parent = []
        self.names = defaultdict(list)
        self.cells = []
        self.inputs = {}
        self.constants = set()
        top = modules[tops[0]]
        mapping = {}
        for port, entry in top["ports"].items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    wire = self.wire(mapping, bit)
                    if entry["direction"] in ("input", "inout"):
                        label = port if len(entry["bits"]) == 1 else f"{port}[{index}]"
                        self.inputs.setdefault(wire, label)
        self.flatten(tops[0], "", mapping)
        self.inputs = {self.find(wire): label for wire, label in self.inputs.items()}
        self.constants = {self.find(wire) for wire in self.constants}
        for cell in self.cells:
            cell["connections"] = {port: [self.find(bit) if isinstance(bit, int) else bit for bit in bits]
                                   for port, bits in cell["connections"].items()}
        names = defaultdict(list)
        for wire, labels in self.names.items():
            names[self.find(wire)].extend(labels)
        self.names = names
        self.index()

    def new_wire(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def wire(self, mapping, bit):
        if isinstance(bit, str):
            return bit
        if bit not in mapping:
            mapping[bit] = self.new_wire()
        return mapping[bit]

    def find(self, wire):
        root = wire
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[wire] != root:
            self.parent[wire], wire = root, self.parent[wire]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def flatten(self, module_name, prefix, mapping):
        module = self.modules[module_name]
        for name, entry in module.get("netnames", {}).items():
            width = len(entry["bits"])
            offset = entry.get("offset", 0)
            upto = entry.get("upto", 0)
            for index, bit in enumerate(entry["bits"]):
                wire = self.wire(mapping, bit)
                if not isinstance(wire, int):
                    continue
                number = offset + (width - 1 - index if upto else index)
                label = prefix + name + (f"[{number}]" if width > 1 else "")
                self.names[wire].append((entry.get("hide_name", 0), label))
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            child = self.modules.get(kind)
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                inner = {}
                for port, bits in cell["connections"].items():
                    if port not in child["ports"]:
                        raise CheckError(f"{prefix}{name}: port {port} not in module {kind}")
                    for inner_bit, outer_bit in zip(child["ports"][port]["bits"], bits):
                        if not isinstance(inner_bit, int):
                            outer = self.wire(mapping, outer_bit)
                            if isinstance(outer, int):
                                self.constants.add(outer)
                            continue
                        # A constant on a port stays a constant inside
                        outer = self.wire(mapping, outer_bit)
                        if isinstance(inner.get(inner_bit), int) and isinstance(outer, int):
                            self.union(inner[inner_bit], outer)
                        elif not isinstance(inner.get(inner_bit), int):
                            inner[inner_bit] = outer
                self.flatten(kind, prefix + name + ".", inner)
                continue
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {prefix}{name} ({kind}) has no port directions")
            connections = {}
            for port, bits in cell["connections"].items():
                connections[port] = [self.wire(mapping, bit) for bit in bits]
            self.cells.append({"name": prefix + name, "type": kind, "directions": directions,
                               "connections": connections, "parameters": cell.get("parameters", {}),
                               "hidden": cell.get("hide_name", 0)})

    def index(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        for number, cell in enumerate(self.cells):
            for port, bits in cell["connections"].items():
                direction = cell["directions"].get(port)
                if direction is None:
                    raise CheckError(f"cell {cell['name']} ({cell['type']}) has no direction for port {port}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            other = self.cells[self.driver[bit][0]]["name"]
                            raise CheckError(f"net {self.label(bit)} has two drivers: {other} and {cell['name']}")
                        self.driver[bit] = (number, port)
                    else:
                        self.sinks[bit].append((number, port))

    def label(self, wire):
        names = self.names.get(wire)
        if not names:
            return f"net{wire}"
        shown = [label for hidden, label in names if not hidden] or [label for hidden, label in names]
        return min(shown, key=lambda label: (label.count("."), len(label), label))

    def register(self, cell, port):
        # The name of a register in its own module, from the net on its output
        bit = cell["connections"][port][0]
        prefix = cell["name"].rsplit(".", 1)[0] + "." if "." in cell["name"] else ""
        names = [label for hidden, label in self.names.get(bit, []) if not hidden]
        own = [label for label in names if label.startswith(prefix) and "." not in label[len(prefix):]]
        pool = own or names
        if not pool:
            return self.label(bit)
        return max(pool, key=lambda label: (label.count("."), -len(label), label))


# clocks

class Clocks:
    def __init__(self, design):
        self.design = design
        self.roots = {}

    def name(self, wire):
        if not isinstance(wire, int):
            raise CheckError(f"constant clock {wire}")
        design = self.design
        names = [label for hidden, label in design.names.get(wire, []) if not hidden]
        if wire in design.inputs:
            return design.inputs[wire]
        if not names:
            return design.label(wire)
        # Name a clock without its hierarchy, as the Clocks table does
        return min(names, key=lambda label: (label.count("."), len(label), label)).rsplit(".", 1)[-1]

    def sources(self, wire, depth=0):
        # The PLLs, oscillators and pins behind a clock net
        if wire in self.roots:
            return self.roots[wire]
        design = self.design
        if depth > 20:
            raise CheckError(f"clock {self.name(wire)} has no source within 20 cells")
        if wire in design.inputs:
            result = {("pin", design.inputs[wire])}
        elif wire not in design.driver:
            raise CheckError(f"clock {self.name(wire)} has no driver")
        else:
            number, port = design.driver[wire]
            cell = design.cells[number]
            kind = cell["type"]
            if kind == "EHXPLLL" or kind == "OSCG":
                result = {(kind, cell["name"])}
            elif kind in CLOCK_INPUTS:
                result = set()
                for input_port, bits in cell["connections"].items():
                    if matches(CLOCK_INPUTS[kind], input_port):
                        for bit in bits:
                            if isinstance(bit, int):
                                result |= self.sources(bit, depth + 1)
            else:
                raise CheckError(f"clock {self.name(wire)} is driven by {cell['name']}.{port} ({kind}), not by a clock cell")
        self.roots[wire] = result
        return result


# fan-in cones

class Cones:
    def __init__(self, design, clocks):
        self.design = design
        self.clocks = clocks
        self.clock_wires = set()
        self.output_domain = {}
        self.clocked_inputs = []
        self.delay_cells = []
        for number, cell in enumerate(design.cells):
            kind = cell["type"]
            if kind in CLOCKED:
                for clock_port, inputs, outputs in clocked_groups(cell):
                    clock = cell["connections"].get(clock_port, ["x"])[0]
                    if not isinstance(clock, int):
                        continue
                    domain = clocks.name(clock)
                    self.clock_wires.add(clock)
                    for port, bits in cell["connections"].items():
                        if matches(outputs, port):
                            for bit in bits:
                                if isinstance(bit, int):
                                    self.output_domain[bit] = (domain, number, port)
                        elif matches(inputs, port):
                            self.clocked_inputs.append((number, port, domain))
            elif kind == "DELAYF":
                self.delay_cells.append(number)
            elif kind in CLOCK_OUTPUTS:
                for port, bits in cell["connections"].items():
                    if matches(CLOCK_OUTPUTS[kind], port):
                        self.clock_wires.update(bit for bit in bits if isinstance(bit, int))
            elif kind not in COMBINATIONAL and kind not in MEMORY_OUTPUT and kind not in STATUS_OUTPUTS \
                    and kind not in PASS_THROUGH and kind not in PIN_SINKS and kind not in CONTROL_INPUTS:
                raise CheckError(f"cell {cell['name']} has type {kind}, which this check does not know")
        for number in self.delay_cells:
            cell = design.cells[number]
            output = cell["connections"]["Z"][0]
            clocks_fed = set()
            for sink, port in design.sinks.get(output, []):
                target = design.cells[sink]
                if target["type"] in ("IDDRX1F", "IDDRX2F") and port == "D":
                    clocks_fed.add(clocks.name(target["connections"]["SCLK"][0]))
            if len(clocks_fed) != 1:
                raise CheckError(f"delay cell {cell['name']} feeds {len(clocks_fed)} input registers")
            domain = clocks_fed.pop()
            for port in cell["connections"]:
                if matches(DELAYF_CONTROLS, port):
                    self.clocked_inputs.append((number, port, domain))
        self.memo = {}

    def source(self, wire):
        # What a net is launched from, when it is not combinational logic
        design = self.design
        if wire in self.output_domain:
            domain, number, port = self.output_domain[wire]
            return ("register", domain, number, port)
        if wire in design.inputs:
            return ("pin", "pins", wire, None)
        if wire in design.constants:
            return ("constant", None, wire, None)
        if wire in self.clock_wires:
            return ("clock", self.clocks.name(wire), wire, None)
        driver = design.driver.get(wire)
        if driver is None:
            return ("undriven", "undriven", wire, None)
        number, port = driver
        kind = design.cells[number]["type"]
        if kind in STATUS_OUTPUTS and matches(STATUS_OUTPUTS[kind], port):
            return ("status", "pll lock outputs", number, port)
        return None

    def inputs_of(self, wire):
        # Nets one combinational cell back, and the memory a LUT RAM output reads
        design = self.design
        number, port = design.driver[wire]
        cell = design.cells[number]
        kind = cell["type"]
        extra = []
        if kind in MEMORY_OUTPUT:
            read = MEMORY_OUTPUT[kind][1]
            clock = cell["connections"]["WCK"][0]
            extra.append(("memory", self.clocks.name(clock), number, "WCK"))
            bits = [bit for name, bits in cell["connections"].items() if matches(read + r"\d*", name) for bit in bits]
        elif kind in PASS_THROUGH:
            bits = [bit for name, bits in cell["connections"].items()
                    if matches(PASS_THROUGH[kind][1], name) for bit in bits]
        elif kind in COMBINATIONAL:
            bits = [bit for name, bits in cell["connections"].items()
                    if cell["directions"][name] == "input" for bit in bits]
        else:
            raise CheckError(f"net {design.label(wire)} is driven by {cell['name']}.{port} ({kind}), "
                             "which is neither logic nor a clocked cell")
        return [bit for bit in bits if isinstance(bit, int)], extra

    def domains(self, wire):
        # Launch domains behind a net, through logic only
        if not isinstance(wire, int):
            return frozenset()
        if wire in self.memo:
            return self.memo[wire]
        stack = [(wire, False)]
        open_wires = set()
        while stack:
            top, expanded = stack.pop()
            if top in self.memo:
                continue
            launched = self.source(top)
            if launched is not None:
                self.memo[top] = frozenset([launched[1]] if launched[1] else [])
                continue
            bits, extra = self.inputs_of(top)
            if not expanded:
                if top in open_wires:
                    raise CheckError(f"combinational loop through {self.design.label(top)}")
                open_wires.add(top)
                stack.append((top, True))
                stack.extend((bit, False) for bit in bits if bit not in self.memo)
                continue
            result = set(entry[1] for entry in extra)
            for bit in bits:
                result |= self.memo[bit]
            self.memo[top] = frozenset(result)
            open_wires.discard(top)
        return self.memo[wire]
        stack = [wire]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            launched = self.source(top)
            if launched is not None:
                self.memo[top] = frozenset([launched[1]])
                stack.pop()
                continue
            bits, extra = self.inputs_of(top)
            pending = [bit for bit in bits if bit not in self.memo]
            if pending:
                if any(bit in stack for bit in pending):
                    raise CheckError(f"combinational loop through {self.design.label(top)}")
                stack.extend(pending)
                continue
            result = set(entry[1] for entry in extra)
            for bit in bits:
                result |= self.memo[bit]
            self.memo[top] = frozenset(result)
            stack.pop()
        return self.memo[wire]

    def launches(self, wire, wanted=None):
        # Every launching register, pin or memory behind a net, limited to the wanted domains
        found = set()
        seen = set()
        stack = [wire] if isinstance(wire, int) else []
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if wanted is not None and not (self.domains(top) & wanted):
                continue
            launched = self.source(top)
            if launched is not None:
                if launched[0] != "constant":
                    found.add(launched)
                continue
            bits, extra = self.inputs_of(top)
            found.update(entry for entry in extra if wanted is None or entry[1] in wanted)
            stack.extend(bits)
        return found

    def logic_between(self, wire):
        # A LUT with one input (a buffer or an inverter) cannot glitch, so it counts as a wire
        design = self.design
        while self.source(wire) is None:
            number, port = design.driver[wire]
            cell = design.cells[number]
            inputs = {bit for name, bits in cell["connections"].items()
                      if cell["directions"][name] == "input" for bit in bits if isinstance(bit, int)}
            if cell["type"] != "LUT4" or len(inputs) != 1:
                return True
            wire = inputs.pop()
        return False


# classification

def port_bits(cell, pattern):
    return [bit for port, bits in cell["connections"].items() if matches(pattern, port) for bit in bits]


def constant(bits):
    return all(not isinstance(bit, int) for bit in bits)


class Classifier:
    def __init__(self, design):
        self.design = design
        self.clocks = Clocks(design)
        self.cones = Cones(design, self.clocks)
        self.stage_two = {}
        self.derived = {}

    def flop_domain(self, number):
        cell = self.design.cells[number]
        return self.clocks.name(cell["connections"]["CLK"][0])

    def two_flop_chain(self, number, domain):
        # The second flop, when the first feeds exactly one flop of its own clock and nothing else
        design = self.design
        cell = design.cells[number]
        if not constant(port_bits(cell, r"CE|LSR")):
            return None, "the first flop has an enable or a reset"
        output = cell["connections"]["Q"][0]
        sinks = design.sinks.get(output, [])
        if len(sinks) != 1:
            return None, f"the first flop drives {len(sinks)} inputs"
        sink, port = sinks[0]
        second = design.cells[sink]
        if second["type"] != "TRELLIS_FF" or port not in ("DI", "M"):
            return None, f"the first flop drives {second['name']}.{port} ({second['type']})"
        if self.flop_domain(sink) != domain:
            return None, "the second flop has another clock"
        if not constant(port_bits(second, r"CE|LSR")):
            return None, "the second flop has an enable or a reset"
        return sink, None

    def own_flops(self, bits, domain):
        # Registers of the capture clock in the cone of some inputs
        found = set()
        for bit in bits:
            for launched in self.cones.launches(bit, frozenset([domain])):
                if launched[0] == "register":
                    found.add(launched[2])
        return found

    def synchronized_from(self, number, domain, source, depth=0, seen=None):
        # True when a register of the capture clock follows a two-flop synchronizer from the source domain
        seen = {} if seen is None else seen
        if seen.get(number, STAGES_AFTER_SYNCHRONIZER + 1) <= depth:
            return False
        seen[number] = depth
        if self.stage_two.get(number) == source:
            return True
        if depth >= STAGES_AFTER_SYNCHRONIZER:
            return False
        cell = self.design.cells[number]
        inputs = [bit for port, bits in cell["connections"].items() if cell["directions"][port] == "input"
                  and port not in ("CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK") for bit in bits]
        return any(self.synchronized_from(flop, domain, source, depth + 1, seen)
                   for flop in self.own_flops(inputs, domain))

    def captures(self):
        design = self.design
        cones = self.cones
        found = []

        # captures by clocked cells
        for number, port, domain in cones.clocked_inputs:
            cell = design.cells[number]
            for bit in cell["connections"][port]:
                foreign = cones.domains(bit) - {domain}
                if foreign:
                    found.append({"cell": number, "port": port, "bit": bit, "domain": domain, "foreign": foreign})

        # captures by clock primitives and delay cells
        for number, cell in enumerate(design.cells):
            pattern = CONTROL_INPUTS.get(cell["type"])
            if not pattern:
                continue
            for port, bits in cell["connections"].items():
                if matches(pattern, port):
                    for bit in bits:
                        domains = cones.domains(bit)
                        if domains:
                            found.append({"cell": number, "port": port, "bit": bit, "domain": "clock primitives",
                                          "foreign": domains})
        return found

    def classify(self):
        design = self.design
        cones = self.cones
        raw = self.captures()

        # Memories written from one clock and read from another
        for number, cell in enumerate(design.cells):
            if cell["type"] not in WRITE_ENABLES:
                continue
            ports = []
            for clock_port, inputs, outputs in clocked_groups(cell):
                clock = cell["connections"].get(clock_port, ["x"])[0]
                if not isinstance(clock, int):
                    continue
                enable = WRITE_ENABLES[cell["type"]].get(clock_port)
                writes = enable is not None and any(bit != "0" for bit in cell["connections"].get(enable, ["0"]))
                ports.append((self.clocks.name(clock), writes, inputs, bool(outputs)))
            for write_domain, writes, _, _ in ports:
                for read_domain, _, inputs, reads in ports:
                    if writes and reads and write_domain != read_domain:
                        raw.append({"cell": number, "port": inputs, "bit": None, "domain": read_domain,
                                    "foreign": frozenset([write_domain]), "memory": True})

        # first flops of every two-flop synchronizer
        for entry in raw:
            cell = design.cells[entry["cell"]]
            if cell["type"] != "TRELLIS_FF" or entry["port"] not in ("DI", "M") or len(entry["foreign"]) != 1:
                continue
            if cones.logic_between(entry["bit"]):
                continue
            second, _ = self.two_flop_chain(entry["cell"], entry["domain"])
            if second is not None:
                self.stage_two[second] = next(iter(entry["foreign"]))

        # Group the inputs of one cell, so a flop with several crossing inputs is one capture
        groups = {}
        for entry in raw:
            port = entry["port"] if entry["domain"] == "clock primitives" else None
            key = (entry["cell"], entry["domain"], entry.get("memory", False), port)
            group = groups.setdefault(key, {"cell": entry["cell"], "domain": entry["domain"], "ports": set(),
                                            "foreign": set(), "bits": [], "memory": entry.get("memory", False)})
            group["ports"].add(entry["port"])
            group["foreign"] |= entry["foreign"]
            if entry["bit"] is not None:
                group["bits"].append(entry["bit"])

        results = []
        for group in groups.values():
            results.append(self.structure(group))
        return results

    def structure(self, group):
        design = self.design
        cones = self.cones
        cell = design.cells[group["cell"]]
        kind = cell["type"]
        capture = {"domain": group["domain"], "foreign": sorted(group["foreign"]), "type": kind}
        if kind == "TRELLIS_FF":
            capture["name"] = design.register(cell, "Q")
        elif group["domain"] == "clock primitives":
            capture["name"] = cell["name"] + "." + "/".join(sorted(group["ports"]))
        else:
            capture["name"] = cell["name"]
        launches = set()
        for bit in group["bits"]:
            launches |= cones.launches(bit, frozenset(group["foreign"]))
        capture["sources"] = sorted(self.launch_name(launched) for launched in launches)
        source_kinds = {launched[0] for launched in launches}

        # clock primitives take a control line straight from a register
        if group["domain"] == "clock primitives":
            through = [bit for bit in group["bits"] if cones.logic_between(bit)]
            capture["structure"] = "clock control" if not through else "clock control through logic"
            return capture

        # a memory written in one clock and read in another
        if group["memory"]:
            inputs = [bit for port, bits in cell["connections"].items() for bit in bits
                      if any(matches(pattern, port) for pattern in group["ports"])
                      and not port.startswith(("DI", "WE", "BE"))]
            source = group["foreign"] and next(iter(group["foreign"]))
            flops = self.own_flops(inputs, group["domain"])
            synchronized = any(self.synchronized_from(flop, group["domain"], source) for flop in flops)
            capture["structure"] = "held" if synchronized else "held memory without a synchronized read"
            capture["sources"] = [f"memory written on {source}"]
            return capture

        # a clock sampled as data
        if source_kinds == {"clock"}:
            capture["structure"] = "related clock" if self.related(group) else "clock sampled as data"
            return capture

        # an asynchronous set or reset straight from a register, taken while the capture clock is stopped
        if kind == "TRELLIS_FF" and group["ports"] == {"LSR"}:
            straight = not any(cones.logic_between(bit) for bit in group["bits"])
            if cell["parameters"].get("SRMODE") != "ASYNC":
                capture["detail"] = "the reset is synchronous"
            elif straight and source_kinds == {"register"} and len(group["foreign"]) == 1:
                capture["structure"] = "stopped clock"
                return capture
            else:
                capture["detail"] = "the asynchronous set or reset comes through logic or from several sources"

        if kind == "TRELLIS_FF" and group["ports"] <= {"DI", "M"} and len(group["foreign"]) == 1:
            bit = group["bits"][0]
            if not cones.logic_between(bit):
                second, reason = self.two_flop_chain(group["cell"], group["domain"])
                if second is not None:
                    capture["structure"] = "two flops"
                    return capture
                if source_kinds <= {"pin"}:
                    capture["structure"] = "one flop"
                    capture["detail"] = reason
                    return capture
                capture["detail"] = reason

        # a held bus captured under an enable that follows a synchronizer
        if len(group["foreign"]) == 1 and source_kinds <= {"register", "memory"}:
            source = next(iter(group["foreign"]))
            inputs = [bit for port, bits in cell["connections"].items()
                      if cell["directions"][port] == "input" and port not in ("CLK", "CLKA", "CLKB", "WCK", "SCLK")
                      for bit in bits]
            flops = self.own_flops(inputs, group["domain"])
            if any(self.synchronized_from(flop, group["domain"], source) for flop in flops):
                capture["structure"] = "held"
                return capture
        if any(cones.logic_between(bit) and not (cones.domains(bit) - set(group["foreign"])) for bit in group["bits"]):
            capture["structure"] = "logic from another clock"
        else:
            capture["structure"] = "no synchronizer"
        return capture

    def related(self, group):
        # The sampled clock and the capture clock must share a PLL
        capture_clock = None
        cell = self.design.cells[group["cell"]]
        for clock_port, _, _ in CLOCKED.get(cell["type"], []):
            wire = cell["connections"].get(clock_port, ["x"])[0]
            if isinstance(wire, int) and self.clocks.name(wire) == group["domain"]:
                capture_clock = wire
        if capture_clock is None:
            return False
        shared = self.clocks.sources(capture_clock)
        for bit in group["bits"]:
            for launched in self.cones.launches(bit):
                if launched[0] == "clock" and not (self.clocks.sources(launched[2]) & shared):
                    return False
        return {entry[0] for entry in shared} <= {"EHXPLLL"}

    def launch_name(self, launched):
        kind, domain, number, port = launched
        design = self.design
        if kind == "register":
            cell = design.cells[number]
            if cell["type"] == "TRELLIS_FF":
                return design.register(cell, port)
            return f"{cell['name']}.{port}"
        if kind == "memory":
            return design.cells[number]["name"]
        if kind == "status":
            return f"{design.cells[number]['name']}.{port}"
        if kind in ("pin", "clock"):
            return design.label(number) if kind == "clock" else design.inputs[number]
        return f"{kind} {design.label(number)}"


# table of the clock and reset plan

def capture_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    clocks = clock_names(lines)
    rows = []
    for row in list_table(lines, "Clock-domain crossings", "From"):
        for column in ("From", "To", "Capture", "Kind", "Check"):
            if column not in row:
                raise CheckError(f"crossing table has no {column} column")
        kind = row["Kind"]
        if kind not in KINDS:
            raise CheckError(f"unknown kind '{kind}' for {row['Capture']}; kinds are: {', '.join(KINDS)}")
        patterns = re.findall(r"``([^`]+)``", row["Capture"])
        if kind in CHECKED and not patterns:
            raise CheckError(f"row {row['From']} -> {row['To']} of kind {kind} names no capture")
        assertions = re.findall(r"``([^`]+)``", row["Check"])
        if kind in NEEDS_ASSERTION and not assertions:
            raise CheckError(f"row {row['From']} -> {row['To']} ({row['Capture']}) of kind {kind} names no assertion")
        rows.append({
            "from": [domain_name(name, clocks) for name in row["From"].split(",")],
            "to": [domain_name(name, clocks) for name in row["To"].split(",")],
            "text": f"{row['From']} -> {row['To']}",
            "patterns": patterns,
            "kind": kind,
            "assertions": assertions,
            "used": 0,
        })
    return rows


def domain_name(name, clocks):
    name = name.strip().lower()
    if name in ("pins", "clock primitives", "pll lock outputs"):
        return name
    for candidate in (name, re.sub(r" clock$", "", name)):
        if candidate in clocks:
            # A clock without a net name in the table is named from its row, for example crossing_phase_clock
            return clocks[candidate] or candidate.replace(" ", "_") + "_clock"
    raise CheckError(f"'{name}' is neither a clock of the Clocks table nor pins, clock primitives or PLL lock outputs")


def assertion_labels(paths):
    labels = set()
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"no assertion file {path}")
        with open(path) as handle:
            text = handle.read()
        labels.update(re.findall(r"^\s*(\w+)\s*:\s*assert\s+property\b", text, re.M))
    return labels


def capture_matches(row, name):
    # Only * is a wildcard, so a bit select in the table is literal
    base = re.sub(r"\[[0-9]+\]$", "", name)
    for pattern in row["patterns"]:
        expression = re.escape(pattern).replace(r"\*", ".*")
        if re.fullmatch(expression, name) or re.fullmatch(expression, base):
            return True
    return False


def judge(capture, rows, labels):
    found = [row for row in rows if capture_matches(row, capture["name"])]
    if not found:
        return None, "UNLISTED"
    if len(found) > 1:
        return None, "LISTED TWICE: " + "; ".join(row["text"] for row in found)
    row = found[0]
    row["used"] += 1
    if capture["domain"] not in row["to"]:
        return row, f"CAPTURED ON {capture['domain']}, NOT {', '.join(row['to'])}"
    unlisted = [domain for domain in capture["foreign"] if domain not in row["from"]]
    if unlisted:
        return row, "FROM " + ", ".join(unlisted) + " NOT LISTED"
    if row["kind"] not in CHECKED:
        return row, f"KIND {row['kind']} IS NOT A CAPTURE"
    structure = capture["structure"]
    if row["kind"] == "Gray":
        ok = structure == "two flops"
    elif row["kind"] == "interface":
        ok = capture["foreign"] == ["pins"]
    else:
        ok = structure == row["kind"]
    if not ok:
        return row, f"STRUCTURE {structure.upper()}, LISTED AS {row['kind']}"
    missing = [label for label in row["assertions"] if row["kind"] in NEEDS_ASSERTION and label not in labels]
    if missing:
        return row, "NO ASSERTION " + ", ".join(missing)
    return row, "ok"


def bus_check(captures):
    # Two-flop rows carry single bits, so a register with several bits in two-flop synchronizers must be Gray or held
    failures = []
    by_source = defaultdict(list)
    for capture in captures:
        if capture.get("row") and capture["row"]["kind"] == "two flops" and capture["result"] == "ok":
            for source in capture["sources"]:
                by_source[re.sub(r"\[[0-9]+\]$", "", source)].append((source, capture))
    for base, entries in by_source.items():
        bits = {source for source, capture in entries}
        if len(bits) > 1:
            for source, capture in entries:
                capture["result"] = f"BUS OF {len(bits)} BITS FROM {base} THROUGH TWO-FLOP SYNCHRONIZERS"
            failures.append(base)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist of the synthesized design")
    parser.add_argument("--table", default="doc/clocks_resets.rst")
    parser.add_argument("--assertions", nargs="*", default=["tb/sl_tb_cdc_checks.sv"])
    arguments = parser.parse_args()

    try:
        rows = capture_rows(arguments.table)
        labels = assertion_labels(arguments.assertions)
        print(f"cdc_classify: {len(rows)} rows in the crossing table of {arguments.table}, "
              f"{len(labels)} assertions in {', '.join(arguments.assertions)}")
        print(f"cdc_classify: reading {arguments.netlist}")
        design = Design(arguments.netlist)
        print(f"cdc_classify: {len(design.cells)} cells after flattening")
        classifier = Classifier(design)
        captures = classifier.classify()
    except (CheckError, KeyError, ValueError, IndexError, OSError) as error:
        kind = "" if isinstance(error, CheckError) else type(error).__name__ + ": "
        print(f"cdc_classify: FAIL: {kind}{error}")
        sys.exit(1)

    for capture in captures:
        capture["row"], capture["result"] = judge(capture, rows, labels)
    bus_check(captures)

    # group the bits of one register
    registers = defaultdict(list)
    for capture in captures:
        base = re.sub(r"\[[0-9]+\]$", "", capture["name"])
        registers[(base, capture["domain"], tuple(capture["foreign"]), capture["structure"], capture["result"])].append(capture)

    print()
    print(f"{'From':20s} {'To':18s} {'Capture':52s} {'Bits':>4s}  {'Structure':24s} Result")
    failures = 0
    for (base, domain, foreign, structure, result), entries in sorted(
            registers.items(), key=lambda item: (item[0][2], item[0][1], item[0][0])):
        failures += result != "ok"
        print(f"{', '.join(foreign):20s} {domain:18s} {base:52s} {len(entries):4d}  {structure:24s} "
              f"{'ok' if result == 'ok' else 'FAIL: ' + result}")

    print()
    print("Sources of each capture:")
    for (base, domain, foreign, structure, result), entries in sorted(registers.items()):
        sources = sorted({source for entry in entries for source in entry["sources"]})
        shown = ", ".join(sources[:6]) + (f" and {len(sources) - 6} more" if len(sources) > 6 else "")
        detail = sorted({entry["detail"] for entry in entries if entry.get("detail")})
        print(f"  {base}: {shown}" + (f" ({'; '.join(detail)})" if detail else ""))

    unused = [row for row in rows if row["kind"] in CHECKED and row["used"] == 0]
    for row in unused:
        failures += 1
        print(f"cdc_classify: FAIL: the row {row['text']} ({', '.join(row['patterns'])}, {row['kind']}) "
              "matches no capture in the netlist")
    others = [row for row in rows if row["kind"] not in CHECKED]
    if others:
        print()
        print("Rows that are not captures in the fabric, left to the routed check and the interface budgets:")
        for row in others:
            print(f"  {row['text']}: {row['kind']}")

    print()
    print("cdc_classify: " + ("every capture is listed and has its kind" if failures == 0
                              else f"{failures} capture(s) or row(s) failed"))
    sys.exit(0 if failures == 0 else 2)


if __name__ == "__main__":
    main()
