# Field image, first place and route, three attempts

The field image of release 2.0 (segment lanes, segment check, check registers, readout format version 2) was synthesized and placed for the first time. Every run used `flow/pnr.sh` with the options of release 1.1. The second run and the golden seed ran side by side, five nextpnr processes beside a CI run, on one 15-core machine. The pin lines of `constraints/sl_top.lpf` are those of release 1.1.

| Run | Command | RTL of commit | Result | Time (s) |
|---|---|---|---|---|
| First try, seeds 1 and 3 | `IMAGE=field SEED=3 flow/pnr_seeds.sh 1 3` | 0cb276c | seed 1 passed every check; seed 3 met every clock (core 127.58 MHz) but failed `hold_skew` by 0.012 ns | not recorded |
| Second run, seeds 1 to 4 | `make pnr-seeds-field` | 098c3de | seeds 1, 2 and 4 passed every check; seed 3 (committed) missed the core clock and `hold_skew` | 2,278 |
| Golden image, seed 3 | `make pnr SEED=3` | 098c3de | passed every check, core 134.81 MHz | 1,795 |
| Third run, seeds 1 to 4 | `make pnr-seeds-field` | a5352d4 | seeds 1, 2 and 4 passed every check; seed 3 (committed) missed the core clock on the readout again, hold now above the bound on every seed | 2,415 |
| Golden image, seed 3 | `make pnr SEED=3` | a5352d4 | passed every check, core 136.26 MHz | 1,924 |

Synthesis at 098c3de (`utilisation_field.txt`, `utilisation_golden.txt`): the field image takes 59,791 LUT4, 54,965 flip-flops and 134 EBRs against 58,556 LUT4, 51,962 flip-flops and 125 EBRs of the golden image of the same commit, 2.1% more LUT4 and 7.2% more EBRs. nextpnr packs the field image into 72,673 TRELLIS_COMB (86.9% of 83,640) and the golden image into 70,356.

## Second run

| Figure | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core (120.25 MHz) | 132.08 | 127.37 | 119.47, MISSED | 120.98 |
| Ethernet transmit (125.00 MHz) | 136.65 | 150.69 | 139.16 | 145.82 |
| RGMII receive (125.00 MHz) | 158.73 | 158.23 | 166.75 | 164.96 |
| monitor (44.60 MHz) | 103.24 | 103.27 | 101.16 | 129.68 |
| hold violations (nextpnr) | 0 | 0 | 0 | 0 |
| smallest core hold slack between tiles, against 0.42 ns (ns) | 0.448 | 0.443 | 0.140, BELOW | 0.466 |
| crossings bounded, I/O budgets with margin, regions, bitstream | yes | yes | yes | yes |

    pnr_seeds: sign-off not reached (committed seed 3 failed, 3 other seed(s) passed)

Seed 3 misses the core clock on the reset branch of the readout, whose logic the placer spread over the die:

    routing 2.21  readout_reset_TRELLIS_FF_Q [39, 47] -> readout.command_valid_LUT4_C [39, 12]
    routing 3.60  readout.command_valid_LUT4_C [39, 12] -> readout.event_count_..._PFUMX_Z_ [93, 43]
    routing 1.35  ... -> readout.dropped_flag_TRELLIS_FF_Q_CE_PFUMX_Z_BLUT_LUT4_Z [89, 29]
    posedge core_clock -> posedge core_clock: 8.37 ns, readout_reset_TRELLIS_FF_Q -> readout.dropped_flag_TRELLIS_FF_Q

The same branch limits seed 2 (7.85 ns to `readout.events_dropped`). The readout's decoded command and crossing strobe take the reset into their logic (`command_decoded`, `crossing_in`), so the reset branch reaches every enable of the unit through one LUT level and the routes across the die. Seed 3 also falls below the hold bound at the DELAYF of the command lane:

    hold_skew: core_clock, smallest between tiles: 0.140 ns, lanes.side[0].lanes.lane[16].receiver.move_TRELLIS_FF_Q -> command_lane$tr_io$IOL.MOVE

