#!/usr/bin/env python3
# Top-level testbench runner

import argparse
import concurrent.futures
import contextlib
import fcntl
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
TB = ROOT / "tb"
BUILD = pathlib.Path(os.environ.get("SL_TB_BUILD", ROOT / "build" / "tb"))
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(TB))

import board_cases  # noqa: E402
import cases  # noqa: E402
import field_cases  # noqa: E402
import network  # noqa: E402
import readout_check  # noqa: E402
import stimulus  # noqa: E402

TB_SOURCES = ["sl_tb_lane_driver.sv", "sl_tb_output_checker.sv", "sl_tb_frame_watch.sv", "sl_tb_phy.sv",
              "sl_tb_host.sv", "sl_tb.sv"]
TB_INCLUDES = ["sl_tb_sequences.svh", "sl_tb_flash.svh"]
FLASH_MODEL = ROOT / "sim" / "flash_model.sv"
COVERAGE_REPORT = ROOT / "scripts" / "coverage_report.py"
CDC_CHECKS = TB / "sl_tb_cdc_checks.sv"

print_lock = threading.Lock()
RENDERERS = {}
CDC_PASSES = {}
started = time.monotonic()
CASE_ROOT = BUILD / "cases"
COVERAGE_ROOT = None


def say(text, case=None):
    prefix = f"[{time.monotonic() - started:7.1f} s]" + (f" {case}:" if case else "")
    with print_lock:
        print(f"{prefix} {text}", flush=True)


# build

def design_sources(kind):
    if kind == "loopback":
        return [TB / "sl_tb_loopback.sv"]
    if kind == "netlist":
        return netlist_sources()
    package = ROOT / "rtl" / "sl_pkg.sv"
    rtl = sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)
    if not (ROOT / "rtl" / "sl_top.sv").exists():
        raise SystemExit("rtl/sl_top.sv does not exist, so the top level cannot be simulated")
    return sorted((ROOT / "rtl").glob("*.vlt")) + [package] + rtl + sorted((ROOT / "sim").glob("*.sv"))


def flash_instance():
    # the name of the flash controller in sl_top, whose USRMCLK cell carries the flash clock
    top = ROOT / "rtl" / "sl_top.sv"
    found = re.search(r"^\s*sl_flash\s+(?:#\(.*?\)\s*)?(\w+)\s*\(", top.read_text(), re.M | re.S) if top.exists() else None
    return found.group(1) if found and FLASH_MODEL.exists() else None


def build(kind, short_start=False, coverage_jobs=None, image="golden"):
    coverage = coverage_jobs is not None
    field = image == "field"
    folder = BUILD / f"obj_{kind}{'_field' if field else ''}{'_short' if short_start else ''}{'_coverage' if coverage else ''}"
    sources = [TB / "sl_tb_pkg.sv"] + design_sources(kind) + [TB / name for name in TB_SOURCES]
    sources += [TB / "sl_tb_cdc_checks.sv"] if kind == "top" else []
    # Allow #0 at run time, because the DELAYF model delays by 0 ps at tap 0
    command = ["verilator", "--binary", "--timing", "-j", str(coverage_jobs) if coverage else "0",
               "--top-module", "sl_tb",
               "--Mdir", str(folder), "-o", "sl_tb", "--timescale", "1ps/1ps", "--sched-zero-delay", "-I" + str(TB),
               "-Wno-fatal"]
    if kind == "loopback":
        command.append("+define+SL_TB_LOOPBACK")
    if kind == "top":
        # Hierarchical references into the RTL, which the loopback and the netlist do not have
        command.append("+define+SL_TB_DESKEW_COUNTS")
        command.append("+define+SL_TB_RESET_PROBES")
    if field:
        command.append("+define+SL_TB_FIELD_IMAGE")
    if short_start:
        command.append("+define+SL_TB_SHORT_START")
        if top_parameter("MDIO_SETUP_WAIT"):
            command.append("+define+SL_TB_SHORT_MDIO")
    instance = flash_instance() if kind == "top" else None
    if instance:
        command += ["+define+SL_TB_FLASH_MODEL", f"+define+SL_TB_FLASH_INSTANCE={instance}", str(FLASH_MODEL)]
    if kind == "netlist":
        command += netlist_options()
    config = coverage_config(folder) if coverage else None
    if config:
        command += ["--coverage-line", str(config)]
    command += [str(path) for path in sources]

    digest = hashlib.sha256(" ".join(command).encode())
    if config:
        digest.update(config.read_bytes())
    for path in sources + [TB / name for name in TB_INCLUDES if (TB / name).exists()]:
        digest.update(path.read_bytes())
    stamp = folder / "sources.sha256"
    binary = folder / "sl_tb"
    # Hold the folder while checking and building, because two runs side by side (the golden and the
    # field-image CI lists) need the same golden model, and the second would otherwise build it again
    folder.mkdir(parents=True, exist_ok=True)
    with held(folder / "build.lock", f"building {folder.name}"):
        return build_locked(folder, command, sources, digest, stamp, binary)


