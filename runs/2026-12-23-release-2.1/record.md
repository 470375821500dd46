# Release 2.1 runs

Every run started from a clean clone of e09ee1e with an empty `build/` and an empty HOME on one 15-core machine, several side by side. The trial runs before the release ran in the main checkout.

| Run | Command | Commit | Result | Time (s) |
|---|---|---|---|---|
| Trial, both images | `make pnr-seeds`, `make pnr-seeds-field` | 62923f3 | every seed met every clock except field seed 4 (core 119.63 MHz, the segment buffer read after the side's read address, 8.36 ns); every seed failed the capture classifier, whose assertion for `switch_hold` did not exist yet | not kept |
| Trial, both images | `make pnr-seeds`, `make pnr-seeds-field` | f51e516 | field: every seed passed (core 136.61, 122.61, 139.45 and 137.95 MHz); golden: seeds 2 to 4 passed, seed 1 0.012 ns below the hold bound at a derandomizer byte enable | not kept |
| Golden image, release | `make pnr-seeds` | e09ee1e | every seed passed | 1,538 |
| Field image, release | `make pnr-seeds-field` | e09ee1e | every seed passed | 1,731 |
| Full list, golden image | `make tb-full` | e09ee1e | 80 of 80, 19 of 19 crossing assertions fired | 1,266 |
| Field-image list | `make tb-field-full TB_JOBS=4` | e09ee1e | 33 of 33, 19 of 19 crossing assertions fired | 1,168 |
| Netlist smoke case | `make tb-netlist` | e09ee1e | passed | 983 |
| Four-state run | `make fourstate` | e09ee1e | passed, no unknown control output | 1,102 |
| Out of context | `make ooc` | e09ee1e | every unit meets its target on every seed (`ooc_e09ee1e.txt`) | 850 |
| Physics | `make physics` | e09ee1e | the figures of the README | 215 |
| Line coverage | `make coverage TB_JOBS=6` | e09ee1e | 99.17% of the lines of `rtl/` (3,467 of 3,496), 113 of 113 cases of both images passed (`coverage_e09ee1e.txt`) | 2,300 |
| CI | `.ci/run` | 8d03f30 (RTL, flow and tests of e09ee1e) | passed, 74 golden and 24 field-image top cases, 11 loopback cases, 32 planted faults caught, beside one place-and-route process; 3.6 GB of `build/` | 769 |
| Flash file | `make images` | e09ee1e | both images placed on seed 3 again, assembled and read back | 3,953 |

## Closure

nextpnr-ecp5 with the options of `flow/pnr.sh`, seeds 1 to 4 side by side for each image. The golden image takes 58,298 LUT4, 51,968 flip-flops and 125 EBRs (`utilisation_golden.txt`), packed into 70,100 TRELLIS_COMB. The field image takes 59,965 LUT4, 55,047 flip-flops and 134 EBRs (`utilisation_field.txt`), packed into 72,839 TRELLIS_COMB (87.1%).

| Figure (MHz unless given) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| golden core (120.25) | 147.19 | 131.48 | 139.63 | 147.84 |
| golden Ethernet transmit (125.00) | 160.10 | 162.02 | 154.04 | 149.84 |
| golden RGMII receive (125.00) | 177.71 | 174.92 | 166.72 | 175.28 |
| golden core hold between tiles, against 0.42 ns (ns) | 0.466 | 0.443 | 0.466 | 0.443 |
| field core (120.25) | 140.59 | 132.73 | 126.89 | 136.99 |
| field Ethernet transmit (125.00) | 151.52 | 145.01 | 155.42 | 152.51 |
| field RGMII receive (125.00) | 180.44 | 182.85 | 170.59 | 175.38 |
| field core hold between tiles, against 0.42 ns (ns) | 0.443 | 0.466 | 0.443 | 0.443 |
| crossings, I/O budgets, regions, bitstream | pass | pass | pass | pass |

    pnr_seeds: committed seed 3 and 3 other seed(s) pass    (both images)

The worst core path of the field image on seed 3 is the status multiplexer of the control unit, 4 LUT levels with 6.61 ns of route, of which one route crosses 80 columns:

    posedge core_clock -> posedge core_clock: 7.88 ns, control.lane_index -> control.selected_arrival

On the other field seeds it lies in the lane centre (`lanes.reference_held` to `lanes.boundary_bits`, 7.11 ns) or between the core bridge and the table loader of the control unit (7.30 and 7.53 ns). The read of the segment buffers, which limited release 2.0 (7.40 to 7.94 ns) and seed 4 of the first trial (8.36 ns), is no longer the worst path of any seed. The 3.93 ns of the monitor to core clock line of the summary is the path from `clocks.power_count` to `clocks.core_inputs.first`. The asynchronous set of `switch_hold` is bounded by 22.4 ns in the crossing table and checked by `scripts/cdc_report.py` against 8.0 ns, the smallest bound of the monitor-to-core rows. The placement picture is `placement_field_seed3.png`.

## Cause and fix

The first trial (62923f3) carried the command hold alone. Seed 4 of the field image missed on the route from the left side's read address register, which the placer put at (67, 56), to segment lane 0 at (23, 7), 4.39 ns, followed by four LUT levels of the lag map and the buffer read. The lane block then took the out-of-context fixes of runs/2026-12-23-lanes-ooc, which register the lag map output, and the second trial (f51e516) met every field seed with the segment read off the worst paths.

Seed 1 of the golden image in the second trial fell below the hold bound at one pin:

    hold_skew: below the bound on core_clock: 0.408 ns, readout.column_write -> readout.derandomizer_byte[2].memory.0.0.ADA1

The column writes act as byte enables of the 36-bit write port of the derandomizer RAMs, and a flip-flop drove them straight. They now pass through `sl_hold_buffer`, as the write addresses did since release 2.0 (e09ee1e), and the smallest core hold slack between tiles of the release runs is 0.443 ns.

## Not run or not met

- The netlist smoke case and the four-state run cover the golden image only.
- No run on a board. The release of the asynchronous set of `switch_hold` is not timed (README known issue 22).
