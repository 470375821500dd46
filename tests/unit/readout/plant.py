#!/usr/bin/env python3
"""Copy of sl_readout with planted faults in its segment part and its crossing-number skip, each switched on by +mutant=NAME."""

import sys
from pathlib import Path

SOURCE = "rtl/sl_readout.sv"

HEADER = """
  string mutant;
  initial if (!$value$plusargs("mutant=%s", mutant)) mutant = "";
"""

ANCHOR = "  localparam logic [9:0]  COMMAND_ACCEPT"

FAULTS = [
    ("version", "word_value[0] = {FORMAT_VERSION,",
     "word_value[0] = {mutant == \"version\" ? 8'd1 : FORMAT_VERSION,"),
    ("mark_swap", "{block_segment[block][2:1], block_segment[block][0]}",
     "(mutant == \"mark_swap\" ? {block_segment[block][1], block_segment[block][2], block_segment[block][0]}"
     " : {block_segment[block][2:1], block_segment[block][0]})"),
    ("cut_mark", "{segment_word, segment_mask, check_active} : 23'b11_0;",
     "{segment_word, segment_mask, check_active} : mutant == \"cut_mark\" ? 23'b00_0 : 23'b11_0;"),
    ("lost_segments", "if (!block_lost[block])\n",
     "if (!block_lost[block] || mutant == \"lost_segments\")\n"),
    ("segment_order", "[10 * (2 - block) +: 10]",
     "[10 * (mutant == \"segment_order\" ? block : 2 - block) +: 10]"),
    ("number_read", "crossing_number_read       <= crossing_number[8:0];",
     "crossing_number_read       <= crossing_number[8:0] + 9'(mutant == \"number_read\");"),
    ("synchronized_read", "crossing_synchronized_read <= synchronized;",
     "crossing_synchronized_read <= synchronized && mutant != \"synchronized_read\";"),
    ("skip_unsynchronized", "skip_pending <= crossing_skip_strobe && synchronized && !rst;",
     "skip_pending <= crossing_skip_strobe && (synchronized || mutant == \"skip_unsynchronized\") && !rst;"),
    ("skip_wrap", "+ 13'(signed'(crossing_skip)) - 13'sd3564;",
     "+ 13'(signed'(crossing_skip)) - (mutant == \"skip_wrap\" ? 13'sd3563 : 13'sd3564);"),
]


def main():
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    text = Path(SOURCE).read_text()
    for name, original, planted in FAULTS:
        if text.count(original) != 1:
            sys.exit(f"plant: {SOURCE}: the line of fault {name} is not found exactly once")
        text = text.replace(original, planted)
    if text.count(ANCHOR) != 1:
        sys.exit(f"plant: {SOURCE}: no place for the fault switch")
    text = text.replace(ANCHOR, HEADER.lstrip("\n") + "\n" + ANCHOR)
    (output / "sl_readout.sv").write_text(text)
    print(f"plant: {len(FAULTS)} faults in {output / 'sl_readout.sv'}")


if __name__ == "__main__":
    main()