@contextlib.contextmanager
def held(path, what):
    # Wait for another run of tb/run.py that holds the same lock file
    with open(path, "w") as lock:
        try:
            fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            say(f"waiting for another run {what}")
            fcntl.flock(lock, fcntl.LOCK_EX)
        yield


def build_locked(folder, command, sources, digest, stamp, binary):
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say(f"{folder.name} build is up to date ({len(sources)} sources)")
        return binary

    say(f"building {folder.name} with Verilator ({len(sources)} sources)")
    log = folder / "build.log"
    begin = time.monotonic()
    # Compile at -O1, which builds several times faster than the default -Os and runs about as fast
    # Replace the MAKEFLAGS of an outer make, whose jobserver this build cannot reach and which drops -O1
    environment = dict(os.environ)
    environment["MAKEFLAGS"] = "OPT_FAST=-O1"
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env=environment).returncode
    if status != 0:
        tail = log.read_text().splitlines()[-40:]
        raise SystemExit(f"Verilator build failed ({status}), see {log}:\n" + "\n".join(tail))
    warnings = [line for line in log.read_text().splitlines() if line.startswith("%Warning")]
    stamp.write_text(digest.hexdigest())
    say(f"built in {time.monotonic() - begin:.0f} s with {len(warnings)} warnings, log {log}")
    return binary


def coverage_config(folder):
    # Leave the testbench and the primitive models without coverage points, which only slow the model down
    config = folder / "coverage.vlt"
    folder.mkdir(parents=True, exist_ok=True)
    text = "`verilator_config\n" + "".join(f'coverage_off -file "{path}/*"\n' for path in (TB, ROOT / "sim"))
    if not config.exists() or config.read_text() != text:
        config.write_text(text)
    return config


# gate-level netlist

def yosys_library():
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    return pathlib.Path(datdir) / "lattice"


NETLIST_SHORT = []


