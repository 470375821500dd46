#!/usr/bin/env python3
"""Utilisation by unit from a yosys 'stat -json' report."""
import json
import re
import sys

# Unit estimates from the requirements: (count, LUTs, EBRs)
ESTIMATES = [
    ("Lane receiver", r"^sl_lanes", 32, 6400, 0),
    ("Hit router", r"^sl_router", 1, 2500, 0),
    ("Wire pattern matcher", r"^(\$paramod.*\\)?sl_wire_matcher", 16, 20800, 64),
    ("Strip pattern matcher", r"^(\$paramod.*\\)?sl_strip_matcher", 8, 8800, 24),
    ("Merge and coincidence window", r"^(\$paramod.*\\)?sl_merge", 4, 3600, 16),
    ("Sort and output framing", r"^sl_(sort|output|edge_filter|strip_rank|wire_edge|strip_edge)", 1, 2400, 0),
    ("Readout and derandomizer", r"^(\$paramod.*\\)?sl_readout", 1, 1800, 16),
    ("Ethernet, register bus, packets", r"^(\$paramod.*\\)?sl_(ethernet|request_engine|bus_bridge|mdio|crc32)", 1, 3500, 8),
    ("Control, loader, counters, boot", r"^(\$paramod.*\\)?sl_(control|clocking|flash)", 1, 2500, 2),
]

LUT_CELLS = ("LUT4",)
FF_CELLS = ("TRELLIS_FF",)
EBR_CELLS = ("DP16KD", "PDPW16KD")


def module_counts(module):
    cells = module.get("num_cells_by_type", {})
    luts = sum(cells.get(c, 0) for c in LUT_CELLS)
    # a TRELLIS_DPR16X4 distributed RAM uses a slice of LUTs
    luts += 4 * cells.get("TRELLIS_DPR16X4", 0)
    ffs = sum(cells.get(c, 0) for c in FF_CELLS)
    ebrs = sum(cells.get(c, 0) for c in EBR_CELLS)
    return luts, ffs, ebrs, cells


def lsr_nets(netlist):
    """Distinct LSR nets of TRELLIS_FF per module, and how many come from a reset branch."""
    modules = netlist.get("modules")
    if not modules:
        sys.exit("utilisation: no module section in the netlist")

    # find every instance of each module, and the driver and port of every bit
    parents = {}
    drivers = {}
    inputs = {}
    for name, module in modules.items():
        for cell in module.get("cells", {}).values():
            if cell["type"] in modules:
                parents.setdefault(cell["type"], []).append((name, cell))
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        drivers[(name, bit)] = cell
        inputs[name] = {bit: (port, index)
                        for port, info in module.get("ports", {}).items() if info["direction"] == "input"
                        for index, bit in enumerate(info["bits"])}

    # follow a bit up through the unit ports to the flop that drives it
    def from_branch(module_name, bit, depth=0):
        if isinstance(bit, str) or depth > 8:
            return False
        driver = drivers.get((module_name, bit))
        if driver is not None:
            return driver["type"] == "TRELLIS_FF" and "reset_branch" in driver.get("attributes", {})
        if bit not in inputs.get(module_name, {}):
            return False
        port, index = inputs[module_name][bit]
        owners = parents.get(module_name, [])
        return bool(owners) and all(from_branch(parent, cell["connections"][port][index], depth + 1)
                                    for parent, cell in owners)

    counts = {}
    for name, module in modules.items():
        nets = {cell["connections"]["LSR"][0]
                for cell in module.get("cells", {}).values()
                if cell["type"] == "TRELLIS_FF" and cell.get("connections", {}).get("LSR")
                and not isinstance(cell["connections"]["LSR"][0], str)}
        counts[name] = (len(nets), sum(from_branch(name, bit) for bit in nets))
    return counts


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: utilisation.py stat.json [netlist.json]")
    with open(sys.argv[1]) as handle:
        stat = json.load(handle)
    lsr = None
    if len(sys.argv) == 3:
        with open(sys.argv[2]) as handle:
            lsr = lsr_nets(json.load(handle))
    modules = stat.get("modules")
    if not modules or "design" not in stat:
        sys.exit("utilisation: no module or design section in " + sys.argv[1])

    # count the instances of every module below the top
    design = stat["design"]
    total_luts, total_ffs, total_ebrs, _ = module_counts(design)

    # the top module's own cells and each kept unit
    rows = []
    claimed = {"luts": 0, "ffs": 0, "ebrs": 0}
    lsr_rows = []
    lsr_claimed = set()
    for name, pattern, count, lut_estimate, ebr_estimate in ESTIMATES:
        luts = ffs = ebrs = instances_found = 0
        lsr_total = lsr_branch = 0
        for module_name, module in modules.items():
            plain = module_name.lstrip("\\")
            if plain == "sl_top" or not re.search(pattern, plain):
                continue
            if lsr is not None:
                if plain not in lsr:
                    sys.exit(f"utilisation: module {plain} of the report is not in the netlist")
                lsr_total += lsr[plain][0]
                lsr_branch += lsr[plain][1]
                lsr_claimed.add(plain)
            # read_slang --keep-hierarchy gives every instance a module of its own
            used = 1
            module_luts, module_ffs, module_ebrs, _ = module_counts(module)
            luts += used * module_luts
            ffs += used * module_ffs
            ebrs += used * module_ebrs
            instances_found += used
        rows.append((name, instances_found, luts, ffs, ebrs, lut_estimate, ebr_estimate))
        lsr_rows.append((name, lsr_total, lsr_branch))
        claimed["luts"] += luts
        claimed["ffs"] += ffs
        claimed["ebrs"] += ebrs

    print(f"{'Unit':34s} {'Inst':>5s} {'LUT4':>7s} {'FF':>7s} {'EBR':>4s} {'LUT est':>8s} {'EBR est':>8s}")
    for name, found, luts, ffs, ebrs, lut_estimate, ebr_estimate in rows:
        note = "" if found else "  (not built)"
        print(f"{name:34s} {found:5d} {luts:7d} {ffs:7d} {ebrs:4d} {lut_estimate:8d} {ebr_estimate:8d}{note}")
    print(f"{'Top level and glue':34s} {'':5s} {total_luts - claimed['luts']:7d} "
          f"{total_ffs - claimed['ffs']:7d} {total_ebrs - claimed['ebrs']:4d}")
    print(f"{'Total':34s} {'':5s} {total_luts:7d} {total_ffs:7d} {total_ebrs:4d} {52300:8d} {130:8d}")
    print(f"Device LFE5U-85F: 83640 LUT4, 208 EBR; LUT use {100.0 * total_luts / 83640:.1f}%")

    # LSR nets of the flip-flops, counted in the module where they reach an LSR pin
    if lsr is not None:
        rest = [lsr[module] for module in lsr if module not in lsr_claimed]
        lsr_rows.append(("Top level and glue", sum(r[0] for r in rest), sum(r[1] for r in rest)))
        print()
        print(f"{'Unit':34s} {'LSR nets':>9s} {'from branch':>12s}")
        for name, total, branch in lsr_rows:
            print(f"{name:34s} {total:9d} {branch:12d}")
        total = sum(r[1] for r in lsr_rows)
        branch = sum(r[2] for r in lsr_rows)
        print(f"{'Total':34s} {total:9d} {branch:12d}")


if __name__ == "__main__":
    main()
