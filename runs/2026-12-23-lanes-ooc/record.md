# Lane block out of context

`tests/unit/lanes/ooc.sh` was run with seeds 1, 2 and 3 side by side at 160 MHz, with `FIELD_IMAGE=0` (lane block and serializer) and `FIELD_IMAGE=1` (field lane block), on three cores of a shared 15-core machine. On c88a6e6 both images gave the figures of the release record again (runs/2026-12-23-release-2.0), and on ab834e9, whose lane block has the command hold of a5011a1, both still miss on the same paths.

## Golden lane block, seed 2

The worst path of seed 2 ran from `count_cycle` through the slip term and the priority chain of the preset decisions to the reset of `preset_shift`:

    Info:   clk-to-q  0.40  0.40 Source count_cycle_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  3.98 Source preset_dividing_LUT4_A.F
    Info:    routing  1.70  5.68 Net preset_dividing_LUT4_A_Z[2] (40,25) -> (50,14)
    Info:      setup  0.29  6.40 Source preset_shift_TRELLIS_FF_Q_3.LSR
    Info: 1.58 ns logic, 4.82 ns routing

The data registers of the division (`preset_raw`, `preset_rest`, `preset_shift`) now have enables of their own. The pick is taken in every cycle without a load, the division is set up in every cycle of the load, and a step waits only for a clear of the pending flag. A preset or a slip clears the division before these registers are read again, so every value that is read equals the one the decisions would have written. A simulation check in `sl_lanes.sv` compares them with copies written only where the decisions are taken, and a planted copy that steps the division by 11 must fail it.

With the division off the chain, seed 3 is limited by the load of the division itself, from `preset_raw` through the sum and the compare with 12 to `preset_apply` (6.23 ns, 160.44 MHz). A shortcut that took the flag from a range of raw values (0a029fd) removed that path, but seed 3 then missed at 159.24 MHz on the route of the right reset branch to the held frames of reserved lane 1 (1 LUT, 5.42 ns of route), so it was reverted.

## Field lane block, seed 3

Every seed was limited by the same path, from the read address register of a side through the lag map of the segment lane to its buffer read:

    Info:   clk-to-q  0.40  0.40 Source side[1].lanes.read_address_TRELLIS_FF_Q_1.Q
    Info:    routing  1.94  2.33 Net side_read_address[5] (50,16) -> (17,13)
    Info:    routing  1.55  5.39 Net reserved[1].segment.lane.buffer.read_index_LUT4_Z_1_D[3] (17,14) -> (29,29)
    Info:      logic  0.18  6.43 Source reserved[1].segment.lane.buffer.entries.0.0$DPRAM_COMB3.F
    Info: 1.29 ns logic, 5.25 ns routing

The lag map output of each segment lane now goes into a register (`lag_address`), and the buffer is read from it one cycle later. Its writes are delayed by the same cycle, so the late read sees exactly the entries that the read at the side's address saw, also where a write lands on the entry being read. The side's register still feeds both, and no logic that needs the centre's count moved into the lane. A simulation check in `sl_segment_lane.sv` compares every read with a copy of the old buffer, and a planted copy without the lag map must fail it.

## Results

| Image | Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | FF | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| golden | c88a6e6 | 181.79 | 156.20 | 175.78 | 12,392 | 1,239 | 12,582 | 18,484 |
| golden | ab834e9 | 179.66 | 157.85 | 170.36 | 12,430 | 1,240 | 12,583 | 18,524 |
| golden, division only | 82164e7 | 185.46 | 169.55 | 178.32 | 12,423 | 1,240 | 12,582 | 18,517 |
| golden | be725dd | 181.32 | 178.28 | 160.44 | 12,391 | 1,240 | 12,583 | 18,485 |
| golden, range shortcut | 0a029fd | 164.02 | 175.59 | 159.24 | 12,411 | 1,245 | 12,584 | 18,519 |
| field | c88a6e6 | 163.45 | 166.75 | 152.84 | 12,889 | 1,314 | 13,351 | 19,337 |
| field | ab834e9 | 148.37 | 161.26 | 142.31 | 12,893 | 1,315 | 13,352 | 19,343 |
| field, segment read only | 23c08d6 | 162.89 | 175.38 | 173.55 | 12,876 | 1,314 | 13,369 | 19,324 |
| field | be725dd | 167.48 | 171.47 | 171.94 | 12,917 | 1,314 | 13,370 | 19,365 |

Fmax is in MHz for the core clock, and the cell counts come from the yosys statistics of the block and the TRELLIS_COMB count of nextpnr. be725dd and ab834e9 contain the command hold, whose `switch_hold` adds the flip-flop, and efc8bcf has the RTL of be725dd. On ab834e9 seed 2 of the golden block is limited by `count_cycle` to the reset of `preset_shift` (6.33 ns) and every field seed by the read of the segment buffer (6.20 to 7.02 ns). The serializer gave 199.20, 201.25 and 197.08 MHz on every commit.

The worst paths on be725dd are the preset load of seed 3 above (golden), the compare of the side candidates into `compare_later` on seeds 1 and 2 (golden, 11 levels with the carry chain, 5.5 to 5.6 ns), the right reset branch to the held frames of reserved lane 1 on seed 1 (field, 5.97 ns), and the side candidates into `compare_later` and `right_later_held` on seeds 2 and 3 (field). Golden seed 3 passes by 0.02 ns. The full design was not placed and routed with these changes.

`make unit-lanes` passed 67 of 67 on 09996a8, whose tree equals be725dd, in 266 s with three jobs, including the planted copies of both new checks and the copy without the command hold, whose edit had stopped matching its line when `switch_hold` joined the decode. No case of the lane benches is known to make a write land on the entry being read, so the segment buffer check has seen only reads without that collision. A bounded check of the old and new preset logic with `sat -seq 70` did not end within 15 minutes and gave no result.