def netlist_sources():
    # Write the synthesized sl_top out as Verilog. The netlist of make synth is reused when its content
    # stamp matches the sources, otherwise sl_top is synthesized here, with the short start when it has one.
    folder = BUILD / "netlist"
    netlist = folder / "sl_top_netlist.v"
    library = yosys_library()
    files = [ROOT / line.strip() for line in (ROOT / "flow" / "rtl_files.f").read_text().splitlines() if line.strip()]
    synthesized = ROOT / "build" / "synth" / "sl_top.json"
    reuse = subprocess.run(["flow/synth.sh", "--current"], cwd=ROOT, stdout=subprocess.DEVNULL).returncode == 0
    settings = ""
    if not reuse and short_start_available():
        settings = "-G HOLD_WINDOWS=2 -G PHY_RESET_BITS=12 " + ("-G MDIO_SETUP_WAIT=2048 " if
                                                               top_parameter("MDIO_SETUP_WAIT") else "")
    NETLIST_SHORT.append(bool(settings))
    digest = hashlib.sha256(f"{settings} {reuse}".encode())
    for path in files + [ROOT / "flow" / "synth.ys"] + ([synthesized] if reuse else []):
        digest.update(path.read_bytes())
    stamp = folder / "sources.sha256"
    if netlist.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say(f"netlist {netlist} is up to date")
    else:
        folder.mkdir(parents=True, exist_ok=True)
        begin = time.monotonic()
        if reuse:
            say(f"writing the netlist of make synth ({synthesized}) as Verilog")
            script = f"read_json {synthesized}; write_verilog -noattr {netlist}"
        else:
            say(f"synthesizing sl_top with yosys for the netlist ({len(files)} sources), log {folder / 'yosys.log'}")
            # The committed synthesis script, with its outputs moved into the build folder
            steps = (ROOT / "flow" / "synth.ys").read_text().replace("build/synth/", f"{folder}/")
            (folder / "synth.ys").write_text(steps)
            script = (f"read_slang -D SYNTHESIS {library / 'cells_bb_ecp5.v'} -f flow/rtl_files.f --top sl_top "
                      f"{settings}; script {folder / 'synth.ys'}; write_verilog -noattr {netlist}")
        status = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script], cwd=ROOT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
        if status != 0:
            raise SystemExit(f"yosys failed ({status}), see {folder / 'yosys.log'}")
        stamp.write_text(digest.hexdigest())
        say(f"netlist written in {time.monotonic() - begin:.0f} s")
    # The flash and MDIO pins stay as yosys tristate cells, which the ECP5 models do not cover
    tristate = folder / "tristate.v"
    tristate.write_text("module \\$_TBUF_ (input A, input E, output Y);\n  assign Y = E ? A : 1'bz;\nendmodule\n")

    # The installed models declare DP16KD as a black box, and the models in sim/ give it a behaviour
    models = (library / "cells_sim_ecp5.v").read_text()
    found = re.search(r"\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule", models, re.S)
    if not found:
        raise SystemExit(f"no DP16KD black box found in {library / 'cells_sim_ecp5.v'}")
    cells = folder / "cells_sim.v"
    cells.write_text(models[:found.start()] + models[found.end():])
    return [netlist, tristate, cells] + sorted((ROOT / "sim").glob("*.sv"))


def netlist_options():
    return ["-I" + str(yosys_library()), "-Wno-lint", "-Wno-style"]


# tables

def base_tables(kind):
    from model import tables

    # The coverage and netlist runs keep tables of their own, so that they can run beside tb-full, and
    # a lock holds a second run of the same kind until the first has written and read its tables
    root = COVERAGE_ROOT or (BUILD / "netlist" if kind == "netlist" else BUILD)
    folder = root / "tables"
    folder.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    for path in sorted((ROOT / "model").glob("*.py")):
        digest.update(path.read_bytes())
    stamp = folder / "model.sha256"
    with held(root / "tables.lock", f"that holds {root / 'tables.lock'}"):
        if not (stamp.exists() and stamp.read_text() == digest.hexdigest()):
            say(f"generating the pattern and window tables with the model into {folder}")
            stamp.unlink(missing_ok=True)
            tables.write(tables.generate(), folder)
            stamp.write_text(digest.hexdigest())
        say(f"reading the tables from {folder}")
        return tables.read(folder), folder


# one case

def prepare(name, context):
    scenario = board_cases.CASES[name](context)
    folder = CASE_ROOT / (name if context.kind == "top" else f"loopback_{name}")
    RENDERERS[name] = context.renderer
    counts = stimulus.write(scenario, folder, context.renderer)
    if context.kind == "top" and scenario.table_folder is None:
        from model import tables
        tables.write(scenario.tables["base"], folder / "tables")
        scenario.table_folder = folder / "tables"
    for note in scenario.notes:
        say(note, name)
    say(f"{scenario.crossings} crossings written to {folder}, check modes {dict(sorted(counts.items()))}", name)
    return scenario, folder


def terminal_lines(descriptor):
    pending = b""
    while True:
        try:
            chunk = os.read(descriptor, 65536)
        except OSError:
            chunk = b""
        if not chunk:
            break
        pending += chunk
        *lines, pending = pending.split(b"\n")
        for line in lines:
            yield line.decode(errors="replace").replace("\r", "") + "\n"
    os.close(descriptor)
    if pending:
        yield pending.decode(errors="replace")


