#!/usr/bin/env python3
# Clock-domain crossings of a routed nextpnr-ecp5 run
import argparse
import json
import os
import re
import sys
from collections import defaultdict

PINS = ("pins", None)
PRIMITIVES = ("clock primitives", None)
PRIMITIVE_OUTPUTS = ("pll lock outputs", None)
SPECIAL = {key[0]: key for key in (PINS, PRIMITIVES, PRIMITIVE_OUTPUTS)}
LOGIC_PORTS = {"F", "F0", "F1", "OFX", "OFX0", "OFX1"}
EVENT = re.compile(r"^(posedge|negedge) (\S+)$")
MAX_DELAY = re.compile(r"^Info: Max delay (.+?) +-> (.+?) *: (-?[0-9.]+) ns$")
BOUND = re.compile(r"^([0-9]+(?:\.[0-9]+)?) ns$")


class CheckError(Exception):
    pass


def net_name(net):
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    if net.endswith("$TRELLIS_IO_IN"):
        net = net[:-len("$TRELLIS_IO_IN")]
    return net


# rst tables

def section(lines, title):
    for number in range(len(lines) - 1):
        if lines[number] == title and re.match(r"^[-=~]{3,}$", lines[number + 1]):
            end = number + 2
            while end < len(lines) and not (end + 1 < len(lines) and lines[end] and re.match(r"^[-=~]{3,}$", lines[end + 1])):
                end += 1
            return lines[number + 2:end]
    raise CheckError(f"no section '{title}'")


