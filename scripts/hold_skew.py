#!/usr/bin/env python3
# Hold slack against the skew of the global clock network
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# Primary clock skew within the device, grade 8 (ECP5 and ECP5-5G Family Data Sheet,
# External Switching Characteristics, tSKEW_PRI), assumed until checked against the data sheet
SKEW_NS = 0.42

# The flip-flops of one logic tile take their clock from one branch wire, so their skew is taken as zero (assumed)
TILE_SKEW_NS = 0.0

# database cells and port names for each nextpnr cell type
CELL_FAMILIES = {
    "TRELLIS_FF": ("SLOGICB",),
    "TRELLIS_COMB": ("SDPRAME",),
    "DP16KD": ("DP16KD",),
    "IOLOGIC": ("IOLOGIC",),
    "SIOLOGIC": ("IOLOGIC",),
}
PORT_ALIASES = {
    ("TRELLIS_FF", "M"): ("M0", "M1"),
    ("TRELLIS_FF", "DI"): ("DI0", "DI1"),
    ("TRELLIS_COMB", "WD"): ("WD0", "WD1"),
}
CLOCK_DELAY = re.compile(r"^Info: Clock to clock delay (\S+ .+?) +-> (\S+ .+?) *: (-?[0-9.]+) ns$")
EVENT = re.compile(r"^(posedge|negedge) (\S+)$")


class CheckError(Exception):
    pass


def clock_label(net):
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    if net.endswith("$TRELLIS_IO_IN"):
        net = net[:-len("$TRELLIS_IO_IN")]
    return net


def capture_clocks(report):
    clocks = set()
    for entry in report["detailed_net_timings"]:
        for endpoint in entry["endpoints"]:
            match = EVENT.match(endpoint["event"])
            if match:
                clocks.add(match.group(2))
    return clocks


# Write the clock arrival at every clocked cell when nextpnr-ecp5 runs this file on a routed netlist (--run)
def write_arrivals():
    with open(os.environ["HOLD_SKEW_REPORT"]) as handle:
        report = json.load(handle)
    clocks = capture_clocks(report)
    result = {"clocks": {}, "cells": {}}
    for name, net in ctx.nets:  # noqa: F821
        if name not in clocks:
            continue
        arrivals = {}
        users = net.users
        for k in range(len(users)):
            user = users[k]
            cell = user.cell
            arrivals.setdefault(cell.name, {})[user.port] = ctx.getNetinfoRouteDelay(net, user)  # noqa: F821
            if cell.name not in result["cells"]:
                try:
                    mode = str(cell.params["MODE"])
                except (KeyError, IndexError, RuntimeError):
                    mode = ""
                location = ctx.getBelLocation(cell.bel)  # noqa: F821
                result["cells"][cell.name] = {"type": cell.type, "mode": mode, "x": location.x, "y": location.y}
        result["clocks"][name] = arrivals
        delays = [delay for ports in arrivals.values() for delay in ports.values()]
        print(f"hold_skew: {clock_label(name)}: {len(delays)} clock pins, {min(delays)} to {max(delays)} ps")
    missing = clocks - set(result["clocks"])
    if missing:
        raise RuntimeError("hold_skew: clock nets of the report missing from the netlist: " + ", ".join(sorted(missing)))
    with open(os.environ["HOLD_SKEW_OUT"], "w") as handle:
        json.dump(result, handle)


def read_json(path, what):
    if not os.path.exists(path):
        raise CheckError(f"no {what} at {path}")
    with open(path) as handle:
        return json.load(handle)


def make_arrivals(folder, arrivals, lpf):
    routed = os.path.join(folder, "routed.json")
    if not os.path.exists(routed):
        raise CheckError(f"no routed netlist at {routed}")
    print(f"hold_skew: reading the clock arrivals from {routed} with nextpnr-ecp5")
    environment = dict(os.environ, HOLD_SKEW_REPORT=os.path.join(folder, "report.json"), HOLD_SKEW_OUT=arrivals)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--threads", "1",
               "--json", routed, "--lpf", lpf, "--run", os.path.abspath(__file__),
               "--log", arrivals + ".log"]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True)
    except FileNotFoundError:
        raise CheckError("nextpnr-ecp5 not found")
    for line in run.stdout.splitlines():
        if line.startswith("hold_skew:"):
            print(line)
    if run.returncode != 0 or not os.path.exists(arrivals):
        raise CheckError(f"nextpnr-ecp5 could not write the clock arrivals (exit {run.returncode}, log {arrivals}.log)")