def simulate(name, binary, scenario, folder, timeout):
    arguments = [str(binary), f"+case={name}", f"+stimulus={folder}", f"+crossings={scenario.crossings}",
                 f"+settle={scenario.settle}", f"+timing_phase_ps={scenario.timing_phase_ps}", "+origin_ps=0"]
    if scenario.table_folder is not None:
        arguments.append(f"+tables={scenario.table_folder}")
    if not any(argument.startswith("+seed=") for argument in scenario.plusargs):
        arguments.append(f"+seed={scenario.seed}")
    arguments.append(f"+verilator+seed+{scenario.seed}")
    if scenario.field:
        arguments.append("+field_image")
    arguments += scenario.plusargs
    data = coverage_data(name)
    if data is not None:
        data.unlink(missing_ok=True)
        arguments.append(f"+verilator+coverage+file+{data}")
    (folder / "command.txt").write_text(" ".join(arguments) + "\n")

    say("simulating", name)
    begin = time.monotonic()
    verdict = None
    mismatches = None
    register_failures = other_failures = None
    last_error = ""
    passes = {}
    unparsed = []
    bad_events = []
    # Give the simulator a terminal, so that it prints each line as it goes and not at the end
    main_side, simulator_side = os.openpty()
    with open(folder / "sim.log", "w") as log:
        process = subprocess.Popen(arguments, stdout=simulator_side, stderr=simulator_side, stdin=subprocess.DEVNULL,
                                   cwd=folder, close_fds=True)
        os.close(simulator_side)
        timed_out = threading.Event()

        def stop():
            timed_out.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        for line in terminal_lines(main_side):
            log.write(line)
            line = line.rstrip()
            say(line, name)
            found = re.match(r"TB RESULT: (PASS|FAIL)", line)
            if found:
                verdict = found.group(1)
            if line.startswith("%Error") and not last_error:
                last_error = line
            found = re.search(r"TB SUMMARY .* mismatches (\d+)", line)
            if found:
                mismatches = int(found.group(1))
            found = re.search(r"TB SUMMARY .* register failures (\d+), transfer failures (\d+), host failures (\d+)",
                              line)
            if found:
                register_failures, other_failures = int(found.group(1)), int(found.group(2)) + int(found.group(3))
            found = re.search(r"events: FAILED events\.txt line (\d+)", line)
            if found:
                bad_events.append(int(found.group(1)))
            if line.startswith("CDC PASSES"):
                found = re.fullmatch(r"CDC PASSES (\S+) (\w+) (\d+)", line)
                if found:
                    passes[(found.group(1), found.group(2))] = int(found.group(3))
                else:
                    unparsed.append(line)
        status = process.wait()
        timer.cancel()
    seconds = time.monotonic() - begin

    if timed_out.is_set():
        return False, f"time limit of {timeout} s reached, simulation stopped (exit {status})"
    if verdict is None:
        return False, f"no result line (exit {status}, {seconds:.0f} s) {last_error}"
    if binary.parent.name.startswith("obj_top"):
        CDC_PASSES[name] = passes
        missing = sorted(set(CDC_LABELS) - {label for _, label in passes})
        if unparsed:
            return False, f"unparsed pass count line: {unparsed[0]}"
        if missing:
            return False, f"no pass count of the crossing assertions {' '.join(missing)} ({verdict}, {seconds:.0f} s)"
    # A planted events file must be rejected at exactly its bad lines, before anything is simulated
    if scenario.expect_failure == "events":
        if verdict == "FAIL" and bad_events == scenario.bad_event_lines:
            return True, f"the planted events were rejected at lines {bad_events} ({seconds:.0f} s)"
        return False, (f"the planted events were not rejected as expected ({verdict}, lines {bad_events} rejected, "
                       f"{scenario.bad_event_lines} expected)")
    if bad_events:
        return False, f"events.txt lines {bad_events} do not parse ({seconds:.0f} s)"
    problems = after_checks(name, scenario, folder)
    if scenario.expect_failure == "readout":
        if verdict == "PASS" and problems:
            return True, f"the planted fault was caught by the readout comparison ({seconds:.0f} s)"
        return False, f"the planted readout fault was not caught ({verdict}, {len(problems)} problems)"
    # A planted register expectation must fail only the register checks, with frames and events exact
    if scenario.expect_failure == "registers":
        if verdict == "FAIL" and mismatches == 0 and not problems and register_failures and other_failures == 0:
            return True, f"the planted fault was caught by {register_failures} register checks ({seconds:.0f} s)"
        return False, (f"the planted register fault was not caught alone ({verdict}, {mismatches} mismatches, "
                       f"{register_failures} register failures, {len(problems)} problems)")
    # A planted expectation of the model changes the expected events too, so their mismatches are part of the catch
    if scenario.expect_failure is True and verdict == "FAIL" and mismatches:
        return True, (f"the planted fault was caught with {mismatches} mismatches and {len(problems)} frame or "
                      f"readout problems ({seconds:.0f} s)")
    if problems:
        return False, f"failed the frame or readout checks ({seconds:.0f} s): {problems[0]}"
    if scenario.expect_failure:
        if verdict == "FAIL" and mismatches:
            return True, f"the planted fault was caught with {mismatches} mismatches ({seconds:.0f} s)"
        return False, f"the planted fault was not caught ({verdict}, {mismatches} mismatches)"
    if verdict == "PASS" and status == 0:
        if data is not None and not data.exists():
            return False, f"passed but wrote no coverage data to {data} ({seconds:.0f} s)"
        return True, f"passed ({seconds:.0f} s)"
    return False, f"failed (exit {status}, {seconds:.0f} s)"