def list_table(lines, title, first=None):
    # The first list-table of a section, or the first whose header starts with the given column
    body = section(lines, title)
    starts = [n for n, line in enumerate(body) if line.startswith(".. list-table::")]
    if not starts:
        raise CheckError(f"section '{title}' has no list-table")
    for start in starts:
        rows = []
        for line in body[start + 1:]:
            if re.match(r"^   :[a-z-]+:", line) or not line.strip():
                if rows and not line.strip():
                    break
                continue
            row_start = re.match(r"^   \* - ?(.*)$", line)
            cell = re.match(r"^     - ?(.*)$", line)
            more = re.match(r"^       (\S.*)$", line)
            if row_start:
                rows.append([row_start.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
            elif more and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + more.group(1)).strip()
            else:
                raise CheckError(f"unparsed line in table '{title}': {line}")
        if len(rows) < 2:
            raise CheckError(f"table '{title}' has no rows")
        header = rows[0]
        if first is not None and header[0] != first:
            continue
        for row in rows[1:]:
            if len(row) != len(header):
                raise CheckError(f"row of table '{title}' has {len(row)} cells, header has {len(header)}: {row}")
        return [dict(zip(header, row)) for row in rows[1:]]
    raise CheckError(f"section '{title}' has no table whose first column is {first}")


def clock_names(lines):
    clocks = {}
    for row in list_table(lines, "Clocks"):
        match = re.match(r"^([^(]+?)\s*(?:\(``([A-Za-z0-9_]+)``\))?$", row["Clock"])
        if not match:
            raise CheckError("unparsed clock: " + row["Clock"])
        clocks[match.group(1).lower()] = match.group(2)
    return clocks


def resolve(name, clocks):
    name = name.strip().lower()
    if name in SPECIAL:
        return SPECIAL[name]
    for candidate in (name, re.sub(r" clock$", "", name)):
        if candidate in clocks:
            return ("clock", clocks[candidate]) if clocks[candidate] else ("untimed clock", candidate)
    raise CheckError(f"'{name}' is neither a clock of the Clocks table nor one of: {', '.join(SPECIAL)}")


def crossing_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    clocks = clock_names(lines)
    rows = []
    for row in list_table(lines, "Clock-domain crossings", "From"):
        for column in ("From", "To", "Signal", "Kind"):
            if column not in row:
                raise CheckError(f"crossing table has no {column} column")
        bound = row.get("Bound", "")
        if bound and bound != "not timed" and not BOUND.match(bound):
            raise CheckError(f"unparsed bound '{bound}' for {row['Signal']}")
        sources = [resolve(name, clocks) for name in row["From"].split(",")]
        targets = [resolve(name, clocks) for name in row["To"].split(",")]
        rows.append({
            "text": f"{row['From']} -> {row['To']}",
            "signal": row["Signal"],
            "kind": row["Kind"],
            "bound": bound,
            "pairs": {(source, target) for source in sources for target in targets},
        })
    return rows


# routed design

def launch_key(event, driver):
    if event == "<async>":
        return PINS if driver.endswith("$tr_io") else PRIMITIVE_OUTPUTS
    match = EVENT.match(event)
    if not match:
        raise CheckError("unparsed clock event: " + event)
    return ("clock", net_name(match.group(2)))


def capture_key(event, cell):
    if event == "<async>":
        return PINS if cell.endswith("$tr_io") else PRIMITIVES
    match = EVENT.match(event)
    if not match:
        raise CheckError("unparsed clock event: " + event)
    return ("clock", net_name(match.group(2)))


def routed_crossings(report):
    nets = report.get("detailed_net_timings")
    if nets is None:
        raise CheckError("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    groups = defaultdict(list)
    ambiguous = []
    for net in nets:
        for field in ("net", "driver", "port", "event", "endpoints"):
            if field not in net:
                raise CheckError(f"net entry without {field}: {net.get('net', '?')}")
        launch = launch_key(net["event"], net["driver"])
        seen = defaultdict(int)
        for endpoint in net["endpoints"]:
            seen[(endpoint["cell"], endpoint["port"], endpoint["event"])] += 1

        # The report names only the first launch clock of a net, so a sink with several arrivals is left to the path check
        if max(seen.values(), default=1) > 1:
            ambiguous.append(net["net"])
            continue
        for endpoint in net["endpoints"]:
            capture = capture_key(endpoint["event"], endpoint["cell"])
            if capture == launch:
                continue
            delay = endpoint["delay"]
            if not (isinstance(delay, list) and len(delay) == 2):
                raise CheckError(f"unparsed delay of {endpoint['cell']}.{endpoint['port']}: {delay}")
            groups[(launch, capture)].append({
                "net": net["net"],
                "from": f"{net['driver']}.{net['port']}",
                "to": f"{endpoint['cell']}.{endpoint['port']}",
                "delay": float(delay[1]),
                "logic": net["port"] in LOGIC_PORTS,
            })
    return groups, ambiguous


def path_crossings(report):
    paths = report.get("critical_paths")
    if paths is None:
        raise CheckError("report has no critical_paths section")
    worst = {}
    events = set()
    for path in paths:
        steps = path.get("path")
        if not steps:
            raise CheckError(f"critical path {path.get('from')} -> {path.get('to')} has no segments")
        launch = launch_key(path["from"], steps[0]["from"]["cell"])
        capture = capture_key(path["to"], steps[-1]["to"]["cell"])
        if launch == capture:
            continue
        events.add((path["from"], path["to"]))
        arrival = sum(step["delay"] for step in steps if step["type"] not in ("setup", "hold"))
        worst[(launch, capture)] = max(arrival, worst.get((launch, capture), arrival))
    return worst, events


def logged_crossings(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    ends = [number for number, line in enumerate(lines) if line == "Info: Routing complete."]
    if not ends:
        raise CheckError(f"{path} has no 'Routing complete.' line")
    events = set()
    for line in lines[ends[-1] + 1:]:
        if line.startswith("Info: Max delay"):
            match = MAX_DELAY.match(line)
            if not match:
                raise CheckError("unparsed line: " + line)
            events.add((match.group(1), match.group(2)))
    return events


def period(key, report):
    if key[0] != "clock":
        return None
    for clock, figures in report.get("fmax", {}).items():
        if net_name(clock) == key[1]:
            return 1000.0 / figures["constraint"]
    return None


def derived_bound(row, launch, capture, report):
    source, target = period(launch, report), period(capture, report)
    if row["kind"] in ("Gray", "held", "clock control"):
        known = [figure for figure in (source, target) if figure]
        return min(known) if known else None
    if row["kind"] == "two flops":
        return target
    return None


def label(key):
    return key[1] if key[0] == "clock" else key[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="run folder with report.json and nextpnr.log")
    parser.add_argument("--table", default="doc/clocks_resets.rst")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.folder, "report.json")
    log_path = os.path.join(arguments.folder, "nextpnr.log")
    try:
        for path in (report_path, log_path, arguments.table):
            if not os.path.exists(path):
                raise CheckError(f"no file {path}")
        with open(report_path) as handle:
            report = json.load(handle)
        rows = crossing_rows(arguments.table)
        print(f"cdc: {len(rows)} rows in the crossing table of {arguments.table}")
        groups, ambiguous = routed_crossings(report)
        worst_paths, path_events = path_crossings(report)
        logged = logged_crossings(log_path)
        if logged != path_events:
            raise CheckError("cross-domain pairs of the log and the report differ: "
                             + ", ".join(f"{a} -> {b}" for a, b in sorted(logged ^ path_events)))
    except (CheckError, KeyError, ValueError) as error:
        print(f"cdc: FAIL: {error}")
        sys.exit(1)

    # Every pair that the path report names must have its nets
    failures = 0
    for pair, arrival in worst_paths.items():
        if pair not in groups and pair[1] != PINS:
            print(f"cdc: {label(pair[0])} -> {label(pair[1])} is timed ({arrival:.2f} ns) but none of its nets is attributed")
            groups[pair] = []

    print()
    print(f"{'From':18s} {'To':18s} {'Nets':>5s} {'Worst (ns)':>11s} {'Bound (ns)':>11s}  Result")
    used = set()
    outputs = []
    for (launch, capture), entries in sorted(groups.items(), key=lambda item: (label(item[0][0]), label(item[0][1]))):
        worst = max([entry["delay"] for entry in entries] + [worst_paths.get((launch, capture), 0.0)])
        if capture == PINS:
            outputs.append((launch, entries, worst))
            continue
        matches = [row for row in rows if (launch, capture) in row["pairs"]]
        used.update(id(row) for row in matches)
        bounds = []
        for row in matches:
            if row["bound"] == "not timed":
                continue
            bounds.append(float(BOUND.match(row["bound"]).group(1)) if row["bound"]
                          else derived_bound(row, launch, capture, report))
        if not matches:
            result, bound_text = "UNLISTED", "-"
        elif any(row["bound"] == "not timed" for row in matches):
            result, bound_text = "TIMED BUT LISTED AS NOT TIMED", "-"
        elif None in bounds or not bounds:
            result, bound_text = "NO BOUND", "-"
        else:
            bound = min(bounds)
            bound_text = f"{bound:.2f}"
            result = "bounded" if worst <= bound else "OVER BOUND"
        failures += result != "bounded"
        print(f"{label(launch):18s} {label(capture):18s} {len(entries):5d} {worst:11.2f} {bound_text:>11s}  {result}")

    # Routed nets of each crossing
    for (launch, capture), entries in sorted(groups.items(), key=lambda item: (label(item[0][0]), label(item[0][1]))):
        if capture == PINS:
            continue
        print()
        print(f"{label(launch)} -> {label(capture)}:")
        for entry in sorted(entries, key=lambda entry: -entry["delay"]):
            via = ", through logic" if entry["logic"] else ""
            print(f"  {entry['delay']:6.2f} ns  {entry['net']}  ({entry['from']} -> {entry['to']}{via})")

    if outputs:
        print()
        print("Outputs to pins, timed by the interface budgets and not by this table:")
        for launch, entries, worst in outputs:
            print(f"  {label(launch)} -> pins: {len(entries)} nets, worst {worst:.2f} ns")
    if ambiguous:
        print()
        print(f"{len(ambiguous)} nets have sinks with several launch clocks, which the report does not name; "
              "their pairs are taken from the worst paths: " + ", ".join(sorted(ambiguous)[:20]))
    logic = [entry["net"] for (launch, capture), entries in groups.items() if capture != PINS
             for entry in entries if entry["logic"]]
    if logic:
        print()
        print(f"{len(set(logic))} crossing nets leave their clock domain from a LUT, not a register, "
              "and a LUT with several inputs can pass a glitch to the synchronizer: " + ", ".join(sorted(set(logic))))
    unused = [row for row in rows if id(row) not in used]
    if unused:
        print()
        print("Table rows without a timed crossing in this run:")
        for row in unused:
            print(f"  {row['text']}: {row['signal']} ({row['kind']})")

    print()
    print("cdc: " + ("every crossing is listed and bounded" if failures == 0 else f"{failures} crossing(s) failed"))
    sys.exit(0 if failures == 0 else 2)


if __name__ == "__main__":
    main()