def hold_figures(path):
    database = read_json(path, "Trellis timing database")
    figures = defaultdict(dict)
    largest = 0
    for key, entries in database.items():
        family = key.split(":")[0]
        for entry in entries:
            if entry["type"] != "SetupHold" or not isinstance(entry["pin"], str):
                continue
            hold = entry["hold"][-1]
            figures[family][entry["pin"]] = max(figures[family].get(entry["pin"], 0), hold)
            if family in {name for names in CELL_FAMILIES.values() for name in names}:
                largest = max(largest, hold)
    return figures, largest


def hold_of(figures, cell, port):
    values = []
    for family in CELL_FAMILIES.get(cell["type"], ()):
        for name in PORT_ALIASES.get((cell["type"], port), (port,)):
            if name in figures[family]:
                values.append(figures[family][name])
    return max(values) if values else None


def related_delays(lines):
    delays = {}
    for line in lines:
        if "Clock to clock delay" not in line:
            continue
        match = CLOCK_DELAY.match(line)
        if not match:
            raise CheckError("unparsed line: " + line)
        delays[(match.group(1), match.group(2))] = float(match.group(3))
    return delays


def check(folder, arrivals_path, skew, tile_skew, database):
    report = read_json(os.path.join(folder, "report.json"), "report")
    if "detailed_net_timings" not in report:
        raise CheckError("report has no detailed_net_timings section, so nextpnr ran without --detailed-timing-report")
    if not report.get("fmax"):
        raise CheckError("report has no fmax section")
    log_path = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(log_path):
        raise CheckError(f"no log at {log_path}")
    with open(log_path) as handle:
        related = related_delays(handle.read().splitlines())
    arrivals = read_json(arrivals_path, "clock arrivals")
    figures, largest = hold_figures(database)
    cells = arrivals["cells"]

    # Take the hold slack of every endpoint whose launch and capture clocks nextpnr relates
    results = defaultdict(lambda: {"tile": None, "between": None, "endpoints": 0, "below": 0})
    assumed = defaultdict(int)
    below = []
    inside = 0
    crossings = 0
    asynchronous = 0
    for entry in report["detailed_net_timings"]:
        launch = entry["event"]
        for endpoint in entry["endpoints"]:
            capture = endpoint["event"]
            if launch == "<async>" or capture == "<async>":
                asynchronous += 1
                continue
            if launch == capture:
                offset = 0.0
                label = clock_label(EVENT.match(capture).group(2))
            elif (launch, capture) in related:
                offset = related[(launch, capture)]
                label = f"{clock_label(EVENT.match(launch).group(2))} -> {clock_label(EVENT.match(capture).group(2))}"
            else:
                crossings += 1
                continue

            # A path from a cell to itself runs inside the cell (the pad input of an IOLOGIC)
            if entry["driver"] == endpoint["cell"]:
                inside += 1
                continue

            clock = EVENT.match(capture).group(2)
            pins = arrivals["clocks"].get(clock, {}).get(endpoint["cell"])
            if not pins:
                raise CheckError(f"no clock arrival for {endpoint['cell']} on {clock}, so the arrivals belong to another run")
            cell = cells[endpoint["cell"]]
            hold = hold_of(figures, cell, endpoint["port"])
            if hold is None:
                hold = largest
                assumed[(cell["type"], endpoint["port"])] += 1
            slack = endpoint["delay"][0] + offset - max(pins.values()) / 1000 - hold / 1000

            # Within one tile only when the net comes straight from a register of that tile. A LUT RAM
            # read output is combinational, so its launching register is not known.
            driver = cells.get(entry["driver"])
            same_tile = (driver is not None and driver["type"] != "TRELLIS_COMB"
                         and (driver["x"], driver["y"]) == (cell["x"], cell["y"]))
            kind = "tile" if same_tile else "between"
            result = results[label]
            result["endpoints"] += 1
            if slack < (tile_skew if same_tile else skew):
                result["below"] += 1
                below.append((slack, label, entry["driver"], endpoint["cell"] + "." + endpoint["port"]))
            if result[kind] is None or slack < result[kind][0]:
                result[kind] = (slack, entry["driver"], endpoint["cell"] + "." + endpoint["port"])

    # Every clock of the fmax section must have its figure
    missing = [clock_label(name) for name in report["fmax"] if clock_label(name) not in results]

    print(f"hold_skew: skew bound {skew:.3f} ns between tiles, {tile_skew:.3f} ns within a tile (both assumed)")
    print()
    print(f"{'Clock':32s} {'Endpoints':>9s} {'Below':>6s} {'Within tile':>11s} {'Between tiles':>13s} {'Margin':>7s}  Result")
    failures = 0
    for label in sorted(results):
        result = results[label]
        margins = []
        if result["tile"]:
            margins.append(result["tile"][0] - tile_skew)
        if result["between"]:
            margins.append(result["between"][0] - skew)
        margin = min(margins)
        verdict = "met" if margin >= 0 else "BELOW BOUND"
        failures += margin < 0
        tile = f"{result['tile'][0]:.3f}" if result["tile"] else "-"
        between = f"{result['between'][0]:.3f}" if result["between"] else "-"
        print(f"{label:32s} {result['endpoints']:9d} {result['below']:6d} {tile:>11s} {between:>13s} {margin:7.3f}  {verdict}")
    for label in missing:
        print(f"{label:32s} {0:9d} {0:6d} {'-':>11s} {'-':>13s} {'-':>7s}  NO HOLD FIGURE")
        failures += 1

    print()
    for label in sorted(results):
        for kind, name in (("tile", "within a tile"), ("between", "between tiles")):
            if results[label][kind]:
                slack, driver, sink = results[label][kind]
                print(f"hold_skew: {label}, smallest {name}: {slack:.3f} ns, {driver} -> {sink}")
    for slack, label, driver, sink in sorted(below)[:20]:
        print(f"hold_skew: below the bound on {label}: {slack:.3f} ns, {driver} -> {sink}")
    for (cell_type, port), count in sorted(assumed.items()):
        print(f"hold_skew: {count} endpoint(s) on {cell_type}.{port} have no database figure and take {largest / 1000:.3f} ns (assumed)")
    print(f"hold_skew: left out {crossings} endpoint(s) between unrelated clocks, {asynchronous} from or to pins, "
          f"{inside} inside one cell")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold slack of a routed nextpnr-ecp5 run against the clock skew bound")
    parser.add_argument("folder", help="run folder with report.json, nextpnr.log and routed.json")
    parser.add_argument("--arrivals", help="clock arrival file, written from routed.json when absent or older")
    parser.add_argument("--lpf", default="constraints/sl_top.lpf")
    parser.add_argument("--skew", type=float, default=SKEW_NS)
    parser.add_argument("--tile-skew", type=float, default=TILE_SKEW_NS)
    parser.add_argument("--database", default=DATABASE)
    arguments = parser.parse_args()
    arrivals = arguments.arrivals or os.path.join(arguments.folder, "clock_arrivals.json")
    try:
        routed = os.path.join(arguments.folder, "routed.json")
        if not os.path.exists(arrivals) or (os.path.exists(routed) and os.path.getmtime(arrivals) < os.path.getmtime(routed)):
            make_arrivals(arguments.folder, arrivals, arguments.lpf)
        failures = check(arguments.folder, arrivals, arguments.skew, arguments.tile_skew, arguments.database)
    except CheckError as error:
        print("hold_skew: " + str(error))
        sys.exit(1)
    print("hold_skew: " + ("every clock has hold slack above the skew bound" if failures == 0
                           else f"{failures} clock(s) below the skew bound or without a hold figure"))
    sys.exit(0 if failures == 0 else 2)


if "ctx" in globals():
    write_arrivals()
elif __name__ == "__main__":
    main()