def cdc_labels():
    # The labels of the gray and held assertions, read as the capture classifier reads them
    sys.path.insert(0, str(ROOT / "scripts"))
    from cdc_classify import assertion_labels
    return sorted(assertion_labels([str(CDC_CHECKS)]))


CDC_LABELS = []


def cdc_summary(names, folder, require):
    # Add up each assertion's passes over the list. A case without its count lines has already failed.
    totals = {}
    for name in names:
        for key, count in CDC_PASSES.get(name, {}).items():
            totals.setdefault(key, {})[name] = count
    lines = [f"# passes of the crossing assertions of {CDC_CHECKS.name} over {len(names)} cases, "
             f"{len(CDC_PASSES)} with counts\n"]
    for (scope, label), counts in sorted(totals.items(), key=lambda item: (item[0][1], item[0][0])):
        fired = " ".join(f"{name}={count}" for name, count in counts.items() if count)
        lines.append(f"{label} {scope} {sum(counts.values())} {fired}\n")
    missing = [name for name in names if name not in CDC_PASSES]
    if missing:
        lines.append(f"# without counts: {' '.join(missing)}\n")
    report = folder / "cdc_counts.txt"
    folder.mkdir(parents=True, exist_ok=True)
    report.write_text("".join(lines))
    never = [f"{label} ({scope})" for (scope, label), counts in sorted(totals.items()) if sum(counts.values()) == 0]
    absent = [label for label in CDC_LABELS if label not in {label for _, label in totals}]
    print(f"crossing assertions: {len(totals) - len(never)} of {len(totals)} bound instances passed at least once "
          f"over {len(CDC_PASSES)} cases, {len(never)} never, {report}")
    for text in never:
        print(f"{'FAIL' if require else 'note'}  crossing assertion {text} never passed")
    for label in absent:
        print(f"FAIL  crossing assertion {label} has no pass count in any case")
    if not require:
        return not absent
    return not never and not absent and not missing


def coverage_data(name):
    return COVERAGE_ROOT / "data" / f"{name}.dat" if COVERAGE_ROOT else None


def coverage_report(names, results, threshold):
    # Hand every case, with its verdict and its own data file, to the report script
    listing = COVERAGE_ROOT / "cases.txt"
    lines = [f"{'PASS' if results[name][0] else 'FAIL'} {name} {coverage_data(name)}\n" for name in names]
    listing.write_text("".join(lines))
    command = [sys.executable, str(COVERAGE_REPORT), "--results", str(listing), "--threshold", str(threshold),
               "--merged", str(COVERAGE_ROOT / "merged.dat"), "--info", str(COVERAGE_ROOT / "coverage.info"),
               "--out", str(COVERAGE_ROOT / "report.txt")]
    say(f"merging the coverage data of {len(names)} cases: {' '.join(command[1:])}")
    status = subprocess.run(command, cwd=ROOT).returncode
    say(f"coverage report {'passed' if status == 0 else f'failed ({status})'}, {COVERAGE_ROOT / 'report.txt'}")
    return status == 0


def records_of(folder):
    records = {}
    for line in (folder / "sim.log").read_text(errors="replace").splitlines():
        found = re.search(r"record (\w+) 0x([0-9a-f]{8})", line)
        if found:
            records[found.group(1)] = int(found.group(2), 16)
    return records


