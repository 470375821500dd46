#!/usr/bin/env python3
"""Planted faults in copies of the design."""

import argparse
import concurrent.futures
import csv
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults.csv"
WORK = ROOT / "build" / "faults"
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"

COLUMNS = ["id", "file", "anchor", "operator", "target", "replacement", "check", "status", "reason", "seed"]
STATUSES = ("active", "equivalent", "removed")

HDL_OPERATORS = ("invert_comparison", "swap_operands", "off_by_one", "bit_select", "invert_condition")
LPF_OPERATORS = ("change_io_type", "change_site", "remove_frequency")
OPERATORS = HDL_OPERATORS + LPF_OPERATORS

IO_TYPES = ("LVDS", "LVCMOS33", "LVCMOS25", "LVCMOS18", "LVCMOS15", "LVCMOS12")

# Check of a row by the file that it changes, longest prefix first. The matcher
# testbenches are compiled with -O1 because the wire matcher testbench takes over
# two minutes to compile at the default -Os.
MATCHER_CHECK = "MAKEFLAGS=OPT_FAST=-O1 tests/unit/matchers/run.sh stress"
BACKEND_CHECK = "tests/unit/backend/run.sh busy two"
LANES_CHECK = "tests/unit/lanes/quick.sh"
CONTROL_CHECK = "tests/unit/control/run.sh benches"
CHECKS = {
    "constraints/": "python3 scripts/check_pins.py constraints/sl_top.lpf",
    "rtl/sl_wire_matcher.sv": MATCHER_CHECK,
    "rtl/sl_strip_matcher.sv": MATCHER_CHECK,
    "rtl/sl_decluster.sv": MATCHER_CHECK,
    "rtl/sl_points_best.sv": MATCHER_CHECK,
    "rtl/sl_station.sv": MATCHER_CHECK,
    "rtl/sl_best_track.sv": MATCHER_CHECK,
    "rtl/sl_dpram.sv": "tests/unit/dpram/run.sh",
    "rtl/sl_lane_rx.sv": LANES_CHECK,
    "rtl/sl_lane_side.sv": LANES_CHECK,
    "rtl/sl_lanes.sv": LANES_CHECK,
    "rtl/sl_deskew.sv": LANES_CHECK,
    "rtl/sl_tag_delay.sv": BACKEND_CHECK,
    "rtl/sl_edge_filter.sv": BACKEND_CHECK,
    "rtl/sl_strip_rank.sv": BACKEND_CHECK,
    "rtl/sl_merge.sv": BACKEND_CHECK,
    "rtl/sl_sort.sv": BACKEND_CHECK,
    "rtl/sl_output_frame.sv": BACKEND_CHECK,
    "rtl/sl_readout.sv": "tests/unit/readout/run.sh",
    "rtl/sl_crc32.sv": "tests/unit/ethernet_mac/run.sh",
    "rtl/sl_ethernet_receive.sv": "tests/unit/ethernet_mac/run.sh",
    "rtl/sl_ethernet_transmit.sv": "tests/unit/ethernet_mac/run.sh",
    "rtl/sl_mdio.sv": "tests/unit/ethernet_mac/run.sh",
    "rtl/sl_request_engine.sv": "tests/unit/ethernet_engine/run.sh",
    "rtl/sl_bus_bridge.sv": "tests/unit/ethernet_engine/run.sh",
    "rtl/sl_ethernet.sv": "tests/unit/ethernet_engine/run.sh",
    "rtl/sl_control.sv": CONTROL_CHECK,
    "rtl/sl_flash.sv": CONTROL_CHECK,
    "rtl/sl_output_serializer.sv": "tests/unit/serializer/run.sh",
    "rtl/sl_clocking.sv": "tests/unit/clocking/run.sh sim",
}

CHECK_SECONDS = 420
COPY_IGNORE = shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache")


def say(text):
    print(f"plant_faults: {text}", flush=True)


def normalize(line):
    return " ".join(line.split())