The receivers drive the MOVE pin of their DELAYF straight from a flip-flop, like the RAM pins that `sl_hold_buffer` now serves, and on this seed the flip-flop sits far from the I/O tile. Neither path is new logic of the field image, but the fuller device (86.9% of the logic cells) placed them worse. A buffer in front of the DELAYF control pins and a registered reset term in the readout's enables are the fixes that follow from the reports; neither has been tried.

## Third run

Commit a5352d4 passes the LOADN, MOVE and DIRECTION controls of every DELAYF through a kept LUT (`sl_hold_buffer`), and gives the reset term of the readout's crossing and command strobes a second reset branch of the same depth, so that the branch flop of the unit no longer drives those LUTs. Synthesis gives 59,878 LUT4 and 134 EBRs for the field image and 58,723 LUT4 and 125 EBRs for the golden image (`utilisation_field_third.txt`, `utilisation_golden_third.txt`), 2.0% and 7.2% more. nextpnr packs the field image into 72,766 TRELLIS_COMB (87.0%).

| Figure | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core (120.25 MHz) | 122.43 | 123.12 | 117.08, MISSED | 123.62 |
| smallest core hold slack between tiles, against 0.42 ns (ns) | 0.466 | 0.443 | 0.466 | 0.466 |
| crossings, I/O budgets, regions, bitstream | pass | pass | pass | pass |

The hold at the DELAYF controls is gone from every seed. The readout path is not: the second branch moved the start of the path but not its length, because the strobe LUT sits beside the command receiver and the unit's counters beside its RAMs on the far side of the die:

    routing 2.30  readout_gate_reset_TRELLIS_FF_Q [38, 59] -> readout.rst_gate_LUT4_B [22, 33]
    routing 2.96  readout.rst_gate_LUT4_B [22, 33] -> readout.event_count_..._PFUM [69, 43]
    routing 1.45  ... -> readout.accept_pending_LUT4_A [94, 42]
    posedge core_clock -> posedge core_clock: 8.54 ns, readout_gate_reset_TRELLIS_FF_Q -> readout.events_dropped_TRELLIS_FF_Q_5

Seeds 1 and 4 are now limited by a new field-image path from the alignment count in the centre of the lane block to the read address of segment lane 0 (8.17 and 8.09 ns), and seed 2 by the readout again (8.12 ns). The cause left on seed 3 is the spread of the readout over the die, and the fix that follows is a register between the decoded strobes and the readout's counters, or a region for the unit. Neither has been tried, so the committed seed stays unmet after three attempts.

The golden image of a5352d4 on seed 3 meets every clock (core 136.26 MHz, worst path the wire gather into the wire edge filter, 7.34 ns), keeps 0.448 ns of hold between tiles and passes every other check. The placement picture of this run is `placement_field_seed3_third.png`.

## First try

Seed 3 of the first try met every clock (core 127.58 MHz, seed 1 127.19 MHz) and fell 0.012 ns below the hold bound at a derandomizer address pin driven straight by a flip-flop:

    hold_skew: core_clock, smallest between tiles: 0.408 ns, readout.write_address_TRELLIS_FF_Q_5 -> readout.derandomizer_byte[0].memory.0.0.ADA10

Commit 098c3de gates each write address of the readout's inferred RAMs with its write enable, which puts a LUT in front of the pins. `tests/unit/matchers/check_ebr_drivers.py` then counts 116 such pins outside the matchers and merge units instead of 269, and none of the readout's write addresses. The second run shows no readout RAM pin near the bound.

## Golden image

The golden image of 098c3de, placed again on seed 3, meets every clock with hold clean (core 134.81 MHz, worst path `readout.copy_step` to `readout.crossing_part[2].memory`, 7.42 ns), keeps 0.466 ns of hold between tiles against the bound, bounds every crossing and keeps every I/O budget and region (`summary_golden_seed3.txt`).

## Not run

Seeds 1, 2 and 4 of the golden image were not placed again. The second run's RTL lacks the failed-frame count of the segment lanes of 53e80b7, which the third run includes. The placement picture is `placement_field_seed3.png` (seed 3 of the second run).

The attempts that followed, and the release closure on every seed, are recorded in runs/2026-12-23-release-2.0.
