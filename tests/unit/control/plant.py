#!/usr/bin/env python3
"""Copies of sl_flash, sl_control and sl_bus_bridge with planted faults, each switched on by +mutant=NAME."""

import sys
from pathlib import Path

HEADER = """
  string mutant;
  logic  rst_last;
  initial if (!$value$plusargs("mutant=%s", mutant)) mutant = "";
  always_ff @(posedge clk) rst_last <= rst;
"""

FAULTS = {
    "rtl/sl_flash.sv": [
        ("golden", "assign in_field_slot = flash_address[23:22] == 2'b00;",
         "assign in_field_slot = mutant == \"golden\" || flash_address[23:22] == 2'b00;"),
        ("unaligned", "&& flash_address[7:0] == 8'h00",
         "&& (mutant == \"unaligned\" || flash_address[7:0] == 8'h00)"),
        ("busy", "assign wait_busy      = (is_command || is_reboot || is_buffer) && busy;",
         "assign wait_busy      = (is_command || is_reboot || is_buffer) && busy && mutant != \"busy\";"),
        ("no_poll", "step           <= STEP_POLL;",
         "step           <= mutant == \"no_poll\" ? STEP_IDLE : STEP_POLL;"),
        ("reboot_delay", "assign reconfigure_n_low = reboot_count[REBOOT_BITS];",
         "assign reconfigure_n_low = reboot_count[REBOOT_BITS - (mutant == \"reboot_delay\" ? 1 : 0)];"),
        ("reboot_key", "(is_reboot && write_data != REBOOT_KEY)",
         "(is_reboot && write_data != REBOOT_KEY && mutant != \"reboot_key\")"),
        ("reboot_key", "is_reboot && write_data == REBOOT_KEY;",
         "is_reboot && (write_data == REBOOT_KEY || mutant == \"reboot_key\");"),
        ("nibble", "data_shift <= {data_shift[27:0], data_in};",
         "data_shift <= mutant == \"nibble\" ? {data_shift[27:0], data_in[0], data_in[1], data_in[2], data_in[3]}"
         " : {data_shift[27:0], data_in};"),
        ("contention", "data_kind == DATA_READ && clock_count >= 10'd31",
         "data_kind == DATA_READ && clock_count >= (mutant == \"contention\" ? 10'd40 : 10'd31)"),
        ("opcode", "next_header = {OPCODE_ERASE, page[15:8], 16'd0};",
         "next_header = {mutant == \"opcode\" ? 8'h20 : OPCODE_ERASE, page[15:8], 16'd0};"),
        ("clock_mode", "        PHASE_END: begin\n",
         "        PHASE_END: begin\n          if (mutant == \"clock_mode\")\n            flash_clock <= 1'b1;\n"),
        ("late_reset", "assign take = request && !done && (rst || decoded);",
         "assign take = request && !done && (rst || decoded || (mutant == \"late_reset\" && rst_last));"),
    ],
    "rtl/sl_control.sv": [
        ("field_firmware", "read_value |= {VERSION, 15'd0, FIELD_IMAGE};",
         "read_value |= {mutant == \"field_firmware\" ? 16'h0101 : VERSION, 15'd0, FIELD_IMAGE};"),
        ("field_survive", "    always_ff @(posedge clk)\n      if (segment_write_taken) begin\n",
         "    always_ff @(posedge clk)\n      if (rst && mutant == \"field_survive\") begin\n"
         "        control_value <= 10'h300;\n        force_value   <= 2'b00;\n"
         "      end else if (segment_write_taken) begin\n"),
        ("field_in_reset", "assign segment_write_taken = take && !rst && write_held && segment_known;",
         "assign segment_write_taken = take && (!rst || mutant == \"field_in_reset\") && write_held"
         " && segment_known;"),
        ("field_slow_read", "assign segment_wait = segment_slow_read && !lane_selected;",
         "assign segment_wait = segment_slow_read && !lane_selected && mutant != \"field_slow_read\";"),
        ("field_status", "{26'd0, segment_late, segment_up, segment_lane_masked}",
         "(mutant == \"field_status\" ? {26'd0, segment_up, segment_late, segment_lane_masked}"
         " : {26'd0, segment_late, segment_up, segment_lane_masked})"),
        ("field_bank", "? {load_bank_latched, load_word_latched}",
         "? {load_bank_latched && mutant != \"field_bank\", load_word_latched}"),
        ("field_lost", "if (!count_lost) begin", "if (!count_lost || mutant == \"field_lost\") begin"),
        ("field_segment_mask", "count_segments <= check_segment_valid & ~check_segment_mask;",
         "count_segments <= check_segment_valid & (mutant == \"field_segment_mask\" ? 2'b11 : ~check_segment_mask);"),
        ("field_wrap", "kept_count    <= kept_count + 32'(count_kept);",
         "kept_count    <= mutant == \"field_wrap\" && kept_count > 32'hFFFF_FF00 ? 32'hFFFF_FFFF"
         " : kept_count + 32'(count_kept);"),
        ("field_clear", "      if (rst) begin\n        segment_count <= '0;",
         "      if (rst && mutant != \"field_clear\") begin\n        segment_count <= '0;"),
        ("field_late", "    assign inner_control      = control_value;\n",
         "    logic [9:0] control_late;\n    always_ff @(posedge clk)\n      control_late <= control_value;\n"
         "    assign inner_control      = mutant == \"field_late\" ? control_late : control_value;\n"),
        ("field_index", "loader_write.index   <= load_index_latched;",
         "loader_write.index   <= mutant == \"field_index\" ? {4'd0, load_index_latched[1:0]} : load_index_latched;"),
        ("golden_known", "    assign segment_known      = 1'b0;",
         "    assign segment_known      = mutant == \"golden_known\";"),
        ("range", "write_data[8:0] <= 9'(LATENCY_MAX)",
         "write_data[8:0] <= (mutant == \"range\" ? 9'd511 : 9'(LATENCY_MAX))"),
        ("survive", "  always_ff @(posedge clk)\n    if (write_taken) begin\n",
         "  always_ff @(posedge clk)\n    if (rst && mutant == \"survive\") begin\n      latency_value <= '0;\n"
         "      send_value    <= 1'b0;\n    end else if (write_taken) begin\n"),
        ("zero_latency", "|| latency_value != '0;",
         "|| latency_value != '0 || mutant == \"zero_latency\";"),
        ("counters", "read_value |= {16'd0, accepts_lost};",
         "read_value |= {16'd0, mutant == \"counters\" ? events_dropped : accepts_lost};"),
        ("synchronized", "right_locked, synchronized, holdover",
         "right_locked, synchronized && mutant != \"synchronized\", holdover"),
        ("late_reset", "assign take = request && !done && (rst || (decoded",
         "assign take = request && !done && (rst || (mutant == \"late_reset\" && rst_last) || (decoded"),
        ("lane_early", "assign lane_wait = is_lane_read && !lane_ready;",
         "assign lane_wait = is_lane_read && !lane_ready && mutant != \"lane_early\";"),
        ("decode_kept", "decoded <= request && !done && !take;",
         "decoded <= (request || (mutant == \"decode_kept\" && decoded)) && !done && !take;"),
        ("golden_segment", "known <= (address[15:6] == 10'h001) && !write;",
         "known <= (address[15:6] == 10'h001 || (mutant == \"golden_segment\" && address[15:4] == 12'h009)) && !write;"),
    ],
    "rtl/sl_bus_bridge.sv": [
        ("no_cancel", "assign target_request    = target_busy && !cancel_pending;",
         "assign target_request    = target_busy && (!cancel_pending || mutant == \"no_cancel\");"),
        ("no_cancel", "if (target_done || cancel_pending) begin",
         "if (target_done || (cancel_pending && mutant != \"no_cancel\")) begin"),
        ("no_cancel", "      if (cancel_pending) begin\n",
         "      if (cancel_pending && mutant != \"no_cancel\") begin\n"),
    ],
}

ANCHOR = {
    "rtl/sl_flash.sv": "  localparam logic [15:0] ADDRESS_FLASH_ADDRESS",
    "rtl/sl_control.sv": "  localparam logic [9:0] COMMAND_SOFT_RESET",
    "rtl/sl_bus_bridge.sv": "  localparam logic [1:0] IN_RESET",
}


def main():
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for source, faults in FAULTS.items():
        text = Path(source).read_text()
        for name, original, planted in faults:
            if text.count(original) != 1:
                sys.exit(f"plant: {source}: the line of fault {name} is not found exactly once")
            text = text.replace(original, planted)
        if text.count(ANCHOR[source]) != 1:
            sys.exit(f"plant: {source}: no place for the fault switch")
        text = text.replace(ANCHOR[source], HEADER.lstrip("\n") + "\n" + ANCHOR[source])
        (output / Path(source).name).write_text(text)
        print(f"plant: {len(faults)} faults in {output / Path(source).name}")


if __name__ == "__main__":
    main()
