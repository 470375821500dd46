#!/usr/bin/env python3
"""Planted faults of the request engine and bus bridge"""

import re
import sys
from pathlib import Path

# name, module, text to replace, replacement, case that must fail
MUTANTS = [
    ("tag_ignored", "sl_request_engine", "request_tag == last_tag", "1'b1",
     "restart_with_request_in_flight"),
    ("repeats_executed", "sl_request_engine", "number_difference != 0 && ", "1'b1 && ",
     "replay_word_for_word"),
    ("serial_compare", "sl_request_engine", "!number_difference[31]", "1'b1", "sequence_wrap"),
    ("record_not_cleared", "sl_request_engine", "cache_complete  <= 1'b0;",
     "cache_complete  <= cache_complete;", "ethernet_reset_mid_request"),
    ("release_at_handoff", "sl_request_engine", "if (response_valid && response_sent) begin",
     "if (response_valid) begin", "replay_during_next_request"),
    ("reads_in_cache", "sl_request_engine", "response_area   <= 1'b1;", "response_area   <= 1'b0;",
     "reads_only"),
    ("address_at_once", "sl_request_engine", "if (state == IDLE) begin", "if (1'b1) begin",
     "board_address_after_response"),
    ("size_unchecked", "sl_request_engine", "scan_results > 10'(MAX_WORDS - 4)", "1'b0", "reads_only"),
    ("response_kept_over_reset", "sl_request_engine", "response_valid     <= 1'b0;",
     "response_valid     <= response_valid;", "ethernet_reset_in_response"),
    ("no_orphan_wait", "sl_bus_bridge", "end else if (!outstanding) begin", "end else begin",
     "ethernet_reset_mid_request"),
    ("no_time_out", "sl_bus_bridge", "end else if (&down_count) begin", "end else if (1'b0) begin",
     "core_clock_lost"),
    ("offer_in_reset", "sl_bus_bridge", "if (!up_seen) begin", "if (1'b0) begin", "core_in_reset_no_offer"),
]


def wrapper(module, text, variants):
    # Keep the original name and ports, and pass the outputs of the copy named by +mutant=NAME
    header = re.search(r"module\s+" + module + r"\s*(#\s*\((.*?)\)\s*)?\((.*?)\);", text, re.S)
    parameters = re.findall(r"parameter\s+[^=]*?(\w+)\s*=", header.group(2) or "")
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header.group(3), re.M)
    lines = [f"module {module} {header.group(1) or ''}({header.group(3)});", "",
             "  string name;", "  int    select = 0;", "", "  initial begin", "    void'($value$plusargs(\"mutant=%s\", name));"]
    for index, variant in enumerate(variants[1:], 1):
        lines.append(f"    if (name == \"{variant}\") select = {index};")
    lines += ["  end", ""]
    overrides = ", ".join(f".{p}({p})" for p in parameters)
    for index, variant in enumerate(variants):
        for direction, width, port in ports:
            if direction == "output":
                lines.append(f"  logic {width or ''} {port}_{index};")
        connections = ", ".join(f".{port}({port}_{index})" if direction == "output" else f".{port}({port})"
                                for direction, width, port in ports)
        parameter_text = f"#({overrides}) " if overrides else ""
        lines.append(f"  {module}_{variant} {parameter_text}copy_{index} ({connections});")
        lines.append("")
    lines.append("  always_comb")
    lines.append("    case (select)")
    for index in range(len(variants)):
        outputs = " ".join(f"{port} = {port}_{index};" for direction, width, port in ports if direction == "output")
        lines.append(f"      {index}: begin {outputs} end" if index else f"      default: begin {outputs} end")
    lines += ["    endcase", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    rtl, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for module in ("sl_request_engine", "sl_bus_bridge"):
        text = (rtl / f"{module}.sv").read_text()
        variants = ["original"] + [m[0] for m in MUTANTS if m[1] == module]
        copies = [text.replace(f"module {module}", f"module {module}_original", 1)]
        for name, target, pattern, replacement, _ in MUTANTS:
            if target != module:
                continue
            if text.count(pattern) != 1:
                sys.exit(f"mutants: '{pattern}' found {text.count(pattern)} times in {module}, expected once")
            copies.append(text.replace(pattern, replacement).replace(f"module {module}", f"module {module}_{name}", 1))
        (out / f"{module}.sv").write_text("\n".join(copies) + "\n" + wrapper(module, text, variants))
    for name, _, _, _, case in MUTANTS:
        print(name, case)


if __name__ == "__main__":
    main()