def after_checks(name, scenario, folder):
    # Decode every frame with Python's own CRC, and compare every readout packet with the model
    problems = []
    frames = folder / "frames.txt"
    if not frames.exists():
        return ["no frames.txt was written"]
    counts, found = network.check(frames)
    problems += found
    say(f"frames: {counts.get('to', 0)} to the board and {counts.get('from', 0)} from it decoded in Python, "
        f"{len(found)} problems", name)
    if scenario.quick:
        return problems
    records = records_of(folder)
    notes, found = readout_check.check(scenario, folder, RENDERERS[name], records)
    for text in notes:
        say(f"readout: {text}", name)
    problems += found
    for text in found[:8]:
        say(f"readout: FAILED {text}", name)

    # registers recorded at the end of the case
    if scenario.accept_latency is not None and "event_number" in records:
        accepts, _ = readout_check.predicted_accepts(scenario)
        expected = (accepts[-1]["number"] + 1) & 0xFFFFFF if accepts else 0
        if records["event_number"] != expected:
            problems.append(f"EVENT_NUMBER reads {records['event_number']}, {expected} expected")
    if "lost_before" in records:
        flipped = scenario.expected_records["flipped"]
        for register in ("lost", "errors"):
            moved = records[f"{register}_after"] - records[f"{register}_before"]
            say(f"{register} counter moved by {moved} for {flipped} flipped command frames", name)
            if moved != flipped:
                problems.append(f"{register} counter moved by {moved}, {flipped} expected")
        moved = records["lost_end"] - records["lost_after"]
        say(f"ACCEPTS_LOST moved by {moved} over the command lane retrain", name)
        if moved < 100:
            problems.append(f"ACCEPTS_LOST moved by {moved} over the command lane retrain")
    for text in problems[:8]:
        say(f"FAILED {text}", name)
    return problems


def top_parameter(name):
    top = ROOT / "rtl" / "sl_top.sv"
    text = top.read_text() if top.exists() else ""
    return re.search(rf"parameter[^;]*\b{name}\b", text) is not None


def short_start_available():
    # The short cases start the board faster only when the top level offers the parameters
    return top_parameter("HOLD_WINDOWS") and top_parameter("PHY_RESET_BITS")