# Mutation sites of one line. Each site is (operator, start, end, choose), where
# choose(rng) returns the text that replaces line[start:end].

COMPARISON = re.compile(r"===|!==|==|!=|<=|>=|<|>")
INVERSE = {"==": "!=", "!=": "==", "===": "!==", "!==": "===", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
OPERAND = r"(?:\d+'[sS]?[bBoOdDhH][0-9a-fA-F_]+|\d+|[A-Za-z_]\w*(?:\.\w+)*(?:\[[^\[\]]+\])*(?:\.\w+)*)"
SIZED = re.compile(r"(\d+)'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}
SIMPLE = r"[~!]?[A-Za-z_]\w*(?:\.\w+)*(?:\[[^\[\]:]+\])*(?:\.\w+)*"
DECLARATION = re.compile(r"^(input|output|inout|logic|wire|reg|bit|typedef|parameter|module|endmodule|import|function|task)\b")


def code_part(line):
    return line.split("//", 1)[0]


def depth_map(code):
    """Nesting depth of (), [] and {} before every character."""
    depth, levels = 0, []
    for char in code:
        if char in ")]}":
            depth -= 1
        levels.append(depth)
        if char in "([{":
            depth += 1
    return levels


def comparisons(code):
    """Return (start, end, operator) of every comparison operator in a line of code."""
    levels = depth_map(code)
    found = []

    # The first '<=' at the outer level is an assignment, unless an '=' came before it
    assigned = any(levels[m.start()] == 0 for m in re.finditer(r"(?<![=!<>])=(?![=>])", code))
    for match in COMPARISON.finditer(code):
        start, end, operator = match.start(), match.end(), match.group()
        before = code[start - 1] if start else ""
        after = code[end] if end < len(code) else ""
        if before in "<>=-!" or after in "<>=":
            continue
        if operator == "<=" and levels[start] == 0 and not assigned:
            assigned = True
            continue
        found.append((start, end, operator))
    return found


def hdl_sites(line):
    code = code_part(line)
    stripped = code.strip()
    if not stripped or stripped.startswith("`") or DECLARATION.match(stripped):
        return []
    sites = []

    # comparisons and their operands
    for start, end, operator in comparisons(code):
        sites.append(("invert_comparison", start, end, lambda rng, o=operator: INVERSE[o]))
        if operator in ("<", "<=", ">", ">="):
            left = re.search(OPERAND + r"\s*$", code[:start])
            right = re.match(r"\s*" + OPERAND, code[end:])
            if left and right:
                left_text = left.group().strip()
                right_text = right.group().strip()
                span_start = left.start() + (len(left.group()) - len(left.group().lstrip()))
                span_end = end + right.end()
                sites.append(("swap_operands", span_start, span_end,
                              lambda rng, l=left_text, r=right_text, o=operator: f"{r} {o} {l}"))

    # integer literals outside selects
    taken = []
    for match in SIZED.finditer(code):
        taken.append((match.start(), match.end()))
        if inside_select(code, match.start()):
            continue
        width, signed, base, digits = match.groups()
        radix = BASES[base.lower()]
        value = int(digits.replace("_", ""), radix)

        def sized(rng, width=int(width), signed=signed, base=base, radix=radix, value=value):
            limit = (1 << width) - 1
            options = [v for v in (value - 1, value + 1) if 0 <= v <= limit]
            new = rng.choice(options)
            text = format(new, {2: "b", 8: "o", 10: "d", 16: "x"}[radix])
            if radix != 10:
                text = text.zfill(len(format(value, {2: "b", 8: "o", 16: "x"}[radix])))
            return f"{width}'{signed}{base}{text}"

        if width != "0":
            sites.append(("off_by_one", match.start(), match.end(), sized))
    for match in re.finditer(r"(?<![\w'.$#])\d+(?![\w'.])", code):
        if any(a <= match.start() < b for a, b in taken):
            continue
        if inside_select(code, match.start()):
            continue
        value = int(match.group())
        sites.append(("off_by_one", match.start(), match.end(),
                      lambda rng, v=value: str(rng.choice([x for x in (v - 1, v + 1) if x >= 0]))))

    # constant bit and element selects
    for match in re.finditer(r"(?<=[\w\]])\[([^\[\]:]+)\]", code):
        index = match.group(1).strip()
        literal = re.fullmatch(r"(.*?)(\s*[+-]\s*)?(\d+)", index)
        if re.fullmatch(r"\d+", index):
            value = int(index)
            sites.append(("bit_select", match.start(1), match.end(1),
                          lambda rng, v=value: str(rng.choice([x for x in (v - 1, v + 1) if x >= 0]))))
        elif literal and literal.group(2):
            head, sign, value = literal.group(1), literal.group(2).strip(), int(literal.group(3))
            signed_value = value if sign == "+" else -value

            def shifted(rng, head=head, signed_value=signed_value):
                new = signed_value + rng.choice((-1, 1))
                if new == 0:
                    return head
                return f"{head}{'+' if new > 0 else '-'}{abs(new)}"

            sites.append(("bit_select", match.start(1), match.end(1), shifted))

    # single-bit conditions of if and ?:
    for match in re.finditer(r"\bif\s*\(\s*(" + SIMPLE + r")\s*\)", code):
        sites.append(("invert_condition", match.start(1), match.end(1), lambda rng, c=match.group(1): invert(c)))
    operators = {end for _, end, _ in comparisons(code)}
    for mark in re.finditer(r"\?", code):
        before = code[:mark.start()].rstrip()
        match = (re.search(r"(?<=[=(,?:])\s*\(\s*(" + SIMPLE + r")\s*\)$", before)
                 or re.search(r"(?<=[=(,?:])\s*(" + SIMPLE + r")$", before))
        if match and match.start() not in operators:
            sites.append(("invert_condition", match.start(1), match.end(1), lambda rng, c=match.group(1): invert(c)))
    return sites


def inside_select(code, position):
    """True when position lies inside [...] of a select or a range."""
    depth = 0
    for char in reversed(code[:position]):
        if char == "]":
            depth += 1
        elif char == "[":
            if depth == 0:
                return True
            depth -= 1
    return False


def invert(condition):
    if condition[0] in "!~":
        return condition[1:]
    return "!" + condition


def lpf_sites(line, free_sites):
    code = line.split("#", 1)[0]
    sites = []
    io_type = re.search(r"IO_TYPE=(\w+)", code)
    if io_type:
        current = io_type.group(1)
        sites.append(("change_io_type", io_type.start(1), io_type.end(1),
                      lambda rng, c=current: rng.choice([t for t in IO_TYPES if t != c])))
    site = re.search(r'\bSITE\s+"(\w+)"', code)
    if site:
        sites.append(("change_site", site.start(1), site.end(1), lambda rng: rng.choice(free_sites())))
    if re.match(r"\s*FREQUENCY\b", code):
        stripped = code.rstrip()
        sites.append(("remove_frequency", len(code) - len(code.lstrip()), len(stripped), lambda rng: ""))
    return sites


def package_pins():
    if not IODB.is_file():
        raise SystemExit(f"plant_faults: missing {IODB}, which change_site needs")
    return sorted(json.loads(IODB.read_text())["packages"][PACKAGE])


def sites_of(path, line, text):
    if path.suffix in (".sv", ".v", ".svh"):
        return hdl_sites(line)
    if path.suffix == ".lpf":
        def free():
            used = set(re.findall(r'\bSITE\s+"(\w+)"', text))
            return [pin for pin in package_pins() if pin not in used]
        return lpf_sites(line, free)
    raise SystemExit(f"plant_faults: no operators for {path}")


def read_table(path):
    if not path.is_file():
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"plant_faults: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    for row in rows:
        if row["status"] not in STATUSES:
            raise SystemExit(f"plant_faults: row {row['id']} has status {row['status']!r}")
        if row["operator"] not in OPERATORS:
            raise SystemExit(f"plant_faults: row {row['id']} has operator {row['operator']!r}")
        if row["status"] != "active" and not row["reason"].strip():
            raise SystemExit(f"plant_faults: row {row['id']} is {row['status']} without a reason")
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        raise SystemExit(f"plant_faults: {path} repeats a row id")
    return rows


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def check_for(file, override):
    if override:
        return override
    for prefix in sorted(CHECKS, key=len, reverse=True):
        if file.startswith(prefix):
            return CHECKS[prefix]
    raise SystemExit(f"plant_faults: no check is known for {file}, give one with --check")


def draw(args):
    table = Path(args.table)
    rows = read_table(table)
    seed = args.seed if args.seed is not None else random.SystemRandom().randrange(1 << 31)
    rng = random.Random(seed)
    operators = set(args.operators or OPERATORS)
    unknown = operators - set(OPERATORS)
    if unknown:
        raise SystemExit(f"plant_faults: unknown operators {sorted(unknown)}")
    lines_wanted = re.compile(args.lines) if args.lines else None
    say(f"drawing {args.count} rows from {len(args.files)} files with seed {seed}"
        + (f", in the lines that match '{args.lines}'" if args.lines else ""))

    # Collect lines with at least one site, skipping repeated and already used lines
    used = {(row["file"], row["anchor"]) for row in rows}
    candidates = []
    for name in sorted(args.files):
        path = ROOT / name
        if not path.is_file():
            raise SystemExit(f"plant_faults: missing {name}")
        text = path.read_text()
        lines = [normalize(line) for line in text.splitlines()]
        for line in lines:
            if not line or lines.count(line) > 1 or (name, line) in used:
                continue
            if lines_wanted and not lines_wanted.search(line):
                continue
            sites = [site for site in sites_of(path, line, text) if site[0] in operators]
            if sites:
                candidates.append((name, line, sites))
    say(f"{len(candidates)} candidate lines")
    if len(candidates) < args.count:
        raise SystemExit("plant_faults: fewer candidate lines than rows to draw")

    # Pick a line, then an operator that applies to it, then one of its sites
    number = max([int(row["id"][1:]) for row in rows] + [0])
    for name, line, sites in rng.sample(candidates, args.count):
        operator = rng.choice(sorted({site[0] for site in sites}))
        _, start, end, choose = rng.choice([site for site in sites if site[0] == operator])
        new = choose(rng)
        mutated = line[:start] + new + line[end:]
        target, replacement = window(line, mutated, start, end)
        number += 1
        row = {
            "id": f"F{number:02d}",
            "file": name,
            "anchor": line,
            "operator": operator,
            "target": target,
            "replacement": replacement,
            "check": check_for(name, args.check),
            "status": "active",
            "reason": "",
            "seed": str(seed),
        }
        rows.append(row)
        say(f"{row['id']} {name} {operator}: '{target}' -> '{replacement}'")
    write_table(table, rows)
    say(f"wrote {table}")
    return 0


def window(line, mutated, start, end):
    """Text around the change, one word either side, that occurs once in the line, before and after the change."""
    words = [match.span() for match in re.finditer(r"\S+", line)]
    inside = [i for i, (a, b) in enumerate(words) if a < end and b > start] or [0]
    start = min(start, words[max(0, inside[0] - 1)][0])
    end = max(end, words[min(len(words) - 1, inside[-1] + 1)][1])
    while line.count(line[start:end]) != 1 and (start > 0 or end < len(line)):
        start, end = max(0, start - 1), min(len(line), end + 1)
    tail = len(line) - end
    return line[start:end], mutated[start:len(mutated) - tail]


def apply_row(copy, row):
    """Plant the fault of a row in a copy, and return an error text or None."""
    path = copy / row["file"]
    if not path.is_file():
        return f"{row['file']} is missing"
    lines = path.read_text().splitlines(keepends=True)
    matches = [i for i, line in enumerate(lines) if normalize(line) == row["anchor"]]
    if not matches:
        return f"anchor not found in {row['file']}: {row['anchor']}"
    if len(matches) > 1:
        return f"anchor found {len(matches)} times in {row['file']}: {row['anchor']}"
    number = matches[0]

    # Match the target with any run of spaces, so the line keeps its own alignment
    line = lines[number].rstrip("\n")
    pattern = re.compile(r"\s+".join(re.escape(word) for word in row["target"].split(" ")))
    if len(pattern.findall(line)) != 1:
        return f"target '{row['target']}' is not found exactly once in line {number + 1} of {row['file']}"
    planted = pattern.sub(lambda match: respace(match.group(), row["replacement"]), line).rstrip()
    lines[number] = planted + ("\n" if lines[number].endswith("\n") else "")
    path.write_text("".join(lines))
    return None


def respace(original, replacement):
    """Give the replacement the spacing of the original text when both have the same number of words."""
    separators = re.findall(r"\s+", original)
    words = replacement.split(" ")
    if len(words) != len(separators) + 1:
        return replacement
    return "".join(word + separator for word, separator in zip(words, separators + [""]))


def run_command(command, folder, log, timeout):
    """Run a shell command in folder, and return (exit code or None on time-out, seconds)."""
    # Drop the settings of an outer make, whose job server the nested makes of a check cannot reach
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment["TMPDIR"] = "/tmp"

    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(["bash", "-c", command], cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=environment)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            code = None
    return code, time.monotonic() - start


def build_command(file):
    """Command that shows a changed file still builds, or None when the check itself is the build."""
    if file.startswith("rtl/"):
        return "verilator --lint-only -Wno-fatal rtl/lint.vlt sim/*.sv $(cat flow/rtl_files.f) --top-module sl_top"
    return None


def last_lines(log, count=3):
    lines = [line.rstrip() for line in open(log, errors="replace") if line.strip()]
    marked = [line for line in lines if re.search(r"FAIL|MISMATCH|error|Error", line)]
    return (marked or lines)[-count:]


def fresh_copy(folder):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT, folder, symlinks=True, ignore=COPY_IGNORE)


def run_task(task, work, dry_run, timeout):
    """Copy, plant, build and check one row or one clean copy. Return (verdict, detail)."""
    folder = work / task["name"]
    fresh_copy(folder)
    row = task.get("row")
    if row:
        error = apply_row(folder, row)
        if error:
            return "anchor", f"{error} (update the table by hand)"

    # Show that the copy still builds
    build = build_command(task["file"])
    if build:
        code, seconds = run_command(build, folder, folder / "build.log", timeout)
        if code is None:
            return "error", f"build timed out after {seconds:.0f} s"
        if code != 0:
            return "unbuilt", f"does not build, mark the row removed ({'; '.join(last_lines(folder / 'build.log', 2))})"
    if dry_run:
        return "applied" if row else "clean", "builds" if build else "applied, no build step"

    # Run the check, which must fail with a fault and pass without one
    code, seconds = run_command(task["check"], folder, folder / "check.log", timeout)
    if code is None:
        return "error", f"check timed out after {seconds:.0f} s"
    if code in (126, 127) or code < 0:
        return "error", f"check could not run (exit {code}): {'; '.join(last_lines(folder / 'check.log'))}"
    if row:
        if code == 0:
            return "survived", f"check passed in {seconds:.0f} s"
        return "caught", f"check failed in {seconds:.0f} s: {last_lines(folder / 'check.log', 1)[0]}"
    if code != 0:
        return "error", f"check fails on the clean copy: {'; '.join(last_lines(folder / 'check.log'))}"
    return "clean", f"check passed in {seconds:.0f} s"


def run(args):
    table = Path(args.table)
    if not table.is_file():
        say(f"FAIL, missing {table}")
        return 1
    rows = read_table(table)
    active = [row for row in rows if row["status"] == "active"]
    for row in rows:
        if row["status"] != "active":
            say(f"{row['id']} {row['status']}, not planted: {row['reason']}")

    # The table must plant at least three faults, two in the RTL and one in the constraints or flow
    problems = []
    if len(active) < 3:
        problems.append(f"{len(active)} active rows, at least 3 are needed")
    if sum(row["file"].startswith("rtl/") for row in active) < 2:
        problems.append("fewer than 2 active rows in rtl/")
    if not any(row["file"].startswith(("constraints/", "flow/")) for row in active):
        problems.append("no active row in constraints/ or flow/")
    if problems and not args.any_rows:
        for problem in problems:
            say(f"FAIL, {problem}")
        return 1

    # One clean copy per check, and one per kind of build in a dry run
    tasks = []
    clean_keys = {}
    for row in active:
        key = build_command(row["file"]) if args.dry_run else row["check"]
        if key is not None and key not in clean_keys:
            clean_keys[key] = f"clean{len(clean_keys) + 1}"
            tasks.append({"name": clean_keys[key], "file": row["file"], "check": row["check"]})
    tasks += [{"name": row["id"], "file": row["file"], "check": row["check"], "row": row} for row in active]

    mode = "dry run" if args.dry_run else "run"
    jobs = args.jobs or min(len(tasks), os.cpu_count() or 1)
    say(f"{mode} of {len(active)} active rows of {table} and {len(clean_keys)} clean copies, {jobs} at a time")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for task in tasks:
            say(f"{task['name']} started ({task['file']})")
            futures[pool.submit(run_task, task, work, args.dry_run, args.timeout)] = task
        for future in concurrent.futures.as_completed(futures):
            task = futures[future]
            try:
                verdict, detail = future.result()
            except Exception as error:
                verdict, detail = "error", f"{type(error).__name__}: {error}"
            results[task["name"]] = (verdict, detail)
            say(f"{task['name']} {verdict}: {detail}")
            # A copy's build takes about 0.9 GB; keep the logs, and the whole copy of a row that went wrong
            if verdict in ("caught", "clean") and not args.dry_run:
                shutil.rmtree(work / task["name"] / "build", ignore_errors=True)
    elapsed = time.monotonic() - start

    # Summary
    good = {"caught", "clean", "applied"}
    say(f"summary of the {mode}, {elapsed:.0f} s")
    for task in tasks:
        verdict, _ = results[task["name"]]
        row = task.get("row")
        operator = row["operator"] if row else "none"
        print(f"  {task['name']:7} {verdict:9} {operator:18} {task['file']}", flush=True)
    failed = [name for name, (verdict, _) in results.items() if verdict not in good]
    for problem in problems:
        say(f"note, {problem}")
    if failed:
        say(f"FAIL, {len(failed)} of {len(tasks)}: {', '.join(sorted(failed))}")
        return 1
    say(f"PASS, {len(active)} faults {'applied' if args.dry_run else 'caught'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw", help="add rows to the table")
    draw_parser.add_argument("--table", default=str(TABLE))
    draw_parser.add_argument("--files", nargs="+", required=True, help="files relative to the repository")
    draw_parser.add_argument("--operators", nargs="+", choices=OPERATORS)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, help="random when not given, and recorded in every row")
    draw_parser.add_argument("--check", help="check command of the new rows instead of the usual one")
    draw_parser.add_argument("--lines", help="regular expression, draw only lines that match it (the lines of a change)")

    run_parser = commands.add_parser("run", help="plant every active row and run its check")
    run_parser.add_argument("--table", default=str(TABLE))
    run_parser.add_argument("--work", default=str(WORK), help="folder of the copies")
    run_parser.add_argument("--dry-run", action="store_true", help="plant and build only")
    run_parser.add_argument("--jobs", type=int, default=0)
    run_parser.add_argument("--timeout", type=float, default=CHECK_SECONDS, help="seconds per build or check")
    run_parser.add_argument("--any-rows", action="store_true",
                            help="accept a table that plants fewer faults than CI needs (scratch tables)")

    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
