#!/usr/bin/env python3
"""Line coverage of rtl/ from the Verilator coverage data of the top-level testbench."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
RECORD = re.compile(r"^(TN|SF|DA|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):(.*)$")

# Files of rtl/ that Verilator gives no coverage point, with the reason
NO_POINTS = {
    "sl_pkg.sv": "holds only constants and types",
}

# Constant functions that Verilator runs only at elaboration, for a localparam or a generate condition.
# Their lines carry points that never count at run time, so they are left out, and a count on any of
# them is an error.
ELABORATION_ONLY = [
    ("sl_lane_side.sv", "position_eighths"),
    ("sl_lane_side.sv", "lower_edges"),
    ("sl_lanes.sv", "count_values"),
    ("sl_output_serializer.sv", "thirds"),
    ("sl_readout.sv", "part_reads"),
    ("sl_readout.sv", "word_places"),
    ("sl_router.sv", "wire_channel_used"),
    ("sl_router.sv", "strip_channel_used"),
    ("sl_router.sv", "quarter_bit_used"),
    ("sl_segment_lane.sv", "position_eighths"),
    ("sl_segment_lane.sv", "lower_edges"),
    ("sl_segment_lane.sv", "lags"),
]


class Errors:
    def __init__(self):
        self.rules = set()

    def add(self, rule, text):
        self.rules.add(rule)
        print(f"coverage_report: error [{rule}] {text}", flush=True)


def relative(name):
    path = Path(name)
    if not path.is_absolute():
        path = ROOT / path
    try:
        return path.resolve().relative_to(ROOT).as_posix()
    except ValueError:
        return path.as_posix()


def read_results(path, errors):
    # one line per case: verdict, name and data file
    data = []
    lines = path.read_text().splitlines() if path.exists() else []
    if not path.exists():
        errors.add("case-failed", f"no case list {path}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("PASS", "FAIL"):
            errors.add("unparsed-line", f"{path}:{number}: {line!r}")
            continue
        verdict, name, file = fields
        file = Path(file) if Path(file).is_absolute() else ROOT / file
        if verdict != "PASS":
            errors.add("case-failed", f"case {name} failed" + (", its coverage data is counted" if file.exists()
                                                               else " and wrote no coverage data"))
        elif not file.exists():
            errors.add("missing-data", f"case {name} passed but has no coverage data {file}")
        if file.exists():
            data.append(file)
    if not any(line.strip() and not line.startswith("#") for line in lines):
        errors.add("case-failed", f"{path} lists no case")
    return data


def check_data(path, errors):
    # Verilator's merge skips a line that it cannot read, so every line is checked here first
    points = {}
    lines = path.read_text(errors="replace").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        errors.add("unparsed-line", f"{path}: the last line has no newline, so the file is truncated")
    if not lines or lines[0] != HEADER:
        errors.add("unparsed-line", f"{path}:1: not a Verilator coverage file")
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#"):
            continue
        found = POINT.match(line)
        fields = dict(item.split("\x02", 1) for item in found.group(1).split("\x01")[1:]
                      if "\x02" in item) if found else {}
        if not found or not {"f", "l", "t"} <= fields.keys() or not fields["l"].isdigit():
            errors.add("unparsed-line", f"{path}:{number}: {line[:80]!r}")
            continue
        points[found.group(1)] = (fields, int(found.group(2)))
    return points


def parse_info(path, errors):
    # the count that Verilator gives each line of each file
    lines = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = RECORD.match(line)
        if line == "end_of_record":
            current = None
            continue
        if not found:
            errors.add("unparsed-line", f"{path}:{number}: {line[:80]!r}")
            continue
        kind, value = found.groups()
        if kind == "SF":
            current = relative(value)
            lines.setdefault(current, {})
            continue
        if kind == "TN":
            continue
        fields = value.split(",")
        if kind == "BRDA" and len(fields) == 4 and fields[3] == "-":
            fields[3] = "0"
        if current is None or not all(field.isdigit() for field in fields):
            errors.add("unparsed-line", f"{path}:{number}: {line[:80]!r}")
        elif kind == "DA" and len(fields) in (2, 3):
            lines[current][int(fields[0])] = max(lines[current].get(int(fields[0]), 0), int(fields[1]))
        elif kind == "BRDA" and len(fields) != 4 or kind == "DA":
            errors.add("unparsed-line", f"{path}:{number}: {line[:80]!r}")
    return lines


def function_lines(text, name):
    # first and last line of a function, counted from 1
    start = next((number for number, line in enumerate(text, 1)
                  if re.match(rf"\s*function\b.*\b{name}\s*\(", line)), None)
    if start is None:
        return None
    end = next((number for number, line in enumerate(text[start:], start + 1) if re.match(r"\s*endfunction\b", line)),
               None)
    return (start, end) if end else None


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="*", type=Path, help="Verilator coverage data files")
    parser.add_argument("--results", type=Path, help="case list of tb/run.py --coverage (verdict, name, data file)")
    parser.add_argument("--threshold", type=float, default=90.0, help="line coverage of rtl/ in percent")
    parser.add_argument("--merged", type=Path, help="write the merged data here")
    parser.add_argument("--info", type=Path, help="write the lcov file of the merged data here")
    parser.add_argument("--out", type=Path, help="write the report with every missed line here")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the input fails every rule named in its '# expect:' lines")
    args = parser.parse_args()

    errors = Errors()
    inputs = list(args.data)
    if args.results:
        inputs += read_results(args.results, errors)
    if not inputs:
        errors.add("missing-data", "no coverage data given")

    # check and merge the data
    points = {}
    files = {}
    for path in inputs:
        for key, (fields, count) in check_data(path, errors).items():
            file = files.setdefault(fields["f"], relative(fields["f"]))
            points[key] = (file, points.get(key, (file, 0))[1] + count)
    print(f"coverage_report: {len(points)} points in {len(inputs)} data files", flush=True)
    scratch = tempfile.TemporaryDirectory()
    info = args.info or Path(scratch.name) / "coverage.info"
    command = ["verilator_coverage", "--write-info", str(info)] + (["--write", str(args.merged)] if args.merged else [])
    try:
        status = subprocess.run(command + [str(path) for path in inputs], capture_output=True, text=True)
    except FileNotFoundError:
        errors.add("tool", "verilator_coverage is not installed")
        status = None
    if status is not None and status.returncode != 0:
        errors.add("tool", f"verilator_coverage failed ({status.returncode}): {status.stderr.strip()[:200]}")
    lines = parse_info(info, errors) if info.exists() else {}
    if status is not None and status.returncode == 0 and not info.exists():
        errors.add("tool", f"verilator_coverage wrote no {info}")

    # every file of rtl/ must be in the data, with no line beyond its end
    sources = sorted(path.name for path in (ROOT / "rtl").glob("*.sv"))
    rows = []
    missed = {}
    excluded = []
    for name in sources:
        key = f"rtl/{name}"
        counts = dict(lines.get(key, {}))
        text = (ROOT / key).read_text().splitlines()
        raw = (sum(1 for count in counts.values() if count), len(counts))
        for file, function in ELABORATION_ONLY:
            if file != name:
                continue
            span = function_lines(text, function)
            if span is None:
                errors.add("stale-exclusion", f"{key} has no function {function}")
                continue
            inside = [line for line in counts if span[0] <= line <= span[1]]
            if any(counts[line] for line in inside):
                errors.add("stale-exclusion", f"{key} function {function} runs at run time, so it cannot be left out")
            excluded.append((key, function, span, len(inside)))
            for line in inside:
                del counts[line]
        if name in NO_POINTS:
            if counts:
                errors.add("stale-exclusion", f"{key} is listed without points ({NO_POINTS[name]}) but has "
                                              f"{len(counts)} lines in the data")
            continue
        if not counts:
            errors.add("missing-file", f"{key} has no line in the coverage data")
            continue
        beyond = [line for line in counts if line > len(text)]
        if beyond:
            errors.add("stale-line", f"{key} has {len(text)} lines, but the data names line {max(beyond)}")
        file_points = [count for file, count in points.values() if file == key]
        hit = sum(1 for count in counts.values() if count)
        rows.append((key, hit, len(counts), raw[0], raw[1], sum(1 for count in file_points if count),
                     len(file_points)))
        missed[key] = [(line, text[line - 1].strip() if line <= len(text) else "")
                       for line, count in sorted(counts.items()) if not count]
    others = sorted(name for name in lines if not name.startswith("rtl/"))
    unknown = sorted(name for name in lines if name.startswith("rtl/") and name[4:] not in sources)
    for name in unknown:
        errors.add("stale-file", f"{name} is in the data but not in rtl/")

    # figures per file and in total
    total = [sum(row[i] for row in rows) for i in range(1, 7)]
    table = [f"{'File':32s} {'Lines':>13s} {'%':>6s} {'All lines':>13s} {'%':>6s} {'Points':>13s} {'%':>6s}"]
    for key, *figures in rows + [("total", *total)]:
        table.append(f"{key:32s} {figures[0]:6d}/{figures[1]:<6d} {percent(figures[0], figures[1]):6.2f} "
                     f"{figures[2]:6d}/{figures[3]:<6d} {percent(figures[2], figures[3]):6.2f} "
                     f"{figures[4]:6d}/{figures[5]:<6d} {percent(figures[4], figures[5]):6.2f}")
    figure = percent(total[0], total[1])
    print("\n".join(table), flush=True)
    print(f"coverage_report: line coverage of rtl/ {figure:.2f}% ({total[0]} of {total[1]} lines), "
          f"{percent(total[2], total[3]):.2f}% with the {total[3] - total[1]} lines of {len(excluded)} "
          f"elaboration-only functions, threshold {args.threshold:.2f}%", flush=True)
    if others:
        print(f"coverage_report: {len(others)} files outside rtl/ not counted", flush=True)
    if figure < args.threshold:
        errors.add("below-threshold", f"line coverage {figure:.2f}% is below {args.threshold:.2f}%")
    if args.out:
        report = table + ["", f"line coverage {figure:.2f}%, threshold {args.threshold:.2f}%",
                          f"files outside rtl/, not counted: {' '.join(others) or 'none'}",
                          "files without points: " + "; ".join(f"{name} ({why})" for name, why in NO_POINTS.items()),
                          "", "elaboration-only functions, left out:"]
        report += [f"  {key}:{span[0]}-{span[1]} {function} ({count} lines)" for key, function, span, count in excluded]
        for key, found in missed.items():
            if found:
                report += ["", f"{key}: {len(found)} lines missed"] + [f"  {line:5d}  {text}" for line, text in found]
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(report) + "\n")
        print(f"coverage_report: missed lines written to {args.out}", flush=True)

    if args.expect_fail:
        expected = set()
        for path in inputs + ([args.results] if args.results else []):
            if path.exists():
                expected |= set(re.findall(r"^# expect: ([\w-]+)", path.read_text(errors="replace"), re.M))
        if not expected:
            print("coverage_report: --expect-fail needs '# expect:' lines in its input", flush=True)
            return 1
        missing = sorted(expected - errors.rules)
        if missing:
            print(f"coverage_report: expected failures not found: {', '.join(missing)}", flush=True)
            return 1
        print(f"coverage_report: failed as expected on {', '.join(sorted(errors.rules))}", flush=True)
        return 0
    if errors.rules:
        print(f"coverage_report: FAILED on {', '.join(sorted(errors.rules))}", flush=True)
        return 1
    print("coverage_report: passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