def main():
    parser = argparse.ArgumentParser(description="Run the top-level testbench cases")
    parser.add_argument("cases", nargs="*", help="case names (default: the chosen suite)")
    parser.add_argument("--suite", choices=sorted(board_cases.SUITES), help="run a list of cases")
    parser.add_argument("--size", choices=("ci", "full"), help="short or full-length cases")
    parser.add_argument("--loopback", action="store_true", help="run against the testbench loopback model")
    parser.add_argument("--netlist", action="store_true", help="run against the synthesized netlist of sl_top")
    parser.add_argument("--image", choices=("golden", "field"), default="golden",
                        help="build sl_top as the golden image or the field image (FIELD_IMAGE=1)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--settle", type=int, help="crossing by which the bring-up must be done")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--timeout", type=int, help="wall-clock limit per case in seconds (3600, 7200 with --coverage)")
    parser.add_argument("--build", help="build folder (default build/tb, or SL_TB_BUILD)")
    parser.add_argument("--list", action="store_true", help="list the cases and suites")
    parser.add_argument("--coverage", action="store_true",
                        help="run on a model with line coverage and report the coverage of rtl/")
    parser.add_argument("--threshold", type=float, default=90.0, help="line coverage in percent that --coverage needs")
    parser.add_argument("--cdc-all-passed", action="store_true",
                        help="fail unless every crossing assertion passed in some case (always on for the full list)")
    options = parser.parse_args()

    if options.list:
        for suite, names in board_cases.SUITES.items():
            print(f"{suite}: {' '.join(names)}")
        return 0
    global BUILD, CASE_ROOT, COVERAGE_ROOT
    if options.build:
        BUILD = pathlib.Path(options.build).resolve()
    CASE_ROOT = BUILD / "cases"
    if options.coverage:
        if options.loopback or options.netlist:
            parser.error("--coverage runs on the RTL only")
        COVERAGE_ROOT = BUILD / "coverage"
        CASE_ROOT = COVERAGE_ROOT / "cases"
        (COVERAGE_ROOT / "data").mkdir(parents=True, exist_ok=True)
    timeout = options.timeout or (7200 if options.coverage else 3600)

    kind = "loopback" if options.loopback else "netlist" if options.netlist else "top"
    if options.image == "field" and kind != "top":
        parser.error("--image field runs on the RTL only")
    suite = options.suite or {"loopback": "selftest", "netlist": "netlist", "top": "ci"}[kind]
    if options.image == "field" and not options.suite:
        suite = "field-ci"
    names = options.cases or board_cases.SUITES[suite]
    unknown = [name for name in names if name not in board_cases.CASES]
    if unknown:
        parser.error(f"unknown cases: {' '.join(unknown)}")
    size = options.size or ("full" if suite in ("full", "field-full", "all-full") else "ci")
    short_start = kind == "top" and size == "ci" and short_start_available()
    if size == "ci" and not short_start and not options.cases and "phy_setup" in names:
        names = [name for name in names if name != "phy_setup"]
        say("phy_setup left out: without PHY_RESET_BITS the PHY reset takes 13.5 ms, it runs in the full list")
    # A field case may run on the golden image, and a golden case never runs on the field image
    images = {name: field_cases.image_of(name, options.image) for name in names}
    say(f"{len(names)} {kind} cases, {size} size, seed {options.seed}, "
        f"{'short' if short_start else 'full'} clock monitor hold and PHY reset, "
        f"images {' and '.join(sorted(set(images.values())))}")

    BUILD.mkdir(parents=True, exist_ok=True)
    if kind == "top":
        CDC_LABELS[:] = cdc_labels()
        say(f"{len(CDC_LABELS)} crossing assertions in {CDC_CHECKS.name}, each must report its pass count")
    results = {}
    futures = {}
    ready = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=1) as builder, \
            concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        # Build the model while the tables and the stimulus are prepared. The netlist tells its
        # start length only after synthesis, so its cases wait for the build.
        builds = {image: builder.submit(build, kind, short_start, options.jobs if options.coverage else None, image)
                  for image in sorted(set(images.values()))}
        building = builds[images[names[0]]] if names else builder.submit(lambda: None)
        if kind == "netlist":
            building.result()
            short_start = NETLIST_SHORT[-1]
            say(f"the netlist has the {'short' if short_start else 'full'} clock monitor hold and PHY reset")
        tables, folder = base_tables(kind) if kind != "loopback" else (None, None)
        context = cases.Context(kind, size, options.seed, tables, folder, options.settle, short_start)

        # Start the waiting cases with the most crossings first, so that a long case does not run last
        def start_ready():
            for name, scenario, case_folder in sorted(ready, key=lambda item: -item[1].crossings):
                if scenario.field != (images[name] == "field"):
                    results[name] = (False, f"the case is written for the {'field' if scenario.field else 'golden'} "
                                            f"image and would run on the {images[name]} image")
                    say(results[name][1], name)
                    continue
                futures[name] = pool.submit(simulate, name, builds[images[name]].result(), scenario, case_folder,
                                            timeout)
            ready.clear()

        for name in names:
            try:
                scenario, case_folder = prepare(name, context)
            except Exception as error:
                results[name] = (False, f"stimulus generation failed: {error}")
                say(results[name][1], name)
                continue
            ready.append((name, scenario, case_folder))
            if all(future.done() for future in builds.values()):
                start_ready()
        if not all(future.done() for future in builds.values()):
            say(f"{len(ready)} cases prepared, waiting for the build")
        start_ready()
        for name, future in futures.items():
            results[name] = future.result()

    # summary
    print()
    for name in names:
        good, text = results[name]
        print(f"{'PASS' if good else 'FAIL'}  {name:30s} {text}")
    passed = sum(1 for good, _ in results.values() if good)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed in {time.monotonic() - started:.0f} s")
    counted = True
    if kind == "top":
        require = options.cdc_all_passed or (suite in ("full", "all-full") and not options.cases)
        counted = cdc_summary(names, COVERAGE_ROOT or BUILD, require)
    if options.coverage and not coverage_report(names, results, options.threshold):
        return 1
    return 0 if failed == 0 and counted else 1


if __name__ == "__main__":
    sys.exit(main())
